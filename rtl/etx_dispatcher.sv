// Input link front end. Beats pass a registered skid buffer, then a strip
// stage that walks each lane's byte-stream state over the eight bytes of the
// beat (start code search, emulation prevention), then a compaction stage,
// and finally each lane's packer, which hands 64-bit RBSP words, NAL opens
// and closes to the input FIFO. Tickets are taken per channel when a
// packet's first NAL byte is found, and the per-lane credit is recomputed
// every cycle from the FIFO's free space and the beats still in flight.
module etx_dispatcher #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   counter_clear,

  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic [63:0]            s_axis_tdata,
  input  logic [7:0]             s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic [5:0]             s_axis_tid,
  input  logic [1:0]             s_axis_tdest,
  output logic [LANES-1:0]       s_axis_lane_ready,

  output logic                   push_valid,
  input  logic                   push_ready,
  output logic [1:0]             push_lane,
  output logic [1:0]             push_words,
  output logic [63:0]            push_data0,
  output logic [63:0]            push_data1,
  output logic                   push_first,
  output logic [5:0]             push_channel,
  output logic [7:0]             push_ticket,
  output logic                   push_close,
  output logic [3:0]             push_close_bytes,
  input  logic [LANES-1:0][7:0]  space_words,
  input  logic [LANES-1:0][5:0]  space_nals,
  output logic                   busy,

  output logic                   error_bad_lane,
  output logic                   error_channel_switch,
  output logic                   error_bad_start_code,
  output logic [31:0]            count_bad_lane,
  output logic [31:0]            count_channel_switch,
  output logic [31:0]            count_bad_start_code
);

  localparam int CREDIT_BEATS = 16;

  localparam logic [1:0] PHASE_SEARCH = 2'd0;
  localparam logic [1:0] PHASE_HEADER = 2'd1;
  localparam logic [1:0] PHASE_NAL = 2'd2;
  localparam logic [1:0] PHASE_DISCARD = 2'd3;

  // Pipeline hold

  // The pipeline only stops when the FIFO cannot take a push, which happens
  // when a DMA ignored the credit and its region is full.
  logic comp_valid;
  logic hold;

  assign hold = comp_valid && !push_ready;

  // Skid buffer

  logic        ready_q;
  logic        take;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic [5:0]  beat_tid;
  logic [1:0]  beat_dest;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [7:0]  spare_keep;
  logic        spare_last;
  logic [5:0]  spare_tid;
  logic [1:0]  spare_dest;

  assign take = s_axis_tvalid && ready_q && !rst;
  assign s_axis_tready = ready_q && !rst;

  // The ready flop is set during reset, while the port itself is held low
  // by rst, so that tready rises in the first cycle after the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
      beat_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!hold) begin
        if (spare_valid) begin
          beat_valid <= 1'b1;
          beat_data <= spare_data;
          beat_keep <= spare_keep;
          beat_last <= spare_last;
          beat_tid <= spare_tid;
          beat_dest <= spare_dest;
          spare_valid <= 1'b0;
          ready_q <= 1'b1;
        end else begin
          beat_valid <= take;
          ready_q <= 1'b1;
          if (take) begin
            beat_data <= s_axis_tdata;
            beat_keep <= s_axis_tkeep;
            beat_last <= s_axis_tlast;
            beat_tid <= s_axis_tid;
            beat_dest <= s_axis_tdest;
          end
        end
      end else if (take && beat_valid) begin
        spare_valid <= 1'b1;
        spare_data <= s_axis_tdata;
        spare_keep <= s_axis_tkeep;
        spare_last <= s_axis_tlast;
        spare_tid <= s_axis_tid;
        spare_dest <= s_axis_tdest;
        ready_q <= 1'b0;
      end else if (take) begin
        beat_valid <= 1'b1;
        beat_data <= s_axis_tdata;
        beat_keep <= s_axis_tkeep;
        beat_last <= s_axis_tlast;
        beat_tid <= s_axis_tid;
        beat_dest <= s_axis_tdest;
      end
    end
  end

  // Lane packet state

  logic [LANES-1:0]      lane_in_packet;
  logic [LANES-1:0][5:0] lane_channel;
  logic [LANES-1:0][1:0] lane_phase;
  logic [LANES-1:0][1:0] lane_zeros;
  logic [7:0]            opened [64];

  // Strip stage

  logic       bad_lane;
  logic       lane_match;
  logic [1:0] lane;
  logic       first_beat;
  logic       channel_switch;
  logic [5:0] packet_channel;
  logic [1:0] phase_start;
  logic [1:0] zeros_start;
  logic [1:0] phase_walk [9];
  logic [1:0] zeros_walk [9];
  logic [7:0] walk_keep;
  logic [7:0] keep_byte;
  logic       opens;
  logic       closes;
  logic       bad_start;
  logic       strip_step;

  assign lane = beat_dest;
  assign bad_lane = (32'(beat_dest) >= LANES);
  assign lane_match = !bad_lane;
  assign strip_step = beat_valid && !hold;

  always_comb begin
    first_beat = 1'b1;
    packet_channel = beat_tid;
    phase_start = PHASE_SEARCH;
    zeros_start = 2'd0;
    if (lane_match && lane_in_packet[lane]) begin
      first_beat = 1'b0;
      packet_channel = lane_channel[lane];
      phase_start = lane_phase[lane];
      zeros_start = lane_zeros[lane];
    end
  end

  assign channel_switch = lane_match && !first_beat && (beat_tid != packet_channel);

  // A channel-switch beat loses its bytes but not its TLAST. It walks as a
  // beat without bytes, so the lane state carries over and a TLAST still
  // closes the packet, or counts it as a bad start code.
  assign walk_keep = channel_switch ? 8'd0 : beat_keep;

  // Byte walk: start code search, then emulation prevention removal
  always_comb begin
    phase_walk[0] = phase_start;
    zeros_walk[0] = zeros_start;
    keep_byte = 8'd0;
    opens = 1'b0;
    for (int i = 0; i < 8; i++) begin
      logic [7:0] value;
      value = beat_data[8*i +: 8];
      phase_walk[i+1] = phase_walk[i];
      zeros_walk[i+1] = zeros_walk[i];
      if (walk_keep[i]) begin
        case (phase_walk[i])
          PHASE_SEARCH: begin
            if (value == 8'h00) begin
              zeros_walk[i+1] = (zeros_walk[i] == 2'd2) ? 2'd2 : zeros_walk[i] + 2'd1;
            end else if (value == 8'h01 && zeros_walk[i] == 2'd2) begin
              phase_walk[i+1] = PHASE_HEADER;
              zeros_walk[i+1] = 2'd0;
            end else begin
              phase_walk[i+1] = PHASE_DISCARD;
            end
          end
          PHASE_HEADER: begin
            keep_byte[i] = 1'b1;
            opens = 1'b1;
            phase_walk[i+1] = PHASE_NAL;
            zeros_walk[i+1] = 2'd0;
          end
          PHASE_NAL: begin
            if (zeros_walk[i] == 2'd2 && value == 8'h03) begin
              zeros_walk[i+1] = 2'd0;
            end else begin
              keep_byte[i] = 1'b1;
              if (value == 8'h00) begin
                zeros_walk[i+1] = (zeros_walk[i] == 2'd2) ? 2'd2 : zeros_walk[i] + 2'd1;
              end else begin
                zeros_walk[i+1] = 2'd0;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign closes = beat_last && (phase_walk[8] == PHASE_NAL);
  assign bad_start = beat_last && (phase_walk[8] != PHASE_NAL);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_in_packet <= '0;
    end else if (strip_step && !bad_lane) begin
      lane_in_packet[lane] <= !beat_last;
      lane_channel[lane] <= packet_channel;
      lane_phase[lane] <= phase_walk[8];
      lane_zeros[lane] <= zeros_walk[8];
    end
  end

  logic        strip_valid;
  logic [1:0]  strip_lane;
  logic [63:0] strip_data;
  logic [7:0]  strip_keep;
  logic        strip_open;
  logic        strip_close;
  logic [5:0]  strip_channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_valid <= 1'b0;
    end else if (!hold) begin
      strip_valid <= beat_valid && !bad_lane && (!channel_switch || beat_last);
      strip_lane <= lane;
      strip_data <= beat_data;
      strip_keep <= keep_byte;
      strip_open <= opens;
      strip_close <= closes;
      strip_channel <= packet_channel;
    end
  end

  // Link errors
  always_ff @(posedge clk) begin
    if (rst) begin
      error_bad_lane <= 1'b0;
      error_channel_switch <= 1'b0;
      error_bad_start_code <= 1'b0;
    end else begin
      error_bad_lane <= strip_step && bad_lane;
      error_channel_switch <= strip_step && channel_switch;
      error_bad_start_code <= strip_step && !bad_lane && bad_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || counter_clear) begin
      count_bad_lane <= 32'd0;
      count_channel_switch <= 32'd0;
      count_bad_start_code <= 32'd0;
    end else begin
      if (error_bad_lane) begin
        count_bad_lane <= count_bad_lane + 32'd1;
      end
      if (error_channel_switch) begin
        count_channel_switch <= count_channel_switch + 32'd1;
      end
      if (error_bad_start_code) begin
        count_bad_start_code <= count_bad_start_code + 32'd1;
      end
    end
  end

  // Compaction stage
  logic [63:0] packed_bytes;
  logic [3:0]  packed_count;

  // Each byte finds its slot by compare, because the SystemVerilog reader that
  // sign-off uses for mutants gets a part-select write at a variable offset wrong.
  always_comb begin
    logic [3:0] position;
    packed_bytes = 64'd0;
    position = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (strip_keep[i]) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (position[2:0] == 3'(slot)) begin
            packed_bytes[8*slot +: 8] = strip_data[8*i +: 8];
          end
        end
        position = position + 4'd1;
      end
    end
    packed_count = position;
  end

  // Tickets

  // A channel's ticket is taken here, one stage after its start code was
  // found, to keep the counter lookup out of the byte walk. Opens pass this
  // stage in link order, so the next packet of a channel always sees the
  // count left by the one before.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int ch = 0; ch < 64; ch++) begin
        opened[ch] <= 8'd0;
      end
    end else if (strip_valid && !hold && strip_open) begin
      opened[strip_channel] <= opened[strip_channel] + 8'd1;
    end
  end

  logic [1:0]  comp_lane;
  logic [63:0] comp_data;
  logic [3:0]  comp_count;
  logic        comp_open;
  logic        comp_close;
  logic [5:0]  comp_channel;
  logic [7:0]  comp_ticket;

  always_ff @(posedge clk) begin
    if (rst) begin
      comp_valid <= 1'b0;
    end else if (!hold) begin
      comp_valid <= strip_valid;
      comp_lane <= strip_lane;
      comp_data <= packed_bytes;
      comp_count <= packed_count;
      comp_open <= strip_open;
      comp_close <= strip_close;
      comp_channel <= strip_channel;
      comp_ticket <= opened[strip_channel];
    end
  end

  // Lane packers

  // The FIFO opens a NAL's descriptor on the beat that holds its first
  // byte, even when that beat leaves no full word yet.
  logic [LANES-1:0][55:0] part_data;
  logic [LANES-1:0][2:0]  part_count;

  logic         comp_inside;
  logic [55:0]  comp_part;
  logic [2:0]   comp_part_count;
  logic [55:0]  part_valid_bytes;
  logic [119:0] field;
  logic [4:0]   total;
  logic [55:0]  next_part;
  logic [2:0]   next_count;

  // A lane number past LANES never occurs; it reads an empty packer
  assign comp_inside = (32'(comp_lane) < LANES);
  assign comp_part = comp_inside ? part_data[comp_lane] : 56'd0;
  assign comp_part_count = comp_inside ? part_count[comp_lane] : 3'd0;

  // Bytes above a packer's count are stale, so they are masked off here
  // rather than cleared at every close.
  always_comb begin
    part_valid_bytes = comp_part & ~({56{1'b1}} << (8 * comp_part_count));
    field = {64'd0, part_valid_bytes} | ({56'd0, comp_data} << (8 * comp_part_count));
    total = 5'(comp_part_count) + 5'(comp_count);
    push_words = 2'd0;
    push_close_bytes = 4'd8;
    next_part = 56'd0;
    next_count = 3'd0;
    if (total >= 5'd8) begin
      push_words = 2'd1;
      next_part = field[119:64];
      next_count = 3'(total - 5'd8);
      if (comp_close && total > 5'd8) begin
        push_words = 2'd2;
        push_close_bytes = 4'(total - 5'd8);
      end
    end else begin
      next_part = field[55:0];
      next_count = total[2:0];
      if (comp_close && total != 5'd0) begin
        push_words = 2'd1;
        push_close_bytes = 4'(total);
      end
    end
  end

  assign push_valid = comp_valid;
  assign push_lane = comp_lane;
  assign push_data0 = field[63:0];
  assign push_data1 = {8'd0, field[119:64]};
  assign push_first = comp_open;
  assign push_channel = comp_channel;
  assign push_ticket = comp_ticket;
  assign push_close = comp_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_count <= '0;
    end else if (comp_valid && push_ready) begin
      if (comp_close) begin
        part_count[comp_lane] <= 3'd0;
      end else begin
        part_data[comp_lane] <= next_part;
        part_count[comp_lane] <= next_count;
      end
    end
  end

  // Lane credit

  // Each beat in flight can still become one word and open one NAL, and a
  // partly filled packer one more word. One more beat is counted for the
  // beat that may be taken in the same cycle as the credit is computed.
  logic [LANES-1:0][3:0] pending;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pending[l] = 4'd1;
      if (beat_valid && beat_dest == 2'(l)) begin
        pending[l] = pending[l] + 4'd1;
      end
      if (spare_valid && spare_dest == 2'(l)) begin
        pending[l] = pending[l] + 4'd1;
      end
      if (strip_valid && strip_lane == 2'(l)) begin
        pending[l] = pending[l] + 4'd1;
      end
      if (comp_valid && comp_lane == 2'(l)) begin
        pending[l] = pending[l] + 4'd1;
      end
      if (part_count[l] != 3'd0) begin
        pending[l] = pending[l] + 4'd1;
      end
    end
  end

  logic [LANES-1:0] credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        credit_q[l] <= (9'(space_words[l]) >= 9'(pending[l]) + 9'(CREDIT_BEATS))
                    && (7'(space_nals[l]) >= 7'(pending[l]) + 7'(CREDIT_BEATS));
      end
    end
  end

  assign s_axis_lane_ready = rst ? '0 : credit_q;

  assign busy = beat_valid || spare_valid || strip_valid || comp_valid;

endmodule
