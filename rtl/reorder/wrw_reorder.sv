// Reorder partition: 256 WQE slots, released in tag order onto the WQE port.
module wrw_reorder
  import wrw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // COMPLETION BEATS
  input  logic                      cpl_valid,
  input  logic [TAG_BITS-1:0]       cpl_tag,
  input  logic                      cpl_beat,
  input  logic [255:0]              cpl_data,

  // ISSUE RECORDS
  input  logic                      iss_valid,
  input  logic [TAG_BITS-1:0]       iss_tag,
  input  logic [QID_BITS-1:0]       iss_qid,

  // RELEASES AND FREED TAGS
  output logic                      rel_valid,
  output logic [QID_BITS-1:0]       rel_qid,
  output logic                      rel_free,

  // CONFIGURATION READ RESPONSES
  input  logic                      cfgrsp_valid,
  output logic                      cfgrsp_ready,
  input  logic [55:0]               cfgrsp_data,

  // WQE PORT
  output logic                      wqe_valid,
  input  logic                      wqe_ready,
  output logic [255:0]              wqe_data,
  output logic [QID_BITS-1:0]       wqe_qid,
  output logic                      wqe_last,
  output logic                      wqe_cfg,

  // BIST
  input  logic                      bist_run,
  output logic                      bist_done,
  output logic [15:0]               bist_fail,
  output logic                      bist_idle,

  // SCAN
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [REORDER_CHAINS-1:0] scan_in,
  output logic [REORDER_CHAINS-1:0] scan_out
);

endmodule
