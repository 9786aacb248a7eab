// Unit testbench: dispatcher and input FIFO
`timescale 1ns/1ps

module tb_dispatch_fifo;

  localparam int LANES = 3;
  localparam int CREDIT_BEATS = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  // Link
  logic             s_axis_tvalid;
  logic             s_axis_tready;
  logic [63:0]      s_axis_tdata;
  logic [7:0]       s_axis_tkeep;
  logic             s_axis_tlast;
  logic [5:0]       s_axis_tid;
  logic [1:0]       s_axis_tdest;
  logic [LANES-1:0] s_axis_lane_ready;

  // Dispatcher to FIFO
  logic                  push_valid;
  logic                  push_ready;
  logic [1:0]            push_lane;
  logic [1:0]            push_words;
  logic [63:0]           push_data0;
  logic [63:0]           push_data1;
  logic                  push_first;
  logic [5:0]            push_channel;
  logic [7:0]            push_ticket;
  logic                  push_close;
  logic [3:0]            push_close_bytes;
  logic [LANES-1:0][7:0] space_words;
  logic [LANES-1:0][5:0] space_nals;
  logic                  busy;
  logic                  error_bad_lane;
  logic                  error_channel_switch;
  logic                  error_bad_start_code;
  logic [31:0]           count_bad_lane;
  logic [31:0]           count_channel_switch;
  logic [31:0]           count_bad_start_code;
  logic                  counter_clear;

  // FIFO to lanes
  logic                   fifo_enable;
  logic                   fifo_clk;
  logic [LANES-1:0]       in_valid;
  logic [LANES-1:0]       in_ready;
  logic [LANES-1:0][63:0] in_data;
  logic [LANES-1:0]       in_first;
  logic [LANES-1:0]       in_last;
  logic [LANES-1:0][3:0]  in_bytes;
  logic [LANES-1:0][5:0]  in_channel;
  logic [LANES-1:0][7:0]  in_ticket;
  logic                   fifo_empty;
  logic                   ram_enable;

  etx_dispatcher #(.LANES(LANES)) dut_dispatcher (
    .clk                  (clk),
    .rst                  (rst),
    .counter_clear        (counter_clear),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tkeep         (s_axis_tkeep),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tid           (s_axis_tid),
    .s_axis_tdest         (s_axis_tdest),
    .s_axis_lane_ready    (s_axis_lane_ready),
    .push_valid           (push_valid),
    .push_ready           (push_ready),
    .push_lane            (push_lane),
    .push_words           (push_words),
    .push_data0           (push_data0),
    .push_data1           (push_data1),
    .push_first           (push_first),
    .push_channel         (push_channel),
    .push_ticket          (push_ticket),
    .push_close           (push_close),
    .push_close_bytes     (push_close_bytes),
    .space_words          (space_words),
    .space_nals           (space_nals),
    .busy                 (busy),
    .error_bad_lane       (error_bad_lane),
    .error_channel_switch (error_channel_switch),
    .error_bad_start_code (error_bad_start_code),
    .count_bad_lane       (count_bad_lane),
    .count_channel_switch (count_channel_switch),
    .count_bad_start_code (count_bad_start_code)
  );

  etx_clock_gate u_gate (
    .clk       (clk),
    .enable    (fifo_enable),
    .scan_en   (1'b0),
    .gated_clk (fifo_clk)
  );

  etx_in_fifo #(.LANES(LANES)) dut_fifo (
    .clk              (clk),
    .gated_clk        (fifo_clk),
    .rst              (rst),
    .gate_enable      (fifo_enable),
    .dispatcher_busy  (busy),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_lane        (push_lane),
    .push_words       (push_words),
    .push_data0       (push_data0),
    .push_data1       (push_data1),
    .push_first       (push_first),
    .push_channel     (push_channel),
    .push_ticket      (push_ticket),
    .push_close       (push_close),
    .push_close_bytes (push_close_bytes),
    .space_words      (space_words),
    .space_nals       (space_nals),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_bytes         (in_bytes),
    .in_channel       (in_channel),
    .in_ticket        (in_ticket),
    .empty            (fifo_empty),
    .ram_enable       (ram_enable)
  );

  // Scoreboard state

  int errors = 0;
  int nals_checked = 0;
  int expect_bad_lane = 0;
  int expect_channel_switch = 0;
  int expect_bad_start = 0;
  int ready_low_cycles = 0;
  int credit_low_cycles = 0;

  // Packet list, built per test
  typedef enum int {GOOD, NONZERO_LEAD, NO_START, EMPTY_NAL, WRONG_LANE} kind_t;

  kind_t  packet_kind [$];
  int     packet_lane [$];
  int     packet_channel [$];
  int     packet_switch_beat [$];
  byte    packet_bytes [$][$];
  bit     packet_done [$];

  // Expected NAL units in list order, searched per lane
  byte    expect_rbsp [$][$];
  int     expect_lane [$];
  int     expect_channel [$];
  int     expect_ticket [$];
  int     channel_tickets [64];

  function automatic int expect_index(input int lane);
    foreach (expect_lane[i]) begin
      if (expect_lane[i] == lane) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void encode_nal(input byte rbsp [$], output byte nal [$]);
    int zeros;
    zeros = 0;
    nal = {};
    for (int i = 0; i < rbsp.size(); i++) begin
      if (i > 0 && zeros == 2 && rbsp[i] <= 8'h03) begin
        nal.push_back(8'h03);
        zeros = 0;
      end
      nal.push_back(rbsp[i]);
      if (i == 0) begin
        zeros = 0;
      end else if (rbsp[i] == 8'h00) begin
        zeros = zeros + 1;
      end else begin
        zeros = 0;
      end
    end
    if (rbsp[rbsp.size() - 1] == 8'h00) begin
      nal.push_back(8'h03);
    end
  endfunction

  // RBSP with many zero runs so that emulation prevention is exercised
  function automatic void random_rbsp(input int length, output byte rbsp [$]);
    rbsp = {};
    rbsp.push_back(($urandom % 16 == 0) ? 8'h00 : byte'(8'h01 + ($urandom % 8'h7E)));
    for (int i = 1; i < length; i++) begin
      int pick;
      pick = $urandom % 10;
      if (pick < 4) begin
        rbsp.push_back(8'h00);
      end else if (pick < 7) begin
        rbsp.push_back(byte'($urandom % 4));
      end else begin
        rbsp.push_back(byte'($urandom));
      end
    end
    if (($urandom % 4) == 0 && length > 3) begin
      rbsp[length - 3] = 8'h80;
      rbsp[length - 2] = 8'h00;
      rbsp[length - 1] = 8'h00;
    end else if (rbsp[length - 1] == 8'h00) begin
      rbsp[length - 1] = 8'h80;
    end
  endfunction

  task automatic add_packet(input kind_t kind, input int lane, input int channel, input int length,
                            input bit switch_beat);
    byte rbsp [$];
    byte nal [$];
    byte stream [$];
    int leading;
    int beats;
    random_rbsp(length, rbsp);
    encode_nal(rbsp, nal);
    leading = $urandom % 4;
    stream = {};
    if (kind == NONZERO_LEAD) begin
      stream.push_back(8'h00);
      stream.push_back(8'h07);
    end
    for (int i = 0; i < leading; i++) begin
      stream.push_back(8'h00);
    end
    if (kind == NO_START) begin
      // Zero bytes only, with no 0x01 to end a start code
      for (int i = 0; i < length; i++) begin
        stream.push_back(8'h00);
      end
    end else begin
      stream.push_back(8'h00);
      stream.push_back(8'h00);
      stream.push_back(8'h01);
    end
    if (kind != EMPTY_NAL && kind != NO_START) begin
      foreach (nal[i]) begin
        stream.push_back(nal[i]);
      end
    end
    beats = (stream.size() + 7) / 8;
    if (beats < 2 || kind == WRONG_LANE) begin
      switch_beat = 1'b0;
    end
    packet_kind.push_back(kind);
    packet_lane.push_back(lane);
    packet_channel.push_back(channel);
    packet_switch_beat.push_back(switch_beat ? 1 + $urandom % (beats - 1) : -1);
    packet_bytes.push_back(stream);
    packet_done.push_back(1'b0);
    if (kind == GOOD) begin
      expect_rbsp.push_back(rbsp);
      expect_lane.push_back(lane);
      expect_channel.push_back(channel);
      expect_ticket.push_back(channel_tickets[channel] % 256);
      channel_tickets[channel]++;
    end else if (kind == WRONG_LANE) begin
      expect_bad_lane += (stream.size() + 7) / 8;
    end else begin
      expect_bad_start++;
    end
    if (switch_beat) begin
      expect_channel_switch++;
    end
  endtask

  // Link driver
  bit beat_accepted;

  // Packets run beat by beat per lane. A lane's next packet waits until no
  // packet of its channel is open and every earlier one has finished.
  int  lane_packet [4];
  int  lane_position [4];
  bit  lane_switch_sent [4];
  int  credit_used [4];
  int  next_packet = 0;
  bit  ignore_credit = 1'b0;
  int  send_percent = 100;

  function automatic bit channel_clear(input int index);
    for (int p = 0; p < index; p++) begin
      if (packet_channel[p] == packet_channel[index] && !packet_done[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drive_link();
    int candidates [$];
    int pick;
    int lane;
    int index;
    int base;
    byte stream [$];
    logic [63:0] data;
    logic [7:0] keep;
    bit last;
    bit switch_now;

    if (s_axis_tvalid && !beat_accepted) begin
      return;
    end
    s_axis_tvalid <= 1'b0;

    // Assign the next packets to idle lanes in list order
    for (int l = 0; l < 4; l++) begin
      if (lane_packet[l] < 0) begin
        for (int p = next_packet; p < packet_kind.size(); p++) begin
          if (packet_lane[p] == l && !packet_done[p]) begin
            if (channel_clear(p)) begin
              lane_packet[l] = p;
              lane_position[l] = 0;
              lane_switch_sent[l] = 1'b0;
            end
            break;
          end
        end
      end
    end

    for (int l = 0; l < 4; l++) begin
      bit allowed;
      if (l < LANES && s_axis_lane_ready[l]) begin
        credit_used[l] = 0;
      end
      allowed = (l >= LANES) || ignore_credit || (credit_used[l] < CREDIT_BEATS);
      if (lane_packet[l] >= 0 && allowed) begin
        candidates.push_back(l);
      end
    end
    if (candidates.size() == 0 || ($urandom % 100) >= send_percent) begin
      return;
    end

    lane = candidates[$urandom % candidates.size()];
    index = lane_packet[lane];
    stream = packet_bytes[index];
    switch_now = (packet_switch_beat[index] == lane_position[lane] / 8) && !lane_switch_sent[lane]
              && lane_position[lane] > 0;
    data = '0;
    keep = '0;
    base = lane_position[lane];
    if (switch_now) begin
      data = {$urandom, $urandom};
      keep = 8'hFF;
      last = 1'b0;
      lane_switch_sent[lane] = 1'b1;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (base + i < stream.size()) begin
          data[8*i +: 8] = stream[base + i];
          keep[i] = 1'b1;
        end
      end
      lane_position[lane] = base + 8;
      last = (lane_position[lane] >= stream.size());
    end

    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= data;
    s_axis_tkeep <= keep;
    s_axis_tlast <= last;
    s_axis_tid <= switch_now ? 6'(packet_channel[index] + 1) : 6'(packet_channel[index]);
    s_axis_tdest <= 2'(lane);
    if (lane < LANES) begin
      credit_used[lane]++;
    end
    if (last) begin
      packet_done[index] = 1'b1;
      lane_packet[lane] = -1;
      while (next_packet < packet_done.size() && packet_done[next_packet]) begin
        next_packet++;
      end
    end
  endtask

  // Lane receivers
  byte  received [LANES][16384];
  int   received_count [LANES];
  bit   receiving [LANES];
  int   ready_percent = 100;

  task automatic check_word(input int lane);
    int count;
    int index;
    byte expected [$];
    if (in_first[lane] == receiving[lane]) begin
      $display("BENCH FAIL lane %0d first tag %0d while receiving %0d", lane, in_first[lane], receiving[lane]);
      errors++;
    end
    index = expect_index(lane);
    if (index < 0) begin
      $display("BENCH FAIL lane %0d word with no NAL expected", lane);
      errors++;
      return;
    end
    if (in_channel[lane] != 6'(expect_channel[index]) || in_ticket[lane] != 8'(expect_ticket[index])) begin
      $display("BENCH FAIL lane %0d channel %0d ticket %0d, expected %0d %0d", lane, in_channel[lane],
               in_ticket[lane], expect_channel[index], expect_ticket[index]);
      errors++;
    end
    count = in_last[lane] ? int'(in_bytes[lane]) : 8;
    if (!in_last[lane] && in_bytes[lane] != 4'd8) begin
      $display("BENCH FAIL lane %0d bytes %0d on a middle word", lane, in_bytes[lane]);
      errors++;
    end
    for (int i = 0; i < count; i++) begin
      received[lane][received_count[lane]] = in_data[lane][8*i +: 8];
      received_count[lane]++;
    end
    receiving[lane] = !in_last[lane];
    if (in_last[lane]) begin
      bit same;
      expected = expect_rbsp[index];
      same = (received_count[lane] == expected.size());
      for (int i = 0; i < received_count[lane] && same; i++) begin
        same = (received[lane][i] == expected[i]);
      end
      if (!same) begin
        $display("BENCH FAIL lane %0d NAL of %0d bytes differs (expected %0d)", lane, received_count[lane],
                 expected.size());
        errors++;
      end
      nals_checked++;
      received_count[lane] = 0;
      expect_rbsp.delete(index);
      expect_lane.delete(index);
      expect_channel.delete(index);
      expect_ticket.delete(index);
    end
  endtask

  always @(posedge clk) begin
    beat_accepted <= s_axis_tvalid && s_axis_tready;
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        if (in_valid[l] && in_ready[l]) begin
          check_word(l);
        end
      end
      if (s_axis_tvalid && !s_axis_tready) begin
        ready_low_cycles++;
      end
      if (s_axis_lane_ready != '1) begin
        credit_low_cycles++;
      end
    end
  end

  always @(negedge clk) begin
    if (rst) begin
      in_ready <= '0;
      s_axis_tvalid <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        in_ready[l] <= (($urandom % 100) < ready_percent);
      end
      drive_link();
    end
  end

  // Idle checks: no macro access with nothing to move
  always @(posedge clk) begin
    if (!rst && ram_enable && fifo_empty && !busy && !s_axis_tvalid) begin
      $display("BENCH FAIL input FIFO macro enabled while idle");
      errors++;
    end
  end

  task automatic reset_all();
    rst = 1'b1;
    counter_clear = 1'b0;
    packet_kind = {};
    packet_lane = {};
    packet_channel = {};
    packet_switch_beat = {};
    packet_bytes = {};
    packet_done = {};
    next_packet = 0;
    for (int l = 0; l < 4; l++) begin
      lane_packet[l] = -1;
      credit_used[l] = 0;
    end
    expect_rbsp = {};
    expect_lane = {};
    expect_channel = {};
    expect_ticket = {};
    for (int l = 0; l < LANES; l++) begin
      received_count[l] = 0;
      receiving[l] = 1'b0;
    end
    for (int ch = 0; ch < 64; ch++) begin
      channel_tickets[ch] = 0;
    end
    expect_bad_lane = 0;
    expect_channel_switch = 0;
    expect_bad_start = 0;
    ready_low_cycles = 0;
    credit_low_cycles = 0;
    nals_checked = 0;
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;
  endtask

  task automatic run_packets(input int limit);
    int cycles;
    cycles = 0;
    while (cycles < limit) begin
      bit pending;
      @(posedge clk);
      cycles++;
      pending = (next_packet < packet_kind.size()) || s_axis_tvalid || busy || !fifo_empty
             || (expect_lane.size() != 0);
      if (!pending) begin
        break;
      end
    end
    if (cycles >= limit) begin
      $display("BENCH FAIL timed out with %0d of %0d packets sent", next_packet, packet_kind.size());
      errors++;
    end
  endtask

  task automatic check_counts(input string name);
    repeat (4) @(posedge clk);
    if (count_bad_lane != 32'(expect_bad_lane) || count_channel_switch != 32'(expect_channel_switch)
        || count_bad_start_code != 32'(expect_bad_start)) begin
      $display("BENCH FAIL %s counters %0d %0d %0d, expected %0d %0d %0d", name, count_bad_lane,
               count_channel_switch, count_bad_start_code, expect_bad_lane, expect_channel_switch,
               expect_bad_start);
      errors++;
    end
    if (fifo_enable) begin
      $display("BENCH FAIL %s FIFO clock gate still open when idle", name);
      errors++;
    end
    $display("%s: %0d NAL units checked, tready low %0d cycles, a credit low %0d cycles", name, nals_checked,
             ready_low_cycles, credit_low_cycles);
  endtask

  // Tests

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tid = '0;
    s_axis_tdest = '0;
    in_ready = '0;

    // Short NAL units on every lane, full rate
    reset_all();
    for (int i = 0; i < 120; i++) begin
      add_packet(GOOD, $urandom % LANES, $urandom % 6, 1 + $urandom % 20, 1'b0);
    end
    ready_percent = 100;
    send_percent = 100;
    run_packets(20000);
    check_counts("short");
    if (ready_low_cycles != 0) begin
      $display("BENCH FAIL tready fell although the credit was kept");
      errors++;
    end

    // Long NAL units against slow lanes, so that the credit throttles
    reset_all();
    for (int i = 0; i < 24; i++) begin
      add_packet(GOOD, $urandom % LANES, $urandom % 4, 200 + $urandom % 1200, 1'b0);
    end
    ready_percent = 15;
    run_packets(100000);
    check_counts("credit");
    if (credit_low_cycles == 0) begin
      $display("BENCH FAIL credit run never closed a credit");
      errors++;
    end
    if (ready_low_cycles != 0) begin
      $display("BENCH FAIL tready fell although the credit was kept");
      errors++;
    end

    // Link errors mixed with good traffic
    reset_all();
    for (int i = 0; i < 80; i++) begin
      int pick;
      pick = $urandom % 10;
      if (pick == 0) begin
        add_packet(NONZERO_LEAD, $urandom % LANES, $urandom % 8, 1 + $urandom % 30, 1'b0);
      end else if (pick == 1) begin
        add_packet(NO_START, $urandom % LANES, $urandom % 8, 1 + $urandom % 30, 1'b0);
      end else if (pick == 2) begin
        add_packet(EMPTY_NAL, $urandom % LANES, $urandom % 8, 1, 1'b0);
      end else if (pick == 3 && LANES < 4) begin
        add_packet(WRONG_LANE, 3, $urandom % 8, 1 + $urandom % 30, 1'b0);
      end else if (pick == 4) begin
        add_packet(GOOD, $urandom % LANES, $urandom % 8, 10 + $urandom % 60, 1'b1);
      end else begin
        add_packet(GOOD, $urandom % LANES, $urandom % 8, 1 + $urandom % 60, 1'b0);
      end
    end
    ready_percent = 60;
    send_percent = 70;
    run_packets(40000);
    check_counts("errors");

    // Counter clear
    counter_clear = 1'b1;
    @(posedge clk);
    #0.1 counter_clear = 1'b0;
    if (count_bad_lane != 0 || count_channel_switch != 0 || count_bad_start_code != 0) begin
      $display("BENCH FAIL counters not cleared");
      errors++;
    end

    // A link that ignores the credit: tready may fall, nothing is lost
    reset_all();
    for (int i = 0; i < 20; i++) begin
      add_packet(GOOD, $urandom % LANES, $urandom % 4, 300 + $urandom % 600, 1'b0);
    end
    ignore_credit = 1'b1;
    ready_percent = 10;
    send_percent = 100;
    run_packets(100000);
    ignore_credit = 1'b0;
    check_counts("overrun");
    if (ready_low_cycles == 0) begin
      $display("BENCH FAIL overrun run never filled a region");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
