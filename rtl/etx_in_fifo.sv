// Input FIFO: one 256x64 macro split into a circular region per lane. Pushed
// words wait in a short write queue, and the single port serves that queue
// or one lane's read each cycle, taking turns when both want it and always
// the queue once it holds two words. NAL tags stay beside the macro in a
// descriptor queue per lane, and each lane reads through a two-entry buffer.
module etx_in_fifo #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   rst,
  output logic                   gate_enable,
  input  logic                   dispatcher_busy,

  input  logic                   push_valid,
  output logic                   push_ready,
  input  logic [1:0]             push_lane,
  input  logic [1:0]             push_words,
  input  logic [63:0]            push_data0,
  input  logic [63:0]            push_data1,
  input  logic                   push_first,
  input  logic [5:0]             push_channel,
  input  logic [7:0]             push_ticket,
  input  logic                   push_close,
  input  logic [3:0]             push_close_bytes,
  output logic [LANES-1:0][7:0]  space_words,
  output logic [LANES-1:0][5:0]  space_nals,

  output logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0]       in_ready,
  output logic [LANES-1:0][63:0] in_data,
  output logic [LANES-1:0]       in_first,
  output logic [LANES-1:0]       in_last,
  output logic [LANES-1:0][3:0]  in_bytes,
  output logic [LANES-1:0][5:0]  in_channel,
  output logic [LANES-1:0][7:0]  in_ticket,

  output logic                   empty,
  output logic                   ram_enable
);

  localparam int REGION = 256 / LANES;
  localparam int QUEUE = LANES + 6;
  localparam int DESCRIPTORS = 24;
  localparam int COUNT_BITS = $clog2(REGION + QUEUE + 1);

  // Write queue

  logic [1:0]  queue_lane [QUEUE];
  logic [63:0] queue_data [QUEUE];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [3:0]  queue_count;

  function automatic logic [3:0] queue_next(input logic [3:0] index);
    return (index == 4'(QUEUE - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // Regions

  logic [LANES-1:0][7:0] write_pointer;
  logic [LANES-1:0][7:0] read_pointer;
  logic [LANES-1:0][7:0] stored;
  logic [LANES-1:0][7:0] queued;

  function automatic logic [7:0] region_next(input int lane, input logic [7:0] address);
    return (address == 8'(lane * REGION + REGION - 1)) ? 8'(lane * REGION) : address + 8'd1;
  endfunction

  // Descriptors: channel, ticket, words not yet read, closed, bytes of the
  // last word minus one. The arrays are packed, so that synthesis and a
  // reading of the RTL give their flip-flops the same flat names.

  logic [LANES-1:0][DESCRIPTORS-1:0][5:0]            desc_channel;
  logic [LANES-1:0][DESCRIPTORS-1:0][7:0]            desc_ticket;
  logic [LANES-1:0][DESCRIPTORS-1:0][COUNT_BITS-1:0] desc_words;
  logic [LANES-1:0][DESCRIPTORS-1:0]                 desc_closed;
  logic [LANES-1:0][DESCRIPTORS-1:0][2:0]            desc_bytes;
  logic [LANES-1:0][4:0] desc_head;
  logic [LANES-1:0][4:0] desc_tail;
  logic [LANES-1:0][5:0] desc_count;

  function automatic logic [4:0] desc_next(input logic [4:0] index);
    return (index == 5'(DESCRIPTORS - 1)) ? 5'd0 : index + 5'd1;
  endfunction

  function automatic logic [4:0] desc_prev(input logic [4:0] index);
    return (index == 5'd0) ? 5'(DESCRIPTORS - 1) : index - 5'd1;
  endfunction

  // The head NAL's first word is next
  logic [LANES-1:0] at_first;

  // Lane read buffers
  logic [LANES-1:0][1:0]  buffer_count;
  logic [LANES-1:0][63:0] buffer_data [2];
  logic [LANES-1:0]       buffer_first [2];
  logic [LANES-1:0]       buffer_last [2];
  logic [LANES-1:0][3:0]  buffer_bytes [2];
  logic [LANES-1:0][5:0]  buffer_channel [2];
  logic [LANES-1:0][7:0]  buffer_ticket [2];

  logic       fetch_valid;
  logic [1:0] fetch_lane;
  logic       fetch_first;
  logic       fetch_last;
  logic [3:0] fetch_bytes;
  logic [5:0] fetch_channel;
  logic [7:0] fetch_ticket;

  // Head descriptors and read requests

  // A word is only read once its last tag is known: either its NAL is
  // closed or a later word of the same NAL has been pushed.
  logic [LANES-1:0]                 read_request;
  logic [LANES-1:0]                 head_last;
  logic [LANES-1:0][COUNT_BITS-1:0] head_words;
  logic [LANES-1:0][3:0]            head_bytes;
  logic [LANES-1:0][5:0]            head_channel;
  logic [LANES-1:0][7:0]            head_ticket;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic in_flight;
      logic room;
      logic closed;
      logic head_inside;
      logic [2:0] last_bytes;
      head_inside = (desc_head[l] < 5'(DESCRIPTORS));
      closed = head_inside && desc_closed[l][desc_head[l]];
      head_words[l] = head_inside ? desc_words[l][desc_head[l]] : '0;
      head_channel[l] = head_inside ? desc_channel[l][desc_head[l]] : '0;
      head_ticket[l] = head_inside ? desc_ticket[l][desc_head[l]] : '0;
      head_last[l] = closed && (head_words[l] == COUNT_BITS'(1));
      last_bytes = head_inside ? desc_bytes[l][desc_head[l]] : '0;
      head_bytes[l] = head_last[l] ? 4'(last_bytes) + 4'd1 : 4'd8;
      in_flight = fetch_valid && fetch_lane == 2'(l);
      room = (buffer_count[l] + 2'(in_flight)) < 2'd2;
      read_request[l] = (stored[l] != 8'd0)
                     && (desc_count[l] != 6'd0)
                     && (closed || head_words[l] > COUNT_BITS'(1))
                     && room;
    end
  end

  // Port arbitration

  logic       prefer_write;
  logic [1:0] last_reader;
  logic       write_possible;
  logic       do_write;
  logic       do_read;
  logic [1:0] read_lane;
  logic [1:0] write_lane;
  logic       write_inside;
  logic       read_inside;

  // Lane and queue numbers past the end of their arrays never occur, but
  // each read is guarded so that no x reaches a register or the macro.
  assign write_lane = (queue_head < 4'(QUEUE)) ? queue_lane[queue_head] : 2'd0;
  assign write_inside = (32'(write_lane) < LANES);
  assign read_inside = (32'(read_lane) < LANES);
  assign write_possible = write_inside && (stored[write_lane] != 8'(REGION)) && (queue_count != 4'd0);
  assign do_write = write_possible && ((queue_count >= 4'd2) || (read_request == '0) || prefer_write);
  assign do_read = (read_request != '0) && !do_write;

  always_comb begin
    read_lane = last_reader;
    for (int step = LANES; step >= 1; step--) begin
      logic [1:0] candidate;
      candidate = 2'((32'(last_reader) + step) % LANES);
      if (read_request[candidate]) begin
        read_lane = candidate;
      end
    end
  end

  // Macro

  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [7:0]  ram_address;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  assign write_address = write_inside ? write_pointer[write_lane] : 8'd0;
  assign read_address = read_inside ? read_pointer[read_lane] : 8'd0;
  assign ram_enable = do_write || do_read;
  assign ram_address = do_write ? write_address : read_address;
  assign ram_wdata = (queue_head < 4'(QUEUE)) ? queue_data[queue_head] : 64'd0;

  etx_ram_256x64 u_ram (
    .clk   (gated_clk),
    .ce    (ram_enable),
    .we    (do_write),
    .addr  (ram_address),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  logic read_last;

  assign read_last = read_inside && head_last[read_lane];

  // Push side
  logic       push_fire;
  logic [1:0] push_count;

  assign push_ready = gate_enable && (queue_count <= 4'(QUEUE - 2));
  assign push_fire = push_valid && push_ready;
  assign push_count = push_fire ? push_words : 2'd0;

  // Queue and region state
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 4'd0;
      prefer_write <= 1'b0;
      last_reader <= 2'd0;
      for (int l = 0; l < LANES; l++) begin
        write_pointer[l] <= 8'(l * REGION);
        read_pointer[l] <= 8'(l * REGION);
        stored[l] <= 8'd0;
        queued[l] <= 8'd0;
      end
    end else begin
      // Each entry compares its own index, so that an index past the
      // queue's end writes nothing in synthesis as in the RTL's semantics.
      for (int q = 0; q < QUEUE; q++) begin
        if (push_count == 2'd2 && queue_next(queue_tail) == 4'(q)) begin
          queue_lane[q] <= push_lane;
          queue_data[q] <= push_data1;
        end else if (push_count != 2'd0 && queue_tail == 4'(q)) begin
          queue_lane[q] <= push_lane;
          queue_data[q] <= push_data0;
        end
      end
      if (push_count == 2'd1) begin
        queue_tail <= queue_next(queue_tail);
      end else if (push_count == 2'd2) begin
        queue_tail <= queue_next(queue_next(queue_tail));
      end
      if (do_write) begin
        queue_head <= queue_next(queue_head);
      end
      queue_count <= queue_count + 4'(push_count) - 4'(do_write);

      if (do_write || do_read) begin
        prefer_write <= do_read;
      end
      if (do_read) begin
        last_reader <= read_lane;
      end

      for (int l = 0; l < LANES; l++) begin
        logic written;
        logic read;
        logic [1:0] added;
        written = do_write && write_lane == 2'(l);
        read = do_read && read_lane == 2'(l);
        added = (push_lane == 2'(l)) ? push_count : 2'd0;
        if (written) begin
          write_pointer[l] <= region_next(l, write_pointer[l]);
        end
        if (read) begin
          read_pointer[l] <= region_next(l, read_pointer[l]);
        end
        stored[l] <= stored[l] + 8'(written) - 8'(read);
        queued[l] <= queued[l] + 8'(added) - 8'(written);
      end
    end
  end

  // Descriptor state
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        desc_head[l] <= 5'd0;
        desc_tail[l] <= 5'd0;
        desc_count[l] <= 6'd0;
        at_first[l] <= 1'b1;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic pushed;
        logic opened;
        logic added;
        logic read;
        logic retired;
        logic same;
        logic [4:0] newest;
        logic [COUNT_BITS-1:0] pushed_words;
        logic [COUNT_BITS-1:0] head_next;
        logic [COUNT_BITS-1:0] newest_next;
        pushed = push_fire && push_lane == 2'(l);
        opened = pushed && push_first;
        added = pushed && !push_first;
        read = do_read && read_lane == 2'(l);
        retired = read && read_last;
        newest = desc_prev(desc_tail[l]);
        same = (newest == desc_head[l]);
        pushed_words = added ? COUNT_BITS'(push_words) : '0;

        // Only the head and the newest entry change their counts
        head_next = head_words[l] - COUNT_BITS'(read);
        newest_next = pushed_words;
        if (newest < 5'(DESCRIPTORS)) begin
          newest_next = desc_words[l][newest] + pushed_words;
        end
        if (same) begin
          head_next = head_next + pushed_words;
          newest_next = head_next;
        end

        for (int d = 0; d < DESCRIPTORS; d++) begin
          if (opened && desc_tail[l] == 5'(d)) begin
            desc_channel[l][d] <= push_channel;
            desc_ticket[l][d] <= push_ticket;
            desc_words[l][d] <= COUNT_BITS'(push_words);
            desc_closed[l][d] <= push_close;
            desc_bytes[l][d] <= 3'(push_close_bytes - 4'd1);
          end else begin
            if (read && desc_head[l] == 5'(d)) begin
              desc_words[l][d] <= head_next;
            end
            if (added && newest == 5'(d)) begin
              desc_words[l][d] <= newest_next;
              if (push_close) begin
                desc_closed[l][d] <= 1'b1;
                desc_bytes[l][d] <= 3'(push_close_bytes - 4'd1);
              end
            end
          end
        end

        if (opened) begin
          desc_tail[l] <= desc_next(desc_tail[l]);
        end
        if (retired) begin
          desc_head[l] <= desc_next(desc_head[l]);
        end
        desc_count[l] <= desc_count[l] + 6'(opened) - 6'(retired);
        if (read) begin
          at_first[l] <= read_last;
        end
      end
    end
  end

  // Read data return
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= do_read;
      fetch_lane <= read_lane;
      fetch_first <= read_inside && at_first[read_lane];
      fetch_last <= read_last;
      fetch_bytes <= read_inside ? head_bytes[read_lane] : 4'd8;
      fetch_channel <= read_inside ? head_channel[read_lane] : 6'd0;
      fetch_ticket <= read_inside ? head_ticket[read_lane] : 8'd0;
    end
  end

  // Lane buffers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        buffer_count[l] <= 2'd0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic popped;
        logic filled;
        logic slot;
        popped = in_valid[l] && in_ready[l];
        filled = fetch_valid && fetch_lane == 2'(l);
        if (popped) begin
          buffer_data[0][l] <= buffer_data[1][l];
          buffer_first[0][l] <= buffer_first[1][l];
          buffer_last[0][l] <= buffer_last[1][l];
          buffer_bytes[0][l] <= buffer_bytes[1][l];
          buffer_channel[0][l] <= buffer_channel[1][l];
          buffer_ticket[0][l] <= buffer_ticket[1][l];
        end
        slot = buffer_count[l][0] ^ popped;
        if (filled) begin
          buffer_data[slot][l] <= ram_rdata;
          buffer_first[slot][l] <= fetch_first;
          buffer_last[slot][l] <= fetch_last;
          buffer_bytes[slot][l] <= fetch_bytes;
          buffer_channel[slot][l] <= fetch_channel;
          buffer_ticket[slot][l] <= fetch_ticket;
        end
        buffer_count[l] <= buffer_count[l] + 2'(filled) - 2'(popped);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      in_valid[l] = (buffer_count[l] != 2'd0);
      in_data[l] = buffer_data[0][l];
      in_first[l] = buffer_first[0][l];
      in_last[l] = buffer_last[0][l];
      in_bytes[l] = buffer_bytes[0][l];
      in_channel[l] = buffer_channel[0][l];
      in_ticket[l] = buffer_ticket[0][l];
    end
  end

  // Free space for the credit. A DMA that broke the credit rule can leave
  // words queued for a full region, so the space stops at zero instead of
  // wrapping to a large value that would raise the credit again.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [8:0] taken;
      taken = 9'(stored[l]) + 9'(queued[l]);
      space_words[l] = (taken >= 9'(REGION)) ? 8'd0 : 8'(9'(REGION) - taken);
      space_nals[l] = 6'(DESCRIPTORS) - desc_count[l];
    end
  end

  // Clock gate enable

  logic any_buffered;
  logic any_descriptor;
  logic any_stored;

  always_comb begin
    any_buffered = 1'b0;
    any_descriptor = 1'b0;
    any_stored = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      any_buffered = any_buffered || (buffer_count[l] != 2'd0);
      any_descriptor = any_descriptor || (desc_count[l] != 6'd0);
      any_stored = any_stored || (stored[l] != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    gate_enable <= rst
                || dispatcher_busy
                || (queue_count != 4'd0)
                || (read_request != '0)
                || any_buffered
                || fetch_valid;
  end

  assign empty = (queue_count == 4'd0) && !any_buffered && !any_descriptor && !any_stored && !fetch_valid;

endmodule
