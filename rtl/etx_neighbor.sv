// Neighbor unit of the lane: left and above macroblock records, nC and the
// neighbor-dependent CABAC context increments at parse time.
//
// The current macroblock builds up in flops from the parser's reports. At
// its end the right column becomes the left record, and the bottom row goes
// to the line SRAM one cycle after the read that fetches the above record of
// the macroblock after next. In a picture one or two macroblocks wide that
// record is not written yet, so it comes from the flops.
module etx_neighbor (
  input  logic        clk,
  input  logic        rst,
  output logic        clock_needed,
  output logic        line_ram_enable,

  // Slice set-up
  input  logic        slice_setup,
  input  logic [19:0] first_mb,
  input  logic [7:0]  width_minus1,
  input  logic        slice_end,
  output logic        ready,

  // Macroblock reports
  input  logic        mb_end,
  input  logic        set_skip,
  input  logic        set_type,
  input  logic [3:0]  type_bits,
  input  logic        set_transform,
  input  logic        transform_value,
  input  logic        set_cbp,
  input  logic [5:0]  cbp_value,
  input  logic        set_chroma,
  input  logic        chroma_nonzero,
  input  logic        set_qp,
  input  logic        qp_nonzero,
  input  logic        set_ref,
  input  logic        ref_positive,
  input  logic        set_mvd,
  input  logic        mvd_component,
  input  logic [6:0]  mvd_magnitude,
  input  logic        set_total,
  input  logic [4:0]  total_value,

  // Position of the element in progress
  input  logic [4:0]  block,
  input  logic [1:0]  part_x,
  input  logic [1:0]  part_y,
  input  logic [1:0]  part_width,
  input  logic [1:0]  part_height,

  // Results
  output logic [4:0]  nc,
  output logic [1:0]  ctx_skip,
  output logic [1:0]  ctx_mb_type,
  output logic [1:0]  ctx_transform,
  output logic [7:0]  ctx_cbp,
  output logic [1:0]  ctx_chroma,
  output logic        ctx_qp,
  output logic [1:0]  ctx_ref,
  output logic [1:0]  ctx_mvd_x,
  output logic [1:0]  ctx_mvd_y,
  output logic [1:0]  ctx_coded,
  output logic        above_valid
);

  // Record fields: luma totals, chroma totals, coded flags, MVD magnitudes
  // and type bits of one edge (right column or bottom row).
  localparam int LUMA_TOTAL = 0;
  localparam int CB_TOTAL = 20;
  localparam int CR_TOTAL = 30;
  localparam int LUMA_CODED = 40;
  localparam int CB_CODED = 44;
  localparam int CR_CODED = 46;
  localparam int DC_CODED = 48;
  localparam int MVD_X = 51;
  localparam int MVD_Y = 79;
  localparam int REF_POSITIVE = 107;
  localparam int SKIP = 109;
  localparam int INTRA_NXN = 110;
  localparam int INTRA_16X16 = 111;
  localparam int PCM = 112;
  localparam int INTRA = 113;
  localparam int TRANSFORM = 114;
  localparam int CBP = 115;
  localparam int CHROMA_NONZERO = 121;

  // Block ids
  localparam logic [4:0] BLOCK_LUMA_DC = 5'd24;
  localparam logic [4:0] BLOCK_CB_DC = 5'd25;
  localparam logic [4:0] BLOCK_CR_DC = 5'd26;

  // Current macroblock
  logic [4:0] luma_total [16];
  logic [4:0] chroma_total [8];
  logic [2:0] dc_coded;
  logic [6:0] mvd_x [16];
  logic [6:0] mvd_y [16];
  logic [3:0] ref_positive_8x8;
  logic       is_skip;
  logic       is_intra_nxn;
  logic       is_intra_16x16;
  logic       is_pcm;
  logic       is_intra;
  logic       is_transform;
  logic [5:0] cbp;
  logic       is_chroma_nonzero;
  logic       is_qp_nonzero;

  // Neighbors
  logic [127:0] left;
  logic [127:0] above;
  logic [127:0] above_next;
  logic [127:0] bottom;
  logic         previous_qp;

  // Position in the slice
  logic [7:0] column;
  logic [7:0] next_column;
  logic [7:0] left_column;
  logic       left_exists;
  logic [8:0] slice_count;
  logic       left_available;
  logic       above_available;

  assign left_available = left_exists && column != 8'd0;
  assign above_available = slice_count > {1'b0, width_minus1};

  // Luma 4x4 block index to raster position
  function automatic logic [3:0] luma_raster(input logic [3:0] index);
    return {index[3], index[1], index[2], index[0]};
  endfunction

  logic [3:0] block_raster;
  logic [1:0] block_x;
  logic [1:0] block_y;

  assign block_raster = luma_raster(block[3:0]);
  assign block_x = block_raster[1:0];
  assign block_y = block_raster[3:2];

  // Edges of the current macroblock
  logic [127:0] right_record;
  logic [127:0] bottom_record;
  logic [15:0]  luma_coded;
  logic [7:0]   chroma_coded;

  always_comb begin
    for (int i = 0; i < 16; i++)
      luma_coded[i] = is_pcm || (is_transform ? cbp[(i / 8) * 2 + (i % 4) / 2] : luma_total[i] != 5'd0);
    for (int i = 0; i < 8; i++)
      chroma_coded[i] = is_pcm || chroma_total[i] != 5'd0;
  end

  always_comb begin
    right_record = 128'd0;
    bottom_record = 128'd0;
    for (int i = 0; i < 4; i++) begin
      right_record[LUMA_TOTAL + 5 * i +: 5] = luma_total[4 * i + 3];
      bottom_record[LUMA_TOTAL + 5 * i +: 5] = luma_total[12 + i];
      right_record[LUMA_CODED + i] = luma_coded[4 * i + 3];
      bottom_record[LUMA_CODED + i] = luma_coded[12 + i];
      right_record[MVD_X + 7 * i +: 7] = mvd_x[4 * i + 3];
      bottom_record[MVD_X + 7 * i +: 7] = mvd_x[12 + i];
      right_record[MVD_Y + 7 * i +: 7] = mvd_y[4 * i + 3];
      bottom_record[MVD_Y + 7 * i +: 7] = mvd_y[12 + i];
    end
    for (int i = 0; i < 2; i++) begin
      right_record[CB_TOTAL + 5 * i +: 5] = chroma_total[2 * i + 1];
      bottom_record[CB_TOTAL + 5 * i +: 5] = chroma_total[2 + i];
      right_record[CR_TOTAL + 5 * i +: 5] = chroma_total[4 + 2 * i + 1];
      bottom_record[CR_TOTAL + 5 * i +: 5] = chroma_total[6 + i];
      right_record[CB_CODED + i] = chroma_coded[2 * i + 1];
      bottom_record[CB_CODED + i] = chroma_coded[2 + i];
      right_record[CR_CODED + i] = chroma_coded[4 + 2 * i + 1];
      bottom_record[CR_CODED + i] = chroma_coded[6 + i];
      right_record[REF_POSITIVE + i] = ref_positive_8x8[2 * i + 1];
      bottom_record[REF_POSITIVE + i] = ref_positive_8x8[2 + i];
    end
    for (int i = 0; i < 3; i++) begin
      right_record[DC_CODED + i] = is_pcm || dc_coded[i];
      bottom_record[DC_CODED + i] = is_pcm || dc_coded[i];
    end
    right_record[SKIP] = is_skip;
    right_record[INTRA_NXN] = is_intra_nxn;
    right_record[INTRA_16X16] = is_intra_16x16;
    right_record[PCM] = is_pcm;
    right_record[INTRA] = is_intra;
    right_record[TRANSFORM] = is_transform;
    right_record[CBP +: 6] = cbp;
    right_record[CHROMA_NONZERO] = is_chroma_nonzero;
    bottom_record[SKIP +: 13] = right_record[SKIP +: 13];
  end

  // Macroblock-level increments
  logic left_skip_term;
  logic above_skip_term;

  assign left_skip_term = left_available && !left[SKIP];
  assign above_skip_term = above_available && !above[SKIP];
  assign ctx_skip = {1'b0, left_skip_term} + {1'b0, above_skip_term};
  assign ctx_mb_type = {1'b0, left_available && !left[INTRA_NXN]} + {1'b0, above_available && !above[INTRA_NXN]};
  assign ctx_transform = {1'b0, left_available && left[TRANSFORM]} + {1'b0, above_available && above[TRANSFORM]};
  assign ctx_chroma = {1'b0, left_available && left[INTRA] && !left[PCM] && left[CHROMA_NONZERO]}
                    + {1'b0, above_available && above[INTRA] && !above[PCM] && above[CHROMA_NONZERO]};
  assign ctx_qp = previous_qp;

  // CBP condition terms from the neighboring macroblocks
  logic [5:0] left_cbp;
  logic [5:0] above_cbp;

  assign left_cbp = left[CBP +: 6];
  assign above_cbp = above[CBP +: 6];

  always_comb begin
    ctx_cbp[0] = left_available && !left[PCM] && !left_cbp[1];
    ctx_cbp[1] = left_available && !left[PCM] && !left_cbp[3];
    ctx_cbp[2] = above_available && !above[PCM] && !above_cbp[2];
    ctx_cbp[3] = above_available && !above[PCM] && !above_cbp[3];
    ctx_cbp[4] = left_available && (left[PCM] || (!left[SKIP] && left_cbp[5:4] != 2'd0));
    ctx_cbp[5] = above_available && (above[PCM] || (!above[SKIP] && above_cbp[5:4] != 2'd0));
    ctx_cbp[6] = left_available && (left[PCM] || (!left[SKIP] && left_cbp[5:4] == 2'd2));
    ctx_cbp[7] = above_available && (above[PCM] || (!above[SKIP] && above_cbp[5:4] == 2'd2));
  end

  // Partition neighbors: reference index and MVD
  logic [3:0] part_index;
  logic       ref_left;
  logic       ref_above;
  logic [6:0] mvd_x_left;
  logic [6:0] mvd_x_above;
  logic [6:0] mvd_y_left;
  logic [6:0] mvd_y_above;

  assign part_index = {part_y, part_x};

  logic [1:0] left_x;
  logic [1:0] above_y;

  assign left_x = part_x - 2'd1;
  assign above_y = part_y - 2'd1;

  always_comb begin
    if (part_x != 2'd0) begin
      ref_left = ref_positive_8x8[{part_y[1], left_x[1]}];
      mvd_x_left = mvd_x[part_index - 4'd1];
      mvd_y_left = mvd_y[part_index - 4'd1];
    end else begin
      ref_left = left_available && left[REF_POSITIVE + part_y[1]];
      mvd_x_left = left_available ? left[MVD_X + 7 * part_y +: 7] : 7'd0;
      mvd_y_left = left_available ? left[MVD_Y + 7 * part_y +: 7] : 7'd0;
    end
    if (part_y != 2'd0) begin
      ref_above = ref_positive_8x8[{above_y[1], part_x[1]}];
      mvd_x_above = mvd_x[part_index - 4'd4];
      mvd_y_above = mvd_y[part_index - 4'd4];
    end else begin
      ref_above = above_available && above[REF_POSITIVE + part_x[1]];
      mvd_x_above = above_available ? above[MVD_X + 7 * part_x +: 7] : 7'd0;
      mvd_y_above = above_available ? above[MVD_Y + 7 * part_x +: 7] : 7'd0;
    end
  end

  assign ctx_ref = {ref_above, ref_left};

  function automatic logic [1:0] mvd_increment(input logic [6:0] first, input logic [6:0] second);
    logic [7:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    if (sum < 8'd3)
      return 2'd0;
    else if (sum > 8'd32)
      return 2'd2;
    else
      return 2'd1;
  endfunction

  assign ctx_mvd_x = mvd_increment(mvd_x_left, mvd_x_above);
  assign ctx_mvd_y = mvd_increment(mvd_y_left, mvd_y_above);

  // Block neighbors: nC and coded_block_flag
  logic       block_is_chroma;
  logic [1:0] chroma_x;
  logic       chroma_y;
  logic       chroma_cr;
  logic       a_inside;
  logic       b_inside;
  logic       a_exists;
  logic       b_exists;
  logic [4:0] a_total;
  logic [4:0] b_total;
  logic       a_coded;
  logic       b_coded;

  assign block_is_chroma = block[4:3] == 2'b10;
  assign chroma_cr = block[2];
  assign chroma_x = {1'b0, block[0]};
  assign chroma_y = block[1];

  always_comb begin
    a_inside = 1'b0;
    b_inside = 1'b0;
    a_total = 5'd0;
    b_total = 5'd0;
    a_coded = 1'b0;
    b_coded = 1'b0;
    if (block_is_chroma) begin
      a_inside = chroma_x != 2'd0;
      b_inside = chroma_y;
      if (a_inside) begin
        a_total = chroma_total[{chroma_cr, chroma_y, 1'b0}];
        a_coded = chroma_coded[{chroma_cr, chroma_y, 1'b0}];
      end else begin
        a_total = chroma_cr ? left[CR_TOTAL + 5 * chroma_y +: 5] : left[CB_TOTAL + 5 * chroma_y +: 5];
        a_coded = chroma_cr ? left[CR_CODED + chroma_y] : left[CB_CODED + chroma_y];
      end
      if (b_inside) begin
        b_total = chroma_total[{chroma_cr, 1'b0, chroma_x[0]}];
        b_coded = chroma_coded[{chroma_cr, 1'b0, chroma_x[0]}];
      end else begin
        b_total = chroma_cr ? above[CR_TOTAL + 5 * chroma_x[0] +: 5] : above[CB_TOTAL + 5 * chroma_x[0] +: 5];
        b_coded = chroma_cr ? above[CR_CODED + chroma_x[0]] : above[CB_CODED + chroma_x[0]];
      end
    end else if (block == BLOCK_CB_DC || block == BLOCK_CR_DC) begin
      a_coded = left[DC_CODED + 1 + (block == BLOCK_CR_DC)];
      b_coded = above[DC_CODED + 1 + (block == BLOCK_CR_DC)];
    end else if (block == BLOCK_LUMA_DC) begin
      a_total = left[LUMA_TOTAL +: 5];
      b_total = above[LUMA_TOTAL +: 5];
      a_coded = left[DC_CODED];
      b_coded = above[DC_CODED];
    end else begin
      a_inside = block_x != 2'd0;
      b_inside = block_y != 2'd0;
      if (a_inside) begin
        a_total = luma_total[block_raster - 4'd1];
        a_coded = luma_coded[block_raster - 4'd1];
      end else begin
        a_total = left[LUMA_TOTAL + 5 * block_y +: 5];
        a_coded = left[LUMA_CODED + block_y];
      end
      if (b_inside) begin
        b_total = luma_total[block_raster - 4'd4];
        b_coded = luma_coded[block_raster - 4'd4];
      end else begin
        b_total = above[LUMA_TOTAL + 5 * block_x +: 5];
        b_coded = above[LUMA_CODED + block_x];
      end
    end
  end

  assign a_exists = a_inside || left_available;
  assign b_exists = b_inside || above_available;

  logic [5:0] total_sum;

  assign total_sum = {1'b0, a_total} + {1'b0, b_total} + 6'd1;

  always_comb begin
    if (a_exists && b_exists)
      nc = total_sum[5:1];
    else if (a_exists)
      nc = a_total;
    else if (b_exists)
      nc = b_total;
    else
      nc = 5'd0;
  end

  // A macroblock that is not there counts as coded for an intra macroblock
  logic a_coded_term;
  logic b_coded_term;

  assign a_coded_term = a_exists ? a_coded : is_intra;
  assign b_coded_term = b_exists ? b_coded : is_intra;
  assign ctx_coded = {b_coded_term, a_coded_term};

  // Partition cover mask
  logic [15:0] part_mask;

  always_comb begin
    for (int i = 0; i < 16; i++)
      part_mask[i] = (i % 4) >= int'(part_x) && (i % 4) <= int'(part_x) + int'(part_width)
                  && (i / 4) >= int'(part_y) && (i / 4) <= int'(part_y) + int'(part_height);
  end

  // Current macroblock state
  logic clear_current;

  assign clear_current = rst || slice_setup || mb_end;

  always_ff @(posedge clk) begin
    if (clear_current) begin
      for (int i = 0; i < 16; i++) begin
        luma_total[i] <= 5'd0;
        mvd_x[i] <= 7'd0;
        mvd_y[i] <= 7'd0;
      end
      for (int i = 0; i < 8; i++)
        chroma_total[i] <= 5'd0;
      dc_coded <= 3'd0;
      ref_positive_8x8 <= 4'd0;
      is_skip <= 1'b0;
      is_intra_nxn <= 1'b0;
      is_intra_16x16 <= 1'b0;
      is_pcm <= 1'b0;
      is_intra <= 1'b0;
      is_transform <= 1'b0;
      cbp <= 6'd0;
      is_chroma_nonzero <= 1'b0;
      is_qp_nonzero <= 1'b0;
    end else begin
      if (set_skip)
        is_skip <= 1'b1;
      if (set_type) begin
        is_intra <= type_bits[0];
        is_intra_nxn <= type_bits[1];
        is_intra_16x16 <= type_bits[2];
        is_pcm <= type_bits[3];
      end
      if (set_type && type_bits[3]) begin
        for (int i = 0; i < 16; i++)
          luma_total[i] <= 5'd16;
        for (int i = 0; i < 8; i++)
          chroma_total[i] <= 5'd16;
      end
      if (set_transform)
        is_transform <= transform_value;
      if (set_cbp)
        cbp <= cbp_value;
      if (set_chroma)
        is_chroma_nonzero <= chroma_nonzero;
      if (set_qp)
        is_qp_nonzero <= qp_nonzero;
      if (set_ref) begin
        for (int i = 0; i < 4; i++)
          if (part_mask[{i[1], 1'b0, i[0], 1'b0}])
            ref_positive_8x8[i] <= ref_positive;
      end
      if (set_mvd) begin
        for (int i = 0; i < 16; i++) begin
          if (part_mask[i] && !mvd_component)
            mvd_x[i] <= mvd_magnitude;
          if (part_mask[i] && mvd_component)
            mvd_y[i] <= mvd_magnitude;
        end
      end
      if (set_total) begin
        if (block[4:3] == 2'b10)
          chroma_total[block[2:0]] <= total_value;
        else if (block == BLOCK_LUMA_DC)
          dc_coded[0] <= total_value != 5'd0;
        else if (block == BLOCK_CB_DC)
          dc_coded[1] <= total_value != 5'd0;
        else if (block == BLOCK_CR_DC)
          dc_coded[2] <= total_value != 5'd0;
        else
          luma_total[block_raster] <= total_value;
      end
    end
  end

  // Previous macroblock in decoding order for mb_qp_delta
  always_ff @(posedge clk) begin
    if (rst || slice_setup)
      previous_qp <= 1'b0;
    else if (mb_end)
      previous_qp <= is_qp_nonzero && !is_skip && !is_pcm && (is_intra_16x16 || cbp != 6'd0);
  end

  // Slice position: the first column is first_mb modulo the width, two
  // quotient bits a cycle.
  logic [19:0] dividend;
  logic [8:0]  remainder;
  logic [3:0]  divide_steps;
  logic        dividing;
  logic [8:0]  width;
  logic [9:0]  trial_one;
  logic [8:0]  after_one;
  logic [9:0]  trial_two;
  logic [8:0]  after_two;

  assign width = {1'b0, width_minus1} + 9'd1;
  assign trial_one = {remainder, dividend[19]} - {1'b0, width};
  assign after_one = trial_one[9] ? {remainder[7:0], dividend[19]} : trial_one[8:0];
  assign trial_two = {after_one, dividend[18]} - {1'b0, width};
  assign after_two = trial_two[9] ? {after_one[7:0], dividend[18]} : trial_two[8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      dividing <= 1'b0;
      divide_steps <= 4'd0;
    end else if (slice_setup) begin
      dividing <= 1'b1;
      divide_steps <= 4'd0;
    end else if (dividing) begin
      divide_steps <= divide_steps + 4'd1;
      if (divide_steps == 4'd9)
        dividing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_setup) begin
      dividend <= first_mb;
      remainder <= 9'd0;
    end else if (dividing) begin
      dividend <= {dividend[17:0], 2'b00};
      remainder <= after_two;
    end
  end

  // Set-up sequence: divide, read the first above record, promote it and
  // read the next one.
  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_DIVIDE,
    SETUP_READ_FIRST,
    SETUP_WAIT_FIRST,
    SETUP_PROMOTE,
    SETUP_DONE
  } setup_state_t;

  setup_state_t setup_state;

  always_ff @(posedge clk) begin
    if (rst || slice_end)
      setup_state <= SETUP_IDLE;
    else if (slice_setup)
      setup_state <= SETUP_DIVIDE;
    else begin
      case (setup_state)
        SETUP_DIVIDE:
          if (!dividing)
            setup_state <= SETUP_READ_FIRST;
        SETUP_READ_FIRST:
          setup_state <= SETUP_WAIT_FIRST;
        SETUP_WAIT_FIRST:
          setup_state <= SETUP_PROMOTE;
        SETUP_PROMOTE:
          setup_state <= SETUP_DONE;
        default:
          setup_state <= setup_state;
      endcase
    end
  end

  assign ready = setup_state == SETUP_DONE;

  function automatic logic [7:0] column_after(input logic [7:0] at, input logic [7:0] last);
    return (at == last) ? 8'd0 : at + 8'd1;
  endfunction

  // Columns and availability
  always_ff @(posedge clk) begin
    if (setup_state == SETUP_DIVIDE && !dividing) begin
      column <= remainder[7:0];
      next_column <= column_after(remainder[7:0], width_minus1);
    end else if (mb_end) begin
      column <= next_column;
      next_column <= column_after(next_column, width_minus1);
      left_column <= column;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || slice_setup) begin
      slice_count <= 9'd0;
      left_exists <= 1'b0;
    end else if (mb_end) begin
      if (!slice_count[8])
        slice_count <= slice_count + 9'd1;
      left_exists <= 1'b1;
    end
  end

  // Line SRAM schedule: a read in the cycle after a macroblock end and the
  // write of that macroblock's bottom record in the cycle after.
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic read_returning;
  logic read_from_bottom;
  logic write_next;
  logic [127:0] fetched;

  always_ff @(posedge clk) begin
    if (rst || slice_end) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      write_next <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      read_returning <= ram_ce && !ram_we;
      write_next <= mb_end;
      if (setup_state == SETUP_DIVIDE && !dividing) begin
        ram_ce <= 1'b1;
        ram_we <= 1'b0;
        ram_addr <= remainder[7:0];
      end else if (setup_state == SETUP_PROMOTE) begin
        ram_ce <= 1'b1;
        ram_we <= 1'b0;
        ram_addr <= next_column;
      end else if (mb_end) begin
        ram_ce <= 1'b1;
        ram_we <= 1'b0;
        ram_addr <= column_after(next_column, width_minus1);
      end else if (write_next) begin
        ram_ce <= 1'b1;
        ram_we <= 1'b1;
        ram_addr <= left_column;
      end else begin
        ram_ce <= 1'b0;
        ram_we <= 1'b0;
      end
    end
  end

  // Line SRAM
  logic [127:0] ram_rdata;

  etx_ram_256x128 u_line_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (bottom),
    .rdata (ram_rdata)
  );

  assign line_ram_enable = ram_ce;

  // A record read while the same column waits for its write comes from the
  // write register.
  always_ff @(posedge clk) begin
    read_from_bottom <= ram_ce && !ram_we && write_next && ram_addr == left_column;
  end

  assign fetched = read_from_bottom ? bottom : ram_rdata;

  always_ff @(posedge clk) begin
    if (read_returning)
      above_next <= fetched;
  end

  // Records move at each macroblock end; a picture one macroblock wide takes
  // the record just finished as its above record.
  logic above_next_ready;

  always_ff @(posedge clk) begin
    if (rst || slice_setup)
      above_next_ready <= 1'b0;
    else if (read_returning)
      above_next_ready <= 1'b1;
    else if (mb_end || setup_state == SETUP_PROMOTE)
      above_next_ready <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (setup_state == SETUP_PROMOTE)
      above <= above_next;
    else if (mb_end && width_minus1 == 8'd0)
      above <= bottom_record;
    else if (mb_end)
      above <= read_returning ? fetched : above_next;
  end

  always_ff @(posedge clk) begin
    if (rst || slice_setup || slice_end)
      above_valid <= 1'b0;
    else if (setup_state == SETUP_PROMOTE)
      above_valid <= 1'b1;
    else if (mb_end)
      above_valid <= width_minus1 == 8'd0 || read_returning || above_next_ready;
  end

  always_ff @(posedge clk) begin
    if (mb_end) begin
      left <= right_record;
      bottom <= bottom_record;
    end
  end

  // Clock request: slice set-up and SRAM traffic in flight
  assign clock_needed = dividing || setup_state != SETUP_IDLE || ram_ce || write_next || read_returning;

endmodule
