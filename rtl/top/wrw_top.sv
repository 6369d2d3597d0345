// Work-request walker: doorbells in, linked WQE reads out, WQEs to segmentation in issue order.
module wrw_top
  import wrw_pkg::*;
#(
  parameter logic [10:0] MANUFACTURER = 11'h000
) (
  input  logic              clk,
  input  logic              rst_n,

  // DOORBELL AND CONFIGURATION CHANNEL
  input  logic              db_valid,
  output logic              db_ready,
  input  logic [127:0]      db_data,

  // COMPLETIONS
  input  logic              cpl_valid,
  output logic              cpl_ready,
  input  logic [7:0]        cpl_tag,
  input  logic              cpl_beat,
  input  logic [255:0]      cpl_data,
  input  logic              cpl_idle,

  // READ REQUESTS
  output logic              rreq_valid,
  input  logic              rreq_ready,
  output logic [95:0]       rreq_data,

  // WQE PORT
  output logic              wqe_valid,
  input  logic              wqe_ready,
  output logic [255:0]      wqe_data,
  output logic [10:0]       wqe_qid,
  output logic              wqe_last,
  output logic              wqe_cfg,

  // TEST ACCESS PORT
  input  logic              tck,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  input  logic              trst_n,

  // SCAN
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

endmodule
