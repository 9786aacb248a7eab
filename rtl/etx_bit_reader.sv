// Bit reader of the lane: one NAL unit's words, shown as a 64-bit window.
//
// Eight word slots form a circular buffer that the input fills ahead of the
// read position. The three words from the window on are also held in their
// own registers, so the window is two multiplexer levels and one shifter
// away from flops. A word crossing only sets a flag that moves the window on
// by one of those words and steps the registers a cycle later, which keeps
// the crossing out of the 192 word flops. While hold is high no slot is
// freed, so the parser can read a PPS or the first fields of a slice header
// ahead (up to 448 bits) and then rewind to the NAL's first bit.
module etx_bit_reader (
  input  logic        clk,
  input  logic        rst,
  input  logic        clock_on,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [3:0]  in_bytes,
  input  logic [5:0]  in_channel,
  input  logic [7:0]  in_ticket,

  output logic        nal_present,
  output logic [5:0]  nal_channel,
  output logic [7:0]  nal_ticket,
  output logic [63:0] window,
  output logic        window_valid,
  output logic        end_held,
  output logic [9:0]  bits_left,
  output logic [10:0] data_left,
  output logic        more_data,
  output logic [5:0]  bit_offset,
  output logic        hold_full,

  input  logic        consume,
  input  logic [6:0]  length,
  input  logic        crosses,
  input  logic        hold,
  input  logic        rewind,
  input  logic        finish
);

  logic [63:0] slot_word [8];
  logic [2:0]  head;
  logic [3:0]  count;
  logic [8:0]  position;
  logic [9:0]  buffered;
  logic [9:0]  stop_position;
  logic        draining;
  logic        first_seen;
  logic [2:0]  window_slot;
  logic        stepped;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [63:0] word_c;

  // Window: words a and b, or b and c after a crossing in the last cycle
  logic [127:0] pair;
  logic [127:0] shifted;

  assign pair = stepped ? {word_b, word_c} : {word_a, word_b};
  assign shifted = pair << position[5:0];
  assign window = shifted[127:64];

  // Bits held from the read position, and data bits up to the stop bit
  logic [9:0]  available;
  logic [10:0] to_stop;
  logic        past_stop;

  assign available = buffered - {1'b0, position};
  assign bits_left = available;
  assign to_stop = {stop_position[9], stop_position} - {2'd0, position};
  assign past_stop = to_stop[10];
  assign data_left = past_stop ? 11'd0 : to_stop;
  assign more_data = !end_held || (!past_stop && to_stop != 11'd0);

  // Before the NAL's end is held, the window opens only on bits ahead of the
  // last 1 bit stored, because zero bytes after that bit may turn out to be
  // the NAL's end. A full buffer opens it anyway to avoid a deadlock, so
  // only a run of zeros longer than the buffer can still be read ahead.
  logic full_open;
  logic stop_open;

  assign full_open = count[3] && available >= 10'd64;
  assign stop_open = !past_stop && to_stop[9:6] != 4'd0;
  assign window_valid = end_held || stop_open || full_open;
  assign bit_offset = position[5:0];
  assign hold_full = position[8:6] == 3'd7;
  assign nal_present = first_seen;

  // Input side
  logic        accept;
  logic        store;
  logic [2:0]  tail_slot;
  logic [63:0] in_swapped;
  logic [9:0]  in_bits;

  assign in_ready = clock_on && (draining || (!end_held && count != 4'd8));
  assign accept = in_valid && in_ready;
  assign store = accept && !draining;
  assign tail_slot = head + count[2:0];
  assign in_bits = in_last ? {3'd0, in_bytes, 3'd0} : 10'd64;

  // First stream bit is the MSB of byte 0
  always_comb begin
    for (int i = 0; i < 8; i++)
      in_swapped[63 - 8 * i -: 8] = in_data[8 * i +: 8];
  end

  // Last 1 bit of the word being stored
  logic [7:0] byte_set;
  logic [2:0] bit_in_byte [8];
  logic [2:0] last_set_byte;
  logic       word_set;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_set[i] = (!in_last || 4'(i) < in_bytes) && in_swapped[63 - 8 * i -: 8] != 8'd0;
      bit_in_byte[i] = 3'd0;
      for (int j = 7; j >= 0; j--)
        if (in_swapped[56 - 8 * i + j])
          bit_in_byte[i] = 3'(7 - j);
    end
    word_set = byte_set != 8'd0;
    last_set_byte = 3'd0;
    for (int i = 0; i < 8; i++)
      if (byte_set[i])
        last_set_byte = 3'(i);
  end

  // Read side; a consume crosses at most one word boundary. The parser
  // works out the crossing for each of its code lengths beside the length
  // select, so that the crossing, which steps every word register, does not
  // wait for this sum.
  logic [6:0] low_sum;
  logic [8:0] position_sum;
  logic       crossing;
  logic       free;

  assign low_sum = {1'b0, position[5:0]} + length;
  assign crossing = consume && crosses;
  assign position_sum = {position[8:6] + {2'd0, crosses}, low_sum[5:0]};
  assign free = crossing && !hold;

  // Counts for both outcomes of the crossing, chosen last
  logic [3:0] count_kept;
  logic [3:0] count_freed;
  logic [9:0] buffered_kept;
  logic [9:0] buffered_freed;

  assign count_kept = count + {3'd0, store};
  assign count_freed = count_kept - 4'd1;
  assign buffered_kept = buffered + (store ? in_bits : 10'd0);
  assign buffered_freed = buffered_kept - 10'd64;

  // The stop bit is the last 1 bit of the NAL, so it moves to each stored
  // word that holds a 1 and stays over zero words. Words start on 64-bit
  // boundaries, so the new position needs no adder. A stop bit in a freed
  // word goes negative and stays at or above -64, since every negative
  // value reads as no data left.
  logic [9:0] stop_kept;
  logic [9:0] stop_freed;

  assign stop_kept = (store && word_set) ? {buffered[9:6], last_set_byte, bit_in_byte[last_set_byte]} : stop_position;
  assign stop_freed = stop_kept[9] ? stop_kept : stop_kept - 10'd64;

  always_ff @(posedge clk) begin
    if (rst || finish) begin
      head <= 3'd0;
      count <= 4'd0;
      position <= 9'd0;
      buffered <= 10'd0;
      stop_position <= 10'd0;
      end_held <= 1'b0;
      first_seen <= 1'b0;
    end else begin
      if (rewind)
        position <= 9'd0;
      else if (consume && hold)
        position <= position_sum;
      else if (consume)
        position <= {3'd0, position_sum[5:0]};

      if (free)
        head <= head + 3'd1;

      count <= free ? count_freed : count_kept;
      buffered <= free ? buffered_freed : buffered_kept;
      stop_position <= free ? stop_freed : stop_kept;

      if (store && in_last)
        end_held <= 1'b1;
      if (store)
        first_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (store)
      slot_word[tail_slot] <= in_swapped;
  end

  // Word registers, with the word being stored passed straight in. A
  // register holds slot window_slot + n (n = 0, 1, 2); after a crossing
  // they all step on by one slot.
  logic [63:0] slot_now [4];
  logic [63:0] head_now [3];
  logic [2:0]  slot_of [4];

  always_comb begin
    for (int n = 0; n < 4; n++)
      slot_of[n] = window_slot + 3'(n);
    slot_now[0] = word_a;
    slot_now[1] = word_b;
    slot_now[2] = word_c;
    slot_now[3] = slot_word[slot_of[3]];
    for (int n = 0; n < 4; n++)
      if (store && tail_slot == slot_of[n])
        slot_now[n] = in_swapped;
    for (int n = 0; n < 3; n++) begin
      head_now[n] = slot_word[head + 3'(n)];
      if (store && tail_slot == head + 3'(n))
        head_now[n] = in_swapped;
    end
  end

  always_ff @(posedge clk) begin
    if (rewind) begin
      word_a <= head_now[0];
      word_b <= head_now[1];
      word_c <= head_now[2];
    end else if (stepped) begin
      word_a <= slot_now[1];
      word_b <= slot_now[2];
      word_c <= slot_now[3];
    end else begin
      word_a <= slot_now[0];
      word_b <= slot_now[1];
      word_c <= slot_now[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || finish || rewind)
      stepped <= 1'b0;
    else
      stepped <= crossing;
  end

  always_ff @(posedge clk) begin
    if (rst || finish)
      window_slot <= 3'd0;
    else if (rewind)
      window_slot <= head;
    else if (stepped)
      window_slot <= slot_of[1];
  end

  always_ff @(posedge clk) begin
    if (store && in_first) begin
      nal_channel <= in_channel;
      nal_ticket <= in_ticket;
    end
  end

  // The rest of an abandoned NAL is read and dropped
  always_ff @(posedge clk) begin
    if (rst)
      draining <= 1'b0;
    else if (finish)
      draining <= !(end_held || (store && in_last));
    else if (accept && in_last)
      draining <= 1'b0;
  end

endmodule
