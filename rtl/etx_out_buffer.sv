// Output side of the coder: packs bits into bytes and bytes into 64-bit
// words, keeps the words in the lane's 256-word buffer as a ring, and reads
// them out as the lane output stream. A small queue of NAL descriptors gives
// each word its channel, ticket and first/last tags. The hold to the coder is
// raised early enough that the ring never overflows.
module etx_out_buffer
  import etx_coder_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // From carry resolution
  input  logic        pack_valid,
  input  logic [3:0]  pack_op,
  input  logic [7:0]  pack_bits,
  input  logic [3:0]  pack_count,
  input  logic [15:0] pack_data,

  output logic        hold_out,
  output logic        nal_written,
  output logic        nal_written_slice,
  output logic        busy,

  // Output buffer macro
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,

  // Lane output
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic [3:0]  out_bytes,
  output logic [5:0]  out_channel,
  output logic [7:0]  out_ticket,
  output logic        out_send
);

  // Bit packer
  logic [6:0]  bit_store;
  logic [2:0]  bit_count;
  logic [55:0] word_bytes;
  logic [2:0]  byte_count;
  logic        nal_send;
  logic [1:0]  nal_slot;

  logic [3:0]  add_count;
  logic [7:0]  add_bits;
  logic [2:0]  pad_count;

  assign pad_count = 3'd0 - bit_count;

  always_comb begin
    case (pack_op)
      OP_BITS: begin
        add_count = pack_count;
        add_bits = pack_bits;
      end
      OP_ALIGN_ONES: begin
        add_count = {1'b0, pad_count};
        add_bits = 8'hFF;
      end
      OP_NAL_END: begin
        add_count = {1'b0, pad_count};
        add_bits = 8'h00;
      end
      default: begin
        add_count = 4'd0;
        add_bits = 8'h00;
      end
    endcase
  end

  logic [14:0] joined;
  logic [3:0]  total;
  logic        byte_done;
  logic [7:0]  byte_value;
  logic [3:0]  left_count;

  assign joined = ({8'd0, bit_store} << add_count) | (15'(add_bits) & ~(15'h7FFF << add_count));
  assign total = {1'b0, bit_count} + add_count;
  assign byte_done = pack_valid && (total >= 4'd8);
  assign left_count = byte_done ? total - 4'd8 : total;
  assign byte_value = 8'(joined >> left_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      bit_store <= 7'd0;
      bit_count <= 3'd0;
    end else if (pack_valid) begin
      if (pack_op == OP_NAL_START) begin
        bit_count <= 3'd0;
      end else begin
        bit_store <= 7'(joined & ~(15'h7FFF << left_count));
        bit_count <= left_count[2:0];
      end
    end
  end

  // Word assembly. Bytes outside a NAL that is sent are dropped.
  logic        keep_byte;
  logic        word_full;
  logic        nal_end;
  logic        nal_start;
  logic [2:0]  bytes_after;
  logic [63:0] word_value;

  assign keep_byte = byte_done && nal_send;
  assign word_full = keep_byte && (byte_count == 3'd7);
  assign nal_end = pack_valid && (pack_op == OP_NAL_END);
  assign nal_start = pack_valid && (pack_op == OP_NAL_START);
  assign bytes_after = byte_count + {2'd0, keep_byte};

  // The new byte goes in by a compare in the slot loop rather than a
  // part-select at a variable offset, which the SystemVerilog reader that
  // sign-off uses for mutants gets wrong.
  always_comb begin
    word_value = {8'd0, word_bytes};
    for (int lane = 0; lane < 8; lane++) begin
      if (keep_byte && (byte_count == 3'(lane))) begin
        word_value[8 * lane +: 8] = byte_value;
      end else if (lane >= byte_count) begin
        word_value[8 * lane +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_count <= 3'd0;
    end else if (nal_start || nal_end) begin
      byte_count <= 3'd0;
    end else if (keep_byte) begin
      byte_count <= bytes_after;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 7; lane++) begin
      if (keep_byte && (byte_count == 3'(lane))) begin
        word_bytes[8 * lane +: 8] <= byte_value;
      end
    end
  end

  // Write register, one word or NAL end per cycle
  logic        write_valid;
  logic        write_has_word;
  logic [63:0] write_word;
  logic [3:0]  write_bytes;
  logic        write_end;
  logic        write_slice;
  logic [1:0]  write_slot;
  logic        write_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_full || nal_end;
    end
  end

  always_ff @(posedge clk) begin
    if (word_full || nal_end) begin
      write_has_word <= word_full || (nal_end && nal_send && (bytes_after != 3'd0));
      write_word <= word_value;
      write_bytes <= word_full ? 4'd8 : {1'b0, bytes_after};
      write_end <= nal_end;
      write_slice <= pack_data[0];
      write_slot <= nal_slot;
    end
  end

  assign write_now = write_valid && write_has_word;

  // NAL descriptors
  logic [5:0] desc_channel [4];
  logic [7:0] desc_ticket [4];
  logic       desc_send [4];
  logic       desc_done [4];
  logic       desc_has_data [4];
  logic [7:0] desc_end [4];
  logic [3:0] desc_bytes [4];
  logic [1:0] desc_head;
  logic [1:0] desc_tail;
  logic [2:0] desc_count;

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] occupancy;

  always_ff @(posedge clk) begin
    if (rst) begin
      nal_send <= 1'b0;
    end else if (nal_start) begin
      nal_send <= pack_data[14];
    end else if (nal_end) begin
      nal_send <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (nal_start) begin
      nal_slot <= desc_tail;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (nal_start && (desc_tail == 2'(slot))) begin
        desc_channel[slot] <= pack_data[5:0];
        desc_ticket[slot] <= pack_data[13:6];
        desc_send[slot] <= pack_data[14];
      end
      if (rst || (nal_start && (desc_tail == 2'(slot)))) begin
        desc_done[slot] <= 1'b0;
        desc_has_data[slot] <= 1'b0;
      end else if (write_valid && (write_slot == 2'(slot))) begin
        if (write_has_word) begin
          desc_has_data[slot] <= 1'b1;
        end
        if (write_end) begin
          desc_done[slot] <= 1'b1;
          desc_end[slot] <= write_has_word ? write_pointer : write_pointer - 8'd1;
          desc_bytes[slot] <= write_has_word ? write_bytes : 4'd8;
        end
      end
    end
  end

  assign nal_written = write_valid && write_end;
  assign nal_written_slice = write_slice;

  // Reader: one word or marker per cycle into a two-entry output queue,
  // through one register that matches the macro's read latency
  logic       head_present;
  logic [5:0] head_channel;
  logic [7:0] head_ticket;
  logic       head_send;
  logic       head_done;
  logic       head_has_data;
  logic [7:0] head_end;
  logic [3:0] head_bytes;
  logic       head_started;

  assign head_present = desc_count != 3'd0;
  assign head_channel = desc_channel[desc_head];
  assign head_ticket = desc_ticket[desc_head];
  assign head_send = desc_send[desc_head];
  assign head_done = desc_done[desc_head];
  assign head_has_data = desc_has_data[desc_head];
  assign head_end = desc_end[desc_head];
  assign head_bytes = desc_bytes[desc_head];

  logic       flight_valid;
  logic       flight_marker;
  logic       flight_first;
  logic       flight_last;
  logic [3:0] flight_bytes;
  logic [5:0] flight_channel;
  logic [7:0] flight_ticket;
  logic       flight_send;

  logic [63:0] queue_data [2];
  logic        queue_first [2];
  logic        queue_last [2];
  logic [3:0]  queue_bytes [2];
  logic [5:0]  queue_channel [2];
  logic [7:0]  queue_ticket [2];
  logic        queue_send [2];
  logic        queue_head;
  logic [1:0]  queue_count;

  logic room;
  logic word_ready;
  logic read_now;
  logic marker_now;
  logic read_last;
  logic pop_head;

  assign room = ({1'b0, queue_count} + {2'd0, flight_valid}) < 3'd2;
  // A word whose NAL is still open goes only with a later word behind it,
  // since the NAL end may come without a word of its own.
  assign word_ready = head_present && head_send && ((occupancy >= 9'd2) || ((occupancy != 9'd0) && head_done));
  assign read_now = room && word_ready && !write_now;
  assign read_last = head_done && (read_pointer == head_end);
  assign marker_now = room && head_present && head_done && !(head_send && head_has_data) && !word_ready;
  assign pop_head = marker_now || (read_now && read_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_now || marker_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now || marker_now) begin
      flight_marker <= marker_now;
      flight_first <= !head_started;
      flight_last <= marker_now || read_last;
      flight_bytes <= marker_now ? 4'd0 : (read_last ? head_bytes : 4'd8);
      flight_channel <= head_channel;
      flight_ticket <= head_ticket;
      flight_send <= head_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pop_head) begin
      head_started <= 1'b0;
    end else if (read_now) begin
      head_started <= 1'b1;
    end
  end

  // Output queue
  logic       queue_push;
  logic       queue_pop;
  logic       queue_tail;

  assign queue_push = flight_valid;
  assign queue_pop = out_valid && out_ready;
  assign queue_tail = queue_head ^ queue_count[0];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (queue_push && (queue_tail == 1'(entry))) begin
        queue_data[entry] <= flight_marker ? 64'd0 : ram_rdata;
        queue_first[entry] <= flight_first;
        queue_last[entry] <= flight_last;
        queue_bytes[entry] <= flight_bytes;
        queue_channel[entry] <= flight_channel;
        queue_ticket[entry] <= flight_ticket;
        queue_send[entry] <= flight_send;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (queue_pop) begin
        queue_head <= !queue_head;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (!queue_push && queue_pop) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  assign out_valid = queue_count != 2'd0;
  assign out_data = queue_data[queue_head];
  assign out_first = queue_first[queue_head];
  assign out_last = queue_last[queue_head];
  assign out_bytes = queue_bytes[queue_head];
  assign out_channel = queue_channel[queue_head];
  assign out_ticket = queue_ticket[queue_head];
  assign out_send = queue_send[queue_head];

  // Ring pointers and descriptor queue
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      occupancy <= 9'd0;
      desc_head <= 2'd0;
      desc_tail <= 2'd0;
      desc_count <= 3'd0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (write_now && !read_now) begin
        occupancy <= occupancy + 9'd1;
      end else if (!write_now && read_now) begin
        occupancy <= occupancy - 9'd1;
      end
      if (nal_start) begin
        desc_tail <= desc_tail + 2'd1;
      end
      if (pop_head) begin
        desc_head <= desc_head + 2'd1;
      end
      if (nal_start && !pop_head) begin
        desc_count <= desc_count + 3'd1;
      end else if (!nal_start && pop_head) begin
        desc_count <= desc_count - 3'd1;
      end
    end
  end

  // Hold early enough for one more word and one more NAL start
  logic [8:0] next_occupancy;
  logic [2:0] next_desc_count;
  logic       next_write_word;

  assign next_occupancy = occupancy + {8'd0, write_now} - {8'd0, read_now};
  assign next_desc_count = desc_count + {2'd0, nal_start} - {2'd0, pop_head};
  assign next_write_word = word_full || (nal_end && nal_send && (bytes_after != 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_out <= 1'b0;
    end else begin
      hold_out <= ((next_occupancy + {8'd0, next_write_word}) >= 9'd255) || (next_desc_count >= 3'd3);
    end
  end

  // Macro port, writes first
  assign ram_ce = write_now || read_now;
  assign ram_we = write_now;
  assign ram_addr = write_now ? write_pointer : read_pointer;
  assign ram_wdata = write_word;

  assign busy = pack_valid || write_valid || (occupancy != 9'd0) || head_present || flight_valid || (queue_count != 2'd0);

endmodule
