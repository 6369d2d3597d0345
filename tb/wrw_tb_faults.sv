// Memory fault that the bench plants in one macro model, chosen by instance path.
package wrw_tb_faults;

  // Words that must all occur in the model's instance path, separated by spaces; empty for no fault.
  string fail_spec = "";

  function automatic bit contains(string text, string word);
    if (word.len() == 0)
      return 1'b1;
    for (int start = 0; start + word.len() <= text.len(); start++)
      if (text.substr(start, start + word.len() - 1) == word)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit names(string path);
    string word;
    word = "";
    for (int index = 0; index <= fail_spec.len(); index++) begin
      if (index == fail_spec.len() || fail_spec[index] == " ") begin
        if (!contains(path, word))
          return 1'b0;
        word = "";
      end else begin
        word = {word, fail_spec.substr(index, index)};
      end
    end
    return 1'b1;
  endfunction

endpackage
