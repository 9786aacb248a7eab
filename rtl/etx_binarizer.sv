// Binarizer: turns the element stream into one token per cycle for the
// arithmetic coder, each bin with its ctxIdx and mode. The element in hand
// adds its own increments (bin index, coefficient position, level counts) to
// the neighbour increment that came with it. A residual block walks its
// significance map upward from a copy of the store's bitmap, while a second
// copy feeds a fetch pipeline that reads the levels downward, so that level
// bins follow the map without a gap.
module etx_binarizer
  import etx_pkg::*;
  import etx_coder_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clock_on,
  output logic        clock_needed,

  // Element stream
  input  logic        elem_valid,
  output logic        elem_ready,
  input  logic [4:0]  elem_kind,
  input  logic [31:0] elem_value,
  input  logic [7:0]  elem_aux,

  // Coefficient store
  input  logic        block_ready,
  input  logic [63:0] block_bitmap,
  output logic        read_enable,
  output logic [5:0]  read_pos,
  input  logic [15:0] read_level,
  output logic        release_block,

  // Tokens to the coder
  output logic        bin_valid,
  input  logic        bin_ready,
  output logic [2:0]  bin_kind,
  output logic [1:0]  bin_mode,
  output logic [8:0]  bin_ctx,
  output logic        bin_value,
  output logic [15:0] bin_data,

  input  logic        counter_clear,
  output logic [31:0] mb_count
);

  localparam logic [1:0] PHASE_FLAG = 2'd0;
  localparam logic [1:0] PHASE_SIGNIFICANT = 2'd1;
  localparam logic [1:0] PHASE_LAST = 2'd2;
  localparam logic [1:0] PHASE_LEVEL = 2'd3;

  localparam logic [1:0] UEG_PREFIX = 2'd0;
  localparam logic [1:0] UEG_ONES = 2'd1;
  localparam logic [1:0] UEG_BITS = 2'd2;
  localparam logic [1:0] UEG_SIGN = 2'd3;

  // Element in hand
  logic        mb_counted;
  logic        cur_valid;
  logic [4:0]  cur_kind;
  logic [31:0] cur_value;
  logic [7:0]  cur_aux;
  logic [5:0]  step;

  // Residual block
  logic [1:0]  phase;
  logic [5:0]  position;
  logic [63:0] significant_map;
  logic [63:0] level_map;
  logic [2:0]  count_greater;
  logic [2:0]  count_equal;

  // Level fetch pipeline
  logic        fetch_valid;
  logic [5:0]  fetch_pos;
  logic        fetch_last;
  logic        data_valid;
  logic        data_last;

  // UEGk engine for mvd and coefficient levels
  logic        ueg_loaded;
  logic [1:0]  ueg_phase;
  logic [3:0]  ueg_index;
  logic [15:0] ueg_magnitude;
  logic        ueg_negative;
  logic        ueg_last;
  logic [3:0]  ueg_order;
  logic [15:0] ueg_rest;

  // Output handshake
  logic out_free;
  logic gen_token;
  logic gen_final;
  logic gen_wait;
  logic advance;
  logic cur_done;
  logic elem_fire;

  logic [2:0]  gen_kind;
  logic [1:0]  gen_mode;
  logic [8:0]  gen_ctx;
  logic        gen_value;
  logic [15:0] gen_data;

  assign out_free = !bin_valid || bin_ready;
  assign advance = cur_valid && !gen_wait && (!gen_token || out_free);
  assign cur_done = advance && gen_final;
  assign elem_ready = clock_on && (!cur_valid || cur_done);
  assign elem_fire = elem_valid && elem_ready;

  // Element fields
  logic        is_mvd;
  logic [2:0]  category;
  logic [6:0]  coefficient_count;
  logic        flag_coded;
  logic [5:0]  last_position;
  logic [6:0]  qp_delta_mapped;
  logic [4:0]  type_value;
  logic        p_suffix;
  logic [4:0]  intra_type;
  logic [2:0]  intra_step;

  assign is_mvd = (cur_kind == ELEM_MVD_X) || (cur_kind == ELEM_MVD_Y);
  assign category = cur_value[2:0];
  assign coefficient_count = cur_value[14:8];
  assign flag_coded = cur_aux[2] && (category != 3'd5);
  assign type_value = cur_value[4:0];

  always_comb begin
    case (category)
      3'd1: last_position = 6'd14;
      3'd3: last_position = 6'd3;
      3'd4: last_position = 6'd14;
      3'd5: last_position = 6'd63;
      default: last_position = 6'd15;
    endcase
  end

  // mb_qp_delta to its code number: 2v - 1 above zero, -2v otherwise
  logic qp_delta_positive;

  assign qp_delta_positive = !cur_value[31] && (cur_value[5:0] != 6'd0);
  assign qp_delta_mapped = qp_delta_positive ? 7'({cur_value[5:0], 1'b0} - 7'd1) : 7'({-cur_value[5:0], 1'b0});

  // I mb_type bins, alone in I slices or as the suffix of a P mb_type
  assign p_suffix = (cur_kind == ELEM_MB_TYPE_P);
  assign intra_type = p_suffix ? type_value - 5'd5 : type_value;
  assign intra_step = p_suffix ? 3'(step - 6'd1) : step[2:0];

  logic [4:0] intra_code;
  logic       intra_luma;
  logic [4:0] intra_rest;
  logic [1:0] intra_chroma;
  logic [1:0] intra_prediction;

  assign intra_code = intra_type - 5'd1;
  assign intra_luma = intra_code >= 5'd12;
  assign intra_rest = intra_luma ? intra_code - 5'd12 : intra_code;
  assign intra_chroma = intra_rest[3:2];
  assign intra_prediction = intra_rest[1:0];

  logic       intra_value;
  logic       intra_terminate;
  logic [8:0] intra_ctx;
  logic       intra_final;

  always_comb begin
    intra_value = 1'b0;
    intra_terminate = 1'b0;
    intra_ctx = 9'd0;
    intra_final = 1'b0;
    case (intra_step)
      3'd0: begin
        intra_value = intra_type != 5'd0;
        intra_ctx = p_suffix ? 9'd17 : 9'd3 + {7'd0, cur_aux[1:0]};
        intra_final = intra_type == 5'd0;
      end
      3'd1: begin
        intra_value = intra_type == 5'd25;
        intra_terminate = 1'b1;
        intra_ctx = 9'd276;
        intra_final = intra_type == 5'd25;
      end
      3'd2: begin
        intra_value = intra_luma;
        intra_ctx = p_suffix ? 9'd18 : 9'd6;
      end
      3'd3: begin
        intra_value = intra_chroma != 2'd0;
        intra_ctx = p_suffix ? 9'd19 : 9'd7;
      end
      3'd4: begin
        if (intra_chroma != 2'd0) begin
          intra_value = intra_chroma == 2'd2;
          intra_ctx = p_suffix ? 9'd19 : 9'd8;
        end else begin
          intra_value = intra_prediction[1];
          intra_ctx = p_suffix ? 9'd20 : 9'd9;
        end
      end
      3'd5: begin
        if (intra_chroma != 2'd0) begin
          intra_value = intra_prediction[1];
          intra_ctx = p_suffix ? 9'd20 : 9'd9;
        end else begin
          intra_value = intra_prediction[0];
          intra_ctx = p_suffix ? 9'd20 : 9'd10;
          intra_final = 1'b1;
        end
      end
      default: begin
        intra_value = intra_prediction[0];
        intra_ctx = p_suffix ? 9'd20 : 9'd10;
        intra_final = 1'b1;
      end
    endcase
  end

  // Coded block pattern condTermFlags, own bins for the inner neighbours
  logic [3:0] cbp_luma;
  logic       cbp_left;
  logic       cbp_above;

  assign cbp_luma = cur_value[3:0];

  always_comb begin
    case (step[1:0])
      2'd0: begin
        cbp_left = cur_aux[0];
        cbp_above = cur_aux[2];
      end
      2'd1: begin
        cbp_left = !cbp_luma[0];
        cbp_above = cur_aux[3];
      end
      2'd2: begin
        cbp_left = cur_aux[1];
        cbp_above = !cbp_luma[0];
      end
      default: begin
        cbp_left = !cbp_luma[2];
        cbp_above = !cbp_luma[1];
      end
    endcase
  end

  // Significance contexts
  logic [3:0] sig8x8_significant;
  logic [3:0] sig8x8_last;
  logic [8:0] significant_ctx;
  logic [8:0] last_ctx;
  logic [8:0] category_offset;

  etx_sig8x8_table u_sig8x8 (
    .position        (position),
    .significant_inc (sig8x8_significant),
    .last_inc        (sig8x8_last)
  );

  always_comb begin
    case (category)
      3'd1: category_offset = 9'd15;
      3'd2: category_offset = 9'd29;
      3'd3: category_offset = 9'd44;
      3'd4: category_offset = 9'd47;
      default: category_offset = 9'd0;
    endcase
  end

  assign significant_ctx = (category == 3'd5) ? 9'd402 + {5'd0, sig8x8_significant} : 9'd105 + category_offset + {3'd0, position};
  assign last_ctx = (category == 3'd5) ? 9'd417 + {5'd0, sig8x8_last} : 9'd166 + category_offset + {3'd0, position};

  logic [8:0] flag_ctx;
  logic [8:0] flag_offset;

  always_comb begin
    case (category)
      3'd1: flag_offset = 9'd89;
      3'd2: flag_offset = 9'd93;
      3'd3: flag_offset = 9'd97;
      3'd4: flag_offset = 9'd101;
      default: flag_offset = 9'd85;
    endcase
  end

  assign flag_ctx = flag_offset + {7'd0, cur_aux[1:0]};

  logic        significant_bit;
  logic [63:0] position_bit;
  logic        last_bit;
  logic        map_end;

  assign significant_bit = significant_map[position];
  assign position_bit = 64'd1 << position;
  assign last_bit = (significant_map & ~position_bit) == 64'd0;
  assign map_end = (position + 6'd1) == last_position;

  // Level contexts
  logic [8:0] level_base;
  logic [2:0] greater_limit;
  logic [2:0] first_inc;
  logic [3:0] later_inc;

  always_comb begin
    case (category)
      3'd1: level_base = 9'd237;
      3'd2: level_base = 9'd247;
      3'd3: level_base = 9'd257;
      3'd4: level_base = 9'd266;
      3'd5: level_base = 9'd426;
      default: level_base = 9'd227;
    endcase
  end

  assign greater_limit = (category == 3'd3) ? 3'd3 : 3'd4;
  assign first_inc = (count_greater != 3'd0) ? 3'd0 : ((count_equal >= 3'd3) ? 3'd4 : count_equal + 3'd1);
  assign later_inc = 4'd5 + {1'b0, (count_greater > greater_limit) ? greater_limit : count_greater};

  // UEGk engine step
  logic [3:0]  ueg_cutoff;
  logic        ueg_has_sign;
  logic        ueg_prefix_bit;
  logic        ueg_prefix_full;
  logic [15:0] ueg_order_bit;
  logic        ueg_ones_bit;
  logic [3:0]  ueg_order_less;
  logic        ueg_value;
  logic        ueg_done;
  logic [8:0]  ueg_ctx;

  assign ueg_cutoff = is_mvd ? 4'd9 : 4'd14;
  assign ueg_has_sign = !is_mvd || (ueg_magnitude != 16'd0);
  assign ueg_prefix_bit = ueg_magnitude > {12'd0, ueg_index};
  assign ueg_prefix_full = ueg_prefix_bit && (ueg_index == ueg_cutoff - 4'd1);
  assign ueg_order_bit = 16'd1 << ueg_order;
  assign ueg_ones_bit = ueg_rest >= ueg_order_bit;
  assign ueg_order_less = ueg_order - 4'd1;

  always_comb begin
    case (ueg_phase)
      UEG_PREFIX: ueg_value = ueg_prefix_bit;
      UEG_ONES: ueg_value = ueg_ones_bit;
      UEG_BITS: ueg_value = ueg_rest[ueg_order_less];
      default: ueg_value = ueg_negative;
    endcase
  end

  assign ueg_done = (ueg_phase == UEG_SIGN) || ((ueg_phase == UEG_PREFIX) && !ueg_prefix_bit && !ueg_has_sign);

  logic [8:0] mvd_base;
  logic [2:0] mvd_inc;

  assign mvd_base = (cur_kind == ELEM_MVD_X) ? 9'd40 : 9'd47;

  always_comb begin
    case (ueg_index)
      4'd0: mvd_inc = {1'b0, cur_aux[1:0]};
      4'd1: mvd_inc = 3'd3;
      4'd2: mvd_inc = 3'd4;
      4'd3: mvd_inc = 3'd5;
      default: mvd_inc = 3'd6;
    endcase
  end

  always_comb begin
    if (is_mvd) begin
      ueg_ctx = mvd_base + {6'd0, mvd_inc};
    end else if (ueg_index == 4'd0) begin
      ueg_ctx = level_base + {6'd0, first_inc};
    end else begin
      ueg_ctx = level_base + {5'd0, later_inc};
    end
  end

  // RAW chunks of at most eight bits, the first one holding the odd bits
  logic [3:0] raw_chunk;
  logic [5:0] raw_byte_index;
  logic [7:0] raw_bits;

  assign raw_chunk = (step[2:0] == 3'd0) ? ((step == 6'd0) ? 4'd0 : 4'd8) : {1'b0, step[2:0]};
  assign raw_byte_index = (step - 6'd1) >> 3;
  assign raw_bits = cur_value[8 * raw_byte_index[1:0] +: 8];

  // Token for the element in hand
  always_comb begin
    gen_token = 1'b1;
    gen_final = 1'b1;
    gen_wait = 1'b0;
    gen_kind = TOKEN_BIN;
    gen_mode = MODE_REGULAR;
    gen_ctx = 9'd0;
    gen_value = 1'b0;
    gen_data = 16'd0;

    case (cur_kind)
      ELEM_RAW: begin
        gen_kind = TOKEN_RAW;
        gen_data = {4'd0, raw_chunk, raw_bits};
        gen_final = step <= 6'd8;
      end
      ELEM_ALIGN_ONES: begin
        gen_kind = TOKEN_ALIGN_ONES;
      end
      ELEM_SLICE_START: begin
        gen_kind = TOKEN_SLICE_START;
        gen_data = {9'd0, cur_aux[0], cur_value[5:0]};
      end
      ELEM_PCM_RESTART: begin
        gen_kind = TOKEN_PCM_RESTART;
      end
      ELEM_NAL_START: begin
        gen_kind = TOKEN_NAL_START;
        gen_data = {1'b0, cur_value[16], cur_value[15:8], cur_value[5:0]};
      end
      ELEM_NAL_END: begin
        gen_kind = TOKEN_NAL_END;
      end
      ELEM_MB_SKIP: begin
        gen_ctx = 9'd11 + {7'd0, cur_aux[1:0]};
        gen_value = cur_value[0];
      end
      ELEM_TRANSFORM_8X8: begin
        gen_ctx = 9'd399 + {7'd0, cur_aux[1:0]};
        gen_value = cur_value[0];
      end
      ELEM_END_OF_SLICE: begin
        gen_mode = MODE_TERMINATE;
        gen_ctx = 9'd276;
        gen_value = cur_value[0];
      end
      ELEM_MB_TYPE_I: begin
        gen_mode = intra_terminate ? MODE_TERMINATE : MODE_REGULAR;
        gen_ctx = intra_ctx;
        gen_value = intra_value;
        gen_final = intra_final;
      end
      ELEM_MB_TYPE_P: begin
        if (type_value >= 5'd5) begin
          if (step == 6'd0) begin
            gen_ctx = 9'd14;
            gen_value = 1'b1;
            gen_final = 1'b0;
          end else begin
            gen_mode = intra_terminate ? MODE_TERMINATE : MODE_REGULAR;
            gen_ctx = intra_ctx;
            gen_value = intra_value;
            gen_final = intra_final;
          end
        end else begin
          case (step[1:0])
            2'd0: begin
              gen_ctx = 9'd14;
              gen_value = 1'b0;
              gen_final = 1'b0;
            end
            2'd1: begin
              gen_ctx = 9'd15;
              gen_value = (type_value == 5'd1) || (type_value == 5'd2);
              gen_final = 1'b0;
            end
            default: begin
              gen_ctx = ((type_value == 5'd1) || (type_value == 5'd2)) ? 9'd17 : 9'd16;
              gen_value = (type_value == 5'd1) || (type_value == 5'd3);
            end
          endcase
        end
      end
      ELEM_SUB_MB_TYPE: begin
        case (step[1:0])
          2'd0: begin
            gen_ctx = 9'd21;
            gen_value = cur_value[1:0] == 2'd0;
            gen_final = cur_value[1:0] == 2'd0;
          end
          2'd1: begin
            gen_ctx = 9'd22;
            gen_value = cur_value[1];
            gen_final = cur_value[1:0] == 2'd1;
          end
          default: begin
            gen_ctx = 9'd23;
            gen_value = cur_value[1:0] == 2'd2;
          end
        endcase
      end
      ELEM_CBP: begin
        if (step[2]) begin
          if (step[0]) begin
            gen_ctx = 9'd81 + {8'd0, cur_aux[6]} + {7'd0, cur_aux[7], 1'b0};
            gen_value = cur_value[5:4] == 2'd2;
          end else begin
            gen_ctx = 9'd77 + {8'd0, cur_aux[4]} + {7'd0, cur_aux[5], 1'b0};
            gen_value = cur_value[5:4] != 2'd0;
            gen_final = cur_value[5:4] == 2'd0;
          end
        end else begin
          gen_ctx = 9'd73 + {8'd0, cbp_left} + {7'd0, cbp_above, 1'b0};
          gen_value = cbp_luma[step[1:0]];
          gen_final = 1'b0;
        end
      end
      ELEM_MB_QP_DELTA: begin
        if (step == 6'd0) begin
          gen_ctx = 9'd60 + {8'd0, cur_aux[0]};
        end else if (step == 6'd1) begin
          gen_ctx = 9'd62;
        end else begin
          gen_ctx = 9'd63;
        end
        gen_value = {1'b0, step} < qp_delta_mapped;
        gen_final = {1'b0, step} == qp_delta_mapped;
      end
      ELEM_INTRA_MODE: begin
        if (step == 6'd0) begin
          gen_ctx = 9'd68;
          gen_value = cur_value[3];
          gen_final = cur_value[3];
        end else begin
          gen_ctx = 9'd69;
          gen_value = cur_value[{3'd0, step[1:0] - 2'd1}];
          gen_final = step == 6'd3;
        end
      end
      ELEM_CHROMA_PRED: begin
        gen_ctx = (step == 6'd0) ? 9'd64 + {7'd0, cur_aux[1:0]} : 9'd67;
        gen_value = step[1:0] < cur_value[1:0];
        gen_final = (step[1:0] == cur_value[1:0]) || (step == 6'd2);
      end
      ELEM_REF_IDX: begin
        if (step == 6'd0) begin
          gen_ctx = 9'd54 + {7'd0, cur_aux[1:0]};
        end else if (step == 6'd1) begin
          gen_ctx = 9'd58;
        end else begin
          gen_ctx = 9'd59;
        end
        gen_value = step < cur_value[5:0];
        gen_final = step == cur_value[5:0];
      end
      ELEM_MVD_X, ELEM_MVD_Y: begin
        gen_mode = (ueg_phase == UEG_PREFIX) ? MODE_REGULAR : MODE_BYPASS;
        gen_ctx = ueg_ctx;
        gen_value = ueg_value;
        gen_final = ueg_done;
      end
      ELEM_BLOCK: begin
        case (phase)
          PHASE_FLAG: begin
            gen_token = flag_coded && !step[0];
            gen_ctx = flag_ctx;
            gen_value = coefficient_count != 7'd0;
            gen_final = coefficient_count == 7'd0;
            gen_wait = !gen_token && !block_ready && (coefficient_count != 7'd0);
          end
          PHASE_SIGNIFICANT: begin
            gen_ctx = significant_ctx;
            gen_value = significant_bit;
            gen_final = 1'b0;
          end
          PHASE_LAST: begin
            gen_ctx = last_ctx;
            gen_value = last_bit;
            gen_final = 1'b0;
          end
          default: begin
            gen_mode = (ueg_phase == UEG_PREFIX) ? MODE_REGULAR : MODE_BYPASS;
            gen_ctx = ueg_ctx;
            gen_value = ueg_value;
            gen_final = ueg_done && ueg_last;
            gen_wait = !ueg_loaded;
          end
        endcase
      end
      default: begin
        gen_token = 1'b0;
      end
    endcase
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else if (advance && gen_token) begin
      bin_valid <= 1'b1;
    end else if (bin_ready) begin
      bin_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && gen_token) begin
      bin_kind <= gen_kind;
      bin_mode <= gen_mode;
      bin_ctx <= gen_ctx;
      bin_value <= gen_value;
      bin_data <= gen_data;
    end
  end

  // Block load and map walk
  logic block_load;
  logic block_advance;
  logic map_token;

  assign block_load = advance && (cur_kind == ELEM_BLOCK) && (phase == PHASE_FLAG) && !gen_final && block_ready;
  assign block_advance = advance && (cur_kind == ELEM_BLOCK);
  assign map_token = block_advance && ((phase == PHASE_SIGNIFICANT) || (phase == PHASE_LAST));

  // Element register and step
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (elem_fire) begin
      cur_valid <= 1'b1;
    end else if (cur_done) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (elem_fire) begin
      cur_kind <= elem_kind;
      cur_value <= elem_value;
      cur_aux <= elem_aux;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 6'd0;
    end else if (elem_fire) begin
      step <= (elem_kind == ELEM_RAW) ? elem_aux[5:0] : 6'd0;
    end else if (advance) begin
      if (cur_kind == ELEM_RAW) begin
        step <= step - {2'd0, raw_chunk};
      end else if (block_load) begin
        step <= 6'd0;
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_FLAG;
      position <= 6'd0;
    end else if (elem_fire) begin
      phase <= PHASE_FLAG;
      position <= 6'd0;
    end else if (block_load) begin
      phase <= PHASE_SIGNIFICANT;
    end else if (map_token) begin
      if ((phase == PHASE_SIGNIFICANT) && significant_bit) begin
        phase <= PHASE_LAST;
      end else if (((phase == PHASE_LAST) && last_bit) || map_end) begin
        phase <= PHASE_LEVEL;
      end else begin
        phase <= PHASE_SIGNIFICANT;
        position <= position + 6'd1;
      end
    end
  end

  // A position leaves the significance copy once its last flag is coded
  always_ff @(posedge clk) begin
    if (block_load) begin
      significant_map <= block_bitmap;
    end else if (map_token && (phase == PHASE_LAST)) begin
      significant_map <= significant_map & ~position_bit;
    end
  end

  // Level fetch: the highest position left, read from the store, then held
  // for the engine
  logic [7:0]  group_any;
  logic [2:0]  top_group;
  logic [7:0]  top_bits;
  logic [2:0]  top_in_group;
  logic [5:0]  top_pos;
  logic [63:0] level_map_taken;
  logic        fetch_moving;
  logic        data_moving;
  logic        fetch_load;
  logic        ueg_emit;
  logic        level_load;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_any[group] = level_map[8 * group +: 8] != 8'd0;
    end
  end

  always_comb begin
    top_group = 3'd0;
    for (int group = 1; group < 8; group++) begin
      if (group_any[group]) begin
        top_group = 3'(group);
      end
    end
  end

  assign top_bits = level_map[8 * top_group +: 8];

  always_comb begin
    top_in_group = 3'd0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      if (top_bits[bit_index]) begin
        top_in_group = 3'(bit_index);
      end
    end
  end

  assign top_pos = {top_group, top_in_group};
  assign level_map_taken = level_map & ~(64'd1 << top_pos);

  assign ueg_emit = advance && gen_token && (is_mvd || ((cur_kind == ELEM_BLOCK) && (phase == PHASE_LEVEL)));
  assign level_load = data_valid && (!ueg_loaded || (ueg_emit && ueg_done));
  assign data_moving = level_load;
  assign fetch_moving = fetch_valid && (!data_valid || data_moving);
  assign fetch_load = (level_map != 64'd0) && (!fetch_valid || fetch_moving);

  assign read_enable = fetch_moving;
  assign read_pos = fetch_pos;
  assign release_block = fetch_moving && fetch_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_map <= 64'd0;
    end else if (block_load) begin
      level_map <= block_bitmap;
    end else if (fetch_load) begin
      level_map <= level_map_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (fetch_load) begin
      fetch_valid <= 1'b1;
    end else if (fetch_moving) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_pos <= top_pos;
      fetch_last <= level_map_taken == 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else if (fetch_moving) begin
      data_valid <= 1'b1;
    end else if (data_moving) begin
      data_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_moving) begin
      data_last <= fetch_last;
    end
  end

  // UEGk engine registers
  logic        mvd_load;
  logic [15:0] mvd_magnitude;
  logic [15:0] level_minus1;

  assign mvd_load = elem_fire && ((elem_kind == ELEM_MVD_X) || (elem_kind == ELEM_MVD_Y));
  assign mvd_magnitude = elem_value[31] ? 16'(-elem_value) : elem_value[15:0];
  assign level_minus1 = read_level[15] ? ~read_level : read_level - 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ueg_loaded <= 1'b0;
    end else if (mvd_load || level_load) begin
      ueg_loaded <= 1'b1;
    end else if (ueg_emit && ueg_done) begin
      ueg_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mvd_load) begin
      ueg_magnitude <= mvd_magnitude;
      ueg_negative <= elem_value[31];
      ueg_last <= 1'b1;
    end else if (level_load) begin
      ueg_magnitude <= level_minus1;
      ueg_negative <= read_level[15];
      ueg_last <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (mvd_load || level_load) begin
      ueg_phase <= UEG_PREFIX;
      ueg_index <= 4'd0;
    end else if (ueg_emit) begin
      case (ueg_phase)
        UEG_PREFIX: begin
          if (ueg_prefix_full) begin
            ueg_phase <= UEG_ONES;
          end else if (ueg_prefix_bit) begin
            ueg_index <= ueg_index + 4'd1;
          end else begin
            ueg_phase <= UEG_SIGN;
          end
        end
        UEG_ONES: begin
          if (!ueg_ones_bit) begin
            ueg_phase <= (ueg_order == 4'd0) ? UEG_SIGN : UEG_BITS;
          end
        end
        UEG_BITS: begin
          if (ueg_order_less == 4'd0) begin
            ueg_phase <= UEG_SIGN;
          end
        end
        default: begin
          ueg_phase <= UEG_SIGN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ueg_emit && (ueg_phase == UEG_PREFIX) && ueg_prefix_full) begin
      ueg_rest <= ueg_magnitude - {12'd0, ueg_cutoff};
      ueg_order <= is_mvd ? 4'd3 : 4'd0;
    end else if (ueg_emit && (ueg_phase == UEG_ONES) && ueg_ones_bit) begin
      ueg_rest <= ueg_rest - ueg_order_bit;
      ueg_order <= ueg_order + 4'd1;
    end else if (ueg_emit && (ueg_phase == UEG_BITS)) begin
      ueg_order <= ueg_order_less;
    end
  end

  // Level counts of the block
  always_ff @(posedge clk) begin
    if (block_load) begin
      count_greater <= 3'd0;
      count_equal <= 3'd0;
    end else if (ueg_emit && ueg_done && !is_mvd) begin
      if (ueg_magnitude == 16'd0) begin
        count_equal <= (count_equal == 3'd7) ? 3'd7 : count_equal + 3'd1;
      end else begin
        count_greater <= (count_greater == 3'd7) ? 3'd7 : count_greater + 3'd1;
      end
    end
  end

  // Macroblock counter
  assign mb_counted = elem_fire && ((elem_kind == ELEM_MB_TYPE_I) || (elem_kind == ELEM_MB_TYPE_P) || ((elem_kind == ELEM_MB_SKIP) && elem_value[0]));

  always_ff @(posedge clk) begin
    if (rst || counter_clear) begin
      mb_count <= 32'd0;
    end else if (mb_counted) begin
      mb_count <= mb_count + 32'd1;
    end
  end

  assign clock_needed = elem_valid || cur_valid || bin_valid;

  // Checks, held off until rst is known
  level_after_map: assert property (@(posedge clk)
    (rst !== 1'b0) || !(advance && (cur_kind == ELEM_BLOCK) && (phase == PHASE_LEVEL) && gen_final)
    || ((level_map == 64'd0) && !fetch_valid && !data_valid));

endmodule
