package vc_pkg;

  // vertex and triangle
  localparam int INDEX_BITS     = 32;
  localparam int SLOT_BITS      = 8;
  localparam int SLOTS          = 256;
  localparam int ENGINE_BITS    = 2;
  localparam int ENGINES        = 4;
  localparam int POSITION_BITS  = 128;
  localparam int ATTR_BITS      = 1024;
  localparam int VERTEX_BITS    = POSITION_BITS + ATTR_BITS;
  localparam int TRI_POS_BITS   = 3 * POSITION_BITS;
  localparam int TRI_SLOT_BITS  = 3 * SLOT_BITS;
  localparam int TRI_VERTEX_BITS = ENGINE_BITS + TRI_SLOT_BITS;
  localparam int HANDLE_BITS    = ENGINE_BITS + SLOT_BITS;

  // attribute response buffer
  localparam int RSP_ENTRIES    = 10;
  localparam int RSP_TAG_BITS   = 4;

  // ordering grants to a slice
  localparam int GRANT_BITS     = 8;
  // runs of one engine in flight from the decoder to the merge
  localparam int RUNS_IN_FLIGHT = 32;

  // token channel
  localparam int TOKEN_BITS     = 64;
  localparam logic [3:0] OP_ORDER  = 4'h1;
  localparam logic [3:0] OP_CONFIG = 4'h2;
  localparam logic [7:0] REG_ENGINE_ENABLE = 8'h00;
  localparam logic [7:0] REG_ERROR_CLEAR   = 8'h01;

  // scan
  localparam int SLICE_CHAINS   = 16;
  localparam int TOP_CHAINS     = 24;
  localparam int SCAN_PORTS     = ENGINES * SLICE_CHAINS + TOP_CHAINS;

  // resets, in core clock cycles
  localparam int SLICE_RESET_CYCLES = 32;

endpackage
