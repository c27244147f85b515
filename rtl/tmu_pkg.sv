// Tag-matching unit constants
package tmu_pkg;

  // result kinds
  localparam logic [2:0] KIND_HEADER_MATCH  = 3'd0;
  localparam logic [2:0] KIND_POST_MATCH    = 3'd1;
  localparam logic [2:0] KIND_PAIR_MATCH    = 3'd2;
  localparam logic [2:0] KIND_HEADER_FULL   = 3'd3;
  localparam logic [2:0] KIND_POST_FULL     = 3'd4;
  localparam logic [2:0] KIND_HEADER_LENGTH = 3'd5;

  // key fields, in header and post alike
  localparam int TAG_LSB     = 0;
  localparam int SOURCE_LSB  = 16;
  localparam int CONTEXT_LSB = 32;
  localparam int KEY_WIDTH   = 48;

  // header fields
  localparam int HEADER_WIDTH      = 128;
  localparam int HEADER_LENGTH_LSB = 48;
  localparam int HEADER_EAGER_BIT  = 58;

  // post fields
  localparam int POST_MASK_LSB     = 48;
  localparam int POST_WILDCARD_BIT = 64;
  localparam int POST_DESC_LSB     = 72;

  // post as kept behind the port: key, mask, wildcard, descriptor
  localparam int POST_KEPT_WIDTH = 65 + 128;

  // result fields
  localparam int RESULT_WIDTH        = 160;
  localparam int RESULT_KIND_LSB     = 128;
  localparam int RESULT_INDEX_LSB    = 131;
  localparam int RESULT_SLOT_LSB     = 137;
  localparam int RESULT_EAGER_BIT    = 142;
  localparam int RESULT_PARITY_BIT   = 143;
  localparam int RESULT_COMMAND_LSB  = 144;
  localparam int RESULT_ENTRY_LSB    = 152;

  // sizes
  localparam int KEPT_SLOTS_MAX = 31;
  localparam int RESULT_PLACES  = 12;
  localparam int STAMP_WIDTH    = 3;

endpackage
