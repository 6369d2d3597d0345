// Configuration registers, written in place and read back through the reorder's response channel.
module wrw_cfg_dec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        check_enable,

  // PACKETS
  input  logic        cfg_push,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [15:0] cfg_address,
  input  logic [7:0]  cfg_tag,
  input  logic [31:0] cfg_wdata,

  // REGISTER SOURCES
  input  logic [2:0]  status,
  input  logic [31:0] dropped,
  input  logic [31:0] doorbells,
  input  logic [31:0] released,

  // TO THE LANES
  output logic [7:0]  cfg_quantum,

  // RESPONSES
  output logic        cfgrsp_valid,
  input  logic        cfgrsp_ready,
  output logic [55:0] cfgrsp_data,
  output logic        idle
);

  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_QUANTUM = 16'h004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h008;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h00C;
  localparam logic [15:0] ADDRESS_DOORBELLS = 16'h010;
  localparam logic [15:0] ADDRESS_RELEASED = 16'h014;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h018;

  localparam logic [31:0] BLOCK_ID = 32'h5752_0001;

  logic [31:0] scratch;
  logic [31:0] value;

  // WRITES
  logic write_quantum;
  logic write_scratch;
  logic quantum_clk;
  logic scratch_clk;

  assign write_quantum = cfg_push && cfg_write && cfg_address == ADDRESS_QUANTUM;
  assign write_scratch = cfg_push && cfg_write && cfg_address == ADDRESS_SCRATCH;

  wrw_clock_gate u_quantum_gate (
    .clk         (clk),
    .enable      (!rst_n || write_quantum),
    .test_enable (scan_en),
    .clk_gated   (quantum_clk)
  );

  wrw_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (!rst_n || write_scratch),
    .test_enable (scan_en),
    .clk_gated   (scratch_clk)
  );

  always_ff @(posedge quantum_clk)
    if (!rst_n)
      cfg_quantum <= 8'd16;
    else
      cfg_quantum <= cfg_wdata[7:0];

  always_ff @(posedge scratch_clk)
    if (!rst_n)
      scratch <= '0;
    else
      scratch <= cfg_wdata;

  // READS
  always_comb
    case (cfg_address)
      ADDRESS_ID:        value = BLOCK_ID;
      ADDRESS_QUANTUM:   value = {24'd0, cfg_quantum};
      ADDRESS_STATUS:    value = {29'd0, status};
      ADDRESS_DROPPED:   value = dropped;
      ADDRESS_DOORBELLS: value = doorbells;
      ADDRESS_RELEASED:  value = released;
      ADDRESS_SCRATCH:   value = scratch;
      default:           value = '0;
    endcase

  wrw_skid_buffer #(
    .WIDTH (56)
  ) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .check_enable (check_enable),
    .push      (cfg_push && !cfg_write),
    .in_ready  (cfg_ready),
    .in_data   ({cfg_tag, cfg_address, value}),
    .out_valid (cfgrsp_valid),
    .out_ready (cfgrsp_ready),
    .out_data  (cfgrsp_data)
  );

  assign idle = !cfgrsp_valid;

endmodule
