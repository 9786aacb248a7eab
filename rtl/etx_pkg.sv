// Shared constants and element kinds
package etx_pkg;

  // Sizes
  localparam int CHANNELS = 64;
  localparam int MAX_WIDTH_MBS = 256;

  // Register map
  // ID: the letters ETX, then the revision field, which etx_revision drives
  localparam logic [23:0] ID_NAME = 24'h45_5458;
  localparam logic [7:0] REVISION = 8'h11;
  localparam logic [13:0] REG_ID = 14'h0000;
  localparam logic [13:0] REG_CONFIG = 14'h0001;
  localparam logic [13:0] REG_CONTROL = 14'h0002;
  localparam logic [13:0] REG_STATUS = 14'h0003;
  localparam logic [13:0] REG_ERROR_FLAGS = 14'h0004;
  localparam logic [13:0] REG_FLAGGED_LO = 14'h0008;
  localparam logic [13:0] REG_FLAGGED_HI = 14'h0009;
  localparam logic [13:0] REG_CNT_BAD_LANE = 14'h0010;
  localparam logic [13:0] REG_CNT_CHANNEL_SWITCH = 14'h0011;
  localparam logic [13:0] REG_CNT_BAD_START_CODE = 14'h0012;
  localparam logic [13:0] REG_CNT_SLICE_DROPPED = 14'h0013;
  localparam logic [13:0] REG_CNT_SLICE_DATA_ERROR = 14'h0014;
  localparam logic [13:0] REG_CNT_PASS_THROUGH = 14'h0015;
  localparam logic [13:0] REG_LANE_BASE = 14'h0040;
  localparam logic [13:0] REG_BRIDGE_STATUS = 14'h3FFF;
  localparam logic [31:0] ABORT_VALUE = 32'hFFFF_FFFF;

  // Error flag bits
  localparam int ERR_BAD_LANE = 0;
  localparam int ERR_CHANNEL_SWITCH = 1;
  localparam int ERR_BAD_START_CODE = 2;
  localparam int ERR_SLICE_DROPPED = 3;
  localparam int ERR_SLICE_DATA_ERROR = 4;
  localparam int ERR_OUT_OF_SCOPE = 5;

  // Element kinds, lane front to binarizer
  localparam logic [4:0] ELEM_RAW = 5'd0;
  localparam logic [4:0] ELEM_ALIGN_ONES = 5'd1;
  localparam logic [4:0] ELEM_SLICE_START = 5'd2;
  localparam logic [4:0] ELEM_MB_SKIP = 5'd3;
  localparam logic [4:0] ELEM_MB_TYPE_I = 5'd4;
  localparam logic [4:0] ELEM_MB_TYPE_P = 5'd5;
  localparam logic [4:0] ELEM_SUB_MB_TYPE = 5'd6;
  localparam logic [4:0] ELEM_TRANSFORM_8X8 = 5'd7;
  localparam logic [4:0] ELEM_CBP = 5'd8;
  localparam logic [4:0] ELEM_MB_QP_DELTA = 5'd9;
  localparam logic [4:0] ELEM_INTRA_MODE = 5'd10;
  localparam logic [4:0] ELEM_CHROMA_PRED = 5'd11;
  localparam logic [4:0] ELEM_REF_IDX = 5'd12;
  localparam logic [4:0] ELEM_MVD_X = 5'd13;
  localparam logic [4:0] ELEM_MVD_Y = 5'd14;
  localparam logic [4:0] ELEM_BLOCK = 5'd15;
  localparam logic [4:0] ELEM_END_OF_SLICE = 5'd16;
  localparam logic [4:0] ELEM_PCM_RESTART = 5'd17;
  localparam logic [4:0] ELEM_NAL_START = 5'd18;
  localparam logic [4:0] ELEM_NAL_END = 5'd19;

endpackage
