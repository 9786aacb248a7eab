// Unit bench of the lane back end against the model's lane traces
`timescale 1ns / 1ps

module etx_lane_back_tb;

  import etx_coder_pkg::*;

  localparam int ELEMENT_WORDS = 65536;
  localparam int COEF_WORDS = 262144;
  localparam int BIN_WORDS = 1048576;
  localparam int OUTPUT_WORDS = 524288;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  real  half_period = 0.625;

  always #(half_period) clk = !clk;

  // Options: +case=DIR, +seed=N, +gaps (random handshake gaps), +stall=N
  // (output refuses and takes words in turns of N cycles), +no_gating
  string case_dir;
  int    seed;
  bit    gaps;
  bit    gating;
  int    stall_cycles;

  // Random numbers, xorshift so that every simulator draws the same
  logic [31:0] random_state;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Unit clocks behind emulated gates: enable flop on the free clock,
  // latch open while the clock is low
  logic counter_clear = 1'b0;
  logic binarizer_needed;
  logic store_needed;
  logic coder_needed;
  logic binarizer_on;
  logic store_on;
  logic coder_on;
  logic binarizer_latch;
  logic store_latch;
  logic coder_latch;
  logic binarizer_clk;
  logic store_clk;
  logic coder_clk;

  always @(posedge clk) begin
    binarizer_on <= rst || counter_clear || binarizer_needed || !gating;
    store_on <= rst || counter_clear || store_needed || !gating;
    coder_on <= rst || counter_clear || coder_needed || !gating;
  end

  always_latch begin
    if (!clk) begin
      binarizer_latch = binarizer_on;
      store_latch = store_on;
      coder_latch = coder_on;
    end
  end

  assign binarizer_clk = clk && binarizer_latch;
  assign store_clk = clk && store_latch;
  assign coder_clk = clk && coder_latch;

  // Element stream
  logic        elem_valid = 1'b0;
  logic        elem_ready;
  logic [4:0]  elem_kind = 5'd0;
  logic [31:0] elem_value = 32'd0;
  logic [7:0]  elem_aux = 8'd0;

  // Coefficient writes
  logic        cw_valid = 1'b0;
  logic        cw_ready;
  logic        cw_close = 1'b0;
  logic        cw_8x8 = 1'b0;
  logic [1:0]  cw_part = 2'd0;
  logic        cw_level_valid = 1'b0;
  logic [3:0]  cw_rank = 4'd0;
  logic [15:0] cw_level = 16'd0;
  logic [15:0] cw_mask = 16'd0;

  // Store to binarizer
  logic        block_ready;
  logic [63:0] block_bitmap;
  logic        read_enable;
  logic [5:0]  read_pos;
  logic [15:0] read_level;
  logic        release_block;

  // Binarizer to coder
  logic        bin_valid;
  logic        bin_ready;
  logic [2:0]  bin_kind;
  logic [1:0]  bin_mode;
  logic [8:0]  bin_ctx;
  logic        bin_value;
  logic [15:0] bin_data;

  // Lane output
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_first;
  logic        out_last;
  logic [3:0]  out_bytes;
  logic [5:0]  out_channel;
  logic [7:0]  out_ticket;
  logic        out_send;

  logic [31:0] mb_count;
  logic [31:0] bin_count;
  logic [31:0] busy_count;
  logic [31:0] nal_count;

  etx_binarizer u_binarizer (
    .clk           (binarizer_clk),
    .rst           (rst),
    .clock_on      (binarizer_on),
    .clock_needed  (binarizer_needed),
    .elem_valid    (elem_valid),
    .elem_ready    (elem_ready),
    .elem_kind     (elem_kind),
    .elem_value    (elem_value),
    .elem_aux      (elem_aux),
    .block_ready   (block_ready),
    .block_bitmap  (block_bitmap),
    .read_enable   (read_enable),
    .read_pos      (read_pos),
    .read_level    (read_level),
    .release_block (release_block),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_kind      (bin_kind),
    .bin_mode      (bin_mode),
    .bin_ctx       (bin_ctx),
    .bin_value     (bin_value),
    .bin_data      (bin_data),
    .counter_clear (counter_clear),
    .mb_count      (mb_count)
  );

  etx_coef_store u_coef_store (
    .clk           (store_clk),
    .rst           (rst),
    .clock_on      (store_on),
    .clock_needed  (store_needed),
    .cw_valid      (cw_valid),
    .cw_ready      (cw_ready),
    .cw_close      (cw_close),
    .cw_8x8        (cw_8x8),
    .cw_part       (cw_part),
    .cw_level_valid (cw_level_valid),
    .cw_rank       (cw_rank),
    .cw_level      (cw_level),
    .cw_mask       (cw_mask),
    .block_ready   (block_ready),
    .block_bitmap  (block_bitmap),
    .read_enable   (read_enable),
    .read_pos      (read_pos),
    .read_level    (read_level),
    .release_block (release_block)
  );

  etx_arith_coder u_coder (
    .clk           (coder_clk),
    .rst           (rst),
    .clock_on      (coder_on),
    .clock_needed  (coder_needed),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_kind      (bin_kind),
    .bin_mode      (bin_mode),
    .bin_ctx       (bin_ctx),
    .bin_value     (bin_value),
    .bin_data      (bin_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_bytes     (out_bytes),
    .out_channel   (out_channel),
    .out_ticket    (out_ticket),
    .out_send      (out_send),
    .counter_clear (counter_clear),
    .bin_count     (bin_count),
    .busy_count    (busy_count),
    .nal_count     (nal_count)
  );

  // Case files
  logic [47:0] element_words [ELEMENT_WORDS];
  logic [23:0] coef_words [COEF_WORDS];
  logic [3:0]  coef_rank [COEF_WORDS];
  logic [11:0] bin_words [BIN_WORDS];
  logic [11:0] output_words [OUTPUT_WORDS];

  // Expectations taken from the elements
  int          expected_bins;
  int          expected_macroblocks;
  int          expected_nals;
  logic [14:0] nal_tags [$];

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Element driver
  int element_index = 0;
  bit elements_done = 1'b0;

  always @(posedge clk) begin
    if (!rst && !elements_done) begin
      if (!elem_valid || elem_ready) begin
        if (element_words[element_index] == 48'hFFFF_FFFF_FFFF) begin
          elem_valid <= 1'b0;
          elements_done <= 1'b1;
        end else if (gaps && (draw() % 4 == 0)) begin
          elem_valid <= 1'b0;
        end else begin
          elem_valid <= 1'b1;
          elem_kind <= element_words[element_index][44:40];
          elem_value <= element_words[element_index][39:8];
          elem_aux <= element_words[element_index][7:0];
          element_index <= element_index + 1;
        end
      end
    end
  end

  // Coefficient driver
  int coef_index = 0;
  bit coefs_done = 1'b0;

  always @(posedge clk) begin
    if (!rst && !coefs_done) begin
      if (!cw_valid || cw_ready) begin
        if (coef_words[coef_index] == 24'hFF_FFFF) begin
          cw_valid <= 1'b0;
          coefs_done <= 1'b1;
        end else if (gaps && (draw() % 3 == 0)) begin
          cw_valid <= 1'b0;
        end else begin
          cw_valid <= 1'b1;
          // one write a word: its level by rank and its position's bit
          cw_close <= coef_words[coef_index][22];
          cw_8x8 <= coef_words[coef_index][23];
          cw_part <= coef_words[coef_index][23] ? coef_words[coef_index][17:16] : 2'd0;
          cw_level_valid <= 1'b1;
          cw_rank <= coef_rank[coef_index];
          cw_level <= coef_words[coef_index][15:0];
          cw_mask <= 16'd1 << (coef_words[coef_index][23] ? coef_words[coef_index][21:18]
                                                           : coef_words[coef_index][19:16]);
          coef_index <= coef_index + 1;
        end
      end
    end
  end

  // Bin monitor
  int bin_index = 0;

  always @(posedge clk) begin
    if (!rst && bin_valid && bin_ready && (bin_kind == TOKEN_BIN)) begin
      logic [11:0] expected;
      expected = bin_words[bin_index];
      if (expected == 12'hFFF) begin
        fail($sformatf("extra bin mode %0d value %0d ctx %0d", bin_mode, bin_value, bin_ctx));
      end else if ((expected[11:10] != bin_mode) || (expected[9] != bin_value)
                   || ((bin_mode == MODE_REGULAR) && (expected[8:0] != bin_ctx))) begin
        fail($sformatf("bin %0d: mode %0d value %0d ctx %0d, expected mode %0d value %0d ctx %0d",
                       bin_index, bin_mode, bin_value, bin_ctx, expected[11:10], expected[9], expected[8:0]));
      end
      bin_index <= bin_index + 1;
    end
  end

  // Output monitor
  int  output_index = 0;
  bit  output_done = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      out_ready <= 1'b0;
    end else if (stall_cycles != 0) begin
      out_ready <= ((cycle / stall_cycles) % 2) == 1;
    end else begin
      out_ready <= !gaps || (draw() % 3 != 0);
    end
  end

  // Each NAL opens with its channel and the ticket and send flag of its
  // NAL_START element, carries its bytes, and ends sent or dropped.
  int nal_index = 0;

  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      int index;
      index = output_index;
      if (out_first) begin
        if ((output_words[index] != {4'h1, 2'b00, out_channel}) || (nal_index >= nal_tags.size())
            || (nal_tags[nal_index] != {out_send, out_ticket, out_channel})) begin
          fail($sformatf("NAL %0d starts with channel %0d ticket %0d send %0d, expected word %03h",
                         nal_index, out_channel, out_ticket, out_send, output_words[index]));
        end
        nal_index <= nal_index + 1;
        index++;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (lane < out_bytes) begin
          if (output_words[index] != {4'h0, out_data[8 * lane +: 8]}) begin
            fail($sformatf("output word %0d byte %0d is %02h, expected word %03h",
                           index, lane, out_data[8 * lane +: 8], output_words[index]));
          end
          index++;
        end
      end
      if (out_last) begin
        if (output_words[index] != (out_send ? 12'h200 : 12'h201)) begin
          fail($sformatf("NAL ends at expected word %0d (%03h)", index, output_words[index]));
        end
        index++;
        if (output_words[index] == 12'hFFF) begin
          output_done <= 1'b1;
        end
      end
      output_index <= index;
    end
  end

  // Run
  int limit;
  int busy_cycles;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/lane_back/random_short";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_cycles)) begin
      stall_cycles = 0;
    end
    gaps = $test$plusargs("gaps");
    gating = !$test$plusargs("no_gating");
    random_state = 32'h9E37_79B9 ^ seed;

    for (int index = 0; index < OUTPUT_WORDS; index++) begin
      output_words[index] = 12'hFFF;
    end
    $readmemh({case_dir, "/elements.hex"}, element_words);
    $readmemh({case_dir, "/coefs.hex"}, coef_words);
    // Rank of each word within its block's part: the words of the same part
    // at higher positions
    begin
      int first;
      first = 0;
      for (int index = 0; coef_words[index] != 24'hFF_FFFF; index++) begin
        if (coef_words[index][22]) begin
          first = index + 1;
        end else begin
          coef_rank[index] = 4'd0;
          for (int other = first; !coef_words[other][22]; other++) begin
            if ((coef_words[other][21:16] > coef_words[index][21:16])
                && (!coef_words[index][23] || (coef_words[other][17:16] == coef_words[index][17:16]))) begin
              coef_rank[index] = coef_rank[index] + 4'd1;
            end
          end
        end
      end
    end
    $readmemh({case_dir, "/bins.hex"}, bin_words);
    $readmemh({case_dir, "/rbsp.hex"}, output_words);

    expected_bins = 0;
    while (bin_words[expected_bins] != 12'hFFF) begin
      expected_bins++;
    end
    expected_macroblocks = 0;
    expected_nals = 0;
    for (int index = 0; element_words[index] != 48'hFFFF_FFFF_FFFF; index++) begin
      case (element_words[index][44:40])
        etx_pkg::ELEM_END_OF_SLICE: expected_macroblocks++;
        etx_pkg::ELEM_NAL_END: expected_nals++;
        etx_pkg::ELEM_NAL_START: nal_tags.push_back({element_words[index][24], element_words[index][23:16], element_words[index][13:8]});
        default: ;
      endcase
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    limit = 200000 + 8 * expected_bins;
    while (!output_done && (cycle < limit) && (errors == 0)) begin
      @(posedge clk);
    end
    if (!output_done) begin
      fail($sformatf("output stopped at expected word %0d of the case, bin %0d", output_index, bin_index));
    end

    // Counters, then idle units
    repeat (20) @(posedge clk);
    if (bin_words[bin_index] != 12'hFFF) begin
      fail($sformatf("only %0d bins coded", bin_index));
    end
    if (bin_count != expected_bins) begin
      fail($sformatf("bin_count %0d, expected %0d", bin_count, expected_bins));
    end
    if (mb_count != expected_macroblocks) begin
      fail($sformatf("mb_count %0d, expected %0d", mb_count, expected_macroblocks));
    end
    if (nal_count != expected_nals) begin
      fail($sformatf("nal_count %0d, expected %0d", nal_count, expected_nals));
    end
    if (binarizer_needed || store_needed || coder_needed) begin
      fail("a unit still asks for its clock after the case");
    end

    busy_cycles = busy_count;
    counter_clear <= 1'b1;
    repeat (2) @(posedge clk);
    counter_clear <= 1'b0;
    @(posedge clk);
    if ((bin_count != 0) || (busy_count != 0) || (nal_count != 0) || (mb_count != 0)) begin
      fail("counters not cleared");
    end

    $display("FIGURE lane_back_cycles %0d", cycle);
    $display("FIGURE lane_back_bins_per_busy_cycle %0.3f", real'(expected_bins) / real'(busy_cycles == 0 ? 1 : busy_cycles));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
