// Token and operation codes of the lane back end
package etx_coder_pkg;

  // Binarizer to coder tokens
  localparam logic [2:0] TOKEN_BIN = 3'd0;
  localparam logic [2:0] TOKEN_RAW = 3'd1;
  localparam logic [2:0] TOKEN_ALIGN_ONES = 3'd2;
  localparam logic [2:0] TOKEN_SLICE_START = 3'd3;
  localparam logic [2:0] TOKEN_PCM_RESTART = 3'd4;
  localparam logic [2:0] TOKEN_NAL_START = 3'd5;
  localparam logic [2:0] TOKEN_NAL_END = 3'd6;

  // Bin modes
  localparam logic [1:0] MODE_REGULAR = 2'd0;
  localparam logic [1:0] MODE_BYPASS = 2'd1;
  localparam logic [1:0] MODE_TERMINATE = 2'd2;

  // Operations inside the coder pipeline
  localparam logic [3:0] OP_BITS = 4'd0;
  localparam logic [3:0] OP_ALIGN_ONES = 4'd1;
  localparam logic [3:0] OP_NAL_START = 4'd2;
  localparam logic [3:0] OP_NAL_END = 4'd3;
  localparam logic [3:0] OP_INIT = 4'd4;
  localparam logic [3:0] OP_ADD_SHIFT = 4'd5;
  localparam logic [3:0] OP_SHIFT_ADD = 4'd6;
  localparam logic [3:0] OP_FLUSH = 4'd7;
  localparam logic [3:0] OP_FINISH = 4'd8;
  localparam logic [3:0] OP_LEAD = 4'd9;

endpackage
