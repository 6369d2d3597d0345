// Read-modify-write pipeline on the queue tables for DOORBELL, BIND and UNBIND.
module wrw_lane_qtab_pipe
  import wrw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  check_enable,
  input  logic                  hold,

  // DOORBELL QUEUE
  input  logic                  db_valid,
  input  logic [QIDX_BITS-1:0]  db_qidx,
  input  logic [ADDR_BITS-1:0]  db_addr,
  input  logic [COUNT_BITS-1:0] db_count,
  output logic                  db_take,

  // BIND REQUEST
  input  logic                  bind_valid,
  input  logic [QIDX_BITS-1:0]  bind_qidx,
  input  logic [5:0]            bind_context,
  output logic                  bind_take,

  // UNBIND REQUEST
  input  logic                  unbind_valid,
  input  logic [QIDX_BITS-1:0]  unbind_qidx,
  input  logic [5:0]            unbind_context,
  output logic                  unbind_take,

  // CONTEXT READ
  output logic [5:0]            read_context,
  input  logic [ADDR_BITS-1:0]  read_pointer,
  input  logic                  read_pointer_valid,
  input  logic [COUNT_BITS-1:0] read_remaining,

  // QUEUE TABLES
  output logic [1:0]            bank_ce,
  output logic [1:0]            bank_we,
  output logic [1:0][7:0]       bank_addr,
  output logic [1:0][63:0]      bank_ptr_wdata,
  output logic [1:0][63:0]      bank_state_wdata,
  input  logic [1:0][63:0]      bank_ptr_rdata,
  input  logic [1:0][63:0]      bank_state_rdata,

  // CONTEXT UPDATE
  output logic                  update_load,
  output logic                  update_vacate,
  output logic [5:0]            update_context,
  output logic [QIDX_BITS-1:0]  update_qidx,
  output logic [ADDR_BITS-1:0]  update_pointer,
  output logic                  update_pointer_valid,
  output logic [COUNT_BITS-1:0] update_remaining,

  // FORWARDED DOORBELL
  output logic [5:0]            pending_forward_context,
  output logic [63:0]           forward_hold,          // contexts held from issue, one-hot per forward
  input  logic [COUNT_BITS-1:0] pending_remaining,
  output logic                  forward_valid,
  output logic [5:0]            forward_context,
  output logic [ADDR_BITS-1:0]  forward_pointer,
  output logic                  forward_pointer_load,
  output logic [COUNT_BITS-1:0] forward_remaining,

  // WAITING MAP
  output logic                  wait_set,
  output logic                  wait_clear,
  output logic [QIDX_BITS-1:0]  wait_qidx,

  output logic                  idle
);

  localparam logic [1:0] OP_DOORBELL = 2'd0;
  localparam logic [1:0] OP_BIND = 2'd1;
  localparam logic [1:0] OP_UNBIND = 2'd2;

  // STAGES
  // Stage 0 drives the read address, stage 1 waits for the macro and stage 2 computes.
  logic [2:0]            stage_valid;
  logic [1:0]            stage_op      [3];
  logic [QIDX_BITS-1:0]  stage_qidx    [3];
  logic [ADDR_BITS-1:0]  stage_addr    [3];
  logic [COUNT_BITS-1:0] stage_count   [3];
  logic [5:0]            stage_context [3];

  // INTERLOCK
  // A queue in stage 0 or 1 has not written back yet, and stage 2 owns its bank's port next cycle.
  // An UNBIND reads no table word (its write-back comes from the context alone), so only the
  // first rule holds it.
  logic unbind_blocked;
  logic bind_blocked;
  logic db_blocked;

  assign unbind_blocked = (stage_valid[0] && stage_qidx[0] == unbind_qidx)
                       || (stage_valid[1] && stage_qidx[1] == unbind_qidx);
  assign bind_blocked = (stage_valid[0] && stage_qidx[0] == bind_qidx)
                     || (stage_valid[1] && stage_qidx[1] == bind_qidx)
                     || (stage_valid[2] && stage_qidx[2][0] == bind_qidx[0]);
  assign db_blocked = (stage_valid[0] && stage_qidx[0] == db_qidx)
                   || (stage_valid[1] && stage_qidx[1] == db_qidx)
                   || (stage_valid[2] && stage_qidx[2][0] == db_qidx[0]);

  // LAUNCH
  logic                  launch;
  logic [1:0]            launch_op;
  logic [QIDX_BITS-1:0]  launch_qidx;
  logic [5:0]            launch_context;
  logic                  read_launch;

  assign unbind_take = !hold && unbind_valid && !unbind_blocked;
  assign bind_take = !hold && bind_valid && !bind_blocked && !unbind_take;
  assign db_take = !hold && db_valid && !db_blocked && !unbind_take && !bind_take;
  assign launch = unbind_take || bind_take || db_take;
  assign read_launch = bind_take || db_take;

  always_comb begin
    launch_op = OP_DOORBELL;
    launch_qidx = db_qidx;
    launch_context = bind_context;
    if (unbind_take) begin
      launch_op = OP_UNBIND;
      launch_qidx = unbind_qidx;
      launch_context = unbind_context;
    end else if (bind_take) begin
      launch_op = OP_BIND;
      launch_qidx = bind_qidx;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[1:0], launch};

  always_ff @(posedge clk) begin
    stage_op[0] <= launch_op;
    stage_qidx[0] <= launch_qidx;
    stage_addr[0] <= db_addr;
    stage_count[0] <= db_count;
    stage_context[0] <= launch_context;
    for (int stage = 1; stage < 3; stage++) begin
      stage_op[stage] <= stage_op[stage-1];
      stage_qidx[stage] <= stage_qidx[stage-1];
      stage_addr[stage] <= stage_addr[stage-1];
      stage_count[stage] <= stage_count[stage-1];
      stage_context[stage] <= stage_context[stage-1];
    end
  end

  assign idle = stage_valid == '0;

  // COMPUTE
  logic                  bank;
  logic [63:0]           ptr_word;
  logic [63:0]           state_word;
  logic [COUNT_BITS-1:0] table_remaining;
  logic                  table_pointer_valid;
  logic                  table_bound;
  logic [5:0]            table_context;
  logic                  doorbell;
  logic                  binding;
  logic                  unbinding;
  logic                  forward;
  logic                  bind_ok;
  logic                  write;
  logic                  table_empty;
  logic                  context_empty;
  logic [COUNT_BITS-1:0] table_sum;
  logic [63:0]           ptr_wdata;
  logic [63:0]           state_wdata;

  assign bank = stage_qidx[2][0];
  assign ptr_word = bank_ptr_rdata[bank];
  assign state_word = bank_state_rdata[bank];
  assign table_remaining = state_word[15:0];
  assign table_pointer_valid = state_word[16];
  assign table_bound = state_word[17];
  assign table_context = state_word[23:18];

  assign doorbell = stage_valid[2] && stage_op[2] == OP_DOORBELL;
  assign binding = stage_valid[2] && stage_op[2] == OP_BIND;
  assign unbinding = stage_valid[2] && stage_op[2] == OP_UNBIND;

  assign forward = doorbell && table_bound;
  assign table_empty = table_remaining == '0;
  assign bind_ok = binding && !table_bound && !table_empty;
  assign write = (doorbell && !table_bound) || bind_ok || unbinding;

  assign read_context = stage_context[2];
  assign context_empty = read_remaining == '0;
  assign table_sum = table_remaining + stage_count[2];

  // State word: remaining [15:0], pointer_valid [16], bound [17], context [23:18].
  always_comb begin
    ptr_wdata = {6'd0, ptr_word[ADDR_BITS-1:0]};
    state_wdata = {40'd0, 6'd0, 1'b0, table_pointer_valid, table_remaining};
    if (doorbell) begin
      if (table_empty)
        ptr_wdata = {6'd0, stage_addr[2]};
      state_wdata = {40'd0, 6'd0, 1'b0, table_pointer_valid || table_empty, table_sum};
    end else if (binding) begin
      state_wdata = {40'd0, stage_context[2], 1'b1, table_pointer_valid, table_remaining};
    end else begin
      ptr_wdata = {6'd0, read_pointer};
      state_wdata = {40'd0, 6'd0, 1'b0, read_pointer_valid, read_remaining};
    end
  end

  // WRITE-BACK AND READ PORTS
  // A launched UNBIND still loads its bank's address register; with the enable low the
  // memory ignores it.
  always_ff @(posedge clk)
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        bank_ce[index] <= (write && bank == index[0]) || (read_launch && launch_qidx[0] == index[0]);
        bank_we[index] <= write && bank == index[0];
      end
    end

  // Each bank's write words have their own gated clock, which runs only for a write.
  for (genvar index = 0; index < 2; index++) begin : g_bank
    logic write_clk;

    wrw_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && bank == index[0])),
      .test_enable (scan_en),
      .clk_gated   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      bank_ptr_wdata[index] <= ptr_wdata;
      bank_state_wdata[index] <= state_wdata;
    end

    always_ff @(posedge clk)
      if (write && bank == index[0])
        bank_addr[index] <= stage_qidx[2][8:1];
      else if (launch && launch_qidx[0] == index[0])
        bank_addr[index] <= launch_qidx[8:1];
  end

  // RESULTS
  always_ff @(posedge clk)
    if (!rst_n) begin
      update_load <= 1'b0;
      update_vacate <= 1'b0;
      wait_set <= 1'b0;
      wait_clear <= 1'b0;
    end else begin
      update_load <= bind_ok;
      update_vacate <= (binding && !bind_ok) || unbinding;
      wait_set <= (doorbell && !table_bound) || (unbinding && !context_empty);
      wait_clear <= bind_ok;
    end

  // The results load only behind a valid stage 2, and are read only with their strobes.
  logic update_clk;

  wrw_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (!rst_n || stage_valid[2]),
    .test_enable (scan_en),
    .clk_gated   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_context <= stage_context[2];
    update_qidx <= stage_qidx[2];
    update_pointer <= ptr_word[ADDR_BITS-1:0];
    update_pointer_valid <= table_pointer_valid;
    update_remaining <= table_remaining;
    wait_qidx <= stage_qidx[2];
  end

  // FORWARD
  // The context named by the state word is held from issue while its remaining is read and
  // updated here, so no issue can change it in between.
  logic                  pending_forward;
  logic [ADDR_BITS-1:0]  pending_addr;
  logic [COUNT_BITS-1:0] pending_count;
  logic [63:0]           pending_select;
  logic [63:0]           forward_select;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pending_forward <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      pending_forward <= forward;
      forward_valid <= pending_forward;
    end

  // The hold comes from its own one-hot flops, to keep the decode off the issue select.
  always_ff @(posedge clk)
    if (!rst_n) begin
      pending_select <= '0;
      forward_select <= '0;
    end else begin
      pending_select <= forward ? 64'd1 << table_context : '0;
      forward_select <= pending_select;
    end

  assign forward_hold = pending_select | forward_select;

  always_ff @(posedge clk) begin
    pending_forward_context <= table_context;
    pending_addr <= stage_addr[2];
    pending_count <= stage_count[2];
    forward_context <= pending_forward_context;
    forward_pointer <= pending_addr;
    forward_pointer_load <= pending_remaining == '0;
    forward_remaining <= pending_remaining + pending_count;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    !(doorbell && !table_bound) || table_remaining <= table_sum);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    !pending_forward || pending_remaining <= pending_remaining + pending_count);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    !(write && read_launch && bank == launch_qidx[0]));

endmodule
