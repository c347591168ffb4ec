// Shared sizes and codes of Joist-TME
package tme_pkg;

  // Partitions and lists
  localparam int PARTITIONS   = 8;
  localparam int LIST_ENTRIES = 1024;

  // Credit depths: a four-cycle round trip and two spare, derived in the specification
  localparam int HDR_DEPTH   = 6;
  localparam int POST_DEPTH  = 6;
  localparam int CPL_CREDITS = 6;

  // Completion kinds
  localparam logic [1:0] CPL_RECEIVE_MATCHED    = 2'd0;
  localparam logic [1:0] CPL_UNEXPECTED_MATCHED = 2'd1;
  localparam logic [1:0] CPL_OVERFLOW           = 2'd2;
  localparam logic [1:0] CPL_PARITY_ERROR       = 2'd3;

  // Ring
  localparam logic [5:0]  RING_NODE_ID      = 6'h01;
  localparam logic [15:0] RING_ID_VALUE     = 16'h544D;
  localparam logic [31:0] THRESHOLD_DEFAULT = 32'h0000_1000;

endpackage
