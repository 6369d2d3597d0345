// Sizes and field widths shared by the walker's partitions.
package wrw_pkg;

  // SIZES
  localparam int CONTEXTS = 64;          // chase contexts per lane, 16 to 64
  localparam int LANES = 4;
  localparam int TAGS = 256;
  localparam int LANE_QUEUES = 512;
  localparam int ORT_ENTRIES = 64;

  // FIELD WIDTHS
  localparam int QID_BITS = 11;
  localparam int QIDX_BITS = 9;          // queue index inside a lane
  localparam int ADDR_BITS = 58;         // WQE address bits [63:6]
  localparam int COUNT_BITS = 16;        // WQEs posted and not yet requested
  localparam int RIDX_BITS = 6;
  localparam int TAG_BITS = 8;

  // SCAN CHAINS
  localparam int LANE_CHAINS = 10;
  localparam int REORDER_CHAINS = 8;
  localparam int TOP_CHAINS = 6;
  localparam int CHAINS = LANES * LANE_CHAINS + REORDER_CHAINS + TOP_CHAINS;

  // PACKET KINDS
  localparam logic [1:0] KIND_DOORBELL = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_READ = 2'b10;

endpackage
