// Occupancy and turn-change probe of one chase context, bound into every wrw_lane_context.
module rate_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] state,
  input logic       outstanding,
  input logic [2:0] ahead,
  input logic       ready,
  input logic       waiting_any,
  input logic       empty,
  input logic       spent,
  input logic       pick,
  input logic       load,
  input logic       vacate,
  input logic       header,
  input logic       unbind,
  input logic       unbind_taken,
  input logic       issue,
  input logic       rel_hit
);

  typedef enum int {
    FREE_IDLE,
    FREE_WAITING,
    BINDING,
    BOUND_READ,
    BOUND_READY,
    BOUND_AHEAD,     // unbind due, reads still ahead
    BOUND_FULL,
    BOUND_OTHER,
    UNBINDING
  } occupancy_t;

  typedef struct {
    longint     cycle;
    occupancy_t occupancy;
  } change_t;

  // Cycles of one turn change, -1 where the event has not come
  typedef struct {
    longint header;
    longint released;
    longint test;
    longint launch;
    longint vacate;
    longint pick;
    longint load;
    longint issue;
    logic   empty;
    logic   spent;
  } turn_t;

  // PLACE IN THE HIERARCHY
  function automatic int number_after(string text, string marker);
    for (int position = 0; position + marker.len() <= text.len(); position++)
      if (text.substr(position, position + marker.len() - 1) == marker) begin
        int value = -1;
        for (int digit = position + marker.len(); digit < text.len(); digit++) begin
          byte character = text.getc(digit);
          if (character < "0" || character > "9")
            break;
          value = (value < 0 ? 0 : value * 10) + int'(character - "0");
        end
        return value;
      end
    return -1;
  endfunction

  string path;
  int    lane;
  int    context_index;

  initial begin
    path = $sformatf("%m");
    lane = number_after(path, ".u_lane");
    context_index = number_after(path, ".g_context[");
    if (lane < 0 || context_index < 0)
      $fatal(1, "rate_monitor: no lane or context number in %s", path);
  end

  // OCCUPANCY
  occupancy_t occupancy;

  always_comb
    case (state)
      2'd0: occupancy = waiting_any ? FREE_WAITING : FREE_IDLE;
      2'd1: occupancy = BINDING;
      2'd2:
        if (outstanding)
          occupancy = BOUND_READ;
        else if (ready)
          occupancy = BOUND_READY;
        else if (ahead != 3'd0 && (empty || spent && waiting_any))
          occupancy = BOUND_AHEAD;
        else if (ahead == 3'd4)
          occupancy = BOUND_FULL;
        else
          occupancy = BOUND_OTHER;
      default: occupancy = UNBINDING;
    endcase

  // RECORDING
  // The count of rising edges from time zero, taken before this edge, equals the bench's cycle number,
  // since the bench counts each falling edge and samples a quarter period ahead of the next rising one.
  longint     cycle = 0;
  change_t    changes[$];
  turn_t      turns[$];
  turn_t      turn;
  logic       turn_ending = 1'b0;
  occupancy_t last_occupancy;
  logic       seen = 1'b0;
  longint     last_header = -1;
  longint     last_release = -1;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (!seen || occupancy != last_occupancy)
        changes.push_back('{cycle, occupancy});
      seen = 1'b1;
      last_occupancy = occupancy;

      if (header)
        last_header = cycle;
      if (rel_hit)
        last_release = cycle;
      if (unbind) begin
        turn = '{last_header, last_release, cycle, -1, -1, -1, -1, -1, empty, spent};
        turn_ending = 1'b1;
      end
      if (turn_ending) begin
        if (unbind_taken)
          turn.launch = cycle;
        if (vacate)
          turn.vacate = cycle;
        if (pick)
          turn.pick = cycle;
        if (load)
          turn.load = cycle;
        if (issue) begin
          turn.issue = cycle;
          turns.push_back(turn);
          turn_ending = 1'b0;
        end
      end
    end
    cycle = cycle + 1;
  end

  // REPORT
  // The last line of each context carries its line counts, so that a lost line is found.
  final begin
    if (turn_ending)
      turns.push_back(turn);
    foreach (changes[index])
      $display("RATE STATE %0d %0d %0d %s", lane, context_index, changes[index].cycle,
               changes[index].occupancy.name());
    foreach (turns[index])
      $display("RATE TURN %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", lane, context_index,
               turns[index].header, turns[index].released, turns[index].test, turns[index].launch,
               turns[index].vacate, turns[index].pick, turns[index].load, turns[index].issue,
               turns[index].empty, turns[index].spent);
    $display("RATE END %0d %0d %0d %0d %0d", lane, context_index, cycle, changes.size(), turns.size());
  end

endmodule

bind wrw_lane_context rate_monitor u_rate_monitor (
  .clk,
  .rst_n,
  .state,
  .outstanding,
  .ahead,
  .ready,
  .waiting_any,
  .empty,
  .spent,
  .pick,
  .load,
  .vacate,
  .header,
  .unbind,
  .unbind_taken,
  .issue,
  .rel_hit
);
