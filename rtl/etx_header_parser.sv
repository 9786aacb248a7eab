// Header parser of the lane: NAL header, SPS, PPS and slice header.
//
// A NAL waits for its channel's turn, reads the channel's parameter word and
// then follows its type. A PPS, and a slice header up to
// pic_parameter_set_id, is first read without output while the bit reader
// holds its words, so that the decision (patch, copy, drop, transcode) is
// known before NAL_START; the reader then rewinds and the header is read
// again, whatever its length, with every consumed bit copied out as RAW and
// patched where CABAC needs it. A slice to transcode is handed to the slice
// data parser after SLICE_START.
//
// Parameter word, one per channel (bits not listed are zero):
//   [0] SPS held, [1] SPS in scope, [6:2] seq_parameter_set_id,
//   [10:7] log2_max_frame_num_minus4, [12:11] pic_order_cnt_type,
//   [16:13] log2_max_pic_order_cnt_lsb_minus4,
//   [17] delta_pic_order_always_zero_flag, [25:18] pic_width_in_mbs_minus1,
//   [46:26] PicSizeInMbs;
//   PPS id k (0..5) at [64 + 32k +: 32]: [0] held, [1] patched,
//   [6:2] seq_parameter_set_id, [7] bottom_field_pic_order_in_frame_present_flag,
//   [12:8] num_ref_idx_l0_default_active_minus1, [13] weighted_pred_flag,
//   [19:14] pic_init_qp_minus26, [20] deblocking_filter_control_present_flag,
//   [21] redundant_pic_cnt_present_flag, [22] transform_8x8_mode_flag.
module etx_header_parser
  import etx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Bit reader
  input  logic         nal_present,
  input  logic [5:0]   nal_channel,
  input  logic [7:0]   nal_ticket,
  input  logic [63:0]  window,
  input  logic         window_valid,
  input  logic         end_held,
  input  logic [9:0]   bits_left,
  input  logic [10:0]  data_left,
  input  logic         more_data,
  input  logic         hold_full,
  input  logic [5:0]   bit_offset,
  output logic         consume,
  output logic [6:0]   length,
  output logic         crosses,
  output logic         hold,
  output logic         rewind,
  output logic         finish,

  // Exp-Golomb decode of the window
  input  logic [5:0]   zeros,
  input  logic [6:0]   code_length,
  input  logic [31:0]  code_num,
  input  logic [31:0]  code_plus_one,
  input  logic         code_valid,

  // Turn and parameter word
  output logic         hdr_req,
  output logic [5:0]   hdr_channel,
  output logic [7:0]   hdr_ticket,
  input  logic         hdr_grant,
  input  logic         prm_rvalid,
  input  logic [255:0] prm_rdata,
  output logic         prm_wreq,
  output logic [255:0] prm_wdata,
  input  logic         prm_wack,
  output logic         hdr_release,

  // Output queue
  input  logic         room,
  output logic         elem_push,
  output logic [4:0]   elem_kind,
  output logic [31:0]  elem_value,
  output logic [7:0]   elem_aux,
  output logic [1:0]   elem_form,

  // Slice data parser and neighbor unit
  output logic         slice_active,
  output logic         slice_start,
  output logic         p_slice,
  output logic [4:0]   num_ref_minus1,
  output logic         transform_mode,
  output logic [20:0]  mbs_in_picture,
  input  logic         slice_done,
  input  logic         slice_failed,
  input  logic         queues_empty,
  output logic         coef_flush,
  output logic         nb_setup,
  output logic [19:0]  first_mb,
  output logic [7:0]   width_minus1,
  input  logic         nb_ready,

  // Events
  output logic         evt_slice_dropped,
  output logic         evt_slice_error,
  output logic         evt_pass_through,
  output logic         evt_out_of_scope,
  output logic [5:0]   evt_channel,
  output logic         busy
);

  typedef enum logic [6:0] {
    S_IDLE,
    S_REQUEST,
    S_WAIT_PARAM,
    S_NAL_TYPE,
    S_NAL_HDR,
    S_SPS_PROFILE,
    S_SPS_CONSTRAINT,
    S_SPS_LEVEL,
    S_SPS_ID,
    S_SPS_CHROMA_FORMAT,
    S_SPS_DEPTH_LUMA,
    S_SPS_DEPTH_CHROMA,
    S_SPS_BYPASS,
    S_SPS_MATRIX,
    S_SPS_LIST_FLAG,
    S_SPS_LIST_DELTA,
    S_SPS_LIST_UPDATE,
    S_SPS_LOG2_FRAME,
    S_SPS_POC_TYPE,
    S_SPS_LOG2_POC,
    S_SPS_DELTA_ZERO,
    S_SPS_OFFSET_NONREF,
    S_SPS_OFFSET_TB,
    S_SPS_CYCLE,
    S_SPS_OFFSET_REF,
    S_SPS_NUM_REF,
    S_SPS_GAPS,
    S_SPS_WIDTH,
    S_SPS_HEIGHT,
    S_SPS_FRAME_MBS,
    S_SPS_SIZE,
    S_SPS_WRITE,
    S_PPS_ID,
    S_PPS_SPS_ID,
    S_PPS_ENTROPY,
    S_PPS_BOTTOM,
    S_PPS_GROUPS,
    S_PPS_NUM_REF_L0,
    S_PPS_NUM_REF_L1,
    S_PPS_WEIGHTED,
    S_PPS_INIT_QP,
    S_PPS_INIT_QS,
    S_PPS_CHROMA_OFFSET,
    S_PPS_FLAGS,
    S_PPS_MORE,
    S_PPS_TRANSFORM,
    S_PPS_DECIDE,
    S_PPS_WRITE,
    S_FIRST_MB,
    S_SLICE_TYPE,
    S_SLICE_PPS_ID,
    S_SLICE_CHECK,
    S_FRAME_NUM,
    S_IDR_PIC_ID,
    S_POC_LSB,
    S_POC_BOTTOM,
    S_DELTA_POC_0,
    S_DELTA_POC_1,
    S_REDUNDANT,
    S_OVERRIDE,
    S_NUM_REF,
    S_RPLM_FLAG,
    S_RPLM_IDC,
    S_RPLM_ARG,
    S_PWT_LUMA_DENOM,
    S_PWT_CHROMA_DENOM,
    S_PWT_LUMA_FLAG,
    S_PWT_LUMA_VALUE,
    S_PWT_CHROMA_FLAG,
    S_PWT_CHROMA_VALUE,
    S_DRPM,
    S_DRPM_ADAPTIVE,
    S_MMCO,
    S_MMCO_ARG_1,
    S_MMCO_ARG_2,
    S_CABAC_INIT,
    S_QP_DELTA,
    S_QP_CHECK,
    S_DEBLOCK_IDC,
    S_DEBLOCK_ALPHA,
    S_DEBLOCK_BETA,
    S_SLICE_DECIDE,
    S_CUT,
    S_ALIGN,
    S_SLICE_START,
    S_SLICE_DATA,
    S_DROP,
    S_COPY,
    S_NAL_END,
    S_FLUSH_WAIT,
    S_FLUSH
  } state_t;

  typedef enum logic [1:0] {
    FIELD_NONE,
    FIELD_FIXED,
    FIELD_UE,
    FIELD_SE
  } field_t;

  typedef enum logic [1:0] {
    VERDICT_PASS,
    VERDICT_DROP,
    VERDICT_FAULT,
    VERDICT_TRANSCODE
  } verdict_t;

  // Element value forms
  localparam logic [1:0] FORM_VALUE = 2'd0;
  localparam logic [1:0] FORM_RAW = 2'd1;

  // NAL unit types
  localparam logic [4:0] NAL_SLICE = 5'd1;
  localparam logic [4:0] NAL_IDR = 5'd5;
  localparam logic [4:0] NAL_SPS = 5'd7;
  localparam logic [4:0] NAL_PPS = 5'd8;

  state_t   state;
  state_t   state_next;
  verdict_t verdict;

  // Parameter word
  logic [255:0] param;
  logic [31:0]  pps_group;

  // NAL
  logic [4:0]  nal_type;
  logic [1:0]  nal_ref_idc;
  logic        emit;
  logic        peeking;
  logic        tail_pending;
  logic [31:0] tail_bits;
  logic [5:0]  tail_count;
  logic        write_done;
  logic        slice_broken;
  logic        flush_second;

  // SPS
  logic [7:0]  profile_idc;
  logic [4:0]  sps_id;
  logic [3:0]  sps_log2_frame;
  logic [1:0]  sps_poc_type;
  logic [3:0]  sps_log2_poc;
  logic        sps_delta_zero;
  logic [7:0]  sps_width_minus1;
  logic [11:0] sps_height_minus1;
  logic [20:0] sps_size;
  logic [3:0]  size_step;
  logic        sps_ok;
  logic [3:0]  list_index;
  logic [6:0]  list_position;
  logic [6:0]  list_size;
  logic [7:0]  last_scale;
  logic [7:0]  next_scale;
  logic [7:0]  cycle_count;

  // PPS
  logic [2:0]  pps_id;
  logic        pps_id_known;
  logic        pps_id_small;
  logic [4:0]  pps_sps_id;
  logic        pps_entropy;
  logic        pps_bottom;
  logic        pps_groups_zero;
  logic [4:0]  pps_num_ref;
  logic        pps_weighted;
  logic [5:0]  pps_init_qp;
  logic        pps_deblocking;
  logic        pps_redundant;
  logic        pps_transform;
  logic        pps_bad;
  logic        pps_in_scope;
  logic        pps_in_scope_now;

  // Slice
  logic [3:0]  slice_type;
  logic        slice_type_ok;
  logic        first_mb_ok;
  logic        slice_p;
  logic        slice_bad;
  logic        cut_pending;
  logic        header_cut;
  logic        override;
  logic [2:0]  rplm_idc;
  logic [4:0]  weight_index;
  logic [1:0]  value_index;
  logic [2:0]  mmco;
  logic [5:0]  slice_qp;
  logic        deblock_idc_one;
  logic [3:0]  slice_log2_frame;
  logic [1:0]  slice_poc_type;
  logic [3:0]  slice_log2_poc;
  logic        slice_delta_zero;
  logic        slice_bottom;
  logic        slice_weighted;
  logic [5:0]  slice_init_qp;
  logic        slice_deblocking;
  logic        slice_redundant;
  logic        slice_transform;

  // Field of the current state
  field_t     field;
  logic [4:0] fixed_width;

  assign list_size = (list_index < 4'd6) ? 7'd16 : 7'd64;

  always_comb begin
    field = FIELD_NONE;
    fixed_width = 5'd1;
    case (state)
      S_NAL_HDR, S_SPS_PROFILE, S_SPS_CONSTRAINT, S_SPS_LEVEL: begin
        field = FIELD_FIXED;
        fixed_width = 5'd8;
      end
      S_SPS_BYPASS, S_SPS_MATRIX, S_SPS_LIST_FLAG, S_SPS_DELTA_ZERO, S_SPS_GAPS,
      S_SPS_FRAME_MBS, S_PPS_ENTROPY, S_PPS_BOTTOM, S_OVERRIDE, S_RPLM_FLAG,
      S_PWT_LUMA_FLAG, S_PWT_CHROMA_FLAG, S_DRPM_ADAPTIVE:
        field = FIELD_FIXED;
      S_PPS_TRANSFORM:
        field = more_data ? FIELD_FIXED : FIELD_NONE;
      S_DRPM: begin
        field = (nal_ref_idc != 2'd0 && nal_type == NAL_IDR) ? FIELD_FIXED : FIELD_NONE;
        fixed_width = 5'd2;
      end
      S_PPS_WEIGHTED, S_PPS_FLAGS: begin
        field = FIELD_FIXED;
        fixed_width = 5'd3;
      end
      S_FRAME_NUM: begin
        field = FIELD_FIXED;
        fixed_width = {1'b0, slice_log2_frame} + 5'd4;
      end
      S_POC_LSB: begin
        field = (slice_poc_type == 2'd0) ? FIELD_FIXED : FIELD_NONE;
        fixed_width = {1'b0, slice_log2_poc} + 5'd4;
      end
      S_SPS_ID, S_SPS_CHROMA_FORMAT, S_SPS_DEPTH_LUMA, S_SPS_DEPTH_CHROMA,
      S_SPS_LOG2_FRAME, S_SPS_POC_TYPE, S_SPS_CYCLE, S_SPS_NUM_REF, S_SPS_WIDTH,
      S_SPS_HEIGHT, S_PPS_ID, S_PPS_SPS_ID, S_PPS_GROUPS, S_PPS_NUM_REF_L0,
      S_PPS_NUM_REF_L1, S_FIRST_MB, S_SLICE_TYPE, S_SLICE_PPS_ID, S_RPLM_IDC,
      S_PWT_LUMA_DENOM, S_PWT_CHROMA_DENOM, S_MMCO:
        field = FIELD_UE;
      S_SPS_LOG2_POC:
        field = (sps_poc_type == 2'd0) ? FIELD_UE : FIELD_NONE;
      S_IDR_PIC_ID:
        field = (nal_type == NAL_IDR) ? FIELD_UE : FIELD_NONE;
      S_REDUNDANT:
        field = slice_redundant ? FIELD_UE : FIELD_NONE;
      S_NUM_REF:
        field = override ? FIELD_UE : FIELD_NONE;
      S_RPLM_ARG:
        field = (rplm_idc != 3'd3) ? FIELD_UE : FIELD_NONE;
      S_MMCO_ARG_1:
        field = (mmco != 3'd0 && mmco != 3'd5) ? FIELD_UE : FIELD_NONE;
      S_MMCO_ARG_2:
        field = (mmco == 3'd3) ? FIELD_UE : FIELD_NONE;
      S_DEBLOCK_IDC:
        field = slice_deblocking ? FIELD_UE : FIELD_NONE;
      S_SPS_LIST_DELTA:
        field = (next_scale != 8'd0 && list_position != list_size) ? FIELD_SE : FIELD_NONE;
      S_SPS_OFFSET_NONREF, S_SPS_OFFSET_TB, S_PPS_INIT_QP, S_PPS_INIT_QS,
      S_PPS_CHROMA_OFFSET, S_QP_DELTA, S_PWT_LUMA_VALUE, S_PWT_CHROMA_VALUE:
        field = FIELD_SE;
      S_SPS_OFFSET_REF:
        field = (cycle_count != 8'd0) ? FIELD_SE : FIELD_NONE;
      S_POC_BOTTOM:
        field = (slice_poc_type == 2'd0 && slice_bottom) ? FIELD_SE : FIELD_NONE;
      S_DELTA_POC_0:
        field = (slice_poc_type == 2'd1 && !slice_delta_zero) ? FIELD_SE : FIELD_NONE;
      S_DELTA_POC_1:
        field = (slice_poc_type == 2'd1 && !slice_delta_zero && slice_bottom) ? FIELD_SE : FIELD_NONE;
      S_DEBLOCK_ALPHA, S_DEBLOCK_BETA:
        field = (slice_deblocking && !deblock_idc_one) ? FIELD_SE : FIELD_NONE;
      default: ;
    endcase
  end

  // Field value and length
  logic        bit_now;
  logic [31:0] se_magnitude;
  logic [31:0] se_value;
  logic [6:0]  field_length;
  logic        field_ok;

  assign bit_now = window[63];
  assign se_magnitude = code_plus_one >> 1;
  assign se_value = code_plus_one[0] ? 32'd0 - se_magnitude : se_magnitude;

  always_comb begin
    case (field)
      FIELD_FIXED: field_length = {2'd0, fixed_width};
      FIELD_UE, FIELD_SE: field_length = code_length;
      default: field_length = 7'd0;
    endcase
  end

  // The bits-left check takes each length before the select, so that the
  // consume, which steps the reader's words, follows the crossing closely
  logic field_short;

  always_comb begin
    case (field)
      FIELD_FIXED: field_short = {6'd0, fixed_width} > data_left;
      FIELD_UE, FIELD_SE: field_short = {4'd0, code_length} > data_left;
      default: field_short = 1'b0;
    endcase
  end

  assign field_ok = (field == FIELD_NONE || field == FIELD_FIXED || code_valid)
                 && !(end_held && field_short)
                 && !(peeking && hold_full);

  // Small Exp-Golomb values straight from the code bits
  logic code_is_zero;
  logic code_is_one;

  assign code_is_zero = window[63];
  assign code_is_one = window[63:61] == 3'b010;

  // codeNum <= limit from the leading zeros and the bits after the first
  // one, with no value shifter; limit is a constant at every use.
  function automatic logic code_at_most(input logic [5:0] zero_count, input logic [63:0] bits,
                                        input logic [31:0] limit);
    logic [32:0] bound;
    int          top;
    logic [63:0] info;
    bound = {1'b0, limit} + 33'd1;
    top = 0;
    for (int i = 0; i < 33; i++)
      if (bound[i])
        top = i;
    info = (bits >> (63 - 2 * top)) & ((64'd1 << top) - 64'd1);
    if (zero_count < 6'(top))
      return 1'b1;
    else if (zero_count > 6'(top))
      return 1'b0;
    else
      return info <= 64'(bound) - (64'd1 << top);
  endfunction

  // Copy of the rest of the NAL
  logic [6:0] copy_length;

  assign copy_length = (end_held && bits_left < 10'd32) ? {1'b0, bits_left[5:0]} : 7'd32;

  // Step condition; a read-ahead past the held words fails at once instead
  // of waiting for data that the reader cannot take.
  logic waits_for_bits;
  logic step;

  assign waits_for_bits = (field != FIELD_NONE || state == S_COPY) && !(peeking && hold_full);
  assign step = !tail_pending && room && (!waits_for_bits || window_valid);

  assign length = (state == S_COPY) ? copy_length : field_length;

  // Word crossing of each length, beside the length select
  function automatic logic passes_word(input logic [6:0] bits, input logic [5:0] offset);
    return {1'b0, offset} + bits >= 7'd64;
  endfunction

  logic field_crosses;

  always_comb begin
    case (field)
      FIELD_FIXED: field_crosses = passes_word({2'd0, fixed_width}, bit_offset);
      FIELD_UE, FIELD_SE: field_crosses = passes_word(code_length, bit_offset);
      default: field_crosses = 1'b0;
    endcase
  end

  assign crosses = (state == S_COPY) ? passes_word(copy_length, bit_offset) : field_crosses;
  assign consume = step && !cut_pending && (state == S_COPY || field != FIELD_NONE && field_ok);

  // Parameter sets in use
  logic sps_held;
  logic sps_in_scope;
  logic in_scope_profile;
  logic pps_slot_ok;
  logic transcodable;
  logic slice_drop_type;

  assign sps_held = param[0];
  assign sps_in_scope = param[1];

  // One compare per slot, so that identifiers 6 and 7 read zeros rather
  // than bits past the end of the parameter word
  always_comb begin
    pps_group = 32'd0;
    for (int slot = 0; slot < 6; slot++)
      if (pps_id == 3'(slot))
        pps_group = param[64 + 32 * slot +: 32];
  end

  assign pps_slot_ok = pps_id_small && pps_group[0] && pps_group[1] && pps_group[6:2] == param[6:2];
  assign transcodable = sps_held && sps_in_scope && pps_slot_ok;
  assign slice_drop_type = slice_type == 4'd1 || slice_type == 4'd3 || slice_type == 4'd4
                        || slice_type == 4'd6 || slice_type == 4'd8 || slice_type == 4'd9;

  always_comb begin
    case (profile_idc)
      8'd100, 8'd110, 8'd122, 8'd244: in_scope_profile = 1'b1;
      default: in_scope_profile = 1'b0;
    endcase
  end

  // Faults: a decode fault ends a read-ahead in its decision, an SPS as out
  // of scope and an in-scope PPS as read so far. Range faults only mark the
  // NAL, so that the value paths stay off the state register.
  logic   fault;
  state_t fault_state;

  assign fault = field != FIELD_NONE && !field_ok;

  always_comb begin
    if (nal_type == NAL_SPS)
      fault_state = S_SPS_WRITE;
    else if (nal_type == NAL_PPS)
      fault_state = peeking ? S_PPS_DECIDE : S_PPS_WRITE;
    else if (peeking)
      fault_state = S_SLICE_DECIDE;
    else
      fault_state = S_CUT;
  end

  // New SPS and PPS groups
  logic [63:0] sps_new;
  logic [31:0] pps_new;

  always_comb begin
    sps_new = 64'd0;
    sps_new[0] = 1'b1;
    sps_new[1] = sps_ok;
    sps_new[6:2] = sps_id;
    sps_new[10:7] = sps_log2_frame;
    sps_new[12:11] = sps_poc_type;
    sps_new[16:13] = sps_log2_poc;
    sps_new[17] = sps_delta_zero;
    sps_new[25:18] = sps_width_minus1;
    sps_new[46:26] = sps_size;
  end

  always_comb begin
    pps_new = 32'd0;
    pps_new[0] = 1'b1;
    pps_new[1] = pps_in_scope;
    pps_new[6:2] = pps_sps_id;
    pps_new[7] = pps_bottom;
    pps_new[12:8] = pps_num_ref;
    pps_new[13] = pps_weighted;
    pps_new[19:14] = pps_init_qp;
    pps_new[20] = pps_deblocking;
    pps_new[21] = pps_redundant;
    pps_new[22] = pps_transform;
  end

  // Element of this cycle
  logic [31:0] raw_value;
  logic [31:0] nal_start_value;
  logic        first_type_copied;

  assign raw_value = (state == S_PPS_ENTROPY && pps_in_scope) ? 32'h8000_0000 : window[63:32];
  assign nal_start_value = {15'd0, 1'b1, nal_ticket, 2'd0, nal_channel};
  assign first_type_copied = window[60:56] != NAL_PPS && window[60:56] != NAL_SLICE && window[60:56] != NAL_IDR;

  always_comb begin
    elem_push = 1'b0;
    elem_kind = ELEM_RAW;
    elem_value = 32'd0;
    elem_aux = 8'd0;
    elem_form = FORM_VALUE;
    if (tail_pending) begin
      elem_push = room;
      elem_value = tail_bits;
      elem_aux = {2'd0, tail_count};
      elem_form = FORM_RAW;
    end else begin
      case (state)
        S_NAL_TYPE: begin
          elem_push = first_type_copied;
          elem_kind = ELEM_NAL_START;
          elem_value = nal_start_value;
        end
        S_PPS_DECIDE: begin
          elem_push = 1'b1;
          elem_kind = ELEM_NAL_START;
          elem_value = nal_start_value;
        end
        S_SLICE_DECIDE: begin
          elem_push = 1'b1;
          elem_kind = ELEM_NAL_START;
          elem_value = nal_start_value;
          elem_value[16] = verdict == VERDICT_PASS || verdict == VERDICT_TRANSCODE;
        end
        S_CABAC_INIT: begin
          elem_push = emit && slice_p;
          elem_value = 32'h8000_0000;
          elem_aux = 8'd1;
          elem_form = FORM_RAW;
        end
        S_CUT: begin
          elem_push = 1'b1;
          elem_value = 32'h8000_0000;
          elem_aux = 8'd1;
          elem_form = FORM_RAW;
        end
        S_ALIGN: begin
          elem_push = 1'b1;
          elem_kind = ELEM_ALIGN_ONES;
        end
        S_SLICE_START: begin
          elem_push = nb_ready;
          elem_kind = ELEM_SLICE_START;
          elem_value = {26'd0, slice_qp};
          elem_aux = {7'd0, slice_p};
        end
        S_COPY: begin
          elem_push = copy_length != 7'd0;
          elem_value = window[63:32];
          elem_aux = {1'b0, copy_length};
          elem_form = FORM_RAW;
        end
        S_NAL_END: begin
          elem_push = 1'b1;
          elem_kind = ELEM_NAL_END;
        end
        default: begin
          elem_push = emit && field != FIELD_NONE && field_ok;
          elem_value = raw_value;
          elem_aux = (field_length > 7'd32) ? 8'd32 : {1'b0, field_length};
          elem_form = FORM_RAW;
        end
      endcase
      elem_push = elem_push && step && !cut_pending;
    end
  end

  // A field longer than 32 bits leaves as two RAW elements
  always_ff @(posedge clk) begin
    if (rst)
      tail_pending <= 1'b0;
    else if (tail_pending && room)
      tail_pending <= 1'b0;
    else if (consume && emit && state != S_COPY && field_length > 7'd32)
      tail_pending <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (consume && field_length > 7'd32) begin
      tail_bits <= window[31:0];
      tail_count <= 6'(field_length - 7'd32);
    end
  end

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      S_IDLE:
        if (nal_present)
          state_next = S_REQUEST;
      S_REQUEST:
        if (hdr_grant)
          state_next = S_WAIT_PARAM;
      S_WAIT_PARAM:
        if (prm_rvalid)
          state_next = S_NAL_TYPE;
      S_NAL_TYPE:
        state_next = (window[60:56] == NAL_SPS || !first_type_copied) ? S_NAL_HDR : S_COPY;
      S_NAL_HDR:
        case (nal_type)
          NAL_SPS: state_next = S_SPS_PROFILE;
          NAL_PPS: state_next = S_PPS_ID;
          default: state_next = S_FIRST_MB;
        endcase

      // SPS, read once; an out-of-scope value ends the parse
      S_SPS_PROFILE:
        state_next = S_SPS_CONSTRAINT;
      S_SPS_CONSTRAINT:
        state_next = S_SPS_LEVEL;
      S_SPS_LEVEL:
        state_next = S_SPS_ID;
      S_SPS_ID:
        state_next = in_scope_profile ? S_SPS_CHROMA_FORMAT : S_SPS_WRITE;
      S_SPS_CHROMA_FORMAT:
        state_next = code_is_one ? S_SPS_DEPTH_LUMA : S_SPS_WRITE;
      S_SPS_DEPTH_LUMA:
        state_next = code_is_zero ? S_SPS_DEPTH_CHROMA : S_SPS_WRITE;
      S_SPS_DEPTH_CHROMA:
        state_next = code_is_zero ? S_SPS_BYPASS : S_SPS_WRITE;
      S_SPS_BYPASS:
        state_next = bit_now ? S_SPS_WRITE : S_SPS_MATRIX;
      S_SPS_MATRIX:
        state_next = bit_now ? S_SPS_LIST_FLAG : S_SPS_LOG2_FRAME;
      S_SPS_LIST_FLAG:
        if (bit_now)
          state_next = S_SPS_LIST_DELTA;
        else if (list_index == 4'd7)
          state_next = S_SPS_LOG2_FRAME;
      S_SPS_LIST_DELTA:
        if (field == FIELD_NONE)
          state_next = (list_index == 4'd7) ? S_SPS_LOG2_FRAME : S_SPS_LIST_FLAG;
        else
          state_next = S_SPS_LIST_UPDATE;
      S_SPS_LIST_UPDATE:
        state_next = S_SPS_LIST_DELTA;
      S_SPS_LOG2_FRAME:
        state_next = S_SPS_POC_TYPE;
      S_SPS_POC_TYPE:
        state_next = S_SPS_LOG2_POC;
      S_SPS_LOG2_POC:
        state_next = (sps_poc_type == 2'd1) ? S_SPS_DELTA_ZERO : S_SPS_NUM_REF;
      S_SPS_DELTA_ZERO:
        state_next = S_SPS_OFFSET_NONREF;
      S_SPS_OFFSET_NONREF:
        state_next = S_SPS_OFFSET_TB;
      S_SPS_OFFSET_TB:
        state_next = S_SPS_CYCLE;
      S_SPS_CYCLE:
        state_next = S_SPS_OFFSET_REF;
      S_SPS_OFFSET_REF:
        if (cycle_count <= 8'd1)
          state_next = S_SPS_NUM_REF;
      S_SPS_NUM_REF:
        state_next = S_SPS_GAPS;
      S_SPS_GAPS:
        state_next = S_SPS_WIDTH;
      S_SPS_WIDTH:
        state_next = S_SPS_HEIGHT;
      S_SPS_HEIGHT:
        state_next = S_SPS_FRAME_MBS;
      S_SPS_FRAME_MBS:
        state_next = bit_now ? S_SPS_SIZE : S_SPS_WRITE;
      S_SPS_SIZE:
        if (size_step == 4'd8)
          state_next = S_SPS_WRITE;
      S_SPS_WRITE:
        if (prm_wack)
          state_next = S_COPY;

      // PPS, read ahead up to transform_8x8_mode_flag, then again with output
      S_PPS_ID:
        state_next = S_PPS_SPS_ID;
      S_PPS_SPS_ID:
        state_next = S_PPS_ENTROPY;
      S_PPS_ENTROPY:
        state_next = S_PPS_BOTTOM;
      S_PPS_BOTTOM:
        state_next = S_PPS_GROUPS;
      S_PPS_GROUPS:
        state_next = code_is_zero ? S_PPS_NUM_REF_L0 : S_PPS_DECIDE;
      S_PPS_NUM_REF_L0:
        state_next = S_PPS_NUM_REF_L1;
      S_PPS_NUM_REF_L1:
        state_next = S_PPS_WEIGHTED;
      S_PPS_WEIGHTED:
        state_next = S_PPS_INIT_QP;
      S_PPS_INIT_QP:
        state_next = S_PPS_INIT_QS;
      S_PPS_INIT_QS:
        state_next = S_PPS_CHROMA_OFFSET;
      S_PPS_CHROMA_OFFSET:
        state_next = S_PPS_FLAGS;
      S_PPS_FLAGS:
        state_next = S_PPS_TRANSFORM;
      S_PPS_TRANSFORM:
        state_next = peeking ? S_PPS_DECIDE : S_PPS_WRITE;
      S_PPS_DECIDE:
        state_next = pps_in_scope_now ? S_NAL_HDR : S_PPS_WRITE;
      S_PPS_WRITE:
        if (prm_wack || !pps_id_known || !pps_id_small)
          state_next = S_COPY;

      // Slice header
      S_FIRST_MB:
        state_next = S_SLICE_TYPE;
      S_SLICE_TYPE:
        state_next = S_SLICE_PPS_ID;
      S_SLICE_PPS_ID:
        state_next = peeking ? S_SLICE_CHECK : S_FRAME_NUM;
      S_SLICE_CHECK:
        state_next = S_SLICE_DECIDE;
      S_FRAME_NUM:
        state_next = S_IDR_PIC_ID;
      S_IDR_PIC_ID:
        state_next = S_POC_LSB;
      S_POC_LSB:
        state_next = S_POC_BOTTOM;
      S_POC_BOTTOM:
        state_next = S_DELTA_POC_0;
      S_DELTA_POC_0:
        state_next = S_DELTA_POC_1;
      S_DELTA_POC_1:
        state_next = S_REDUNDANT;
      S_REDUNDANT:
        state_next = slice_p ? S_OVERRIDE : S_DRPM;
      S_OVERRIDE:
        state_next = S_NUM_REF;
      S_NUM_REF:
        state_next = S_RPLM_FLAG;
      S_RPLM_FLAG:
        if (bit_now)
          state_next = S_RPLM_IDC;
        else
          state_next = slice_weighted ? S_PWT_LUMA_DENOM : S_DRPM;
      S_RPLM_IDC:
        state_next = S_RPLM_ARG;
      S_RPLM_ARG:
        if (rplm_idc == 3'd3)
          state_next = slice_weighted ? S_PWT_LUMA_DENOM : S_DRPM;
        else
          state_next = S_RPLM_IDC;
      S_PWT_LUMA_DENOM:
        state_next = S_PWT_CHROMA_DENOM;
      S_PWT_CHROMA_DENOM:
        state_next = S_PWT_LUMA_FLAG;
      S_PWT_LUMA_FLAG:
        state_next = bit_now ? S_PWT_LUMA_VALUE : S_PWT_CHROMA_FLAG;
      S_PWT_LUMA_VALUE:
        if (value_index == 2'd1)
          state_next = S_PWT_CHROMA_FLAG;
      S_PWT_CHROMA_FLAG:
        if (bit_now)
          state_next = S_PWT_CHROMA_VALUE;
        else
          state_next = (weight_index == num_ref_minus1) ? S_DRPM : S_PWT_LUMA_FLAG;
      S_PWT_CHROMA_VALUE:
        if (value_index == 2'd3)
          state_next = (weight_index == num_ref_minus1) ? S_DRPM : S_PWT_LUMA_FLAG;
      S_DRPM:
        if (nal_ref_idc == 2'd0 || nal_type == NAL_IDR)
          state_next = S_CABAC_INIT;
        else
          state_next = S_DRPM_ADAPTIVE;
      S_DRPM_ADAPTIVE:
        state_next = bit_now ? S_MMCO : S_CABAC_INIT;
      S_MMCO:
        state_next = S_MMCO_ARG_1;
      S_MMCO_ARG_1:
        state_next = (mmco == 3'd0) ? S_CABAC_INIT : S_MMCO_ARG_2;
      S_MMCO_ARG_2:
        state_next = S_MMCO;
      S_CABAC_INIT:
        state_next = S_QP_DELTA;
      S_QP_DELTA:
        state_next = S_QP_CHECK;
      S_QP_CHECK:
        state_next = S_DEBLOCK_IDC;
      S_DEBLOCK_IDC:
        state_next = S_DEBLOCK_ALPHA;
      S_DEBLOCK_ALPHA:
        state_next = S_DEBLOCK_BETA;
      S_DEBLOCK_BETA:
        state_next = S_ALIGN;
      S_SLICE_DECIDE:
        case (verdict)
          VERDICT_PASS: state_next = S_COPY;
          VERDICT_TRANSCODE: state_next = S_NAL_HDR;
          default: state_next = S_DROP;
        endcase
      S_CUT:
        state_next = S_ALIGN;
      S_ALIGN:
        state_next = header_cut ? S_NAL_END : S_SLICE_START;
      S_SLICE_START:
        if (nb_ready)
          state_next = S_SLICE_DATA;
      S_SLICE_DATA:
        if (slice_done)
          state_next = S_NAL_END;
      S_DROP:
        state_next = S_NAL_END;
      S_COPY:
        if (end_held && bits_left == 10'd0)
          state_next = S_NAL_END;
      S_NAL_END:
        state_next = slice_broken ? S_FLUSH_WAIT : S_IDLE;
      S_FLUSH_WAIT:
        if (queues_empty)
          state_next = S_FLUSH;
      S_FLUSH:
        if (flush_second)
          state_next = S_IDLE;
      default:
        state_next = S_IDLE;
    endcase
  end

  logic waiting;

  always_comb begin
    case (state)
      S_IDLE, S_REQUEST, S_WAIT_PARAM, S_SPS_SIZE, S_SPS_WRITE, S_PPS_WRITE, S_SLICE_DATA,
      S_FLUSH_WAIT, S_FLUSH:
        waiting = 1'b1;
      default:
        waiting = 1'b0;
    endcase
  end

  // A range fault of the header after the decision is known a cycle after
  // its field, and cuts the header before the next one.
  assign cut_pending = slice_bad && state != S_CUT;

  always_ff @(posedge clk) begin
    if (rst)
      state <= S_IDLE;
    else if (waiting)
      state <= state_next;
    else if (cut_pending)
      state <= S_CUT;
    else if (step)
      state <= fault ? fault_state : state_next;
  end

  always_ff @(posedge clk) begin
    if (rst || state == S_IDLE)
      header_cut <= 1'b0;
    else if (state == S_CUT)
      header_cut <= 1'b1;
  end

  assign busy = state != S_IDLE;
  assign slice_active = state == S_SLICE_DATA;

  // Slice verdict from the first three fields: a fault there copies the
  // slice. Faults in the rest of a transcoded header cut it (S_CUT).
  always_ff @(posedge clk) begin
    if (step && state != S_SLICE_DECIDE && state_next == S_SLICE_DECIDE || step && fault && fault_state == S_SLICE_DECIDE) begin
      if (fault || !transcodable)
        verdict <= VERDICT_PASS;
      else if (slice_type_ok && slice_drop_type)
        verdict <= VERDICT_DROP;
      else if (!slice_type_ok || !first_mb_ok)
        verdict <= VERDICT_FAULT;
      else
        verdict <= VERDICT_TRANSCODE;
    end
  end

  // Reader control
  always_ff @(posedge clk) begin
    if (rst || finish)
      peeking <= 1'b0;
    else if (step && state == S_NAL_TYPE)
      peeking <= !first_type_copied;
    else if (step && (state == S_PPS_DECIDE || state == S_SLICE_DECIDE))
      peeking <= 1'b0;
  end

  // Neither state reads bits, so rewind and finish leave out the window
  // check of step, which only adds delay before their wide fanout.
  logic stepping_without_bits;

  assign stepping_without_bits = !tail_pending && room;
  assign hold = peeking;
  assign rewind = stepping_without_bits && (state == S_PPS_DECIDE || state == S_SLICE_DECIDE);
  assign finish = stepping_without_bits && state == S_NAL_END;

  always_ff @(posedge clk) begin
    if (rst || finish)
      emit <= 1'b0;
    else if (step && state == S_NAL_TYPE)
      emit <= window[60:56] == NAL_SPS;
    else if (step && (state == S_PPS_DECIDE || state == S_SLICE_DECIDE))
      emit <= 1'b1;
  end

  // Turn and parameter word
  assign hdr_req = state == S_REQUEST;
  assign hdr_channel = nal_channel;
  assign hdr_ticket = nal_ticket;
  assign prm_wdata = param;

  // The PPS group is written by one compare per slot, because the
  // SystemVerilog reader that sign-off uses for mutants gets a part-select
  // write at a variable offset wrong.
  always_ff @(posedge clk) begin
    if (state == S_WAIT_PARAM && prm_rvalid)
      param <= prm_rdata;
    else if (state == S_SPS_WRITE && !prm_wreq && !write_done)
      param[63:0] <= sps_new;
    else if (state == S_PPS_WRITE && !prm_wreq && !write_done && pps_id_known && pps_id_small)
      for (int slot = 0; slot < 6; slot++)
        if (pps_id == 3'(slot))
          param[64 + 32 * slot +: 32] <= pps_new;
  end

  always_ff @(posedge clk) begin
    if (rst)
      prm_wreq <= 1'b0;
    else if (prm_wack)
      prm_wreq <= 1'b0;
    else if (state == S_SPS_WRITE && !write_done)
      prm_wreq <= 1'b1;
    else if (state == S_PPS_WRITE && !write_done && pps_id_known && pps_id_small)
      prm_wreq <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || state == S_IDLE)
      write_done <= 1'b0;
    else if (prm_wack)
      write_done <= 1'b1;
  end

  // Release after the read for slices and other NALs, after the write for
  // SPS and PPS.
  always_ff @(posedge clk) begin
    if (rst)
      hdr_release <= 1'b0;
    else
      hdr_release <= step && state == S_NAL_TYPE && window[60:56] != NAL_SPS && window[60:56] != NAL_PPS
                  || state == S_SPS_WRITE && prm_wack
                  || state == S_PPS_WRITE && (prm_wack || !pps_id_known || !pps_id_small);
  end

  // NAL header
  always_ff @(posedge clk) begin
    if (step && state == S_NAL_TYPE) begin
      nal_ref_idc <= window[62:61];
      nal_type <= window[60:56];
    end
  end

  // SPS fields
  always_ff @(posedge clk) begin
    if (step && state == S_SPS_PROFILE)
      profile_idc <= window[63:56];
  end

  always_ff @(posedge clk) begin
    if (step && state == S_NAL_TYPE) begin
      sps_ok <= 1'b1;
      sps_id <= 5'd0;
      sps_log2_frame <= 4'd0;
      sps_poc_type <= 2'd0;
      sps_log2_poc <= 4'd0;
      sps_delta_zero <= 1'b0;
      sps_width_minus1 <= 8'd0;
      sps_height_minus1 <= 12'd0;
    end else if (step) begin
      if (fault)
        sps_ok <= 1'b0;
      case (state)
        S_SPS_ID: begin
          sps_id <= code_num[4:0];
          if (!code_at_most(zeros, window, 32'd31) || !in_scope_profile)
            sps_ok <= 1'b0;
        end
        S_SPS_CHROMA_FORMAT:
          if (!code_is_one)
            sps_ok <= 1'b0;
        S_SPS_DEPTH_LUMA, S_SPS_DEPTH_CHROMA:
          if (!code_is_zero)
            sps_ok <= 1'b0;
        S_SPS_BYPASS:
          if (bit_now)
            sps_ok <= 1'b0;
        S_SPS_FRAME_MBS:
          if (!bit_now)
            sps_ok <= 1'b0;
        S_SPS_LIST_DELTA:
          if (field != FIELD_NONE && !(zeros < 6'd8 || zeros == 6'd8 && window[54:47] == 8'd1))
            sps_ok <= 1'b0;
        S_SPS_LOG2_FRAME: begin
          sps_log2_frame <= code_num[3:0];
          if (!code_at_most(zeros, window, 32'd12))
            sps_ok <= 1'b0;
        end
        S_SPS_POC_TYPE: begin
          sps_poc_type <= code_num[1:0];
          if (!code_at_most(zeros, window, 32'd2))
            sps_ok <= 1'b0;
        end
        S_SPS_LOG2_POC:
          if (field != FIELD_NONE) begin
            sps_log2_poc <= code_num[3:0];
            if (!code_at_most(zeros, window, 32'd12))
              sps_ok <= 1'b0;
          end
        S_SPS_DELTA_ZERO:
          sps_delta_zero <= bit_now;
        S_SPS_CYCLE:
          if (!code_at_most(zeros, window, 32'd255))
            sps_ok <= 1'b0;
        S_SPS_WIDTH: begin
          sps_width_minus1 <= code_num[7:0];
          if (!code_at_most(zeros, window, 32'd255))
            sps_ok <= 1'b0;
        end
        S_SPS_HEIGHT: begin
          sps_height_minus1 <= code_num[11:0];
          if (!code_at_most(zeros, window, 32'd4095))
            sps_ok <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  // PicSizeInMbs, one width bit a cycle
  logic [8:0] width_mbs;

  assign width_mbs = {1'b0, sps_width_minus1} + 9'd1;

  always_ff @(posedge clk) begin
    if (state == S_SPS_FRAME_MBS) begin
      size_step <= 4'd0;
      sps_size <= 21'd0;
    end else if (state == S_SPS_SIZE) begin
      size_step <= size_step + 4'd1;
      if (size_step < 4'd9 && width_mbs[size_step])
        sps_size <= sps_size + ({9'd0, sps_height_minus1} + 21'd1 << size_step);
    end
  end

  // Scaling lists; delta_scale is taken from the top 17 window bits, which
  // hold every value in its range, and added to lastScale in the cycle
  // after it is read
  logic [16:0] delta_plus_one;
  logic [7:0]  delta_scale;
  logic [7:0]  scale_sum;

  assign delta_plus_one = window[63:47] >> (5'd16 - {zeros[3:0], 1'b0});

  always_ff @(posedge clk) begin
    if (step && state == S_SPS_LIST_DELTA)
      delta_scale <= delta_plus_one[0] ? 8'd0 - delta_plus_one[8:1] : delta_plus_one[8:1];
  end

  assign scale_sum = last_scale + delta_scale;

  always_ff @(posedge clk) begin
    if (step) begin
      if (state == S_SPS_MATRIX)
        list_index <= 4'd0;
      else if (state == S_SPS_LIST_FLAG && !bit_now || state == S_SPS_LIST_DELTA && field == FIELD_NONE)
        list_index <= list_index + 4'd1;
      if (state == S_SPS_LIST_FLAG) begin
        list_position <= 7'd0;
        last_scale <= 8'd8;
        next_scale <= 8'd8;
      end else if (state == S_SPS_LIST_UPDATE) begin
        list_position <= list_position + 7'd1;
        next_scale <= scale_sum;
        if (scale_sum != 8'd0)
          last_scale <= scale_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (state == S_SPS_CYCLE)
        cycle_count <= code_at_most(zeros, window, 32'd255) ? code_num[7:0] : 8'd255;
      else if (state == S_SPS_OFFSET_REF && cycle_count != 8'd0)
        cycle_count <= cycle_count - 8'd1;
    end
  end

  // PPS fields
  always_ff @(posedge clk) begin
    if (step && state == S_NAL_TYPE) begin
      pps_id_known <= 1'b0;
      pps_id_small <= 1'b0;
      pps_bad <= 1'b0;
      pps_groups_zero <= 1'b0;
      pps_transform <= 1'b0;
    end else if (step) begin
      if (fault)
        pps_bad <= 1'b1;
      case (state)
        S_PPS_ID, S_SLICE_PPS_ID:
          if (field_ok) begin
            pps_id <= code_num[2:0];
            pps_id_small <= code_at_most(zeros, window, 32'd5);
            pps_id_known <= 1'b1;
          end
        S_PPS_SPS_ID: begin
          pps_sps_id <= code_num[4:0];
          if (!code_at_most(zeros, window, 32'd31))
            pps_bad <= 1'b1;
        end
        S_PPS_ENTROPY:
          pps_entropy <= bit_now;
        S_PPS_BOTTOM:
          pps_bottom <= bit_now;
        S_PPS_GROUPS:
          pps_groups_zero <= code_is_zero;
        S_PPS_NUM_REF_L0: begin
          pps_num_ref <= code_num[4:0];
          if (!code_at_most(zeros, window, 32'd31))
            pps_bad <= 1'b1;
        end
        S_PPS_WEIGHTED:
          pps_weighted <= window[63];
        S_PPS_INIT_QP: begin
          pps_init_qp <= se_value[5:0];
          if (!code_at_most(zeros, window, 32'd52) || code_length == 7'd11 && window[57:53] == 5'd20)
            pps_bad <= 1'b1;
        end
        S_PPS_FLAGS: begin
          pps_deblocking <= window[63];
          pps_redundant <= window[61];
        end
        S_PPS_TRANSFORM:
          pps_transform <= field != FIELD_NONE && bit_now;
        default: ;
      endcase
    end
  end

  assign pps_in_scope_now = !pps_bad && !pps_entropy && pps_groups_zero && pps_id_small
                         && sps_held && sps_in_scope && pps_sps_id == param[6:2];

  always_ff @(posedge clk) begin
    if (step && state == S_NAL_TYPE)
      pps_in_scope <= 1'b0;
    else if (step && state == S_PPS_DECIDE)
      pps_in_scope <= pps_in_scope_now;
  end

  // Slice fields; SliceQPY is checked a cycle after slice_qp_delta, from a
  // register, to keep the sum off the field decode.
  logic [7:0] qp_delta;
  logic       qp_delta_wide;
  logic [8:0] qp_sum;

  assign qp_sum = {qp_delta[7], qp_delta} + {{3{slice_init_qp[5]}}, slice_init_qp} + 9'd26;

  always_ff @(posedge clk) begin
    if (step && state == S_QP_DELTA) begin
      qp_delta <= se_value[7:0];
      qp_delta_wide <= zeros > 6'd6;
    end
  end

  assign slice_qp = qp_sum[5:0];

  always_ff @(posedge clk) begin
    if (rst || step && state == S_NAL_TYPE || state == S_CUT)
      slice_bad <= 1'b0;
    else if (step) begin
      case (state)
        S_FIRST_MB: begin
          first_mb <= code_num[19:0];
          first_mb_ok <= code_plus_one <= {11'd0, param[46:26]};
        end
        S_SLICE_TYPE: begin
          slice_type <= code_num[3:0];
          slice_type_ok <= code_at_most(zeros, window, 32'd9);
        end
        S_OVERRIDE:
          override <= bit_now;
        S_NUM_REF:
          if (field != FIELD_NONE && !code_at_most(zeros, window, 32'd31))
            slice_bad <= 1'b1;
        S_RPLM_IDC: begin
          rplm_idc <= code_num[2:0];
          if (!code_at_most(zeros, window, 32'd3))
            slice_bad <= 1'b1;
        end
        S_MMCO: begin
          mmco <= code_num[2:0];
          if (!code_at_most(zeros, window, 32'd6))
            slice_bad <= 1'b1;
        end
        S_QP_CHECK:
          if (qp_delta_wide || $signed(qp_sum) < 9'sd0 || $signed(qp_sum) > 9'sd51)
            slice_bad <= 1'b1;
        S_DEBLOCK_IDC: begin
          deblock_idc_one <= field != FIELD_NONE && code_is_one;
          if (field != FIELD_NONE && !code_at_most(zeros, window, 32'd2))
            slice_bad <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Settings of the slice, from its PPS and the SPS
  always_ff @(posedge clk) begin
    if (step && state == S_SLICE_CHECK) begin
      slice_p <= slice_type == 4'd0 || slice_type == 4'd5;
      slice_log2_frame <= param[10:7];
      slice_poc_type <= param[12:11];
      slice_log2_poc <= param[16:13];
      slice_delta_zero <= param[17];
      width_minus1 <= param[25:18];
      mbs_in_picture <= param[46:26];
      slice_bottom <= pps_group[7];
      slice_weighted <= pps_group[13];
      slice_init_qp <= pps_group[19:14];
      slice_deblocking <= pps_group[20];
      slice_redundant <= pps_group[21];
      slice_transform <= pps_group[22];
      num_ref_minus1 <= pps_group[12:8];
    end else if (step && state == S_NUM_REF && field != FIELD_NONE) begin
      num_ref_minus1 <= code_num[4:0];
    end
  end

  assign p_slice = slice_p;
  assign transform_mode = slice_transform;

  always_ff @(posedge clk) begin
    if (step) begin
      if (state == S_PWT_CHROMA_DENOM)
        weight_index <= 5'd0;
      else if (state == S_PWT_CHROMA_FLAG && !bit_now || state == S_PWT_CHROMA_VALUE && value_index == 2'd3)
        weight_index <= weight_index + 5'd1;
      if (state != state_next)
        value_index <= 2'd0;
      else if (state == S_PWT_LUMA_VALUE || state == S_PWT_CHROMA_VALUE)
        value_index <= value_index + 2'd1;
    end
  end

  // A slice that ended in a fault may leave coefficient blocks that no BLOCK
  // element takes (an 8x8-transform macroblock closes each 8x8 block before
  // its CBP leaves). Once the binarizer has taken NAL_END, the store holds
  // nothing else, and it is cleared for two cycles.
  always_ff @(posedge clk) begin
    if (rst || state == S_IDLE)
      slice_broken <= 1'b0;
    else if (state == S_SLICE_DATA && slice_done && slice_failed)
      slice_broken <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || state != S_FLUSH)
      flush_second <= 1'b0;
    else
      flush_second <= 1'b1;
  end

  assign coef_flush = state == S_FLUSH;

  // Slice data hand-over
  assign slice_start = step && state == S_SLICE_START && nb_ready;
  // The neighbor unit is set up once the header is known to be whole, since
  // a cut header starts no slice that would return it to idle.
  assign nb_setup = step && state == S_ALIGN && !header_cut;

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_slice_dropped <= 1'b0;
      evt_slice_error <= 1'b0;
      evt_pass_through <= 1'b0;
      evt_out_of_scope <= 1'b0;
    end else begin
      evt_slice_dropped <= step && state == S_SLICE_DECIDE && verdict == VERDICT_DROP;
      evt_slice_error <= step && state == S_SLICE_DECIDE && verdict == VERDICT_FAULT
                      || step && state == S_CUT
                      || state == S_SLICE_DATA && slice_done && slice_failed;
      evt_pass_through <= step && state == S_SLICE_DECIDE && verdict == VERDICT_PASS;
      evt_out_of_scope <= state == S_SPS_WRITE && prm_wack && !sps_ok
                       || step && state == S_PPS_DECIDE && !pps_in_scope_now && (!pps_id_known || pps_id_small);
    end
  end

  always_ff @(posedge clk) begin
    if (step && state == S_NAL_TYPE)
      evt_channel <= nal_channel;
  end

endmodule
