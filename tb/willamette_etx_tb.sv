// Self-checking top-level testbench for willamette_etx
`timescale 1ns/1ps

module willamette_etx_tb;

  localparam int LANE_SLOTS = 4;
  localparam int BAD_SLOT = 4;
  localparam int SLOTS = 5;
  localparam int CHANNELS = 64;
  localparam int BEAT_LIMIT = 1 << 17;
  localparam int SYMBOL_LIMIT = 1 << 20;
  localparam int PACKET_LIMIT = 1 << 15;
  localparam int COUNT_WORDS = 21;
  localparam int CREDIT_BEATS = 16;
  localparam int READY_GRACE = 8;
  localparam int STALL_LIMIT = 20000;
  localparam int HOLD_LIMIT = 2000;
  localparam int ACK_LIMIT = 400;
  localparam int IDLE_CYCLES = 4000;
  localparam real REG_HALF_NS = 5.003;
  localparam real DRIVE_SKEW_NS = 0.1;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_ERROR_FLAGS = 16'h0010;
  localparam logic [15:0] ADDR_FLAGGED_LO = 16'h0020;
  localparam logic [15:0] ADDR_FLAGGED_HI = 16'h0024;
  localparam logic [15:0] ADDR_ERROR_COUNTS = 16'h0040;
  localparam logic [15:0] ADDR_LANES = 16'h0100;
  localparam logic [15:0] ADDR_BRIDGE_STATUS = 16'hFFFC;

  localparam logic [23:0] ID_NAME = 24'h45_5458;
  localparam logic [7:0] ID_REVISION = 8'h11;
  localparam logic [31:0] ID_VALUE = {ID_NAME, ID_REVISION};
  localparam logic [31:0] ABORT_VALUE = 32'hFFFF_FFFF;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0300;

  // Clocks and resets

  real core_period_ns = 1.25;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.25;
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  // The register clock runs 0.06% slow so that its edges walk across the
  // core clock's phases during a run instead of keeping one fixed offset.
  initial begin
    #2.3;
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  // Device under test

  logic s_axis_tvalid = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [5:0] s_axis_tid = '0;
  logic [1:0] s_axis_tdest = '0;
  wire s_axis_tready;
  wire [LANE_SLOTS-1:0] s_axis_lane_ready;

  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [5:0] m_axis_tid;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  wire [7:0] scan_out;

  // The lane credit port is LANES wide; the bench reads LANES from CONFIG
  // and looks only at that many bits of this four-bit net.
  willamette_etx dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_lane_ready(s_axis_lane_ready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Run options

  string test_name = "";
  string case_name = "";
  string second_case_name = "";
  int unsigned seed = 1;
  bit backpressure = 1'b0;
  int lanes = 0;
  logic [3:0] lane_mask = '0;

  int unsigned random_main = 32'h1234_5678;
  int unsigned random_source = 32'h9E37_79B9;
  int unsigned random_sink = 32'h7F4A_7C15;

  function automatic int unsigned step_random(input int unsigned state);
    int unsigned next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    random_main = step_random(random_main);
    return random_main % range;
  endfunction

  function automatic string case_path(input string name);
    for (int i = 0; i < name.len(); i++)
      if (name[i] == "/")
        return name;
    return {"tests/cases/", name};
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, reason);
    $fatal(1, "BENCH FAIL");
  endfunction

  // Case data

  logic [95:0] beat_memory [BEAT_LIMIT];
  logic [12:0] symbol_memory [SYMBOL_LIMIT];
  logic [32:0] count_memory [COUNT_WORDS + 1];
  logic [31:0] expected_count [COUNT_WORDS];

  int beat_total = 0;
  int beat_next [BEAT_LIMIT];
  int slot_head [SLOTS];
  int slot_tail [SLOTS];
  int slot_sent [SLOTS];
  int slot_total [SLOTS];
  int beat_packet [BEAT_LIMIT];
  bit beat_first [BEAT_LIMIT];
  int packet_total = 0;
  int packet_previous [PACKET_LIMIT];
  bit packet_closed [PACKET_LIMIT];

  logic [7:0] expected_byte [SYMBOL_LIMIT];
  int expected_packet_start [PACKET_LIMIT];
  int expected_packet_length [PACKET_LIMIT];
  int expected_packet_total = 0;
  int expected_packet_next [PACKET_LIMIT];
  int channel_head [CHANNELS];
  int channel_tail [CHANNELS];
  int channel_total [CHANNELS];

  task automatic load_case(input string name);
    string directory;
    directory = case_path(name);
    $display("case %s", directory);
    for (int i = 0; i < BEAT_LIMIT; i++)
      beat_memory[i] = '1;
    for (int i = 0; i < SYMBOL_LIMIT; i++)
      symbol_memory[i] = '1;
    for (int i = 0; i <= COUNT_WORDS; i++)
      count_memory[i] = '1;
    $readmemh({directory, "/input.hex"}, beat_memory);
    $readmemh({directory, "/expected.hex"}, symbol_memory);
    $readmemh({directory, "/counts.hex"}, count_memory);
    for (int i = 0; i < COUNT_WORDS; i++) begin
      if (count_memory[i][32] !== 1'b0)
        fail($sformatf("%s/counts.hex holds %0d words, %0d expected", directory, i, COUNT_WORDS));
      expected_count[i] = count_memory[i][31:0];
    end
    index_case(name);
  endtask

  // Links each lane's beats in file order, with each packet's predecessor
  // on its channel, and each channel's expected packets in order.
  task automatic index_case(input string name);
    int last_packet [CHANNELS];
    bit building [SLOTS];
    int building_packet [SLOTS];
    int byte_total;
    int packet;
    bit packet_open;
    int i;

    // Beats
    beat_total = 0;
    while (beat_total < BEAT_LIMIT && beat_memory[beat_total][95] !== 1'b1)
      beat_total++;
    if (beat_total == 0)
      fail({name, ": input.hex holds no beat"});
    if (beat_total == BEAT_LIMIT)
      fail({name, ": input.hex is larger than the bench holds"});

    for (int s = 0; s < SLOTS; s++) begin
      slot_head[s] = -1;
      slot_tail[s] = -1;
      slot_sent[s] = 0;
      slot_total[s] = 0;
      building[s] = 1'b0;
      building_packet[s] = 0;
    end
    for (int c = 0; c < CHANNELS; c++)
      last_packet[c] = -1;
    packet_total = 0;
    for (i = 0; i < beat_total; i++) begin
      int dest;
      int slot;
      beat_hold[i] = -1;
      dest = int'(beat_memory[i][89:88]);
      slot = (dest < lanes) ? dest : BAD_SLOT;
      beat_next[i] = -1;
      if (slot_tail[slot] < 0)
        slot_head[slot] = i;
      else
        beat_next[slot_tail[slot]] = i;
      slot_tail[slot] = i;
      slot_total[slot]++;
      beat_first[i] = 1'b0;
      beat_packet[i] = -1;
      if (slot != BAD_SLOT) begin
        if (!building[slot]) begin
          int channel;
          if (packet_total == PACKET_LIMIT)
            fail("input.hex has more packets than the bench holds");
          channel = int'(beat_memory[i][85:80]);
          packet_previous[packet_total] = last_packet[channel];
          packet_closed[packet_total] = 1'b0;
          last_packet[channel] = packet_total;
          building_packet[slot] = packet_total;
          building[slot] = 1'b1;
          beat_first[i] = 1'b1;
          packet_total++;
        end
        beat_packet[i] = building_packet[slot];
        if (beat_memory[i][72])
          building[slot] = 1'b0;
      end
    end

    // Expected packets
    for (int c = 0; c < CHANNELS; c++) begin
      channel_head[c] = -1;
      channel_tail[c] = -1;
      channel_total[c] = 0;
    end
    expected_packet_total = 0;
    byte_total = 0;
    packet = 0;
    packet_open = 1'b0;
    for (i = 0; i < SYMBOL_LIMIT; i++) begin
      logic [12:0] symbol;
      symbol = symbol_memory[i];
      if (symbol[12] !== 1'b0)
        fail($sformatf("expected.hex ends at line %0d without its end marker", i + 1));
      if (symbol[11:8] == 4'h3)
        break;
      case (symbol[11:8])
        4'h1: begin
          if (packet_open || symbol[7:6] != 2'b00 || expected_packet_total == PACKET_LIMIT)
            fail($sformatf("expected.hex line %0d: bad packet start %h", i + 1, symbol));
          packet = expected_packet_total;
          expected_packet_total++;
          expected_packet_start[packet] = byte_total;
          expected_packet_next[packet] = -1;
          if (channel_tail[symbol[5:0]] < 0)
            channel_head[symbol[5:0]] = packet;
          else
            expected_packet_next[channel_tail[symbol[5:0]]] = packet;
          channel_tail[symbol[5:0]] = packet;
          channel_total[symbol[5:0]]++;
          packet_open = 1'b1;
        end
        4'h0: begin
          if (!packet_open)
            fail($sformatf("expected.hex line %0d: data outside a packet", i + 1));
          expected_byte[byte_total] = symbol[7:0];
          byte_total++;
        end
        4'h2: begin
          if (!packet_open)
            fail($sformatf("expected.hex line %0d: packet end outside a packet", i + 1));
          expected_packet_length[packet] = byte_total - expected_packet_start[packet];
          packet_open = 1'b0;
        end
        default:
          fail($sformatf("expected.hex line %0d: unknown word %h", i + 1, symbol));
      endcase
    end
    if (i == SYMBOL_LIMIT)
      fail("expected.hex is larger than the bench holds");
    if (packet_open)
      fail("expected.hex ends inside a packet");

    $display("case %s: %0d beats, %0d input packets, %0d output packets, %0d output bytes",
             name, beat_total, packet_total, expected_packet_total, byte_total);
  endtask

  // Reset history, sampled on each clock

  logic [7:0] core_pin_history = '1;
  int core_pin_high_run = 0;
  bit core_released = 1'b0;
  // Set once a core reset has acted. Before it the registers hold whatever
  // they powered up with, so no output beat is judged or counted.
  bit core_reset_seen = 1'b0;
  longint core_cycles = 0;

  logic [7:0] reg_pin_history = '1;
  logic [7:0] core_pin_seen_by_reg = '1;
  bit reg_released = 1'b0;

  // The synchronized reset is high from the second core edge after the pin
  // falls to the second edge after it rises. An output may rise in the first
  // cycle after that, and a registered one falls an edge or two late, so
  // outputs are held to zero only where the pin was low three samples running.
  function automatic bit core_reset_deep();
    return !core_pin_history[1] && !core_pin_history[2] && !core_pin_history[3];
  endfunction

  function automatic bit core_reset_near();
    return !rst_n || core_pin_history[4:0] != 5'h1F;
  endfunction

  // Stream source

  bit source_live = 1'b0;
  bit overrun = 1'b0;
  bit ready_excused = 1'b0;
  int source_slot = 0;
  int source_beat = 0;
  int last_slot = SLOTS - 1;
  int sent_since [LANE_SLOTS];
  int beats_left = 0;
  int gap_run = 0;
  int stall_cycles = 0;

  // A held beat waits until its channel has sent that many packets and
  // another lane has closed a packet.
  int beat_hold [BEAT_LIMIT];
  int hold_cycles [SLOTS];
  int hold_closes [SLOTS];

  function automatic bit slot_eligible(input int slot);
    int beat;
    int previous;
    if (slot != BAD_SLOT && slot >= lanes)
      return 1'b0;
    if (slot_head[slot] < 0)
      return 1'b0;
    if (beat_hold[slot_head[slot]] >= 0)
      return 1'b0;
    if (slot == BAD_SLOT)
      return 1'b1;
    if (sent_since[slot] >= CREDIT_BEATS && !overrun)
      return 1'b0;
    beat = slot_head[slot];
    if (!beat_first[beat])
      return 1'b1;
    previous = packet_previous[beat_packet[beat]];
    return previous < 0 || packet_closed[previous];
  endfunction

  function automatic void reset_source();
    for (int l = 0; l < LANE_SLOTS; l++)
      sent_since[l] = 0;
    for (int s = 0; s < SLOTS; s++) begin
      hold_cycles[s] = 0;
      hold_closes[s] = 0;
    end
    beats_left = beat_total;
    last_slot = SLOTS - 1;
    gap_run = 0;
    stall_cycles = 0;
  endfunction

  always @(posedge clk) begin : source
    bit moved;
    int pick;

    moved = source_live && s_axis_tvalid && s_axis_tready === 1'b1;
    if (moved) begin
      if (source_slot != BAD_SLOT && beat_memory[source_beat][72]) begin
        packet_closed[beat_packet[source_beat]] = 1'b1;
        for (int s = 0; s < LANE_SLOTS; s++)
          if (s != source_slot && slot_head[s] >= 0 && beat_hold[slot_head[s]] >= 0)
            hold_closes[s]++;
      end
      slot_head[source_slot] = beat_next[source_beat];
      slot_sent[source_slot]++;
      beats_left--;
    end

    // Credit: a beat in the same cycle as a high credit counts against it.
    for (int l = 0; l < LANE_SLOTS; l++) begin
      bit this_lane;
      this_lane = moved && source_slot == l;
      if (l < lanes && s_axis_lane_ready[l] === 1'b1)
        sent_since[l] = this_lane ? 1 : 0;
      else if (this_lane)
        sent_since[l]++;
    end

    if (!source_live) begin
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || moved) begin
      pick = -1;
      if (backpressure) begin
        random_source = step_random(random_source);
        if (gap_run > 0)
          gap_run--;
        else if (random_source[3:0] == 4'h0)
          gap_run = int'(random_source[9:4]) % 24;
        else begin
          int start;
          start = int'(random_source[15:8]) % SLOTS;
          for (int k = 0; k < SLOTS && pick < 0; k++)
            if (slot_eligible((start + k) % SLOTS))
              pick = (start + k) % SLOTS;
        end
      end else begin
        for (int k = 1; k <= SLOTS && pick < 0; k++)
          if (slot_eligible((last_slot + k) % SLOTS))
            pick = (last_slot + k) % SLOTS;
      end

      if (pick >= 0) begin
        logic [95:0] beat;
        source_slot = pick;
        last_slot = pick;
        source_beat = slot_head[pick];
        beat = beat_memory[source_beat];
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat[63:0];
        s_axis_tkeep <= beat[71:64];
        s_axis_tlast <= beat[72];
        s_axis_tid <= beat[85:80];
        s_axis_tdest <= beat[89:88];
      end else begin
        s_axis_tvalid <= 1'b0;
        if (backpressure) begin
          random_source = step_random(random_source);
          s_axis_tdata <= {random_source, ~random_source};
          s_axis_tkeep <= random_source[7:0];
          s_axis_tlast <= random_source[8];
          s_axis_tid <= random_source[14:9];
          s_axis_tdest <= random_source[16:15];
        end
      end
    end
  end

  // Output sink

  int sink_hold = 0;

  always @(posedge clk) begin : sink
    if (overrun) begin
      m_axis_tready <= 1'b0;
    end else if (!backpressure) begin
      m_axis_tready <= 1'b1;
    end else begin
      random_sink = step_random(random_sink);
      if (sink_hold > 0) begin
        sink_hold--;
        m_axis_tready <= 1'b0;
      end else if (random_sink[5:0] == 6'h00) begin
        sink_hold = 4 + int'(random_sink[11:6]);
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= random_sink[13:12] != 2'b00;
      end
    end
  end

  // Output checker and core-side port rules

  int channel_next [CHANNELS];
  int channel_packet [CHANNELS];
  int channel_offset [CHANNELS];
  bit channel_open [CHANNELS];
  int packets_left = 0;
  longint output_bytes = 0;

  logic previous_tvalid = 1'b0;
  logic previous_tready = 1'b0;
  logic [63:0] previous_tdata = '0;
  logic [7:0] previous_tkeep = '0;
  logic previous_tlast = 1'b0;
  logic [5:0] previous_tid = '0;

  function automatic void reset_sink();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_next[c] = 0;
      channel_packet[c] = channel_head[c];
      channel_offset[c] = 0;
      channel_open[c] = 1'b0;
    end
    packets_left = expected_packet_total;
  endfunction

  function automatic void check_output_beat();
    int channel;
    int packet;
    channel = int'(m_axis_tid);

    if ($isunknown({m_axis_tkeep, m_axis_tlast, m_axis_tid}))
      fail($sformatf("output beat with unknown tkeep %b, tlast %b or tid %b", m_axis_tkeep, m_axis_tlast, m_axis_tid));
    if (m_axis_tkeep == 8'h00)
      fail($sformatf("output beat on channel %0d with tkeep 0", channel));
    if ((m_axis_tkeep & (m_axis_tkeep + 8'h01)) != 8'h00)
      fail($sformatf("output beat on channel %0d with tkeep %h not contiguous", channel, m_axis_tkeep));
    if (!m_axis_tlast && m_axis_tkeep != 8'hFF)
      fail($sformatf("output beat on channel %0d with tkeep %h before the last beat", channel, m_axis_tkeep));

    if (!channel_open[channel]) begin
      if (channel_packet[channel] < 0)
        fail($sformatf("unexpected output packet %0d on channel %0d", channel_next[channel], channel));
      channel_open[channel] = 1'b1;
      channel_offset[channel] = 0;
    end
    packet = channel_packet[channel];

    for (int b = 0; b < 8; b++) begin
      if (m_axis_tkeep[b]) begin
        logic [7:0] seen;
        logic [7:0] wanted;
        int offset;
        offset = channel_offset[channel];
        seen = m_axis_tdata[8*b +: 8];
        if (offset < 4 && seen != ((offset == 3) ? 8'h01 : 8'h00))
          fail($sformatf("channel %0d packet %0d does not open with 00 00 00 01 (byte %0d is %h)",
                         channel, channel_next[channel], offset, seen));
        if (offset >= expected_packet_length[packet])
          fail($sformatf("channel %0d packet %0d is longer than the expected %0d bytes",
                         channel, channel_next[channel], expected_packet_length[packet]));
        wanted = expected_byte[expected_packet_start[packet] + offset];
        if (seen !== wanted)
          fail($sformatf("channel %0d packet %0d byte %0d is %h, expected %h",
                         channel, channel_next[channel], offset, seen, wanted));
        channel_offset[channel] = offset + 1;
        output_bytes++;
      end
    end

    if (m_axis_tlast) begin
      if (channel_offset[channel] != expected_packet_length[packet])
        fail($sformatf("channel %0d packet %0d ends after %0d bytes, expected %0d",
                       channel, channel_next[channel], channel_offset[channel],
                       expected_packet_length[packet]));
      channel_open[channel] = 1'b0;
      channel_next[channel]++;
      channel_packet[channel] = expected_packet_next[packet];
      packets_left--;
    end
  endfunction

  always @(posedge clk) begin : core_checks
    bit deep;
    bit near;
    bit moved_out;
    bit moved_in;

    core_cycles++;
    deep = core_reset_deep();
    near = core_reset_near();

    if (deep) begin
      core_reset_seen = 1'b1;
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low during core reset");
      if (lanes > 0 && (s_axis_lane_ready & lane_mask) !== 4'h0)
        fail($sformatf("s_axis_lane_ready is %b during core reset", s_axis_lane_ready));
      if (lanes == 0 && s_axis_lane_ready[1:0] !== 2'b00)
        fail($sformatf("s_axis_lane_ready is %b during core reset", s_axis_lane_ready));
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low during core reset");
    end

    if (core_released && !near) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid is unknown");
      if (core_pin_high_run >= 3 + READY_GRACE && s_axis_tready !== 1'b1 && !ready_excused)
        fail("s_axis_tready fell outside reset while the source kept the lane credit");
      for (int l = 0; l < lanes; l++)
        if (s_axis_lane_ready[l] !== 1'b0 && s_axis_lane_ready[l] !== 1'b1)
          fail($sformatf("s_axis_lane_ready[%0d] is unknown", l));

      // AXI rule: an offered beat stays until it is taken
      if (previous_tvalid && !previous_tready) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before its beat was taken");
        else if (m_axis_tdata !== previous_tdata || m_axis_tkeep !== previous_tkeep
                 || m_axis_tlast !== previous_tlast || m_axis_tid !== previous_tid)
          fail("m_axis beat changed while tvalid was high and tready low");
      end
    end

    // After an overrun tready may fall again until the source is back
    // within the credit of every lane.
    if (ready_excused && !overrun) begin
      bit kept;
      kept = 1'b1;
      for (int l = 0; l < lanes; l++)
        if (sent_since[l] > CREDIT_BEATS)
          kept = 1'b0;
      if (kept)
        ready_excused = 1'b0;
    end

    moved_out = core_reset_seen && m_axis_tvalid === 1'b1 && m_axis_tready;
    moved_in = source_live && s_axis_tvalid && s_axis_tready === 1'b1;
    if (moved_out)
      check_output_beat();

    // Held beats
    for (int s = 0; s < LANE_SLOTS; s++) begin
      int beat;
      int channel;
      beat = slot_head[s];
      if (beat >= 0 && beat_hold[beat] >= 0) begin
        channel = int'(beat_memory[beat][85:80]);
        hold_cycles[s]++;
        if (channel_next[channel] >= beat_hold[beat] && hold_closes[s] > 0) begin
          beat_hold[beat] = -1;
          hold_cycles[s] = 0;
          hold_closes[s] = 0;
        end else if (hold_cycles[s] == HOLD_LIMIT) begin
          if (channel_next[channel] < beat_hold[beat])
            fail($sformatf("channel %0d sent %0d of %0d packets in %0d cycles while the source held the rest of its input back",
                           channel, channel_next[channel], beat_hold[beat], HOLD_LIMIT));
          fail($sformatf("no other lane closed a packet while lane %0d was held for %0d cycles; the stimulus needs more packets",
                         s, HOLD_LIMIT));
        end
      end
    end

    // Progress
    if (moved_out || moved_in || !source_live || (beats_left == 0 && packets_left == 0))
      stall_cycles = 0;
    else begin
      stall_cycles++;
      if (stall_cycles == STALL_LIMIT) begin
        string waiting;
        waiting = "";
        for (int s = 0; s < SLOTS; s++)
          if (slot_head[s] >= 0)
            waiting = {waiting, $sformatf(" slot%0d:%0d/%0d", s, slot_sent[s], slot_total[s])};
        for (int c = 0; c < CHANNELS; c++)
          if (channel_packet[c] >= 0)
            waiting = {waiting, $sformatf(" ch%0d:%0d/%0d", c, channel_next[c], channel_total[c])};
        fail($sformatf("no transfer for %0d cycles; lane credit %b; left:%s",
                       STALL_LIMIT, s_axis_lane_ready, waiting));
      end
    end

    previous_tvalid = m_axis_tvalid === 1'b1;
    previous_tready = m_axis_tready;
    previous_tdata = m_axis_tdata;
    previous_tkeep = m_axis_tkeep;
    previous_tlast = m_axis_tlast;
    previous_tid = m_axis_tid;

    core_pin_history <= {core_pin_history[6:0], rst_n};
    if (rst_n) begin
      core_pin_high_run <= core_pin_high_run + 1;
      if (core_pin_high_run >= 3)
        core_released <= 1'b1;
    end else
      core_pin_high_run <= 0;
  end

  // Register port: master

  // Pins change a short skew after the edge. Verilator runs a non-blocking
  // assignment in task code as a blocking one, so a change at the edge
  // itself would reach the DUT's flops in that same edge.
  task automatic reg_raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    #(DRIVE_SKEW_NS);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic reg_wait_ack(output logic [31:0] data);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("no reg_ack within %0d cycles for address %h", ACK_LIMIT, reg_addr));
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
  endtask

  task automatic reg_drop();
    #(DRIVE_SKEW_NS);
    reg_req = 1'b0;
    if (backpressure) begin
      random_main = step_random(random_main);
      reg_addr = random_main[15:0];
      reg_wdata = ~random_main;
      reg_write = random_main[16];
    end
  endtask

  task automatic reg_wait_release();
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("reg_ack still high %0d cycles after the request fell", ACK_LIMIT));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    reg_raise(write, address, data);
    reg_wait_ack(value);
    reg_drop();
    reg_wait_release();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] wanted, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== wanted)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, wanted));
  endtask

  task automatic reg_read_config();
    logic [31:0] value;
    reg_read(ADDR_CONFIG, value);
    if (value[3:0] < 4'd2 || value[3:0] > 4'd4)
      fail($sformatf("CONFIG reads %h: LANES outside 2 to 4", value));
    if (value[7:4] !== 4'h0 || value[15:8] !== 8'd64 || value[31:16] !== 16'd256)
      fail($sformatf("CONFIG reads %h, expected 0100_40%02h", value, value[3:0]));
    if (lanes != 0 && lanes != int'(value[3:0]))
      fail($sformatf("CONFIG.LANES changed from %0d to %0d", lanes, value[3:0]));
    lanes = int'(value[3:0]);
    lane_mask = 4'((1 << lanes) - 1);
  endtask

  // Register port: rules

  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic [31:0] previous_rdata = '0;

  always @(posedge reg_clk) begin : reg_checks
    bit deep;
    bit near;
    bit core_down;
    deep = !reg_pin_history[1] && !reg_pin_history[2] && !reg_pin_history[3];
    near = !reg_rst_n || reg_pin_history[4:0] != 5'h1F;
    core_down = core_pin_seen_by_reg[4:0] == 5'h00;

    if (deep && reg_ack !== 1'b0)
      fail("reg_ack is not low during register-port reset");

    if (reg_released && !near) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      if (reg_ack && !previous_ack) begin
        if (!previous_req)
          fail("reg_ack rose without a request");
        if (core_down && reg_addr[15:2] != ADDR_BRIDGE_STATUS[15:2])
          fail($sformatf("reg_ack rose for address %h while the core was in reset", reg_addr));
      end
      if (!reg_ack && previous_ack && previous_req)
        fail("reg_ack fell while the request was still high");
      if (reg_ack && previous_ack && reg_rdata !== previous_rdata)
        fail("reg_rdata changed while reg_ack was high");
    end

    previous_ack = reg_ack === 1'b1;
    previous_req = reg_req;
    previous_rdata = reg_rdata;

    reg_pin_history <= {reg_pin_history[6:0], reg_rst_n};
    core_pin_seen_by_reg <= {core_pin_seen_by_reg[6:0], rst_n};
    if (reg_rst_n && reg_pin_history[2:0] == 3'b111)
      reg_released <= 1'b1;
  end

  // Watchdog

  initial begin : watchdog
    longint limit_us;
    if (!$value$plusargs("timeout_us=%d", limit_us))
      limit_us = 5000;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
  end

  // Shared steps

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    #(DRIVE_SKEW_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // The access goes out in the first cycle after the register-port reset ends.
    repeat (2) @(posedge reg_clk);
    reg_read_config();
    $display("CONFIG.LANES = %0d", lanes);
  endtask

  task automatic start_stream(input string name);
    source_live = 1'b0;
    @(posedge clk);
    load_case(name);
    reset_source();
    reset_sink();
    source_live = 1'b1;
  endtask

  task automatic wait_stream();
    while (beats_left > 0 || packets_left > 0)
      @(posedge clk);
    repeat (400) @(posedge clk);
    @(posedge reg_clk);
  endtask

  task automatic wait_status_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      polls++;
      if (polls > 200)
        fail($sformatf("STATUS reads %h, not idle, after the stream ended", value));
    end while (value !== STATUS_IDLE);
  endtask

  function automatic string count_name(input int index);
    string lane_names [3] = '{"LANE_BINS", "LANE_NALS", "LANE_MBS"};
    string other_names [9] = '{"CNT_BAD_LANE", "CNT_CHANNEL_SWITCH", "CNT_BAD_START_CODE",
                               "CNT_SLICE_DROPPED", "CNT_SLICE_DATA_ERROR", "CNT_PASS_THROUGH",
                               "ERROR_FLAGS", "FLAGGED_LO", "FLAGGED_HI"};
    if (index < 12)
      return $sformatf("%s of lane %0d", lane_names[index % 3], index / 3);
    return other_names[index - 12];
  endfunction

  function automatic logic [15:0] count_address(input int index);
    if (index < 12)
      return ADDR_LANES + 16'(32 * (index / 3)) + ((index % 3 == 0) ? 16'h0 : (index % 3 == 1) ? 16'h8 : 16'hC);
    if (index < 18)
      return ADDR_ERROR_COUNTS + 16'(4 * (index - 12));
    if (index == 18)
      return ADDR_ERROR_FLAGS;
    return (index == 19) ? ADDR_FLAGGED_LO : ADDR_FLAGGED_HI;
  endfunction

  logic [31:0] lane_bins [LANE_SLOTS];
  logic [31:0] lane_busy [LANE_SLOTS];

  // Compares every counter and flag register with counts.hex, and checks
  // each lane's busy count against its bins.
  task automatic check_counts();
    logic [31:0] value;
    for (int i = 0; i < COUNT_WORDS; i++) begin
      reg_read(count_address(i), value);
      if (value !== expected_count[i])
        fail($sformatf("%s reads %0d (%h), expected %0d (%h)", count_name(i), value, value,
                       expected_count[i], expected_count[i]));
    end
    for (int l = 0; l < LANE_SLOTS; l++) begin
      reg_read(ADDR_LANES + 16'(32 * l), lane_bins[l]);
      reg_read(ADDR_LANES + 16'(32 * l + 4), lane_busy[l]);
      if (lane_busy[l] < lane_bins[l])
        fail($sformatf("lane %0d: LANE_BUSY %0d is below LANE_BINS %0d", l, lane_busy[l], lane_bins[l]));
      if (lane_bins[l] != 0 && lane_busy[l] == 0)
        fail($sformatf("lane %0d coded %0d bins with LANE_BUSY 0", l, lane_bins[l]));
      if (expected_count[3 * l + 1] == 0 && lane_busy[l] != 0)
        fail($sformatf("lane %0d finished no NAL unit but LANE_BUSY reads %0d", l, lane_busy[l]));
      if (longint'(lane_busy[l]) > core_cycles)
        fail($sformatf("lane %0d: LANE_BUSY %0d exceeds the %0d cycles run", l, lane_busy[l], core_cycles));
      if (l < lanes)
        $display("lane %0d: %0d bins in %0d busy cycles", l, lane_bins[l], lane_busy[l]);
    end
  endtask

  task automatic finish_stream();
    wait_stream();
    wait_status_idle();
    check_counts();
  endtask

  // Power window of the workload and one_lane runs. While the stream
  // flows, the bench reads the LANE_BUSY counter of each loaded lane every
  // WINDOW_GAP core cycles. The window runs from the first round in which
  // every loaded lane's counter has moved to the last round after which
  // every loaded lane's counter still moves, which is the stretch in which
  // all of them are busy: start-up and the tail of the last slice are left
  // out. The run fails unless each loaded lane is busy in at least
  // WINDOW_BUSY_PCT of the window's cycles, and the window spans at least
  // WINDOW_SPAN_PCT of the stretch from the first lane's first busy round
  // to the last lane's last, so that a case whose lanes finish far apart
  // cannot pass on a short window. A read samples the counter a few
  // register cycles after the round's time stamp, the same at both ends of
  // the window, so a share is off by no more than about 16 cycles.
  localparam int WINDOW_ROUNDS = 4096;
  localparam int WINDOW_GAP = 1000;
  localparam real WINDOW_BUSY_PCT = 95.0;
  localparam real WINDOW_SPAN_PCT = 95.0;

  realtime round_time [WINDOW_ROUNDS][LANE_SLOTS];
  logic [31:0] round_busy [WINDOW_ROUNDS][LANE_SLOTS];
  int round_total = 0;
  realtime window_start = 0;
  realtime window_end = 0;

  task automatic sample_lanes(input logic [3:0] loaded);
    round_total = 0;
    while (beats_left > 0 || packets_left > 0) begin
      if (round_total == WINDOW_ROUNDS)
        fail($sformatf("the stream outlasts %0d rounds of LANE_BUSY reads", WINDOW_ROUNDS));
      for (int l = 0; l < lanes; l++)
        if (loaded[l]) begin
          round_time[round_total][l] = $realtime;
          reg_read(ADDR_LANES + 16'(32 * l + 4), round_busy[round_total][l]);
        end
      round_total++;
      repeat (WINDOW_GAP) @(posedge clk);
    end
  endtask

  // After finish_stream: lane_busy holds each lane's final count.
  task automatic judge_window(input logic [3:0] loaded);
    int first;
    int last;
    int started;
    int stopped;
    real lowest;
    real span_pct;
    realtime load_start;
    realtime load_end;
    first = -1;
    last = -1;
    started = -1;
    stopped = -1;
    for (int k = 0; k < round_total; k++) begin
      bit all_moved;
      bit any_moved;
      bit all_left;
      bit any_left;
      all_moved = 1'b1;
      any_moved = 1'b0;
      all_left = 1'b1;
      any_left = 1'b0;
      for (int l = 0; l < lanes; l++)
        if (loaded[l]) begin
          if (round_busy[k][l] > round_busy[0][l])
            any_moved = 1'b1;
          else
            all_moved = 1'b0;
          if (round_busy[k][l] < lane_busy[l])
            any_left = 1'b1;
          else
            all_left = 1'b0;
        end
      if (started < 0 && any_moved)
        started = k;
      if (first < 0 && all_moved)
        first = k;
      if (all_left)
        last = k;
      if (any_left)
        stopped = k;
    end
    if (first < 0 || last < 0 || last <= first + 1)
      fail($sformatf("no stretch of %0d LANE_BUSY rounds has every loaded lane busy (first %0d, last %0d of %0d)",
                     WINDOW_GAP, first, last, round_total));

    window_start = 0;
    window_end = 0;
    load_start = 0;
    load_end = 0;
    lowest = 100.0;
    for (int l = 0; l < lanes; l++)
      if (loaded[l]) begin
        real cycles;
        real share;
        if (window_start == 0 || round_time[first][l] < window_start)
          window_start = round_time[first][l];
        if (round_time[last][l] > window_end)
          window_end = round_time[last][l];
        if (load_start == 0 || round_time[started][l] < load_start)
          load_start = round_time[started][l];
        if (round_time[stopped][l] > load_end)
          load_end = round_time[stopped][l];
        cycles = (round_time[last][l] - round_time[first][l]) / core_period_ns;
        share = 100.0 * real'(round_busy[last][l] - round_busy[first][l]) / cycles;
        $display("lane %0d: busy in %0d of the window's %0.0f cycles (%0.2f%%)", l,
                 round_busy[last][l] - round_busy[first][l], cycles, share);
        if (share < lowest)
          lowest = share;
        if (share < WINDOW_BUSY_PCT)
          fail($sformatf("lane %0d is busy in %0.2f%% of the power window, below %0.0f%%",
                         l, share, WINDOW_BUSY_PCT));
      end
    span_pct = 100.0 * (window_end - window_start) / (load_end - load_start);
    $display("power window: %0.1f to %0.1f ns, %0.2f%% of the loaded stretch %0.1f to %0.1f ns",
             window_start, window_end, span_pct, load_start, load_end);
    if (span_pct < WINDOW_SPAN_PCT)
      fail($sformatf("the power window spans %0.2f%% of the stretch in which lanes are loaded, below %0.0f%%",
                     span_pct, WINDOW_SPAN_PCT));
    $display("FIGURE window_busy_pct %0.2f", lowest);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
  endtask

  // Runs

  // Credit overrun. With the sink stalled, the source ignores the lane
  // credit until s_axis_tready has stayed low for a while, so a FIFO region
  // is full and the link stage holds its beats. Every byte must still come
  // out right, and s_axis_tready must rise again once the region has room.
  task automatic overrun_credit();
    int waited;
    int low_run;
    while (beats_left > beat_total - 32)
      @(posedge clk);
    overrun = 1'b1;
    ready_excused = 1'b1;
    waited = 0;
    low_run = 0;
    while (low_run < 64 && waited < 8000 && beats_left > 0) begin
      @(posedge clk);
      waited++;
      low_run = (s_axis_tready === 1'b0) ? low_run + 1 : 0;
    end
    overrun = 1'b0;
    if (low_run < 64)
      fail($sformatf("the credit overrun left s_axis_tready high (%0d cycles, %0d beats left)", waited, beats_left));
    $display("credit overrun: s_axis_tready low after %0d cycles, %0d beats left", waited - low_run, beats_left);
  endtask

  task automatic run_stream();
    start_up();
    start_stream(case_name);
    if (backpressure)
      overrun_credit();
    finish_stream();
  endtask

  task automatic run_workload();
    real lowest;
    start_up();
    start_stream(case_name);
    sample_lanes(lane_mask);
    finish_stream();

    lowest = 2.0;
    for (int l = 0; l < lanes; l++) begin
      real rate;
      if (lane_busy[l] == 0)
        fail($sformatf("lane %0d got no slice in the workload", l));
      rate = real'(lane_bins[l]) / real'(lane_busy[l]);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE lane_bin_rate %0.4f", lowest);
    judge_window(lane_mask);
  endtask

  task automatic run_errors();
    start_up();
    start_stream(case_name);
    finish_stream();
    start_directed_units();
    finish_stream();
    start_held_tail_units(0, 400);
    finish_stream();
    start_held_tail_units(1, 400);
    finish_stream();
  endtask

  task automatic run_one_lane();
    int active;
    start_up();
    start_stream(case_name);
    sample_lanes(4'b0001);
    finish_stream();
    active = 0;
    for (int l = 0; l < lanes; l++)
      if (lane_busy[l] != 0)
        active++;
    if (active != 1)
      fail($sformatf("%0d lanes were busy, expected one", active));
    judge_window(4'b0001);
  endtask

  task automatic check_quiet_registers();
    wait_status_idle();
    reg_expect(ADDR_ERROR_FLAGS, 32'h0, "ERROR_FLAGS");
    reg_expect(ADDR_FLAGGED_LO, 32'h0, "FLAGGED_LO");
    reg_expect(ADDR_FLAGGED_HI, 32'h0, "FLAGGED_HI");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    reg_expect(ADDR_BRIDGE_STATUS, 32'h0, "BRIDGE_STATUS");
    for (int i = 0; i < 6; i++)
      reg_expect(ADDR_ERROR_COUNTS + 16'(4 * i), 32'h0, count_name(12 + i));
    for (int l = 0; l < LANE_SLOTS; l++)
      for (int r = 0; r < 4; r++)
        reg_expect(ADDR_LANES + 16'(32 * l + 4 * r), 32'h0, $sformatf("lane %0d register %0d", l, r));
  endtask

  // The case only loads parameter sets, so the quiet window that follows is
  // a configured block with nothing to do.
  task automatic run_idle();
    realtime start;
    logic [31:0] busy_before [LANE_SLOTS];
    start_up();
    check_quiet_registers();
    start_stream(case_name);
    finish_stream();
    for (int l = 0; l < LANE_SLOTS; l++)
      busy_before[l] = lane_busy[l];

    @(posedge clk);
    start = $realtime;
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (s_axis_tready !== 1'b1)
        fail("s_axis_tready is low on an idle block");
      if ((s_axis_lane_ready & lane_mask) !== lane_mask)
        fail($sformatf("s_axis_lane_ready is %b on an idle block", s_axis_lane_ready));
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid rose on an idle block");
    end
    $display("FIGURE window_start_ns %0.1f", start);
    $display("FIGURE window_end_ns %0.1f", $realtime);

    @(posedge reg_clk);
    wait_status_idle();
    check_counts();
    for (int l = 0; l < LANE_SLOTS; l++)
      if (lane_busy[l] !== busy_before[l])
        fail($sformatf("LANE_BUSY of lane %0d moved from %0d to %0d on an idle block",
                       l, busy_before[l], lane_busy[l]));
  endtask

  // Link errors made by the bench itself, so that their counts and flags do
  // not rest on the model: two beats to a lane that does not exist, a packet
  // with a byte before its start code, and an access unit delimiter on
  // channel 9 whose last beat is tagged channel 10. Only the delimiter comes
  // out.
  function automatic logic [95:0] beat_word(input logic [63:0] data, input logic [7:0] keep,
                                            input bit last, input int channel, input int lane);
    return {6'h0, 2'(lane), 2'h0, 6'(channel), 7'h0, last, keep, data};
  endfunction

  task automatic start_link_errors();
    int beat;
    int symbol;
    logic [11:0] delimiter [9] = '{12'h109, 12'h000, 12'h000, 12'h000, 12'h001, 12'h009, 12'h0F0,
                                   12'h200, 12'h300};
    source_live = 1'b0;
    @(posedge clk);
    for (int i = 0; i < 8; i++)
      beat_memory[i] = '1;
    beat = 0;
    if (lanes < LANE_SLOTS) begin
      beat_memory[beat++] = beat_word(64'h0123_4567_89AB_CDEF, 8'hFF, 1'b0, 7, lanes);
      expected_count[12] += 2;
      expected_count[18] |= 32'h1;
    end
    beat_memory[beat++] = beat_word(64'h0000_F009_0100_0007, 8'h3F, 1'b1, 9, 0);
    if (lanes < LANE_SLOTS)
      beat_memory[beat++] = beat_word(64'hFEDC_BA98_7654_3210, 8'h0F, 1'b1, 7, lanes);
    beat_memory[beat++] = beat_word(64'hF009_0100_0000_0000, 8'hFF, 1'b0, 9, 1);
    beat_memory[beat++] = beat_word(64'h0000_0000_0000_0055, 8'h01, 1'b1, 10, 1);
    expected_count[3 * 1 + 1] += 1;
    expected_count[13] += 1;
    expected_count[14] += 1;
    expected_count[18] |= 32'h6;
    foreach (delimiter[i])
      symbol_memory[i] = {1'b0, delimiter[i]};
    index_case("link errors");
    reset_source();
    reset_sink();
    source_live = 1'b1;
  endtask

  // Directed units after the errors case. One channel on each lane gets an
  // SPS whose POC offsets take 28 and 31 leading zeros (the longest
  // Exp-Golomb codes), a PPS that must come out patched, and an IDR slice
  // whose first luma AC block claims sixteen coefficients, where the lane
  // must end the slice as a data error. The expected bytes, bins and
  // macroblocks are those of the reference model for these units.
  function automatic logic [7:0] hex_byte(input string text, input int index);
    int value;
    void'($sscanf(text.substr(2 * index, 2 * index + 1), "%h", value));
    return 8'(value);
  endfunction

  task automatic add_unit_beats(input string unit, input int channel, input int lane, inout int beat);
    int length;
    int position;
    length = 4 + unit.len() / 2;
    position = 0;
    while (position < length) begin
      logic [63:0] data;
      logic [7:0] keep;
      data = '0;
      keep = '0;
      for (int b = 0; b < 8 && position < length; b++) begin
        data[8*b +: 8] = (position < 4) ? ((position == 3) ? 8'h01 : 8'h00) : hex_byte(unit, position - 4);
        keep[b] = 1'b1;
        position++;
      end
      beat_memory[beat++] = beat_word(data, keep, position == length, channel, lane);
    end
  endtask

  task automatic add_unit_symbols(input string unit, input int channel, inout int symbol);
    symbol_memory[symbol++] = 13'(12'h100 | 12'(channel));
    for (int b = 0; b < 4; b++)
      symbol_memory[symbol++] = (b == 3) ? 13'h001 : 13'h000;
    for (int b = 0; b < unit.len() / 2; b++)
      symbol_memory[symbol++] = {5'h0, hex_byte(unit, b)};
    symbol_memory[symbol++] = 13'h200;
  endtask

  // Units and the model's output for them, from scripts/streams/make_directed_units.py
  task automatic start_directed_units();
    string sps_unit = "6764001eaca80000030040000003000003000007fffffff23a79";
    string pps_in = "68ce3c80";
    string pps_out = "68ee3c80";
    string slice_in = "658884f0860a21280011355555a0c3fffc";
    string slice_out = "658884fffbd2236ac6";
    int beat;
    int symbol;
    source_live = 1'b0;
    @(posedge clk);
    beat = 0;
    symbol = 0;
    for (int l = 0; l < 2; l++) begin
      add_unit_beats(sps_unit, 40 + l, l, beat);
      add_unit_beats(pps_in, 40 + l, l, beat);
      add_unit_beats(slice_in, 40 + l, l, beat);
      add_unit_symbols(sps_unit, 40 + l, symbol);
      add_unit_symbols(pps_out, 40 + l, symbol);
      add_unit_symbols(slice_out, 40 + l, symbol);
      expected_count[3 * l] += 33;
      expected_count[3 * l + 1] += 3;
      expected_count[3 * l + 2] += 1;
    end
    beat_memory[beat] = '1;
    symbol_memory[symbol] = 13'h300;
    expected_count[16] += 2;
    expected_count[18] |= 32'h10;
    index_case("directed units");
    reset_source();
    reset_sink();
    source_live = 1'b1;
  endtask

  // Held tails after the directed units. The held lane gets an SPS, a PPS
  // and 24 IDR slices, one for each entry of its descriptor queue. The first
  // luma AC block of each slice claims sixteen coefficients and is followed
  // by sixteen long level codes. The source sends a slice's first six beats,
  // 33 bytes past that coeff_token, and holds the rest back until the slice's
  // packet is out, because a slice data error ends the slice at once. The
  // other lane meanwhile ends one PPS packet after another, so that packets
  // close on the link while the held NAL unit is open. The units and the
  // model's output for them are from scripts/streams/make_held_tail_units.py.
  task automatic start_held_tail_units(input int held_lane, input int pps_total);
    string sps_unit = "6764001eacda79";
    string pps_in = "68ce3c80";
    string pps_out = "68ee3c80";
    string slice_in = {"65888403c2182884a000200004e9c000139980004dec000133f80004b1c00011d780",
                       "00475c00011d78000475c00011d78000475c00011d78000475c00011d78000475c00",
                       "011d7861fffe"};
    string slice_out = "65888403fffbd2236ac6";
    int other_lane;
    int slice_beat [24];
    int beat;
    int symbol;
    source_live = 1'b0;
    @(posedge clk);
    other_lane = 1 - held_lane;
    beat = 0;
    symbol = 0;
    add_unit_beats(sps_unit, 42 + held_lane, held_lane, beat);
    add_unit_symbols(sps_unit, 42 + held_lane, symbol);
    add_unit_beats(pps_in, 42 + held_lane, held_lane, beat);
    add_unit_symbols(pps_out, 42 + held_lane, symbol);
    for (int k = 0; k < 24; k++) begin
      slice_beat[k] = beat;
      add_unit_beats(slice_in, 42 + held_lane, held_lane, beat);
      add_unit_symbols(slice_out, 42 + held_lane, symbol);
    end
    add_unit_beats(sps_unit, 42 + other_lane, other_lane, beat);
    add_unit_symbols(sps_unit, 42 + other_lane, symbol);
    for (int k = 0; k < pps_total; k++) begin
      add_unit_beats(pps_in, 42 + other_lane, other_lane, beat);
      add_unit_symbols(pps_out, 42 + other_lane, symbol);
    end
    beat_memory[beat] = '1;
    symbol_memory[symbol] = 13'h300;
    expected_count[3 * held_lane] += 24 * 33;
    expected_count[3 * held_lane + 1] += 26;
    expected_count[3 * held_lane + 2] += 24;
    expected_count[3 * other_lane + 1] += 1 + pps_total;
    expected_count[16] += 24;
    expected_count[18] |= 32'h10;
    index_case("held tails");
    reset_source();
    reset_sink();
    for (int k = 0; k < 24; k++)
      beat_hold[slice_beat[k] + 6] = 3 + k;
    source_live = 1'b1;
  endtask

  // Register map, counter clear and write-1-to-clear
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] flags;
    logic [31:0] seen_lanes;
    bit seen_output_busy;
    logic [15:0] unmapped [24] = '{16'h0014, 16'h0018, 16'h001C, 16'h0028, 16'h002C, 16'h003C,
                                 16'h0058, 16'h005C, 16'h00FC, 16'h0110, 16'h011C, 16'h0200,
                                 16'h0400, 16'h0800, 16'h1000, 16'h2000, 16'h4000, 16'h8000,
                                 16'h7FFC, 16'hBFFC, 16'hFFF8, 16'hFF00, 16'h8010, 16'h1050};
    logic [15:0] read_only [15] = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_FLAGGED_LO, ADDR_FLAGGED_HI,
                                  16'h0040, 16'h0044, 16'h0048, 16'h004C, 16'h0050, 16'h0054,
                                  16'h0100, 16'h0104, 16'h0108, 16'h010C};

    start_up();

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    check_quiet_registers();
    reg_expect(ADDR_ID | 16'h0003, ID_VALUE, "ID with address bits [1:0] set");
    reg_read(ADDR_CONFIG | 16'h0001, value);
    if (value[3:0] != 4'(lanes))
      fail($sformatf("CONFIG with address bit 0 set reads %h", value));
    reg_expect(ADDR_STATUS | 16'h0002, STATUS_IDLE, "STATUS with address bit 1 set");
    reg_expect(ADDR_BRIDGE_STATUS | 16'h0003, 32'h0, "BRIDGE_STATUS with address bits [1:0] set");

    // Unmapped
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    for (int l = lanes; l < LANE_SLOTS; l++)
      for (int r = 0; r < 4; r++)
        reg_expect(ADDR_LANES + 16'(32 * l + 4 * r), 32'h0, "register of a lane that is not built");

    // Writes to read-only and unmapped addresses
    foreach (read_only[i])
      reg_write_word(read_only[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
    reg_write_word(ADDR_ERROR_FLAGS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_BRIDGE_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_read_config();
    check_quiet_registers();
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, "unmapped address after a write");

    // Traffic with STATUS polled throughout
    start_stream(case_name);
    seen_lanes = '0;
    seen_output_busy = 1'b0;
    while (beats_left > 0 || packets_left > 0) begin
      reg_read(ADDR_STATUS, value);
      if ((value & ~({24'h0, 8'(lane_mask)} | STATUS_IDLE)) != 32'h0)
        fail($sformatf("STATUS reads %h: bits outside its fields", value));
      seen_lanes |= value & 32'(lane_mask);
      if (!value[9])
        seen_output_busy = 1'b1;
    end
    finish_stream();

    // A lane busy for hundreds of cycles cannot slip between two polls.
    for (int l = 0; l < lanes; l++)
      if (lane_busy[l] > 400 && !seen_lanes[l])
        fail($sformatf("STATUS never showed lane %0d busy in its %0d busy cycles", l, lane_busy[l]));
    if (output_bytes > 200 && !seen_output_busy)
      fail("STATUS never showed the output busy");

    // Link errors on top of the case's counts
    start_link_errors();
    finish_stream();

    // Counter clear
    reg_write_word(ADDR_CONTROL, 32'h0);
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_counts();
    reg_write_word(ADDR_CONTROL, 32'h0000_0001);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a counter clear");
    for (int i = 0; i < 18; i++)
      reg_expect(count_address(i), 32'h0, {count_name(i), " after a counter clear"});
    for (int l = 0; l < LANE_SLOTS; l++)
      reg_expect(ADDR_LANES + 16'(32 * l + 4), 32'h0, $sformatf("LANE_BUSY of lane %0d after a counter clear", l));
    for (int i = 18; i < COUNT_WORDS; i++)
      reg_expect(count_address(i), expected_count[i], {count_name(i), " after a counter clear"});

    // ERROR_FLAGS write-1-to-clear, one flag at a time
    flags = expected_count[18];
    reg_write_word(ADDR_ERROR_FLAGS, 32'h0);
    reg_write_word(ADDR_ERROR_FLAGS, 32'hFFFF_FFC0);
    reg_expect(ADDR_ERROR_FLAGS, flags, "ERROR_FLAGS after writing zeros to its flags");
    for (int b = 0; b < 6; b++) begin
      if (flags[b]) begin
        reg_write_word(ADDR_ERROR_FLAGS, 32'(1) << b);
        flags[b] = 1'b0;
        reg_expect(ADDR_ERROR_FLAGS, flags, $sformatf("ERROR_FLAGS after clearing bit %0d", b));
      end
    end
    reg_expect(ADDR_FLAGGED_LO, expected_count[19], "FLAGGED_LO after clearing ERROR_FLAGS");
    reg_expect(ADDR_FLAGGED_HI, expected_count[20], "FLAGGED_HI after clearing ERROR_FLAGS");
    reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS at the end");
    reg_expect(ADDR_ID, ID_VALUE, "ID at the end");
  endtask

  // Core reset around register accesses and in mid-traffic

  task automatic pulse_core_reset(input int hold);
    rst_n = 1'b0;
    repeat (hold) @(posedge clk);
    #(core_period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    @(posedge clk);
    @(posedge clk);
    @(posedge reg_clk);
  endtask

  // CORE_IN_RESET reaches the register clock through a synchronizer, so it
  // may read 1 for a few accesses after the core leaves reset.
  task automatic check_bridge_status(input bit aborted, input string when);
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      reg_read(ADDR_BRIDGE_STATUS, value);
      reads++;
    end while (value[1] === 1'b1 && reads < 16);
    if (value !== {31'h0, aborted})
      fail($sformatf("BRIDGE_STATUS reads %h %s, expected %h", value, when, {31'h0, aborted}));
    if (aborted) begin
      reg_write_word(ADDR_BRIDGE_STATUS, 32'h0000_0001);
      reg_expect(ADDR_BRIDGE_STATUS, 32'h0, "BRIDGE_STATUS after clearing ABORTED");
    end
  endtask

  task automatic core_reset_before_ack(input int steps);
    int aborted;
    int normal;
    aborted = 0;
    normal = 0;
    for (int i = 0; i < steps; i++) begin
      logic [31:0] value;
      real delay;
      int hold;
      delay = 0.11 + 2.37 * i;
      hold = (i % 3 == 1) ? 4 : 8 + int'(draw(60));
      fork
        begin
          reg_raise(1'b0, ADDR_STATUS, 32'h0);
          reg_wait_ack(value);
          reg_drop();
          reg_wait_release();
        end
        begin
          #(delay);
          pulse_core_reset(hold);
        end
      join
      wait_core_out_of_reset();
      wait_reg_cycles(4);
      if (value === ABORT_VALUE) begin
        aborted++;
        check_bridge_status(1'b1, "after an aborted access");
      end else if (value === STATUS_IDLE) begin
        normal++;
        check_bridge_status(1'b0, "after an access that the core answered");
      end else
        fail($sformatf("STATUS read across a core reset %0.2f ns after the request returned %h", delay, value));
    end
    $display("core reset before ack: %0d accesses aborted, %0d answered", aborted, normal);
    if (aborted == 0 || normal == 0)
      fail("a sweep of core resets across a read gave no abort or no answer");
  endtask

  task automatic core_reset_with_ack(input int steps);
    for (int i = 0; i < steps; i++) begin
      logic [31:0] value;
      reg_raise(1'b0, ADDR_ID, 32'h0);
      reg_wait_ack(value);
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %h", value));
      #(1.7 + 0.9 * i);
      pulse_core_reset(4 + int'(draw(40)));
      wait_core_out_of_reset();

      // The request stays high past the reset, so the register block sees it
      // high first and must not answer it again.
      wait_reg_cycles(int'(draw(6)));
      if (reg_ack !== 1'b1)
        fail("reg_ack fell during a core reset while the request was high");
      reg_drop();
      reg_wait_release();
      reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after a core reset with reg_ack high");
      check_bridge_status(1'b0, "after a core reset with reg_ack high");
    end
  endtask

  task automatic core_reset_after_ack(input int steps);
    for (int i = 0; i < steps; i++) begin
      reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS before a core reset");
      wait_reg_cycles(int'(draw(3)));
      #(0.4 + 1.3 * i);
      pulse_core_reset(4 + int'(draw(40)));

      // Access in the first register cycle after the core reset ends
      wait_core_out_of_reset();
      reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after a core reset");
      reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after a core reset");
      check_bridge_status(1'b0, "after a core reset between accesses");
    end
  endtask

  task automatic core_reset_during_access();
    logic [31:0] value;
    #(DRIVE_SKEW_NS);
    rst_n = 1'b0;
    wait_reg_cycles(6);
    reg_read(ADDR_BRIDGE_STATUS, value);
    if (value !== 32'h2)
      fail($sformatf("BRIDGE_STATUS reads %h during a core reset, expected 2", value));

    // An access that starts in reset waits for the core and then runs normally.
    reg_raise(1'b0, ADDR_STATUS, 32'h0);
    wait_reg_cycles(10);
    if (reg_ack !== 1'b0)
      fail("reg_ack rose for a core register while the core was in reset");
    #(1.1);
    rst_n = 1'b1;
    reg_wait_ack(value);
    reg_drop();
    reg_wait_release();
    if (value !== STATUS_IDLE)
      fail($sformatf("STATUS read started during a core reset returned %h", value));
    check_bridge_status(1'b0, "after an access that started during a core reset");

    // The same, released so that the request meets the first cycle out of reset
    #(DRIVE_SKEW_NS);
    rst_n = 1'b0;
    wait_reg_cycles(5);
    #(0.3);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    @(posedge reg_clk);
    reg_expect(ADDR_CONFIG, {16'd256, 8'd64, 4'h0, 4'(lanes)}, "CONFIG in the first cycle after a core reset");
    check_bridge_status(1'b0, "after a core reset ending with a request");
  endtask

  task automatic core_reset_in_traffic();
    int hold;
    start_stream(case_name);
    repeat (1500 + draw(3000)) @(posedge clk);
    if (beats_left == 0)
      fail("the first case ended before the core reset; it needs more traffic");
    @(posedge reg_clk);
    #(0.2 + 0.05 * draw(100));
    rst_n = 1'b0;

    // Deep in reset the source drops the first case, loads the second and
    // offers its first beat, which must be taken in the first cycle that
    // s_axis_tready is high.
    repeat (4) @(posedge clk);
    source_live = 1'b0;
    @(posedge clk);
    load_case(second_case_name);
    reset_source();
    reset_sink();
    core_cycles = 0;
    source_live = 1'b1;
    hold = 8 + int'(draw(50));
    repeat (hold) @(posedge clk);
    #(core_period_ns * 0.3);
    rst_n = 1'b1;

    fork
      begin
        wait_core_out_of_reset();
        reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after a core reset in traffic");
      end
      begin
        do
          @(posedge clk);
        while (s_axis_tready !== 1'b1);
        if (s_axis_tvalid !== 1'b1)
          fail("no beat was offered in the first cycle of s_axis_tready after reset");
      end
    join
  endtask

  // Register-port reset alone, during traffic

  task automatic reg_resets_in_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      logic [31:0] value;
      int phase;
      phase = i % 3;
      wait_reg_cycles(20 + int'(draw(60)));
      reg_raise(1'b0, ADDR_STATUS, 32'h0);
      if (phase == 0)
        wait_reg_cycles(int'(draw(2)));
      else begin
        reg_wait_ack(value);
        if (phase == 2) begin
          reg_drop();
          reg_wait_release();
          wait_reg_cycles(int'(draw(2)));
        end
      end
      #(0.7 + 1.9 * i);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      wait_reg_cycles(4 + int'(draw(5)));
      #(3.1);
      reg_rst_n = 1'b1;

      // Access in the first cycle after the register-port reset ends
      @(posedge reg_clk);
      @(posedge reg_clk);
      reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after a register-port reset");
      reg_read_config();
      reg_expect(ADDR_BRIDGE_STATUS, 32'h0, "BRIDGE_STATUS after a register-port reset");
    end
    if (beats_left == 0 && packets_left == 0)
      $display("note: the stream ended before the last register-port reset");
  endtask

  task automatic run_resets();
    start_up();
    check_bridge_status(1'b0, "after start-up");
    core_reset_before_ack(18);
    core_reset_with_ack(4);
    core_reset_after_ack(4);
    core_reset_during_access();
    core_reset_in_traffic();
    reg_resets_in_traffic(6);
    finish_stream();
    check_bridge_status(1'b0, "at the end");
  endtask

  // Test selection

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_main = step_random(32'h1234_5678 ^ (seed * 32'h0101_0101));
    random_source = step_random(32'h9E37_79B9 ^ (seed * 32'h0003_0005));
    random_sink = step_random(32'h7F4A_7C15 ^ (seed * 32'h0007_000B));

    case (test_name)
      "workload": case_name = "workload";
      "one_lane": case_name = "one_lane";
      "idle": case_name = "idle";
      "p_slices": case_name = "p_slices";
      "wide": case_name = "wide";
      "errors": case_name = "errors";
      "registers": case_name = "short";
      "backpressure": case_name = "p_slices";
      "resets": case_name = "workload";
      default: case_name = "";
    endcase
    second_case_name = "p_slices";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("second_case=%s", second_case_name));
    backpressure = test_name == "backpressure";
    for (int l = 0; l < LANE_SLOTS; l++)
      sent_since[l] = 0;
    for (int s = 0; s < SLOTS; s++)
      slot_head[s] = -1;
    for (int c = 0; c < CHANNELS; c++)
      channel_head[c] = -1;
    reset_sink();
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    case (test_name)
      "workload": run_workload();
      "one_lane": run_one_lane();
      "idle": run_idle();
      "p_slices", "wide", "backpressure": run_stream();
      "errors": run_errors();
      "registers": run_registers();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d output bytes", output_bytes);
    $display("FIGURE cycles %0d", longint'($realtime / core_period_ns));
    $display("BENCH PASS");
    $finish;
  end

endmodule
