// Memory faults that the bench plants in the macro models, chosen by instance path.
package wrw_tb_faults;

  // Words that must all occur in the model's instance path, separated by spaces; empty for no fault.
  string fail_spec = "";

  // Address decoder fault, named in the same way: a write to alias_from also lands on alias_to.
  string alias_spec = "";
  int alias_from = 0;
  int alias_to = 0;

  function automatic bit contains(string text, string word);
    if (word.len() == 0)
      return 1'b1;
    for (int start = 0; start + word.len() <= text.len(); start++)
      if (text.substr(start, start + word.len() - 1) == word)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit selects(string spec, string path);
    string word;
    word = "";
    for (int index = 0; index <= spec.len(); index++) begin
      if (index == spec.len() || spec[index] == " ") begin
        if (!contains(path, word))
          return 1'b0;
        word = "";
      end else begin
        word = {word, spec.substr(index, index)};
      end
    end
    return 1'b1;
  endfunction

  function automatic bit names(string path);
    return selects(fail_spec, path);
  endfunction

endpackage
