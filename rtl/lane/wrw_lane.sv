// Lane partition: queue tables, chase contexts and outstanding reads for 512 queues.
module wrw_lane
  import wrw_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // DOORBELLS
  input  logic                   dbl_valid,
  output logic                   dbl_ready,
  input  logic [QIDX_BITS-1:0]   dbl_qidx,
  input  logic [ADDR_BITS-1:0]   dbl_addr,
  input  logic [COUNT_BITS-1:0]  dbl_count,

  // NEXT POINTERS
  input  logic                   hdr_valid,
  input  logic [RIDX_BITS-1:0]   hdr_ridx,
  input  logic [ADDR_BITS-1:0]   hdr_next,

  // RELEASES
  input  logic                   rel_valid,
  input  logic [QIDX_BITS-1:0]   rel_qidx,

  // READ REQUESTS
  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [ADDR_BITS-1:0]   req_addr,
  output logic [QIDX_BITS-1:0]   req_qidx,
  output logic [RIDX_BITS-1:0]   req_ridx,

  // CONFIGURATION
  input  logic [7:0]             cfg_quantum,

  // BIST
  input  logic                   bist_run,
  output logic                   bist_done,
  output logic [4:0]             bist_fail,
  output logic                   bist_cleared,

  // SCAN
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

endmodule
