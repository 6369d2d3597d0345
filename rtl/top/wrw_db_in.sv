// Doorbell channel from the north pins, decoded to the lanes and the configuration decoder in arrival order.
module wrw_db_in
  import wrw_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                check_enable,
  input  logic                                walker_open,

  // NORTH PINS
  input  logic                                db_valid,
  output logic                                db_ready,
  input  logic [127:0]                        db_data,

  // DOORBELLS TO THE LANES
  output logic [LANES-1:0]                    dbl_valid,
  input  logic [LANES-1:0]                    dbl_ready,
  output logic [LANES-1:0][QIDX_BITS-1:0]     dbl_qidx,
  output logic [LANES-1:0][ADDR_BITS-1:0]     dbl_addr,
  output logic [LANES-1:0][COUNT_BITS-1:0]    dbl_count,

  // CONFIGURATION PACKETS
  output logic                                cfg_push,
  input  logic                                cfg_ready,
  output logic                                cfg_write,
  output logic [15:0]                         cfg_address,
  output logic [7:0]                          cfg_tag,
  output logic [31:0]                         cfg_wdata,

  // STATUS
  output logic                                config_queued,
  output logic [31:0]                         doorbells
);

  localparam int DEPTH = 4;
  localparam int DOORBELL_BITS = QIDX_BITS + ADDR_BITS + COUNT_BITS;

  typedef struct packed {
    logic [1:0]            kind;
    logic                  no_wqes;        // doorbell count of zero
    logic [COUNT_BITS-1:0] count;
    logic [QID_BITS-1:0]   qid;
    logic [63:0]           low;
  } packet_t;

  logic                       pin_valid;
  logic                       pin_ready;
  logic [1:0]                 pin_kind;
  logic [COUNT_BITS-1:0]      pin_count;
  logic [QID_BITS-1:0]        pin_qid;
  logic [63:0]                pin_low;
  packet_t                    pin_packet;
  logic                       write;
  packet_t [DEPTH-1:0]        entries;
  logic [2:0]                 fill;
  logic [2:0]                 fill_next;
  packet_t                    head;
  logic                       head_valid;
  logic                       is_doorbell;
  logic                       is_config;
  logic [1:0]                 head_lane;
  logic [LANES-1:0]           lane_ready;
  logic                       blocked;
  logic                       pop;
  logic [LANES-1:0]           lane_push;
  logic                       doorbell_seen;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    pin_valid <= db_valid;
    pin_ready <= db_ready;
    pin_kind <= db_data[127:126];
    pin_count <= db_data[95:80];
    pin_qid <= db_data[74:64];
    pin_low <= db_data[63:0];
  end

  assign write = pin_valid && pin_ready;
  assign pin_packet = {pin_kind, pin_count == '0, pin_count, pin_qid, pin_low};

  // PACKET QUEUE
  // Entry 0 is the head, so the decode starts from flops. The queue shifts down on every pop. Each entry has its
  // own gate, which opens for a shift or for the packet that arrives in it.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic    entry_clk;
    logic    arrival;
    packet_t entry;

    assign arrival = write && fill == 3'(pop ? index + 1 : index);

    if (index + 1 < DEPTH) begin : g_shift
      wrw_clock_gate u_gate (
        .clk         (clk),
        .enable      (arrival || pop),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry <= arrival ? pin_packet : entries[index + 1];
    end else begin : g_last
      wrw_clock_gate u_gate (
        .clk         (clk),
        .enable      (arrival),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry <= pin_packet;
    end

    assign entries[index] = entry;
  end

  assign fill_next = fill + 3'(write) - 3'(pop);

  always_ff @(posedge clk)
    if (!rst_n)
      fill <= '0;
    else
      fill <= fill_next;

  // Two packets may still arrive after db_ready falls: one in the pin register and one on the pins.
  always_ff @(posedge clk)
    if (!rst_n)
      db_ready <= 1'b0;
    else
      db_ready <= walker_open && (db_ready ? fill_next <= 3'd2 : fill_next <= 3'd3);

  // HEAD DECODE
  assign head = entries[0];
  assign head_valid = fill != 3'd0;
  assign is_doorbell = head.kind == KIND_DOORBELL;
  assign is_config = head.kind == KIND_WRITE || head.kind == KIND_READ;
  assign head_lane = head.qid[1:0];

  assign blocked = (is_doorbell && !head.no_wqes && !lane_ready[head_lane])
                || (is_config && !cfg_ready);
  assign pop = head_valid && !blocked;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_push[lane] = pop && is_doorbell && !head.no_wqes && head_lane == 2'(lane);

    wrw_skid_buffer #(
      .WIDTH (DOORBELL_BITS)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .check_enable (check_enable),
      .push      (lane_push[lane]),
      .in_ready  (lane_ready[lane]),
      .in_data   ({head.qid[QID_BITS-1:2], head.low[63:6], head.count}),
      .out_valid (dbl_valid[lane]),
      .out_ready (dbl_ready[lane]),
      .out_data  ({dbl_qidx[lane], dbl_addr[lane], dbl_count[lane]})
    );
  end

  assign cfg_push = pop && is_config;
  assign cfg_write = head.kind == KIND_WRITE;
  assign cfg_address = head.low[15:0];
  assign cfg_tag = head.low[23:16];
  assign cfg_wdata = head.low[63:32];

  // A BIST drain waits for configuration packets alone, since doorbells left behind do no harm.
  always_comb begin
    config_queued = write && ^pin_kind;
    for (int index = 0; index < DEPTH; index++)
      if (fill > 3'(index) && ^entries[index].kind)
        config_queued = 1'b1;
  end

  // DOORBELL COUNTER
  // Doorbells are counted from the pin register, not at their pop, since a read queued right behind one pops a
  // cycle later and must return it. The count then moves before any read behind the doorbell can pop.
  logic doorbells_clk;

  always_ff @(posedge clk)
    if (!rst_n)
      doorbell_seen <= 1'b0;
    else
      doorbell_seen <= write && pin_kind == KIND_DOORBELL;

  wrw_clock_gate u_doorbells_gate (
    .clk         (clk),
    .enable      (!rst_n || doorbell_seen),
    .test_enable (scan_en),
    .clk_gated   (doorbells_clk)
  );

  always_ff @(posedge doorbells_clk)
    if (!rst_n)
      doorbells <= '0;
    else
      doorbells <= doorbells + 1'b1;

endmodule
