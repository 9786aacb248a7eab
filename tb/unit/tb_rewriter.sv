// Unit testbench: rewriter header turns, parameter memory and output link
`timescale 1ns/1ps

module tb_rewriter;

  localparam int LANES = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  logic                    gate_enable;
  logic                    gated_clk;
  logic [LANES-1:0]        hdr_req;
  logic [LANES-1:0][5:0]   hdr_channel;
  logic [LANES-1:0][7:0]   hdr_ticket;
  logic [LANES-1:0]        hdr_grant;
  logic [LANES-1:0]        hdr_release;
  logic [LANES-1:0]        prm_rvalid;
  logic [255:0]            prm_rdata;
  logic [LANES-1:0]        prm_wreq;
  logic [LANES-1:0][255:0] prm_wdata;
  logic [LANES-1:0]        prm_wack;
  logic [LANES-1:0]        out_valid;
  logic [LANES-1:0]        out_ready;
  logic [LANES-1:0][63:0]  out_data;
  logic [LANES-1:0]        out_first;
  logic [LANES-1:0]        out_last;
  logic [LANES-1:0][3:0]   out_bytes;
  logic [LANES-1:0][5:0]   out_channel;
  logic [LANES-1:0][7:0]   out_ticket;
  logic [LANES-1:0]        out_send;
  logic                    m_axis_tvalid;
  logic                    m_axis_tready;
  logic [63:0]             m_axis_tdata;
  logic [7:0]              m_axis_tkeep;
  logic                    m_axis_tlast;
  logic [5:0]              m_axis_tid;
  logic                    output_idle;
  logic                    ram_enable;

  etx_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (1'b0),
    .gated_clk (gated_clk)
  );

  etx_rewriter #(.LANES(LANES)) dut (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst           (rst),
    .gate_enable   (gate_enable),
    .hdr_req       (hdr_req),
    .hdr_channel   (hdr_channel),
    .hdr_ticket    (hdr_ticket),
    .hdr_grant     (hdr_grant),
    .hdr_release   (hdr_release),
    .prm_rvalid    (prm_rvalid),
    .prm_rdata     (prm_rdata),
    .prm_wreq      (prm_wreq),
    .prm_wdata     (prm_wdata),
    .prm_wack      (prm_wack),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_bytes     (out_bytes),
    .out_channel   (out_channel),
    .out_ticket    (out_ticket),
    .out_send      (out_send),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .output_idle   (output_idle),
    .ram_enable    (ram_enable)
  );

  int errors = 0;
  int cycle = 0;

  // NAL list in ticket order
  typedef enum int {KIND_OTHER, KIND_READ, KIND_WRITE} kind_t;

  int          nal_lane [$];
  int          nal_channel [$];
  int          nal_ticket [$];
  kind_t       nal_kind [$];
  bit          nal_send [$];
  byte         nal_rbsp [$][$];
  logic [255:0] nal_word [$];
  bit          nal_released [$];
  int          channel_count [64];
  int          channel_released [64];
  logic [255:0] memory [64];

  // Expected output per channel, start codes included
  byte         expect_bytes [$];
  int          expect_channel [$];
  int          expect_end [$];

  function automatic void add_nal(input int lane, input int channel, input kind_t kind, input bit send,
                                  input int length);
    byte rbsp [$];
    int zeros;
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
    nal_lane.push_back(lane);
    nal_channel.push_back(channel);
    nal_ticket.push_back(channel_count[channel]);
    nal_kind.push_back(kind);
    nal_send.push_back(send);
    nal_rbsp.push_back(rbsp);
    nal_word.push_back({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    nal_released.push_back(1'b0);
    channel_count[channel]++;
    if (send) begin
      // Start code, then emulation prevention after the header byte
      expect_bytes.push_back(8'h00);
      expect_bytes.push_back(8'h00);
      expect_bytes.push_back(8'h00);
      expect_bytes.push_back(8'h01);
      zeros = 0;
      for (int i = 0; i < rbsp.size(); i++) begin
        if (zeros == 2 && rbsp[i] <= 8'h03) begin
          expect_bytes.push_back(8'h03);
          zeros = 0;
        end
        expect_bytes.push_back(rbsp[i]);
        zeros = (rbsp[i] == 8'h00 && i > 0) ? zeros + 1 : 0;
        if (zeros > 2) begin
          zeros = 2;
        end
      end
      if (rbsp[rbsp.size() - 1] == 8'h00) begin
        expect_bytes.push_back(8'h03);
      end
      expect_channel.push_back(channel);
      expect_end.push_back(expect_bytes.size());
    end
  endfunction

  // Lane models

  // Each lane runs its NAL units in list order: header turn first, then its
  // output words, which may overlap the next unit's header turn.
  int   header_index [LANES];
  int   header_state [LANES];
  int   grant_cycle [LANES];
  int   output_index [LANES];
  int   output_word [LANES];
  int   last_output [LANES];
  bit   word_accepted [LANES];
  int   grant_channel [LANES];
  int   words_read = 0;
  bit   turn_held = 1'b0;
  int   ready_percent = 100;
  int   valid_percent = 100;

  function automatic int next_of_lane(input int lane, input int after);
    for (int i = after + 1; i < nal_lane.size(); i++) begin
      if (nal_lane[i] == lane) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] word_of(input int index, input int word, output int count);
    logic [63:0] value;
    byte rbsp [$];
    rbsp = nal_rbsp[index];
    value = '0;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      if (8 * word + i < rbsp.size()) begin
        value[8*i +: 8] = rbsp[8 * word + i];
        count++;
      end
    end
    return value;
  endfunction

  // Sampled at the rising edge
  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      for (int l = 0; l < LANES; l++) begin
        int index;
        index = header_index[l];
        if (hdr_grant[l]) begin
          if (turn_held) begin
            $display("BENCH FAIL grant to lane %0d while another turn is held", l);
            errors++;
          end
          if (!hdr_req[l] || header_state[l] != 1) begin
            $display("BENCH FAIL grant to lane %0d without a request", l);
            errors++;
          end else if (channel_released[nal_channel[index]] != nal_ticket[index]) begin
            $display("BENCH FAIL channel %0d ticket %0d granted before ticket %0d released", nal_channel[index],
                     nal_ticket[index], channel_released[nal_channel[index]]);
            errors++;
          end
          turn_held = 1'b1;
          grant_cycle[l] = cycle;
          grant_channel[l] = nal_channel[index];
        end
        if (prm_rvalid[l]) begin
          if (cycle != grant_cycle[l] + 2) begin
            $display("BENCH FAIL lane %0d read data %0d cycles after the grant", l, cycle - grant_cycle[l]);
            errors++;
          end
          if (prm_rdata !== memory[grant_channel[l]]) begin
            $display("BENCH FAIL lane %0d parameter word of channel %0d differs", l, grant_channel[l]);
            errors++;
          end
          words_read++;
        end
        if (hdr_release[l]) begin
          turn_held = 1'b0;
          channel_released[nal_channel[index]]++;
          nal_released[index] = 1'b1;
        end
        if (prm_wack[l] && index >= 0) begin
          memory[nal_channel[index]] = nal_word[index];
        end
        word_accepted[l] = out_valid[l] && out_ready[l];
        if (word_accepted[l]) begin
          output_word[l]++;
          if (out_last[l]) begin
            last_output[l] = output_index[l];
            output_index[l] = -1;
          end
        end
      end
    end
  end

  // Driven at the falling edge
  always @(negedge clk) begin
    if (rst) begin
      hdr_req <= '0;
      hdr_release <= '0;
      prm_wreq <= '0;
      out_valid <= '0;
    end else begin
      hdr_release <= '0;
      for (int l = 0; l < LANES; l++) begin
        int index;
        int count;
        logic [63:0] value;

        // Header turn: 0 idle, 1 requesting, 2 waiting for data, 3 writing
        index = header_index[l];
        case (header_state[l])
          0: begin
            index = next_of_lane(l, header_index[l]);
            if (index >= 0) begin
              header_index[l] = index;
              hdr_req[l] <= 1'b1;
              hdr_channel[l] <= 6'(nal_channel[index]);
              hdr_ticket[l] <= 8'(nal_ticket[index]);
              header_state[l] = 1;
            end
          end
          1: begin
            if (grant_cycle[l] == cycle - 1 && hdr_req[l]) begin
              hdr_req[l] <= 1'b0;
              if (nal_kind[index] == KIND_OTHER) begin
                hdr_release[l] <= 1'b1;
                header_state[l] = 0;
              end else begin
                header_state[l] = 2;
              end
            end
          end
          2: begin
            if (cycle == grant_cycle[l] + 3) begin
              if (nal_kind[index] == KIND_WRITE) begin
                prm_wreq[l] <= 1'b1;
                prm_wdata[l] <= nal_word[index];
                header_state[l] = 3;
              end else begin
                hdr_release[l] <= 1'b1;
                header_state[l] = 0;
              end
            end
          end
          default: begin
            if (memory[nal_channel[index]] === nal_word[index] && prm_wreq[l]) begin
              prm_wreq[l] <= 1'b0;
              hdr_release[l] <= 1'b1;
              header_state[l] = 0;
            end
          end
        endcase

        // Output words of the oldest unit whose header turn has ended
        if (!(out_valid[l] && !word_accepted[l])) begin
          out_valid[l] <= 1'b0;
          if (output_index[l] < 0) begin
            int next;
            next = next_of_lane(l, last_output[l]);
            if (next >= 0 && nal_released[next]) begin
              output_index[l] = next;
              output_word[l] = 0;
            end
          end
          if (output_index[l] >= 0 && ($urandom % 100) < valid_percent) begin
            index = output_index[l];
            value = word_of(index, output_word[l], count);
            out_valid[l] <= 1'b1;
            out_data[l] <= value;
            out_first[l] <= (output_word[l] == 0);
            out_channel[l] <= 6'(nal_channel[index]);
            out_ticket[l] <= 8'(nal_ticket[index]);
            out_send[l] <= nal_send[index];
            if (nal_send[index]) begin
              out_last[l] <= ((output_word[l] + 1) * 8 >= nal_rbsp[index].size());
              out_bytes[l] <= 4'(count);
            end else begin
              out_last[l] <= 1'b1;
              out_bytes[l] <= 4'd0;
            end
          end
        end
      end
    end
  end


  // Output checker and sink
  int  received_count [64];
  int  packets_checked = 0;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;
  logic [5:0]  held_tid;
  bit          held = 1'b0;
  bit          in_packet [64];

  always @(negedge clk) begin
    m_axis_tready <= rst ? 1'b0 : (($urandom % 100) < ready_percent);
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (held && !(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tkeep == held_keep
                    && m_axis_tlast == held_last && m_axis_tid == held_tid)) begin
        $display("BENCH FAIL output beat changed while stalled");
        errors++;
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_last = m_axis_tlast;
      held_tid = m_axis_tid;
      if (m_axis_tvalid && m_axis_tready) begin
        check_beat();
      end
    end
  end

  task automatic check_beat();
    int channel;
    int count;
    int index;
    channel = m_axis_tid;
    count = 0;
    while (count < 8 && m_axis_tkeep[count]) begin
      count++;
    end
    if (m_axis_tkeep != ~(8'hFF << count) || count == 0 || (!m_axis_tlast && count != 8)) begin
      $display("BENCH FAIL keep %b with last %b", m_axis_tkeep, m_axis_tlast);
      errors++;
    end
    index = -1;
    foreach (expect_channel[i]) begin
      if (index < 0 && expect_channel[i] == channel) begin
        index = i;
      end
    end
    if (index < 0) begin
      $display("BENCH FAIL beat on channel %0d with no packet expected", channel);
      errors++;
      return;
    end
    for (int i = 0; i < count; i++) begin
      byte expected;
      int position;
      position = (index == 0 ? 0 : expect_end[index - 1]) + received_count[channel];
      expected = (position < expect_end[index]) ? expect_bytes[position] : 8'hEE;
      if (m_axis_tdata[8*i +: 8] != expected) begin
        $display("BENCH FAIL channel %0d byte %0d is %h, expected %h", channel, received_count[channel],
                 m_axis_tdata[8*i +: 8], expected);
        errors++;
      end
      received_count[channel]++;
    end
    if (m_axis_tlast) begin
      int start;
      start = (index == 0) ? 0 : expect_end[index - 1];
      if (received_count[channel] != expect_end[index] - start) begin
        $display("BENCH FAIL channel %0d packet of %0d bytes, expected %0d", channel, received_count[channel],
                 expect_end[index] - start);
        errors++;
      end
      received_count[channel] = 0;
      // Keep the byte positions of later packets by marking this one empty
      expect_channel[index] = -1;
      packets_checked++;
    end
  endtask

  initial begin
    for (int l = 0; l < LANES; l++) begin
      header_index[l] = -1;
      header_state[l] = 0;
      output_index[l] = -1;
      word_accepted[l] = 1'b0;
      last_output[l] = -1;
      output_word[l] = 0;
      grant_cycle[l] = -10;
      out_data[l] = '0;
      out_first[l] = 1'b0;
      out_last[l] = 1'b0;
      out_bytes[l] = '0;
      out_channel[l] = '0;
      out_ticket[l] = '0;
      out_send[l] = 1'b0;
      prm_wdata[l] = '0;
      hdr_channel[l] = '0;
      hdr_ticket[l] = '0;
    end
    for (int ch = 0; ch < 64; ch++) begin
      memory[ch] = '0;
      channel_count[ch] = 0;
      channel_released[ch] = 0;
      received_count[ch] = 0;
    end
    m_axis_tready = 1'b0;

    // Mixed units over few channels, so that tickets cross lanes
    for (int i = 0; i < 150; i++) begin
      int pick;
      kind_t kind;
      pick = $urandom % 10;
      kind = (pick < 2) ? KIND_WRITE : ((pick < 6) ? KIND_READ : KIND_OTHER);
      add_nal($urandom % LANES, $urandom % 5, kind, ($urandom % 8) != 0, 1 + $urandom % 70);
    end

    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;

    for (int phase = 0; phase < 2; phase++) begin
      int waited;
      ready_percent = (phase == 0) ? 100 : 40;
      valid_percent = (phase == 0) ? 100 : 60;
      waited = 0;
      while (waited < 40000 && packets_checked < expect_end.size() * (phase + 1) / 2) begin
        @(posedge clk);
        waited++;
      end
    end

    repeat (20) @(posedge clk);
    if (packets_checked != expect_end.size()) begin
      $display("BENCH FAIL %0d of %0d packets checked", packets_checked, expect_end.size());
      errors++;
    end
    for (int ch = 0; ch < 64; ch++) begin
      if (channel_released[ch] != channel_count[ch]) begin
        $display("BENCH FAIL channel %0d released %0d of %0d", ch, channel_released[ch], channel_count[ch]);
        errors++;
      end
    end
    if (!output_idle || gate_enable) begin
      $display("BENCH FAIL rewriter not idle at the end (idle %b, gate %b)", output_idle, gate_enable);
      errors++;
    end
    $display("rewriter: %0d packets checked, %0d parameter words read", packets_checked, words_read);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
