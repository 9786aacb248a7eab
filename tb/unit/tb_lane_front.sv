`timescale 1ns / 1ps
// Lane unit test: one channel's NAL units through etx_lane, checked against the model's lane trace
module tb_lane_front;
  import etx_pkg::*;

  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_RBSP = 1 << 18;
  localparam logic [87:0] NAL_END_WORD = {88{1'b1}};
  localparam logic [47:0] ELEMENT_END_WORD = {48{1'b1}};
  localparam logic [23:0] COEF_END_WORD = {24{1'b1}};
  localparam logic [11:0] RBSP_END_WORD = {12{1'b1}};

  // Run settings
  string case_dir;
  int    seed;
  int    input_gaps;
  int    output_stalls;
  int    check_output;
  real   period_ns;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/lane/intra";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("input_gaps=%d", input_gaps))
      input_gaps = 20;
    if (!$value$plusargs("output_stalls=%d", output_stalls))
      output_stalls = 20;
    if (!$value$plusargs("check_output=%d", check_output))
      check_output = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
  end

  // Clock and reset
  logic clk = 1'b0;
  logic rst;

  always #(period_ns / 2.0) clk = !clk;

  // Lane
  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_data;
  logic         in_first;
  logic         in_last;
  logic [3:0]   in_bytes;
  logic [5:0]   in_channel;
  logic [7:0]   in_ticket;
  logic         hdr_req;
  logic [5:0]   hdr_channel;
  logic [7:0]   hdr_ticket;
  logic         hdr_grant;
  logic         prm_rvalid;
  logic [255:0] prm_rdata;
  logic         prm_wreq;
  logic [255:0] prm_wdata;
  logic         prm_wack;
  logic         hdr_release;
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_data;
  logic         out_first;
  logic         out_last;
  logic [3:0]   out_bytes;
  logic [5:0]   out_channel;
  logic [7:0]   out_ticket;
  logic         out_send;
  logic [31:0]  bin_count;
  logic [31:0]  busy_count;
  logic [31:0]  nal_count;
  logic [31:0]  mb_count;
  logic         evt_slice_dropped;
  logic         evt_slice_error;
  logic         evt_pass_through;
  logic         evt_out_of_scope;
  logic [5:0]   evt_channel;
  logic         lane_busy;

  etx_lane #(.LANE(0)) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .counter_clear     (1'b0),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_bytes          (in_bytes),
    .in_channel        (in_channel),
    .in_ticket         (in_ticket),
    .hdr_req           (hdr_req),
    .hdr_channel       (hdr_channel),
    .hdr_ticket        (hdr_ticket),
    .hdr_grant         (hdr_grant),
    .prm_rvalid        (prm_rvalid),
    .prm_rdata         (prm_rdata),
    .prm_wreq          (prm_wreq),
    .prm_wdata         (prm_wdata),
    .prm_wack          (prm_wack),
    .hdr_release       (hdr_release),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_bytes         (out_bytes),
    .out_channel       (out_channel),
    .out_ticket        (out_ticket),
    .out_send          (out_send),
    .bin_count         (bin_count),
    .busy_count        (busy_count),
    .nal_count         (nal_count),
    .mb_count          (mb_count),
    .evt_slice_dropped (evt_slice_dropped),
    .evt_slice_error   (evt_slice_error),
    .evt_pass_through  (evt_pass_through),
    .evt_out_of_scope  (evt_out_of_scope),
    .evt_channel       (evt_channel),
    .lane_busy         (lane_busy)
  );

  // Case files
  logic [87:0] nal_word [MAX_WORDS];
  logic [47:0] element_word [MAX_WORDS];
  logic [23:0] coef_word [MAX_WORDS];
  logic [11:0] rbsp_word [MAX_RBSP];
  logic [31:0] count_word [8];

  initial begin
    $readmemh({case_dir, "/nal.hex"}, nal_word);
    $readmemh({case_dir, "/elements.hex"}, element_word);
    $readmemh({case_dir, "/coefs.hex"}, coef_word);
    $readmemh({case_dir, "/rbsp.hex"}, rbsp_word);
    $readmemh({case_dir, "/counts.hex"}, count_word);
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 12)
      $display("BENCH MISMATCH at %0t: %s", $time, text);
  endtask

  // Input words, with random gaps
  int nal_index = 0;

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      if (nal_word[nal_index] !== NAL_END_WORD && $urandom_range(99) >= input_gaps) begin
        in_valid <= 1'b1;
        in_data <= nal_word[nal_index][63:0];
        in_bytes <= nal_word[nal_index][67:64];
        in_first <= nal_word[nal_index][68];
        in_last <= nal_word[nal_index][69];
        in_channel <= nal_word[nal_index][77:72];
        in_ticket <= nal_word[nal_index][87:80];
        nal_index <= nal_index + 1;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // Rewriter side: turns in ticket order, parameter words read two cycles
  // after the grant, writes acknowledged after a short wait
  logic [255:0] param_word [64];
  logic [7:0]   header_done [64];
  logic         turn_taken;
  logic [1:0]   read_delay;
  logic [5:0]   read_channel;
  int           write_wait;

  initial begin
    for (int i = 0; i < 64; i++) begin
      param_word[i] = 256'd0;
      header_done[i] = 8'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      hdr_grant <= 1'b0;
      prm_rvalid <= 1'b0;
      prm_wack <= 1'b0;
      turn_taken <= 1'b0;
      read_delay <= 2'd0;
      write_wait <= 0;
    end else begin
      hdr_grant <= 1'b0;
      prm_rvalid <= 1'b0;
      prm_wack <= 1'b0;
      if (hdr_req && !turn_taken && !hdr_grant && hdr_ticket == header_done[hdr_channel]
          && $urandom_range(3) == 0) begin
        hdr_grant <= 1'b1;
        turn_taken <= 1'b1;
        read_delay <= 2'd2;
        read_channel <= hdr_channel;
      end
      if (read_delay != 2'd0) begin
        read_delay <= read_delay - 2'd1;
        if (read_delay == 2'd1) begin
          prm_rvalid <= 1'b1;
          prm_rdata <= param_word[read_channel];
        end
      end
      if (prm_wreq && !prm_wack) begin
        if (write_wait == 2) begin
          prm_wack <= 1'b1;
          param_word[read_channel] <= prm_wdata;
          write_wait <= 0;
        end else begin
          write_wait <= write_wait + 1;
        end
      end
      if (hdr_release) begin
        if (!turn_taken)
          fail("hdr_release without a turn");
        header_done[read_channel] <= header_done[read_channel] + 8'd1;
        turn_taken <= 1'b0;
      end
    end
  end

  // Element stream: RAW bits are compared as one run between other elements
  int element_index = 0;
  int elements_seen = 0;
  bit actual_bits [$];
  bit expected_bits [$];

  function automatic logic [4:0] expected_kind(input int index);
    return element_word[index][44:40];
  endfunction

  task automatic check_raw_run();
    while (element_word[element_index] !== ELEMENT_END_WORD && expected_kind(element_index) == ELEM_RAW) begin
      for (int i = element_word[element_index][5:0] - 1; i >= 0; i--)
        expected_bits.push_back(element_word[element_index][8 + i]);
      element_index++;
    end
    if (actual_bits.size() != expected_bits.size()) begin
      fail($sformatf("RAW run before element %0d has %0d bits, model %0d",
                     element_index, actual_bits.size(), expected_bits.size()));
    end else begin
      for (int i = 0; i < actual_bits.size(); i++)
        if (actual_bits[i] != expected_bits[i]) begin
          fail($sformatf("RAW run before element %0d differs at bit %0d", element_index, i));
          break;
        end
    end
    actual_bits.delete();
    expected_bits.delete();
  endtask

  logic elem_valid_seen;

  assign elem_valid_seen = dut.elem_valid && dut.elem_ready;

  always @(posedge clk) begin
    if (!rst && elem_valid_seen) begin
      elements_seen++;
      if (dut.elem_kind == ELEM_RAW) begin
        for (int i = dut.elem_aux[5:0] - 1; i >= 0; i--)
          actual_bits.push_back(dut.elem_value[i]);
      end else begin
        check_raw_run();
        if (element_word[element_index] === ELEMENT_END_WORD)
          fail($sformatf("extra element kind %0d value %0h", dut.elem_kind, dut.elem_value));
        else if ({dut.elem_kind, dut.elem_value, dut.elem_aux} !== element_word[element_index][44:0])
          fail($sformatf("element %0d: kind %0d value %0h aux %0h, model kind %0d value %0h aux %0h",
                         element_index, dut.elem_kind, dut.elem_value, dut.elem_aux,
                         element_word[element_index][44:40], element_word[element_index][39:8],
                         element_word[element_index][7:0]));
        if (element_word[element_index] !== ELEMENT_END_WORD)
          element_index++;
      end
    end
  end

  // Coefficient blocks, compared as sets of (position, level). The front
  // writes each part's levels by rank (0 for the part's highest nonzero
  // position) and its positions as bitmap bits; at the close, a part's set
  // bits from the highest down take ranks 0, 1 and on, and every rank must
  // be written exactly once.
  int coef_index = 0;
  int blocks_seen = 0;
  logic [21:0] block_actual [$];
  logic [21:0] block_expected [$];
  bit          block_flags [$];
  logic [15:0] part_levels [4][16];
  logic [15:0] part_written [4];
  logic [15:0] part_bits [4];

  task automatic clear_parts();
    for (int part = 0; part < 4; part++) begin
      part_written[part] = 16'd0;
      part_bits[part] = 16'd0;
    end
  endtask

  initial clear_parts();

  // The lane clears its store after a broken slice; writes of a block that
  // never closed go with it, as the model never wrote them.
  always @(posedge clk) begin
    if (!rst && dut.coef_flush) begin
      block_actual.delete();
      block_flags.delete();
      clear_parts();
    end
  end

  always @(posedge clk) begin
    if (!rst && dut.cw_valid && dut.cw_ready) begin
      // every write of an 8x8 block, its close too, is flagged as the
      // model's words are (bit 23)
      block_flags.push_back(dut.cw_8x8);
      if (!dut.cw_close) begin
        if (!dut.cw_8x8 && dut.cw_part != 2'd0)
          fail($sformatf("coefficient block %0d: part %0d of a 4x4 block", blocks_seen, dut.cw_part));
        if (dut.cw_level_valid) begin
          if (part_written[dut.cw_part][dut.cw_rank])
            fail($sformatf("coefficient block %0d: part %0d rank %0d written twice",
                           blocks_seen, dut.cw_part, dut.cw_rank));
          part_written[dut.cw_part][dut.cw_rank] = 1'b1;
          part_levels[dut.cw_part][dut.cw_rank] = dut.cw_level;
        end
        part_bits[dut.cw_part] = part_bits[dut.cw_part] | dut.cw_mask;
      end else begin
        for (int part = 0; part < 4; part++) begin
          int rank;
          rank = 0;
          for (int index = 15; index >= 0; index--) begin
            if (part_bits[part][index]) begin
              if (!part_written[part][rank])
                fail($sformatf("coefficient block %0d: part %0d rank %0d has no level",
                               blocks_seen, part, rank));
              block_actual.push_back({dut.cw_8x8 ? 6'(4 * index + part) : 6'(index),
                                      part_levels[part][rank]});
              rank++;
            end
          end
          if (part_written[part] != 16'((17'd1 << rank) - 17'd1))
            fail($sformatf("coefficient block %0d: part %0d has levels of ranks %04h for %0d positions",
                           blocks_seen, part, part_written[part], rank));
        end
        clear_parts();
        blocks_seen++;
        if (coef_word[coef_index] !== COEF_END_WORD)
          foreach (block_flags[i])
            if (block_flags[i] != coef_word[coef_index][23])
              fail($sformatf("coefficient block %0d: write %0d flagged 8x8 %0d, model %0d",
                             blocks_seen - 1, i, block_flags[i], coef_word[coef_index][23]));
        block_flags.delete();
        while (coef_word[coef_index] !== COEF_END_WORD && !coef_word[coef_index][22]) begin
          block_expected.push_back(coef_word[coef_index][21:0]);
          coef_index++;
        end
        if (coef_word[coef_index] === COEF_END_WORD)
          fail("extra coefficient block");
        else
          coef_index++;
        block_actual.sort();
        block_expected.sort();
        if (block_actual != block_expected)
          fail($sformatf("coefficient block %0d: %0d entries, model %0d",
                         blocks_seen - 1, block_actual.size(), block_expected.size()));
        block_actual.delete();
        block_expected.delete();
      end
    end
  end

  // Lane output against the model's RBSP bytes
  int rbsp_index = 0;

  task automatic expect_rbsp(input logic [11:0] value, input string what);
    if (rbsp_word[rbsp_index] !== value && check_output != 0)
      fail($sformatf("output %s: %03h, model %03h at word %0d", what, value, rbsp_word[rbsp_index], rbsp_index));
    if (rbsp_word[rbsp_index] !== RBSP_END_WORD)
      rbsp_index++;
  endtask

  always @(posedge clk) begin
    if (rst)
      out_ready <= 1'b0;
    else
      out_ready <= $urandom_range(99) >= output_stalls;
  end

  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      if (out_first)
        expect_rbsp({6'b000100, out_channel}, "NAL start");
      if (!out_send) begin
        expect_rbsp(12'h201, "drop marker");
      end else begin
        for (int i = 0; i < out_bytes; i++)
          expect_rbsp({4'd0, out_data[8 * i +: 8]}, "byte");
        if (out_last)
          expect_rbsp(12'h200, "NAL end");
      end
    end
  end

  // Lane events, all of the case's channel
  int dropped_events = 0;
  int error_events = 0;
  int pass_events = 0;
  int scope_events = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (evt_slice_dropped)
        dropped_events++;
      if (evt_slice_error)
        error_events++;
      if (evt_pass_through)
        pass_events++;
      if (evt_out_of_scope)
        scope_events++;
      if ((evt_slice_dropped || evt_slice_error || evt_pass_through || evt_out_of_scope)
          && evt_channel != in_channel)
        fail($sformatf("event on channel %0d", evt_channel));
    end
  end

  task automatic check_count(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected)
      fail($sformatf("%s %0d, model %0d", name, value, expected));
  endtask

  // Run and finish
  int cycles = 0;
  int quiet = 0;

  initial begin
    void'($urandom(seed));
    rst = 1'b1;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    forever begin
      @(posedge clk);
      cycles++;
      if (element_word[element_index] === ELEMENT_END_WORD && rbsp_word[rbsp_index] === RBSP_END_WORD
          && nal_word[nal_index] === NAL_END_WORD && !lane_busy)
        quiet++;
      else
        quiet = 0;
      if (quiet == 50 || cycles == 4_000_000 || errors > 12)
        break;
    end
    if (actual_bits.size() != 0)
      fail($sformatf("%0d RAW bits after the last element", actual_bits.size()));
    if (coef_word[coef_index] !== COEF_END_WORD)
      fail($sformatf("coefficient blocks missing from word %0d", coef_index));
    check_count("bins", bin_count, count_word[0]);
    check_count("NAL units", nal_count, count_word[1]);
    check_count("macroblocks", mb_count, count_word[2]);
    check_count("dropped slices", dropped_events, count_word[3]);
    check_count("slice data errors", error_events, count_word[4]);
    check_count("slices passed through", pass_events, count_word[5]);
    check_count("out-of-scope parameter sets", scope_events, count_word[6]);
    if (quiet < 50)
      fail($sformatf("not finished after %0d cycles: element %0d, output word %0d, input word %0d",
                     cycles, element_index, rbsp_index, nal_index));
    $display("FIGURE cycles %0d", cycles);
    $display("lane_front %s: %0d elements, %0d blocks, %0d bins, %0d cycles",
             case_dir, elements_seen, blocks_seen, bin_count, cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  end

endmodule
