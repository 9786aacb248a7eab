// Scan shift check: a known pattern through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int PATTERN_EXTRA = 64;
  localparam int CYCLE_LIMIT = 1 << 16;

  // Both clocks come from one shift clock, as a tester gives them
  logic shift_clk = 1'b0;
  always #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire s_axis_tready;
  wire [3:0] s_axis_lane_ready;
  wire m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [5:0] m_axis_tid;
  wire reg_ack;
  wire [31:0] reg_rdata;

  willamette_etx dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .reg_clk(shift_clk),
    .reg_rst_n(1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(64'h0),
    .s_axis_tkeep(8'h0),
    .s_axis_tlast(1'b0),
    .s_axis_tid(6'h0),
    .s_axis_tdest(2'h0),
    .s_axis_lane_ready(s_axis_lane_ready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'h0),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int latency [CHAINS];
  int invert [CHAINS];
  logic driven [CHAINS][CYCLE_LIMIT];
  logic seen [CHAINS][CYCLE_LIMIT];
  int cycles = 0;

  // Shift cycle k drives bit k just after its rising edge and reads the
  // outputs just before the next one, after any falling-edge flop has moved.
  function automatic logic expected_bit(input int chain, input int cycle);
    if (cycle < latency[chain])
      return 1'bx;
    return driven[chain][cycle - latency[chain]] ^ logic'(invert[chain]);
  endfunction

  // Smallest shift count after which the output follows the input, either way up
  function automatic int measured_latency(input int chain, output bit flipped);
    for (int k = 0; k + PATTERN_EXTRA <= cycles; k++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit same = 1'b1;
        for (int j = k; j < cycles && same; j++)
          same = seen[chain][j] === (driven[chain][j - k] ^ logic'(polarity));
        if (same) begin
          flipped = bit'(polarity);
          return k;
        end
      end
    flipped = 1'b0;
    return -1;
  endfunction

  initial begin : main
    int longest;
    int failures;
    int unsigned state [CHAINS];

    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("chain%0d_latency=%%d", i), latency[i]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", i), invert[i]))
        $fatal(1, "CHECK FAIL: chain %0d has no +chain%0d_length, _latency and _invert", i, i);
      state[i] = 32'h1357_9BDF + 32'h0101_0101 * i;
    end

    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      if (latency[i] > longest)
        longest = latency[i];
    cycles = 2 * longest + PATTERN_EXTRA;
    if (cycles > CYCLE_LIMIT)
      $fatal(1, "CHECK FAIL: %0d shift cycles needed, the bench holds %0d", cycles, CYCLE_LIMIT);

    // Shift
    for (int k = 0; k < cycles; k++) begin
      @(posedge shift_clk);
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        state[i] ^= state[i] << 13;
        state[i] ^= state[i] >> 17;
        state[i] ^= state[i] << 5;
        driven[i][k] = state[i][0];
        scan_in[i] = state[i][0];
      end
      #(SHIFT_PERIOD_NS - 2.0);
      for (int i = 0; i < CHAINS; i++)
        seen[i][k] = scan_out[i];
    end

    // Compare
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int wrong;
      int first;
      int found;
      bit flipped;
      wrong = 0;
      first = -1;
      for (int k = latency[i]; k < cycles; k++)
        if (seen[i][k] !== expected_bit(i, k)) begin
          wrong++;
          if (first < 0)
            first = k;
        end
      found = measured_latency(i, flipped);
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, output follows input after %0d shifts%s", i, length[i], found,
                 flipped ? ", inverted" : "");
      end else begin
        failures++;
        $display("FAIL chain %0d: %0d of %0d bits wrong, first at shift %0d (%b, expected %b)", i, wrong,
                 cycles - latency[i], first, seen[i][first], expected_bit(i, first));
        if (found < 0)
          $display("  the output never follows the input");
        else
          $display("  the output follows the input after %0d shifts%s, expected %0d%s", found,
                   flipped ? ", inverted" : "", latency[i], invert[i] != 0 ? ", inverted" : "");
      end
    end

    $display("FIGURE scan_shift_cycles %0d", cycles);
    if (failures != 0)
      $fatal(1, "CHECK FAIL: %0d of %0d chains do not shift", failures, CHAINS);
    $display("CHECK PASS scan shift: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
