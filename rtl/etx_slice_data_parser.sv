// CAVLC slice_data parser: one syntax element or one coefficient a cycle.
//
// Elements leave in CABAC order with their neighbor context increments. A
// residual block's levels go to the coefficient store by rank as they are
// decoded, the trailing ones in cycles that write no other level, and its
// positions follow as bitmap bits: all of them at once where no zero is
// left, one a cycle while run_before codes are read. A block's BLOCK
// element follows its close, so a fault leaves at most an unclosed block in
// the store, which the slice's flush clears. In an 8x8-transform macroblock the
// CBP and all after it wait for the luma residual, because an 8x8 block
// without coefficients must lose its CBP bit (CABAC infers
// coded_block_flag = 1 for it).
module etx_slice_data_parser
  import etx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        p_slice,
  input  logic [4:0]  num_ref_minus1,
  input  logic        transform_mode,
  input  logic [20:0] mbs_in_picture,
  input  logic [19:0] first_mb,
  output logic        done,
  output logic        failed,

  // Bit reader
  input  logic [63:0] window,
  input  logic        window_valid,
  input  logic        end_held,
  input  logic [10:0] data_left,
  input  logic        more_data,
  input  logic [5:0]  bit_offset,
  output logic        consume,
  output logic [6:0]  length,
  output logic        crosses,

  // Exp-Golomb decode of the window
  input  logic [5:0]  zeros,
  input  logic [6:0]  code_length,
  input  logic [31:0] code_plus_one,
  input  logic        code_valid,

  // Output queues
  input  logic        elem_room,
  input  logic        coef_room,
  output logic        elem_push,
  output logic [4:0]  elem_kind,
  output logic [31:0] elem_value,
  output logic [7:0]  elem_aux,
  output logic [1:0]  elem_form,
  output logic        cw_push,
  output logic        cw_close,
  output logic        cw_8x8,
  output logic [1:0]  cw_part,
  output logic        cw_level_valid,
  output logic [3:0]  cw_rank,
  output logic [15:0] cw_level,
  output logic [15:0] cw_mask,

  // Neighbor unit
  output logic        mb_start,
  output logic        nb_mb_end,
  output logic        nb_set_skip,
  output logic        nb_set_type,
  output logic [3:0]  nb_type_bits,
  output logic        nb_set_transform,
  output logic        nb_transform_value,
  output logic        nb_set_cbp,
  output logic [5:0]  nb_cbp_value,
  output logic        nb_set_chroma,
  output logic        nb_chroma_nonzero,
  output logic        nb_set_qp,
  output logic        nb_qp_nonzero,
  output logic        nb_set_ref,
  output logic        nb_ref_positive,
  output logic        nb_set_mvd,
  output logic        nb_mvd_component,
  output logic [6:0]  nb_mvd_magnitude,
  output logic        nb_set_total,
  output logic [4:0]  nb_total_value,
  output logic [4:0]  nb_block,
  output logic [1:0]  nb_part_x,
  output logic [1:0]  nb_part_y,
  output logic [1:0]  nb_part_width,
  output logic [1:0]  nb_part_height,
  input  logic [4:0]  nb_nc,
  input  logic [1:0]  ctx_skip,
  input  logic [1:0]  ctx_mb_type,
  input  logic [1:0]  ctx_transform,
  input  logic [7:0]  ctx_cbp,
  input  logic [1:0]  ctx_chroma,
  input  logic        ctx_qp,
  input  logic [1:0]  ctx_ref,
  input  logic [1:0]  ctx_mvd_x,
  input  logic [1:0]  ctx_mvd_y,
  input  logic [1:0]  ctx_coded
);

  typedef enum logic [5:0] {
    S_IDLE,
    S_SKIP_RUN,
    S_SKIP_FLAG,
    S_SKIP_END,
    S_NOT_SKIPPED,
    S_MB_TYPE,
    S_MB_DISPATCH,
    S_PCM_ALIGN,
    S_PCM_SAMPLES,
    S_PCM_RESTART,
    S_TRANSFORM_INTRA,
    S_INTRA_MODE,
    S_CHROMA_PRED,
    S_SUB_TYPE,
    S_REF,
    S_MVD_X,
    S_MVD_Y,
    S_MVD_EMIT,
    S_CBP,
    S_CBP_DISPATCH,
    S_TRANSFORM_INTER,
    S_TRANSFORM_EMIT,
    S_QP,
    S_COEFF_TOKEN,
    S_LEVEL,
    S_TOTAL_ZEROS,
    S_RUN,
    S_WRITE,
    S_CLOSE,
    S_REPLAY_CBP,
    S_REPLAY_TRANSFORM,
    S_REPLAY_QP,
    S_REPLAY_BLOCK,
    S_FORCED_DC,
    S_MB_END,
    S_ERROR,
    S_DONE
  } state_t;

  // Element value forms, turned into values in the parser's output stage
  localparam logic [1:0] FORM_VALUE = 2'd0;
  localparam logic [1:0] FORM_RAW = 2'd1;
  localparam logic [1:0] FORM_UE = 2'd2;
  localparam logic [1:0] FORM_SE = 2'd3;

  // Block ids shared with the neighbor unit
  localparam logic [4:0] BLOCK_CB_AC = 5'd16;
  localparam logic [4:0] BLOCK_LUMA_DC = 5'd24;
  localparam logic [4:0] BLOCK_CB_DC = 5'd25;
  localparam logic [4:0] BLOCK_CR_DC = 5'd26;
  localparam logic [4:0] BLOCK_NONE = 5'd31;

  // Inter shapes
  localparam logic [2:0] SHAPE_16X16 = 3'd0;
  localparam logic [2:0] SHAPE_16X8 = 3'd1;
  localparam logic [2:0] SHAPE_8X16 = 3'd2;
  localparam logic [2:0] SHAPE_8X8 = 3'd3;
  localparam logic [2:0] SHAPE_8X8_REF0 = 3'd4;

  state_t state;
  state_t state_next;

  // Macroblock
  logic        slice_is_p;
  logic [4:0]  mb_type_value;
  logic        mb_type_over;
  logic        mb_intra;
  logic        mb_nxn;
  logic        mb_16x16;
  logic        mb_pcm;
  logic [2:0]  shape;
  logic [7:0]  sub_types;
  logic [5:0]  cbp;
  logic        cbp_over;
  logic        transform;
  logic        hold;
  logic [31:0] qp_code;
  logic [3:0]  index;
  logic [1:0]  sub_index;
  logic [31:0] mvd_x_code;
  logic [31:0] mvd_y_code;
  logic [1:0]  mvd_y_context;
  logic [31:0] skips_plus_one;
  logic [1:0]  intra_chroma;
  logic        intra_luma;
  logic [4:0]  intra_code;
  logic [20:0] mbs_left;
  logic        last_mb;
  logic        pcm_fail;
  logic [6:0]  pcm_count;
  logic [6:0]  group_count [4];

  // Residual block
  logic [4:0]  blk;
  logic [4:0]  total_coeff;
  logic [1:0]  trailing_ones;
  logic [3:0]  level_index;
  logic [2:0]  suffix_length;
  logic [2:0]  t1_signs;
  logic [1:0]  t1_left;
  logic [1:0]  t1_rank;
  logic [3:0]  zeros_left;
  logic [3:0]  position;
  logic [3:0]  coef_index;
  logic        level_range_bad;

  // Step condition
  logic consumes;
  logic step;

  always_comb begin
    case (state)
      S_SKIP_RUN, S_MB_TYPE, S_PCM_ALIGN, S_PCM_SAMPLES, S_TRANSFORM_INTRA,
      S_INTRA_MODE, S_CHROMA_PRED, S_SUB_TYPE, S_REF, S_MVD_X, S_MVD_Y, S_CBP,
      S_TRANSFORM_INTER, S_QP, S_COEFF_TOKEN, S_LEVEL, S_TOTAL_ZEROS, S_RUN:
        consumes = 1'b1;
      default:
        consumes = 1'b0;
    endcase
  end

  // Block classes
  logic       blk_is_luma;
  logic       blk_is_chroma_dc;
  logic [2:0] blk_category;
  logic       blk_max_15;

  assign blk_is_luma = blk < 5'd16;
  assign blk_is_chroma_dc = blk == BLOCK_CB_DC || blk == BLOCK_CR_DC;

  always_comb begin
    if (blk == BLOCK_LUMA_DC)
      blk_category = 3'd0;
    else if (blk_is_luma)
      blk_category = mb_16x16 ? 3'd1 : (transform ? 3'd5 : 3'd2);
    else if (blk_is_chroma_dc)
      blk_category = 3'd3;
    else
      blk_category = 3'd4;
  end

  assign blk_max_15 = blk_category == 3'd1 || blk_category == 3'd4;

  // A state waits only for room in the queues that it can add to. The held
  // luma residual of an 8x8-transform macroblock adds no element, so it
  // runs on while the binarizer drains a full element queue.
  logic adds_element;
  logic adds_coefficient;

  always_comb begin
    case (state)
      S_SKIP_RUN, S_MB_TYPE, S_PCM_ALIGN, S_MVD_X, S_CBP, S_LEVEL, S_TOTAL_ZEROS, S_RUN, S_WRITE:
        adds_element = 1'b0;
      S_CBP_DISPATCH, S_QP:
        adds_element = !hold;
      S_COEFF_TOKEN, S_CLOSE:
        adds_element = blk_category != 3'd5;
      S_INTRA_MODE:
        adds_element = index[1:0] == 2'd3;
      default:
        adds_element = 1'b1;
    endcase
  end

  assign adds_coefficient = state == S_LEVEL || state == S_TOTAL_ZEROS || state == S_RUN
                         || state == S_WRITE || state == S_CLOSE;
  assign step = state != S_IDLE && (!consumes || window_valid)
             && (elem_room || !adds_element) && (coef_room || !adds_coefficient);

  // Macroblock geometry of the partition in progress
  logic [1:0] sub_type_now;
  logic [3:0] part_count;
  logic [2:0] sub_count;

  assign sub_type_now = sub_types[2 * index[1:0] +: 2];

  always_comb begin
    case (shape)
      SHAPE_16X16: part_count = 4'd1;
      SHAPE_16X8, SHAPE_8X16: part_count = 4'd2;
      default: part_count = 4'd4;
    endcase
    case (sub_type_now)
      2'd0: sub_count = 3'd1;
      2'd1, 2'd2: sub_count = 3'd2;
      default: sub_count = 3'd4;
    endcase
  end

  always_comb begin
    nb_part_x = 2'd0;
    nb_part_y = 2'd0;
    nb_part_width = 2'd3;
    nb_part_height = 2'd3;
    case (shape)
      SHAPE_16X8: begin
        nb_part_y = {index[0], 1'b0};
        nb_part_height = 2'd1;
      end
      SHAPE_8X16: begin
        nb_part_x = {index[0], 1'b0};
        nb_part_width = 2'd1;
      end
      SHAPE_8X8, SHAPE_8X8_REF0: begin
        nb_part_x = {index[0], 1'b0};
        nb_part_y = {index[1], 1'b0};
        nb_part_width = 2'd1;
        nb_part_height = 2'd1;
        if (state == S_MVD_X || state == S_MVD_Y || state == S_MVD_EMIT) begin
          case (sub_type_now)
            2'd1: begin
              nb_part_y = {index[1], sub_index[0]};
              nb_part_height = 2'd0;
            end
            2'd2: begin
              nb_part_x = {index[0], sub_index[0]};
              nb_part_width = 2'd0;
            end
            2'd3: begin
              nb_part_x = {index[0], sub_index[0]};
              nb_part_y = {index[1], sub_index[1]};
              nb_part_width = 2'd0;
              nb_part_height = 2'd0;
            end
            default: ;
          endcase
        end
      end
      default: ;
    endcase
  end

  // Decoded values of the window
  logic        bit_now;
  logic        ue_above_3;
  logic [31:0] se_magnitude;
  logic [6:0]  mvd_clipped;
  logic        ref_te_one_bit;
  logic        qp_in_range;

  assign bit_now = window[63];
  assign ue_above_3 = zeros > 6'd2 || (zeros == 6'd2 && window[60:59] != 2'b00);

  // Exp-Golomb values up to 62 straight from the top 11 window bits, so that
  // range checks and small elements stay off the 32-bit value shifter
  logic        code_small;
  logic [10:0] small_plus_one;
  logic [5:0]  small_code;

  assign code_small = zeros <= 6'd5;
  assign small_plus_one = window[63:53] >> (4'd10 - {zeros[2:0], 1'b0});
  assign small_code = small_plus_one[5:0] - 6'd1;
  assign se_magnitude = code_plus_one >> 1;
  assign mvd_clipped = (se_magnitude > 32'd127) ? 7'd127 : se_magnitude[6:0];
  assign ref_te_one_bit = num_ref_minus1 == 5'd1;
  assign qp_in_range = code_small && small_code <= 6'd52 && small_code != 6'd51;

  // Residual decoders
  logic [2:0]  table_select;
  logic [4:0]  token_total;
  logic [1:0]  token_ones;
  logic [4:0]  token_length;
  logic        token_valid;

  always_comb begin
    if (blk_is_chroma_dc)
      table_select = 3'd4;
    else if (nb_nc < 5'd2)
      table_select = 3'd0;
    else if (nb_nc < 5'd4)
      table_select = 3'd1;
    else if (nb_nc < 5'd8)
      table_select = 3'd2;
    else
      table_select = 3'd3;
  end

  etx_coeff_token_table u_coeff_token (
    .bits          (window[63:48]),
    .table_select  (table_select),
    .total_coeff   (token_total),
    .trailing_ones (token_ones),
    .length        (token_length),
    .valid         (token_valid)
  );

  // The trailing ones' signs are read with the token
  logic [6:0]  token_span;
  logic [18:0] after_token;

  assign token_span = {2'd0, token_length} + {5'd0, token_ones};
  assign after_token = window[63:45] << token_length;

  logic [5:0]  level_length;
  logic [15:0] level_suffix_bits;
  logic [2:0]  level_suffix_next;
  logic        level_prefix_ok;
  logic        first_after_ones;

  assign first_after_ones = level_index == {2'd0, trailing_ones} && trailing_ones != 2'd3;

  etx_level_decoder u_level (
    .window             (window),
    .prefix             (zeros),
    .suffix_length      (suffix_length),
    .first_after_ones   (first_after_ones),
    .length             (level_length),
    .suffix_bits        (level_suffix_bits),
    .next_suffix_length (level_suffix_next),
    .prefix_ok          (level_prefix_ok)
  );

  // The level value follows a cycle later from the registered code
  logic               pending_valid;
  logic [3:0]         pending_index;
  logic [5:0]         pending_prefix;
  logic [2:0]         pending_suffix_length;
  logic               pending_first;
  logic [15:0]        pending_bits;
  logic signed [15:0] pending_level;
  logic               pending_in_range;

  etx_level_value u_level_value (
    .prefix           (pending_prefix),
    .suffix_length    (pending_suffix_length),
    .first_after_ones (pending_first),
    .suffix_bits      (pending_bits),
    .level            (pending_level),
    .in_range         (pending_in_range)
  );

  logic [3:0] tz_value;
  logic [3:0] tz_length;
  logic       tz_valid;

  etx_total_zeros_table u_total_zeros (
    .bits        (window[63:55]),
    .total_coeff (total_coeff[3:0]),
    .chroma_dc   (blk_is_chroma_dc),
    .total_zeros (tz_value),
    .length      (tz_length),
    .valid       (tz_valid)
  );

  logic [2:0] zeros_class;
  logic [3:0] run_value;
  logic [3:0] run_length;
  logic       run_valid;

  assign zeros_class = (zeros_left > 4'd6) ? 3'd7 : zeros_left[2:0];

  etx_run_before_table u_run_before (
    .bits        (window[63:53]),
    .zeros_class (zeros_class),
    .run_before  (run_value),
    .length      (run_length),
    .valid       (run_valid)
  );

  logic [5:0] cbp_decoded;

  etx_cbp_table u_cbp (
    .code_num (small_code),
    .intra    (mb_intra),
    .cbp      (cbp_decoded)
  );

  // Consumed length, code validity, whether the bits are there and whether
  // the read passes a word boundary. Each length is compared in its own arm,
  // beside the length select rather than after it.
  logic code_ok;
  logic short_of_bits;

  function automatic logic exceeds(input logic [6:0] bits, input logic [10:0] left);
    return {4'd0, bits} > left;
  endfunction

  function automatic logic passes_word(input logic [6:0] bits, input logic [5:0] offset);
    return {1'b0, offset} + bits >= 7'd64;
  endfunction

  always_comb begin
    length = 7'd0;
    code_ok = 1'b1;
    short_of_bits = 1'b0;
    crosses = 1'b0;
    case (state)
      S_SKIP_RUN, S_MB_TYPE, S_CBP, S_MVD_X, S_MVD_Y: begin
        length = code_length;
        crosses = passes_word(code_length, bit_offset);
        code_ok = code_valid;
        short_of_bits = exceeds(code_length, data_left);
      end
      S_QP: begin
        length = code_length;
        crosses = passes_word(code_length, bit_offset);
        code_ok = code_valid && qp_in_range;
        short_of_bits = exceeds(code_length, data_left);
      end
      S_CHROMA_PRED, S_SUB_TYPE: begin
        length = code_length;
        crosses = passes_word(code_length, bit_offset);
        code_ok = code_valid && !ue_above_3;
        short_of_bits = exceeds(code_length, data_left);
      end
      S_REF: begin
        if (shape == SHAPE_8X8_REF0) begin
          length = 7'd0;
        end else if (ref_te_one_bit) begin
          length = 7'd1;
          crosses = passes_word(7'd1, bit_offset);
          short_of_bits = data_left == 11'd0;
        end else begin
          length = code_length;
          crosses = passes_word(code_length, bit_offset);
          short_of_bits = exceeds(code_length, data_left);
        end
        code_ok = shape == SHAPE_8X8_REF0 || ref_te_one_bit
               || code_small && small_code <= {1'b0, num_ref_minus1};
      end
      S_PCM_ALIGN: begin
        length = {4'd0, 3'd0 - bit_offset[2:0]};
        crosses = passes_word({4'd0, 3'd0 - bit_offset[2:0]}, bit_offset);
        short_of_bits = exceeds({4'd0, 3'd0 - bit_offset[2:0]}, data_left);
      end
      S_PCM_SAMPLES: begin
        length = 7'd32;
        crosses = passes_word(7'd32, bit_offset);
        short_of_bits = data_left < 11'd32;
      end
      S_TRANSFORM_INTRA, S_TRANSFORM_INTER: begin
        length = 7'd1;
        crosses = passes_word(7'd1, bit_offset);
        short_of_bits = data_left == 11'd0;
      end
      S_INTRA_MODE: begin
        length = bit_now ? 7'd1 : 7'd4;
        crosses = bit_now ? passes_word(7'd1, bit_offset) : passes_word(7'd4, bit_offset);
        short_of_bits = bit_now ? data_left == 11'd0 : data_left < 11'd4;
      end
      S_COEFF_TOKEN: begin
        length = token_span;
        crosses = passes_word(token_span, bit_offset);
        code_ok = token_valid && !(blk_max_15 && token_total == 5'd16);
        short_of_bits = exceeds(token_span, data_left);
      end
      S_LEVEL: begin
        length = {1'b0, level_length};
        crosses = passes_word({1'b0, level_length}, bit_offset);
        code_ok = level_prefix_ok;
        short_of_bits = exceeds({1'b0, level_length}, data_left);
      end
      S_TOTAL_ZEROS: begin
        length = {3'd0, tz_length};
        crosses = passes_word({3'd0, tz_length}, bit_offset);
        code_ok = tz_valid && !(blk_max_15 && {1'b0, tz_value} + total_coeff > 5'd15);
        short_of_bits = exceeds({3'd0, tz_length}, data_left);
      end
      S_RUN: begin
        length = {3'd0, run_length};
        crosses = passes_word({3'd0, run_length}, bit_offset);
        code_ok = run_valid && run_value <= zeros_left;
        short_of_bits = exceeds({3'd0, run_length}, data_left);
      end
      default: ;
    endcase
  end

  // A fault inside I_PCM samples still sends the whole samples read and
  // PCM_RESTART before the slice ends.
  logic bits_missing;
  logic bad;
  logic pcm_short;

  assign bits_missing = end_held && short_of_bits;
  assign pcm_short = (state == S_PCM_ALIGN || state == S_PCM_SAMPLES) && bits_missing;
  assign bad = consumes && (!code_ok || bits_missing) && !pcm_short
            || (level_range_bad || pending_valid && !pending_in_range)
               && (state == S_LEVEL || state == S_TOTAL_ZEROS || state == S_RUN || state == S_WRITE)
            || state == S_SKIP_FLAG && skips_plus_one > {11'd0, mbs_left} + 32'd1;
  assign consume = step && consumes;

  // Next block of the residual
  logic [3:0] luma_mask;
  logic [4:0] first_luma;
  logic [4:0] luma_after;
  logic [4:0] chroma_first;
  logic [4:0] block_after;

  assign luma_mask = mb_16x16 ? {4{cbp[3:0] != 4'd0}} : cbp[3:0];
  assign chroma_first = (cbp[5:4] != 2'd0) ? BLOCK_CB_DC : BLOCK_NONE;

  always_comb begin
    first_luma = BLOCK_NONE;
    for (int i = 3; i >= 0; i--)
      if (luma_mask[i])
        first_luma = 5'(4 * i);
  end

  always_comb begin
    luma_after = BLOCK_NONE;
    if (blk[1:0] != 2'd3)
      luma_after = blk + 5'd1;
    else
      for (int i = 3; i >= 1; i--)
        if (luma_mask[i] && blk[3:2] < 2'(i))
          luma_after = 5'(4 * i);
  end

  always_comb begin
    if (blk == BLOCK_LUMA_DC)
      block_after = (first_luma != BLOCK_NONE) ? first_luma : chroma_first;
    else if (blk_is_luma)
      block_after = (luma_after != BLOCK_NONE) ? luma_after : chroma_first;
    else if (blk == BLOCK_CB_DC)
      block_after = BLOCK_CR_DC;
    else if (blk == BLOCK_CR_DC)
      block_after = (cbp[5:4] == 2'd2) ? BLOCK_CB_AC : BLOCK_NONE;
    else if (blk == 5'd23)
      block_after = BLOCK_NONE;
    else
      block_after = blk + 5'd1;
  end

  // Luma done in a held macroblock: replay before chroma
  logic   luma_finished;
  state_t state_after_block;

  assign luma_finished = blk_is_luma && luma_after == BLOCK_NONE;

  always_comb begin
    if (hold && luma_finished)
      state_after_block = S_REPLAY_CBP;
    else if (block_after == BLOCK_NONE)
      state_after_block = S_MB_END;
    else
      state_after_block = S_COEFF_TOKEN;
  end

  // An inter macroblock with luma residual may carry transform_size_8x8_flag
  // after its CBP, which then waits for the flag.
  logic inter_transform_follows;

  assign inter_transform_follows = !mb_intra && cbp[3:0] != 4'd0 && transform_mode
                                && (shape != SHAPE_8X8 && shape != SHAPE_8X8_REF0 || sub_types == 8'd0);

  // Held macroblock results
  logic [3:0] final_luma;
  logic [1:0] final_chroma;
  logic       forced_chroma;
  logic       qp_coded_after_hold;

  always_comb begin
    for (int i = 0; i < 4; i++)
      final_luma[i] = cbp[i] && group_count[i] != 7'd0;
  end

  assign forced_chroma = final_luma == 4'd0 && cbp[5:4] == 2'd0 && qp_code != 32'd1;
  assign final_chroma = forced_chroma ? 2'd1 : cbp[5:4];
  assign qp_coded_after_hold = final_luma != 4'd0 || final_chroma != 2'd0;

  // Store writes of the residual: a level a cycle, the pending one first,
  // and the bitmap bits of the positions found in the cycle. A state leaves
  // the write phase only once no level is owed.
  logic [3:0]  last_position;
  logic        write_phase;
  logic        levels_owed_after;
  logic [3:0]  run_next_position;
  logic [15:0] position_mask;

  function automatic logic [15:0] up_to(input logic [3:0] top);
    return 16'((17'd2 << top) - 17'd1);
  endfunction

  assign last_position = total_coeff[3:0] - 4'd1;
  assign write_phase = state == S_LEVEL || state == S_TOTAL_ZEROS || state == S_RUN || state == S_WRITE;
  assign levels_owed_after = pending_valid ? t1_left != 2'd0 : t1_left > 2'd1;
  assign run_next_position = position - 4'd1 - run_value;

  always_comb begin
    position_mask = 16'd0;
    case (state)
      S_LEVEL:
        if (level_index == total_coeff[3:0] - 4'd1
            && total_coeff == (blk_is_chroma_dc ? 5'd4 : blk_max_15 ? 5'd15 : 5'd16))
          position_mask = up_to(last_position);
      S_TOTAL_ZEROS:
        if (tz_value == 4'd0)
          position_mask = up_to(last_position);
        else if (total_coeff == 5'd1)
          position_mask = 16'd1 << tz_value;
      S_RUN: begin
        position_mask = 16'd1 << position;
        if (run_value == zeros_left)
          position_mask = position_mask | up_to(run_next_position);
        else if (coef_index == total_coeff[3:0] - 4'd2)
          position_mask = position_mask | (16'd1 << run_next_position);
      end
      default: ;
    endcase
  end

  state_t after_writes;

  assign after_writes = (blk_category == 3'd5 && blk[1:0] != 2'd3) ? S_COEFF_TOKEN : S_CLOSE;

  // Element of this cycle
  always_comb begin
    elem_push = 1'b0;
    elem_kind = ELEM_RAW;
    elem_value = 32'd0;
    elem_aux = 8'd0;
    elem_form = FORM_VALUE;
    case (state)
      S_SKIP_FLAG, S_NOT_SKIPPED: begin
        elem_push = 1'b1;
        elem_kind = ELEM_MB_SKIP;
        elem_value = {31'd0, state == S_SKIP_FLAG};
        elem_aux = {6'd0, ctx_skip};
      end
      S_SKIP_END: begin
        elem_push = 1'b1;
        elem_kind = ELEM_END_OF_SLICE;
        elem_value = {31'd0, skips_plus_one == 32'd2 && (!more_data || last_mb)};
      end
      S_MB_DISPATCH: begin
        elem_push = !mb_type_over;
        elem_kind = slice_is_p ? ELEM_MB_TYPE_P : ELEM_MB_TYPE_I;
        elem_value = {27'd0, (slice_is_p && mb_type_value == 5'd4) ? 5'd3 : mb_type_value};
        elem_aux = slice_is_p ? 8'd0 : {6'd0, ctx_mb_type};
      end
      S_PCM_SAMPLES: begin
        elem_push = !pcm_short || data_left[4:3] != 2'd0;
        elem_kind = ELEM_RAW;
        elem_value = window[63:32];
        elem_aux = pcm_short ? {3'd0, data_left[4:3], 3'd0} : 8'd32;
        elem_form = FORM_RAW;
      end
      S_PCM_RESTART: begin
        elem_push = 1'b1;
        elem_kind = ELEM_PCM_RESTART;
      end
      S_TRANSFORM_INTRA: begin
        elem_push = 1'b1;
        elem_kind = ELEM_TRANSFORM_8X8;
        elem_value = {31'd0, bit_now};
        elem_aux = {6'd0, ctx_transform};
      end
      S_INTRA_MODE: begin
        elem_push = index[1:0] == 2'd3;
        elem_kind = ELEM_INTRA_MODE;
        elem_value = {16'd0, intra_mode_now, intra_modes_before};
      end
      S_CHROMA_PRED: begin
        elem_push = 1'b1;
        elem_kind = ELEM_CHROMA_PRED;
        elem_value = {30'd0, small_code[1:0]};
        elem_aux = {6'd0, ctx_chroma};
      end
      S_SUB_TYPE: begin
        elem_push = 1'b1;
        elem_kind = ELEM_SUB_MB_TYPE;
        elem_value = {30'd0, small_code[1:0]};
      end
      S_REF: begin
        elem_push = 1'b1;
        elem_kind = ELEM_REF_IDX;
        if (shape == SHAPE_8X8_REF0) begin
          elem_value = 32'd0;
        end else if (ref_te_one_bit) begin
          elem_value = {31'd0, !bit_now};
        end else begin
          elem_value = code_plus_one;
          elem_form = FORM_UE;
        end
        elem_aux = {6'd0, ctx_ref};
      end
      S_MVD_Y: begin
        elem_push = 1'b1;
        elem_kind = ELEM_MVD_X;
        elem_value = mvd_x_code;
        elem_form = FORM_SE;
        elem_aux = {6'd0, ctx_mvd_x};
      end
      S_MVD_EMIT: begin
        elem_push = 1'b1;
        elem_kind = ELEM_MVD_Y;
        elem_value = mvd_y_code;
        elem_form = FORM_SE;
        elem_aux = {6'd0, mvd_y_context};
      end
      S_CBP_DISPATCH: begin
        elem_push = !cbp_over && !hold && !inter_transform_follows;
        elem_kind = ELEM_CBP;
        elem_value = {26'd0, cbp};
        elem_aux = ctx_cbp;
      end
      S_TRANSFORM_INTER: begin
        elem_push = !bit_now;
        elem_kind = ELEM_CBP;
        elem_value = {26'd0, cbp};
        elem_aux = ctx_cbp;
      end
      S_TRANSFORM_EMIT: begin
        elem_push = 1'b1;
        elem_kind = ELEM_TRANSFORM_8X8;
        elem_aux = {6'd0, ctx_transform};
      end
      S_QP: begin
        elem_push = !hold;
        elem_kind = ELEM_MB_QP_DELTA;
        elem_value = code_plus_one;
        elem_form = FORM_SE;
        elem_aux = {7'd0, ctx_qp};
      end
      S_COEFF_TOKEN: begin
        elem_push = token_total == 5'd0 && blk_category != 3'd5;
        elem_kind = ELEM_BLOCK;
        elem_value = {24'd0, 8'(blk_category)};
        elem_aux = {5'd0, 1'b1, ctx_coded};
      end
      S_CLOSE: begin
        elem_push = blk_category != 3'd5;
        elem_kind = ELEM_BLOCK;
        elem_value = {17'd0, 2'd0, total_coeff, 5'd0, blk_category};
        elem_aux = {5'd0, 1'b1, ctx_coded};
      end
      S_REPLAY_CBP: begin
        elem_push = 1'b1;
        elem_kind = ELEM_CBP;
        elem_value = {26'd0, final_chroma, final_luma};
        elem_aux = ctx_cbp;
      end
      S_REPLAY_TRANSFORM: begin
        elem_push = final_luma != 4'd0;
        elem_kind = ELEM_TRANSFORM_8X8;
        elem_value = 32'd1;
        elem_aux = {6'd0, ctx_transform};
      end
      S_REPLAY_QP: begin
        elem_push = qp_coded_after_hold;
        elem_kind = ELEM_MB_QP_DELTA;
        elem_value = qp_code;
        elem_form = FORM_SE;
        elem_aux = {7'd0, ctx_qp};
      end
      S_REPLAY_BLOCK: begin
        elem_push = final_luma[index[1:0]];
        elem_kind = ELEM_BLOCK;
        elem_value = {17'd0, group_count[index[1:0]], 5'd0, 3'd5};
      end
      S_FORCED_DC: begin
        elem_push = 1'b1;
        elem_kind = ELEM_BLOCK;
        elem_value = 32'd3;
        elem_aux = {5'd0, 1'b1, ctx_coded};
      end
      S_MB_END: begin
        elem_push = 1'b1;
        elem_kind = ELEM_END_OF_SLICE;
        elem_value = {31'd0, !more_data || last_mb};
      end
      S_ERROR: begin
        elem_push = 1'b1;
        elem_kind = ELEM_END_OF_SLICE;
        elem_value = 32'd1;
      end
      default: ;
    endcase
    elem_push = elem_push && step && !bad;
  end

  // Coefficient writes
  logic group_closes;

  assign group_closes = blk[1:0] == 2'd3 && group_count[blk[3:2]] != 7'd0;

  // Writes into a block that a fault leaves open need no check: the slice's
  // flush clears them. Only the close waits for the code's check.
  always_comb begin
    cw_push = 1'b0;
    cw_close = 1'b0;
    if (write_phase)
      cw_push = cw_level_valid || position_mask != 16'd0;
    if (state == S_CLOSE) begin
      cw_push = (blk_category != 3'd5 || group_closes) && !bad;
      cw_close = 1'b1;
    end
    cw_push = cw_push && step;
  end

  assign cw_8x8 = blk_category == 3'd5;
  assign cw_part = (blk_category == 3'd5) ? blk[1:0] : 2'd0;
  assign cw_level_valid = write_phase && (pending_valid || t1_left != 2'd0);
  assign cw_rank = pending_valid ? pending_index : {2'd0, t1_rank};
  assign cw_level = pending_valid ? pending_level : (t1_signs[t1_rank] ? 16'hFFFF : 16'd1);
  assign cw_mask = position_mask;

  // Neighbor reports
  assign nb_block = blk;
  assign nb_mb_end = step && (state == S_MB_END || state == S_SKIP_END);
  assign nb_set_skip = step && state == S_SKIP_FLAG;
  assign nb_set_type = step && state == S_MB_DISPATCH;
  assign nb_type_bits = {mb_pcm, mb_16x16, mb_nxn, mb_intra};
  assign nb_set_transform = step && (state == S_TRANSFORM_INTRA || state == S_TRANSFORM_EMIT
                                        || (state == S_REPLAY_TRANSFORM && !mb_intra));
  assign nb_transform_value = (state == S_TRANSFORM_INTRA) ? bit_now
                            : (state == S_REPLAY_TRANSFORM) ? final_luma != 4'd0 : 1'b0;
  assign nb_set_cbp = step && (state == S_CBP_DISPATCH && !hold && !inter_transform_follows
                                  || state == S_TRANSFORM_INTER && !bit_now
                                  || state == S_REPLAY_CBP
                                  || state == S_MB_DISPATCH && mb_16x16);

  always_comb begin
    case (state)
      S_REPLAY_CBP: nb_cbp_value = {final_chroma, final_luma};
      S_MB_DISPATCH: nb_cbp_value = {intra_chroma, {4{intra_luma}}};
      default: nb_cbp_value = cbp;
    endcase
  end

  assign nb_set_chroma = step && state == S_CHROMA_PRED;
  assign nb_chroma_nonzero = small_code[1:0] != 2'd0;
  assign nb_set_qp = step && (state == S_QP && !hold || state == S_REPLAY_QP);
  assign nb_qp_nonzero = (state == S_REPLAY_QP) ? qp_coded_after_hold && qp_code != 32'd1 : zeros != 6'd0;
  assign nb_set_ref = step && state == S_REF;
  assign nb_ref_positive = shape != SHAPE_8X8_REF0 && (ref_te_one_bit ? !bit_now : zeros != 6'd0);
  assign nb_set_mvd = step && (state == S_MVD_X || state == S_MVD_Y);
  assign nb_mvd_component = state == S_MVD_Y;
  assign nb_mvd_magnitude = mvd_clipped;
  assign nb_set_total = step && state == S_COEFF_TOKEN;
  assign nb_total_value = token_total;

  // State sequence
  always_comb begin
    state_next = state;
    case (state)
      S_IDLE:
        if (start)
          state_next = p_slice ? S_SKIP_RUN : S_MB_TYPE;
      S_SKIP_RUN:
        state_next = (zeros == 6'd0) ? S_NOT_SKIPPED : S_SKIP_FLAG;
      S_SKIP_FLAG:
        state_next = S_SKIP_END;
      S_SKIP_END:
        if (skips_plus_one != 32'd2)
          state_next = S_SKIP_FLAG;
        else
          state_next = (more_data && !last_mb) ? S_NOT_SKIPPED : S_DONE;
      S_NOT_SKIPPED:
        state_next = S_MB_TYPE;
      S_MB_TYPE:
        state_next = S_MB_DISPATCH;
      S_MB_DISPATCH:
        if (mb_type_over)
          state_next = S_ERROR;
        else if (mb_pcm)
          state_next = S_PCM_ALIGN;
        else if (mb_nxn)
          state_next = transform_mode ? S_TRANSFORM_INTRA : S_INTRA_MODE;
        else if (mb_16x16)
          state_next = S_CHROMA_PRED;
        else if (shape == SHAPE_8X8 || shape == SHAPE_8X8_REF0)
          state_next = S_SUB_TYPE;
        else
          state_next = (num_ref_minus1 != 5'd0) ? S_REF : S_MVD_X;
      S_PCM_ALIGN:
        state_next = pcm_short ? S_PCM_RESTART : S_PCM_SAMPLES;
      S_PCM_SAMPLES:
        if (pcm_short || pcm_count == 7'd95)
          state_next = S_PCM_RESTART;
      S_PCM_RESTART:
        state_next = pcm_fail ? S_ERROR : S_MB_END;
      S_TRANSFORM_INTRA:
        state_next = S_INTRA_MODE;
      S_INTRA_MODE:
        if (index == (transform ? 4'd3 : 4'd15))
          state_next = S_CHROMA_PRED;
      S_CHROMA_PRED:
        state_next = mb_16x16 ? S_QP : S_CBP;
      S_SUB_TYPE:
        if (index == 4'd3)
          state_next = (num_ref_minus1 != 5'd0) ? S_REF : S_MVD_X;
      S_REF:
        if (index == part_count - 4'd1)
          state_next = S_MVD_X;
      S_MVD_X:
        state_next = S_MVD_Y;
      S_MVD_Y:
        state_next = S_MVD_EMIT;
      S_MVD_EMIT:
        if (sub_index == 2'(sub_count - 3'd1) && index == part_count - 4'd1)
          state_next = S_CBP;
        else
          state_next = S_MVD_X;
      S_CBP:
        state_next = S_CBP_DISPATCH;
      S_CBP_DISPATCH:
        if (cbp_over)
          state_next = S_ERROR;
        else if (inter_transform_follows)
          state_next = S_TRANSFORM_INTER;
        else if (cbp != 6'd0)
          state_next = S_QP;
        else
          state_next = S_MB_END;
      S_TRANSFORM_INTER:
        state_next = bit_now ? S_QP : S_TRANSFORM_EMIT;
      S_TRANSFORM_EMIT:
        state_next = S_QP;
      S_QP:
        if (mb_16x16)
          state_next = S_COEFF_TOKEN;
        else if (first_luma != BLOCK_NONE)
          state_next = S_COEFF_TOKEN;
        else
          state_next = (chroma_first != BLOCK_NONE) ? S_COEFF_TOKEN : S_MB_END;
      S_COEFF_TOKEN:
        if (token_total != 5'd0)
          state_next = (token_total == {3'd0, token_ones}) ? S_TOTAL_ZEROS : S_LEVEL;
        else if (blk_category == 3'd5 && blk[1:0] == 2'd3)
          state_next = S_CLOSE;
        else
          state_next = state_after_block;
      S_LEVEL:
        if (level_index == total_coeff[3:0] - 4'd1)
          state_next = (total_coeff == (blk_is_chroma_dc ? 5'd4 : blk_max_15 ? 5'd15 : 5'd16))
                     ? S_WRITE : S_TOTAL_ZEROS;
      S_TOTAL_ZEROS:
        if (tz_value != 4'd0 && total_coeff != 5'd1)
          state_next = S_RUN;
        else
          state_next = levels_owed_after ? S_WRITE : after_writes;
      S_RUN:
        if (coef_index == total_coeff[3:0] - 4'd2 || run_value == zeros_left)
          state_next = levels_owed_after ? S_WRITE : after_writes;
      S_WRITE:
        if (!levels_owed_after)
          state_next = after_writes;
      S_CLOSE:
        state_next = state_after_block;
      S_REPLAY_CBP:
        state_next = mb_intra ? S_REPLAY_QP : S_REPLAY_TRANSFORM;
      S_REPLAY_TRANSFORM:
        state_next = S_REPLAY_QP;
      S_REPLAY_QP:
        state_next = S_REPLAY_BLOCK;
      S_REPLAY_BLOCK:
        if (index == 4'd3) begin
          if (forced_chroma)
            state_next = S_FORCED_DC;
          else
            state_next = (chroma_first != BLOCK_NONE) ? S_COEFF_TOKEN : S_MB_END;
        end
      S_FORCED_DC:
        if (blk == BLOCK_CR_DC)
          state_next = S_MB_END;
      S_MB_END:
        if (!more_data || last_mb)
          state_next = S_DONE;
        else
          state_next = slice_is_p ? S_SKIP_RUN : S_MB_TYPE;
      S_ERROR:
        state_next = S_DONE;
      S_DONE:
        state_next = S_IDLE;
      default:
        state_next = S_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= S_IDLE;
    else if (state == S_IDLE || state == S_DONE)
      state <= state_next;
    else if (step)
      state <= bad ? S_ERROR : state_next;
  end

  assign done = state == S_DONE;

  // Data left after the picture's last macroblock also counts as an error
  always_ff @(posedge clk) begin
    if (rst || start)
      failed <= 1'b0;
    else if (step && (bad || state == S_ERROR))
      failed <= 1'b1;
    else if (step && last_mb && more_data && (state == S_MB_END || state == S_SKIP_END && skips_plus_one == 32'd2))
      failed <= 1'b1;
  end

  // Macroblocks left in the picture
  assign last_mb = mbs_left == 21'd1;

  always_ff @(posedge clk) begin
    if (state == S_IDLE && start)
      mbs_left <= mbs_in_picture - {1'b0, first_mb};
    else if (nb_mb_end)
      mbs_left <= mbs_left - 21'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || state == S_MB_DISPATCH)
      pcm_fail <= 1'b0;
    else if (step && pcm_short)
      pcm_fail <= 1'b1;
  end

  // Motion vector differences leave in pairs once both are read
  always_ff @(posedge clk) begin
    if (step) begin
      if (state == S_MVD_X)
        mvd_x_code <= code_plus_one;
      if (state == S_MVD_Y) begin
        mvd_y_code <= code_plus_one;
        mvd_y_context <= ctx_mvd_y;
      end
    end
  end

  // A macroblock starts at its skip flag, or at mb_type in an I slice
  always_ff @(posedge clk) begin
    if (rst)
      mb_start <= 1'b0;
    else
      mb_start <= (state_next == S_SKIP_FLAG || state_next == S_NOT_SKIPPED
                   || (state_next == S_MB_TYPE && !slice_is_p))
                  && (state == S_IDLE && start || step && !bad && state != state_next);
  end

  // Slice settings
  always_ff @(posedge clk) begin
    if (state == S_IDLE && start)
      slice_is_p <= p_slice;
  end

  // Skip run
  always_ff @(posedge clk) begin
    if (step) begin
      if (state == S_SKIP_RUN)
        skips_plus_one <= code_plus_one;
      else if (state == S_SKIP_END)
        skips_plus_one <= skips_plus_one - 32'd1;
    end
  end

  // mb_type
  always_ff @(posedge clk) begin
    if (step && state == S_MB_TYPE) begin
      mb_type_value <= small_code[4:0];
      mb_type_over <= !code_small || small_code > (slice_is_p ? 6'd30 : 6'd25);
    end
  end

  logic [4:0] intra_type;

  assign intra_type = slice_is_p ? mb_type_value - 5'd5 : mb_type_value;

  always_comb begin
    mb_intra = !slice_is_p || mb_type_value >= 5'd5;
    mb_nxn = mb_intra && intra_type == 5'd0;
    mb_pcm = mb_intra && intra_type == 5'd25;
    mb_16x16 = mb_intra && !mb_nxn && !mb_pcm;
    shape = (mb_type_value > 5'd4) ? SHAPE_16X16 : mb_type_value[2:0];
  end

  // Intra prediction modes leave four to a queue entry
  logic [3:0]  intra_mode_now;
  logic [11:0] intra_modes_before;

  assign intra_mode_now = bit_now ? 4'b1000 : window[63:60];

  always_ff @(posedge clk) begin
    if (step && state == S_INTRA_MODE)
      intra_modes_before <= {intra_mode_now, intra_modes_before[11:4]};
  end

  // The CBP of an Intra_16x16 macroblock comes with mb_type

  assign intra_code = intra_type - 5'd1;
  assign intra_luma = intra_code >= 5'd12;
  assign intra_chroma = (intra_code >= 5'd12) ? 2'((intra_code - 5'd12) >> 2) : 2'(intra_code >> 2);

  always_ff @(posedge clk) begin
    if (step) begin
      if (state == S_MB_DISPATCH)
        cbp <= {intra_chroma, {4{intra_luma}}};
      else if (state == S_CBP)
        cbp <= cbp_decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (step && state == S_CBP)
      cbp_over <= !code_small || small_code > 6'd47;
  end

  // Transform size and the hold
  always_ff @(posedge clk) begin
    if (step) begin
      if (state == S_MB_DISPATCH)
        transform <= 1'b0;
      else if (state == S_TRANSFORM_INTRA || state == S_TRANSFORM_INTER)
        transform <= bit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      hold <= 1'b0;
    else if (step) begin
      if (state == S_MB_DISPATCH || state == S_MB_END)
        hold <= 1'b0;
      else if (state == S_CBP && mb_intra && transform)
        hold <= cbp_decoded[3:0] != 4'd0;
      else if (state == S_TRANSFORM_INTER)
        hold <= bit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (step && state == S_QP)
      qp_code <= code_plus_one;
  end

  // Sub-macroblock types. Each partition has its own compare, because
  // the SystemVerilog reader that sign-off uses for mutants gets a
  // part-select write at a variable offset wrong.
  always_ff @(posedge clk) begin
    if (step) begin
      if (state == S_MB_DISPATCH)
        sub_types <= 8'd0;
      else if (state == S_SUB_TYPE)
        for (int partition = 0; partition < 4; partition++)
          if (index[1:0] == 2'(partition))
            sub_types[2 * partition +: 2] <= small_code[1:0];
    end
  end

  // Counters of modes, partitions and sub-partitions
  logic group_start;

  always_comb begin
    case (state_next)
      S_INTRA_MODE, S_SUB_TYPE, S_REF, S_MVD_X, S_REPLAY_BLOCK:
        group_start = state_next != state && state != S_MVD_EMIT;
      default:
        group_start = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (group_start) begin
        index <= 4'd0;
        sub_index <= 2'd0;
      end else begin
        case (state)
          S_INTRA_MODE, S_SUB_TYPE, S_REF, S_REPLAY_BLOCK:
            index <= index + 4'd1;
          S_MVD_EMIT:
            if (sub_index == 2'(sub_count - 3'd1)) begin
              sub_index <= 2'd0;
              index <= index + 4'd1;
            end else begin
              sub_index <= sub_index + 2'd1;
            end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (state == S_PCM_ALIGN)
        pcm_count <= 7'd0;
      else if (state == S_PCM_SAMPLES)
        pcm_count <= pcm_count + 7'd1;
    end
  end

  // Residual block registers
  always_ff @(posedge clk) begin
    if (step) begin
      case (state)
        S_QP:
          blk <= mb_16x16 ? BLOCK_LUMA_DC : (first_luma != BLOCK_NONE ? first_luma : chroma_first);
        S_COEFF_TOKEN:
          if (token_total == 5'd0 && !(blk_category == 3'd5 && blk[1:0] == 2'd3))
            blk <= block_after;
        S_TOTAL_ZEROS, S_RUN, S_WRITE:
          if (state_next == S_COEFF_TOKEN)
            blk <= blk + 5'd1;
        S_CLOSE:
          blk <= block_after;
        S_REPLAY_BLOCK:
          if (index == 4'd3)
            blk <= forced_chroma ? BLOCK_CB_DC : chroma_first;
        S_FORCED_DC:
          blk <= BLOCK_CR_DC;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step && state == S_COEFF_TOKEN) begin
      total_coeff <= token_total;
      trailing_ones <= token_ones;
      level_index <= {2'd0, token_ones};
      suffix_length <= (token_total > 5'd10 && token_ones != 2'd3) ? 3'd1 : 3'd0;
    end else if (step && state == S_LEVEL) begin
      level_index <= level_index + 4'd1;
      suffix_length <= level_suffix_next;
    end
  end

  // Levels other than trailing ones are worked out a cycle after their code
  // is read, and one beyond 16 bits is caught then, which is early enough:
  // the block's first coefficient leaves a cycle after its last level code.
  always_ff @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else if (step)
      pending_valid <= state == S_LEVEL;
  end

  always_ff @(posedge clk) begin
    if (step && state == S_LEVEL) begin
      pending_index <= level_index;
      pending_prefix <= zeros;
      pending_suffix_length <= suffix_length;
      pending_first <= first_after_ones;
      pending_bits <= level_suffix_bits;
    end
  end

  // Trailing ones, ranks 0 to 2, wait for cycles that write no other level
  always_ff @(posedge clk) begin
    if (step && state == S_COEFF_TOKEN) begin
      t1_signs <= {after_token[16], after_token[17], after_token[18]};
      t1_left <= token_ones;
      t1_rank <= 2'd0;
    end else if (step && write_phase && !pending_valid && t1_left != 2'd0) begin
      t1_left <= t1_left - 2'd1;
      t1_rank <= t1_rank + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == S_COEFF_TOKEN)
      level_range_bad <= 1'b0;
    else if (pending_valid && !pending_in_range)
      level_range_bad <= 1'b1;
  end

  // Last coefficient position and the zeros before it
  always_ff @(posedge clk) begin
    if (step) begin
      if (state == S_COEFF_TOKEN) begin
        coef_index <= 4'd0;
      end else if (state == S_LEVEL && level_index == total_coeff[3:0] - 4'd1) begin
        zeros_left <= 4'd0;
        position <= last_position;
      end else if (state == S_TOTAL_ZEROS) begin
        zeros_left <= tz_value;
        position <= last_position + tz_value;
      end else if (state == S_RUN) begin
        zeros_left <= zeros_left - run_value;
        coef_index <= coef_index + 4'd1;
        position <= position - 4'd1 - run_value;
      end
    end
  end

  // Coefficient counts of the 8x8 blocks
  always_ff @(posedge clk) begin
    if (step) begin
      if (state == S_MB_DISPATCH) begin
        for (int i = 0; i < 4; i++)
          group_count[i] <= 7'd0;
      end else if (state == S_COEFF_TOKEN && blk_is_luma) begin
        group_count[blk[3:2]] <= group_count[blk[3:2]] + {2'd0, token_total};
      end
    end
  end

endmodule
