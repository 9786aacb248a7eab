// Arithmetic coder of one lane. The context stage reads a bin's state word
// from the context register file at the edge that takes the bin, and settles
// the new state and range before the next edge, where the state is written
// back through the mask. A bin on the same ctxIdx as the bin just before it
// takes the state from the bypass register instead. The low register, byte
// extraction with carry resolution, packing and the output buffer follow in
// later stages, all stalled together by one registered hold.
module etx_arith_coder
  import etx_coder_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clock_on,
  output logic        clock_needed,

  // Tokens from the binarizer
  input  logic        bin_valid,
  output logic        bin_ready,
  input  logic [2:0]  bin_kind,
  input  logic [1:0]  bin_mode,
  input  logic [8:0]  bin_ctx,
  input  logic        bin_value,
  input  logic [15:0] bin_data,

  // Lane output
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic [3:0]  out_bytes,
  output logic [5:0]  out_channel,
  output logic [7:0]  out_ticket,
  output logic        out_send,

  // Counters
  input  logic        counter_clear,
  output logic [31:0] bin_count,
  output logic [31:0] busy_count,
  output logic [31:0] nal_count
);

  // Pipeline hold, from registers only
  logic hold_out;
  logic draining;
  logic hold;

  assign hold = hold_out || draining;

  // Context stage register
  logic        stage_valid;
  logic [2:0]  stage_kind;
  logic [1:0]  stage_mode;
  logic [8:0]  stage_ctx;
  logic        stage_value;
  logic [15:0] stage_data;
  logic [8:0]  range;

  logic       init_reading;
  logic       init_scaling;
  logic       init_write;
  logic [1:0] flush_step;
  logic       init_active;
  logic       stage_blocked;
  logic       stage_commit;
  logic       stage_regular;
  logic       input_regular;
  logic       bin_fire;

  assign init_active = init_reading || init_scaling || init_write;
  assign stage_blocked = hold || init_active || (flush_step != 2'd0);
  assign stage_commit = stage_valid && !stage_blocked;
  assign stage_regular = (stage_kind == TOKEN_BIN) && (stage_mode == MODE_REGULAR);
  assign input_regular = (bin_kind == TOKEN_BIN) && (bin_mode == MODE_REGULAR);

  // A slice start keeps the stage empty through context initialization, so
  // that no read meets an initialization write.
  assign bin_ready = clock_on && !stage_blocked && !(stage_valid && (stage_kind == TOKEN_SLICE_START));
  assign bin_fire = bin_valid && bin_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (bin_fire) begin
      stage_valid <= 1'b1;
    end else if (stage_commit) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_fire) begin
      stage_kind <= bin_kind;
      stage_mode <= bin_mode;
      stage_ctx <= bin_ctx;
      stage_value <= bin_value;
      stage_data <= bin_data;
    end
  end

  // Context register file. A stalled bin reads its word again at every
  // edge, because the macro output is not held without a read.
  logic        ctx_ren;
  logic [5:0]  ctx_raddr;
  logic [63:0] ctx_rdata;
  logic        ctx_wen;
  logic [5:0]  ctx_waddr;
  logic [63:0] ctx_wdata;
  logic [63:0] ctx_wmask;
  logic        reread;

  assign reread = stage_valid && stage_blocked;
  assign ctx_raddr = reread ? stage_ctx[8:3] : bin_ctx[8:3];
  assign ctx_ren = reread ? stage_regular : (bin_fire && input_regular);

  etx_regfile_64x64 u_ctx_ram (
    .clk   (clk),
    .ren   (ctx_ren),
    .raddr (ctx_raddr),
    .rdata (ctx_rdata),
    .wen   (ctx_wen),
    .waddr (ctx_waddr),
    .wdata (ctx_wdata),
    .wmask (ctx_wmask)
  );

  // Context loop
  logic       bypass_valid;
  logic [8:0] bypass_ctx;
  logic [6:0] bypass_state;
  logic       bypass_hit;
  logic [6:0] slot_state;
  logic [6:0] state;

  assign bypass_hit = bypass_valid && (bypass_ctx == stage_ctx);
  assign slot_state = ctx_rdata[8 * stage_ctx[2:0] +: 7];
  assign state = bypass_hit ? bypass_state : slot_state;

  logic [7:0] range_lps;
  logic [8:0] range_lps_renormed;
  logic [2:0] lps_shift;
  logic [5:0] next_state_lps;

  etx_lps_table u_lps_table (
    .state              (state[5:0]),
    .quarter            (range[7:6]),
    .range_lps          (range_lps),
    .range_lps_renormed (range_lps_renormed),
    .renorm_shift       (lps_shift),
    .next_state_lps     (next_state_lps)
  );

  logic [8:0] range_mps;
  logic       is_lps;
  logic [5:0] next_state_mps;
  logic       next_mps;
  logic [6:0] next_state;
  logic [8:0] regular_range;
  logic [2:0] regular_shift;

  assign range_mps = range - {1'b0, range_lps};
  assign is_lps = stage_value != state[6];
  assign next_state_mps = (state[5:0] >= 6'd62) ? state[5:0] : state[5:0] + 6'd1;
  assign next_mps = (is_lps && (state[5:0] == 6'd0)) ? !state[6] : state[6];
  assign next_state = {next_mps, is_lps ? next_state_lps : next_state_mps};
  assign regular_range = is_lps ? range_lps_renormed : (range_mps[8] ? range_mps : {range_mps[7:0], 1'b0});
  assign regular_shift = is_lps ? lps_shift : {2'd0, !range_mps[8]};

  // Terminate bin
  logic [8:0] range_less_two;
  logic [8:0] terminate_range;

  assign range_less_two = range - 9'd2;
  assign terminate_range = range_less_two[8] ? range_less_two : {range_less_two[7:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      range <= 9'd510;
    end else if (stage_commit) begin
      if (stage_kind == TOKEN_BIN) begin
        if (stage_mode == MODE_REGULAR) begin
          range <= regular_range;
        end else if (stage_mode == MODE_TERMINATE) begin
          range <= terminate_range;
        end
      end else if ((stage_kind == TOKEN_SLICE_START) || (stage_kind == TOKEN_PCM_RESTART)) begin
        range <= 9'd510;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= stage_commit && stage_regular;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_commit && stage_regular) begin
      bypass_ctx <= stage_ctx;
      bypass_state <= next_state;
    end
  end

  // Context initialization, one word of eight states per cycle: ROM, scale,
  // then write
  logic         init_start;
  logic [5:0]   init_word;
  logic [5:0]   init_write_word;
  logic [5:0]   init_qp;
  logic         init_p_slice;
  logic [127:0] rom_pairs;
  logic [127:0] init_pairs;
  logic [5:0]   init_scale_word;
  logic [55:0]  pre_states;
  logic [55:0]  init_pre_states;
  logic [63:0]  init_states;

  assign init_start = stage_commit && (stage_kind == TOKEN_SLICE_START);

  etx_ctx_init_rom u_init_rom (
    .word    (init_word),
    .p_slice (init_p_slice),
    .pairs   (rom_pairs)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      init_reading <= 1'b0;
      init_scaling <= 1'b0;
      init_write <= 1'b0;
    end else begin
      if (init_start) begin
        init_reading <= 1'b1;
      end else if (init_word == 6'd57) begin
        init_reading <= 1'b0;
      end
      init_scaling <= init_reading;
      init_write <= init_scaling;
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      init_word <= 6'd0;
      init_qp <= (stage_data[5:0] > 6'd51) ? 6'd51 : stage_data[5:0];
      init_p_slice <= stage_data[6];
    end else if (init_reading) begin
      init_word <= init_word + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (init_reading) begin
      init_pairs <= rom_pairs;
      init_scale_word <= init_word;
    end
  end

  always_ff @(posedge clk) begin
    if (init_scaling) begin
      init_pre_states <= pre_states;
      init_write_word <= init_scale_word;
    end
  end

  // preCtxState = Clip3(1, 126, ((m * SliceQPY) >> 4) + n)
  logic signed [6:0] qp_signed;

  assign qp_signed = {1'b0, init_qp};

  for (genvar slot = 0; slot < 8; slot++) begin : gen_init_state
    logic signed [7:0]  m;
    logic signed [7:0]  n;
    logic signed [14:0] product;
    logic signed [11:0] sum;
    logic [6:0]         pre_state;

    assign m = init_pairs[16 * slot + 8 +: 8];
    assign n = init_pairs[16 * slot +: 8];
    assign product = m * qp_signed;
    assign sum = 12'(product >>> 4) + 12'(n);
    assign pre_states[7 * slot +: 7] = (sum < 12'sd1) ? 7'd1 : ((sum > 12'sd126) ? 7'd126 : sum[6:0]);
    assign pre_state = init_pre_states[7 * slot +: 7];
    assign init_states[8 * slot +: 8] = (pre_state <= 7'd63) ? {2'b00, 6'(7'd63 - pre_state)} : {2'b01, 6'(pre_state - 7'd64)};
  end

  // Register file write, state update or initialization
  assign ctx_wen = init_write || (stage_commit && stage_regular);
  assign ctx_waddr = init_write ? init_write_word : stage_ctx[8:3];
  assign ctx_wdata = init_write ? init_states : {8{1'b0, next_state}};
  assign ctx_wmask = init_write ? {64{1'b1}} : (64'h7F << {stage_ctx[2:0], 3'b000});

  // Slice bookkeeping for the busy counter
  logic       slice_open;
  logic [1:0] slice_closing;
  logic       nal_written;
  logic       nal_written_slice;
  logic       slice_end_commit;

  assign slice_end_commit = stage_commit && (stage_kind == TOKEN_NAL_END) && slice_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_open <= 1'b0;
    end else if (init_start) begin
      slice_open <= 1'b1;
    end else if (slice_end_commit) begin
      slice_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_closing <= 2'd0;
    end else if (slice_end_commit && !(nal_written && nal_written_slice)) begin
      slice_closing <= slice_closing + 2'd1;
    end else if (!slice_end_commit && nal_written && nal_written_slice) begin
      slice_closing <= slice_closing - 2'd1;
    end
  end

  // Flush after a terminate bin of 1: set bit 7 and shift three, then pad
  logic terminate_one;

  assign terminate_one = stage_commit && (stage_kind == TOKEN_BIN) && (stage_mode == MODE_TERMINATE) && stage_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_step <= 2'd0;
    end else if (terminate_one) begin
      flush_step <= 2'd1;
    end else if (!hold && (flush_step == 2'd1)) begin
      flush_step <= 2'd2;
    end else if (!hold && (flush_step == 2'd2)) begin
      flush_step <= 2'd0;
    end
  end

  // Operation for the low stage
  logic        low_valid;
  logic [3:0]  low_op;
  logic [8:0]  low_add;
  logic [2:0]  low_shift;
  logic [15:0] low_data;

  logic        next_low_valid;
  logic [3:0]  next_low_op;
  logic [8:0]  next_low_add;
  logic [2:0]  next_low_shift;

  always_comb begin
    next_low_valid = stage_commit;
    next_low_op = OP_BITS;
    next_low_add = 9'd0;
    next_low_shift = 3'd0;
    if (flush_step == 2'd1) begin
      next_low_valid = 1'b1;
      next_low_op = OP_FLUSH;
    end else if (flush_step == 2'd2) begin
      next_low_valid = 1'b1;
      next_low_op = OP_FINISH;
    end else begin
      case (stage_kind)
        TOKEN_BIN: begin
          if (stage_mode == MODE_REGULAR) begin
            next_low_op = OP_ADD_SHIFT;
            next_low_add = is_lps ? range_mps : 9'd0;
            next_low_shift = regular_shift;
          end else if (stage_mode == MODE_BYPASS) begin
            next_low_op = OP_SHIFT_ADD;
            next_low_add = stage_value ? range : 9'd0;
          end else if (stage_value) begin
            next_low_op = OP_ADD_SHIFT;
            next_low_add = range_less_two;
            next_low_shift = 3'd7;
          end else begin
            next_low_op = OP_ADD_SHIFT;
            next_low_shift = {2'd0, !range_less_two[8]};
          end
        end
        TOKEN_RAW: next_low_op = OP_BITS;
        TOKEN_ALIGN_ONES: next_low_op = OP_ALIGN_ONES;
        TOKEN_NAL_START: next_low_op = OP_NAL_START;
        TOKEN_NAL_END: next_low_op = OP_NAL_END;
        default: next_low_op = OP_INIT;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
    end else if (!hold) begin
      low_valid <= next_low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      low_op <= next_low_op;
      low_add <= next_low_add;
      low_shift <= next_low_shift;
      low_data <= (stage_kind == TOKEN_NAL_END) ? {15'd0, slice_open} : stage_data;
    end
  end

  // Low register and carry resolution
  logic        pack_valid;
  logic [3:0]  pack_op;
  logic [7:0]  pack_bits;
  logic [3:0]  pack_count;
  logic [15:0] pack_data;
  logic        low_busy;

  etx_coder_low u_low (
    .clk        (clk),
    .rst        (rst),
    .hold       (hold),
    .hold_out   (hold_out),
    .low_valid  (low_valid),
    .low_op     (low_op),
    .low_add    (low_add),
    .low_shift  (low_shift),
    .low_data   (low_data),
    .pack_valid (pack_valid),
    .pack_op    (pack_op),
    .pack_bits  (pack_bits),
    .pack_count (pack_count),
    .pack_data  (pack_data),
    .draining   (draining),
    .busy       (low_busy)
  );

  // Output buffer
  logic        out_ram_ce;
  logic        out_ram_we;
  logic [7:0]  out_ram_addr;
  logic [63:0] out_ram_wdata;
  logic [63:0] out_ram_rdata;
  logic        out_busy;

  etx_out_buffer u_out_buffer (
    .clk               (clk),
    .rst               (rst),
    .pack_valid        (pack_valid),
    .pack_op           (pack_op),
    .pack_bits         (pack_bits),
    .pack_count        (pack_count),
    .pack_data         (pack_data),
    .hold_out          (hold_out),
    .nal_written       (nal_written),
    .nal_written_slice (nal_written_slice),
    .busy              (out_busy),
    .ram_ce            (out_ram_ce),
    .ram_we            (out_ram_we),
    .ram_addr          (out_ram_addr),
    .ram_wdata         (out_ram_wdata),
    .ram_rdata         (out_ram_rdata),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_bytes         (out_bytes),
    .out_channel       (out_channel),
    .out_ticket        (out_ticket),
    .out_send          (out_send)
  );

  etx_ram_256x64 u_out_ram (
    .clk   (clk),
    .ce    (out_ram_ce),
    .we    (out_ram_we),
    .addr  (out_ram_addr),
    .wdata (out_ram_wdata),
    .rdata (out_ram_rdata)
  );

  // Counters
  always_ff @(posedge clk) begin
    if (rst || counter_clear) begin
      bin_count <= 32'd0;
      busy_count <= 32'd0;
      nal_count <= 32'd0;
    end else begin
      if (stage_commit && (stage_kind == TOKEN_BIN)) begin
        bin_count <= bin_count + 32'd1;
      end
      if (slice_open || (slice_closing != 2'd0)) begin
        busy_count <= busy_count + 32'd1;
      end
      if (stage_commit && (stage_kind == TOKEN_NAL_END)) begin
        nal_count <= nal_count + 32'd1;
      end
    end
  end

  logic work;

  assign work = bin_valid || stage_valid || init_active || (flush_step != 2'd0) || low_valid || low_busy || out_busy;
  assign clock_needed = work || slice_open || (slice_closing != 2'd0);

  // Checks. The state check fails on X, which the macro model gives for a
  // slot read in the cycle that writes it, so a missed bypass shows. Each
  // check waits for rst to be a known 0, because a four-state run has rst
  // unknown until the reset synchronizer has filled.
  context_bypass: assert property (@(posedge clk)
    (rst !== 1'b0) || !(stage_commit && stage_regular && bypass_valid && (stage_ctx == bypass_ctx)) || (state == bypass_state));

  context_known: assert property (@(posedge clk)
    (rst !== 1'b0) || !(stage_commit && stage_regular) || ((^state) !== 1'bx));

  memories_idle: assert property (@(posedge clk)
    (rst !== 1'b0) || work || !(ctx_ren || ctx_wen || out_ram_ce));

endmodule
