// Turns one lane's RBSP words into output beats: a four-byte start code,
// then the NAL bytes four at a time with emulation prevention restored,
// collected in a 16-byte buffer from which full beats, and the NAL's last
// beat, are offered to the output arbiter. A drop marker is offered as a
// NAL without beats, so that its ticket is still counted.
module etx_nal_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [3:0]  word_bytes,
  input  logic [5:0]  word_channel,
  input  logic [7:0]  word_ticket,
  input  logic        word_send,

  output logic        active,
  output logic [5:0]  channel,
  output logic [7:0]  ticket,
  output logic        beat_valid,
  output logic        drop_valid,
  output logic [63:0] beat_data,
  output logic [7:0]  beat_keep,
  output logic        beat_last,
  input  logic        take
);

  // Current word
  logic        held;
  logic [63:0] data;
  logic [3:0]  bytes;
  logic        last;
  logic        upper;

  // NAL state
  logic        start_code;
  logic        drop;
  logic        done;
  logic        header;
  logic [1:0]  zeros;

  // Beat buffer
  logic [127:0] buffer;
  logic [4:0]   count;

  // Chunk with emulation prevention

  logic        room;
  logic        run_start;
  logic        run_chunk;
  logic [31:0] chunk;
  logic [2:0]  chunk_bytes;
  logic        chunk_final;
  logic [55:0] emitted;
  logic [2:0]  emitted_count;
  logic [1:0]  zeros_after;

  assign room = (count <= 5'd8);
  assign run_start = start_code && room;
  assign run_chunk = held && !start_code && room;
  assign chunk = upper ? data[63:32] : data[31:0];
  assign chunk_bytes = upper ? 3'(bytes - 4'd4) : ((bytes > 4'd4) ? 3'd4 : 3'(bytes));
  assign chunk_final = upper || (bytes <= 4'd4);

  // The SystemVerilog reader that sign-off uses for mutants gets a
  // part-select write at a variable offset wrong, so the byte goes in by a
  // loop over the slots.
  function automatic logic [55:0] with_byte(logic [55:0] bytes_in, logic [2:0] slot, logic [7:0] byte_value);
    logic [55:0] bytes_out;
    bytes_out = bytes_in;
    for (int i = 0; i < 7; i++) begin
      if (slot == 3'(i)) begin
        bytes_out[8*i +: 8] = byte_value;
      end
    end
    return bytes_out;
  endfunction

  always_comb begin
    logic [1:0] z;
    logic [7:0] value;
    emitted = 56'd0;
    emitted_count = 3'd0;
    z = zeros;
    value = 8'd0;
    if (start_code) begin
      emitted = {24'd0, 32'h0100_0000};
      emitted_count = 3'd4;
      z = 2'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < chunk_bytes) begin
          value = chunk[8*i +: 8];
          if (z == 2'd2 && value <= 8'h03) begin
            emitted = with_byte(emitted, emitted_count, 8'h03);
            emitted_count = emitted_count + 3'd1;
            z = 2'd0;
          end
          emitted = with_byte(emitted, emitted_count, value);
          emitted_count = emitted_count + 3'd1;
          // The NAL header byte stays out of the zero count
          if (value == 8'h00 && !(header && i == 0)) begin
            z = (z == 2'd2) ? 2'd2 : z + 2'd1;
          end else begin
            z = 2'd0;
          end
        end
      end
      // A NAL whose last RBSP byte is zero gets a final 0x03
      if (chunk_final && last && value == 8'h00) begin
        emitted = with_byte(emitted, emitted_count, 8'h03);
        emitted_count = emitted_count + 3'd1;
      end
    end
    zeros_after = z;
  end

  // Beat offer

  assign active = held || start_code || drop || done || (count != 5'd0);
  assign beat_valid = !drop && ((count >= 5'd8) || (done && count != 5'd0));
  assign drop_valid = drop;
  assign beat_last = done && (count <= 5'd8);
  assign beat_keep = (count >= 5'd8) ? 8'hFF : ~(8'hFF << count);
  assign beat_data = buffer[63:0];

  // Word intake
  logic intake;

  assign word_ready = enable && !done && !drop
                   && (!held || (run_chunk && chunk_final && !last));
  assign intake = word_valid && word_ready;

  // State

  // New bytes are placed above the current count before a taken beat is
  // shifted out, so that the arbiter's choice only drives the last
  // multiplexer. The buffer never overflows because a chunk runs only at a
  // count of eight or less, and the last beat is never taken while a chunk
  // of the same NAL still runs.
  logic [127:0] appended;
  logic [4:0]   appended_count;
  logic         beat_taken;

  assign beat_taken = take && beat_valid;

  always_comb begin
    appended = buffer;
    appended_count = count;
    if (run_start || run_chunk) begin
      appended = buffer | ({72'd0, emitted} << (8 * count));
      appended_count = count + 5'(emitted_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      upper <= 1'b0;
      start_code <= 1'b0;
      drop <= 1'b0;
      done <= 1'b0;
      header <= 1'b0;
      zeros <= 2'd0;
      buffer <= 128'd0;
      count <= 5'd0;
      channel <= 6'd0;
      ticket <= 8'd0;
    end else begin
      if (beat_taken) begin
        buffer <= {64'd0, appended[127:64]};
        count <= beat_last ? 5'd0 : appended_count - 5'd8;
      end else begin
        buffer <= appended;
        count <= appended_count;
      end
      if (run_start || run_chunk) begin
        zeros <= zeros_after;
      end

      if (run_start) begin
        start_code <= 1'b0;
      end

      if (run_chunk) begin
        header <= 1'b0;
        upper <= !chunk_final;
        if (chunk_final) begin
          held <= 1'b0;
          if (last) begin
            done <= 1'b1;
          end
        end
      end

      if (intake) begin
        held <= word_send;
        data <= word_data;
        bytes <= word_bytes;
        last <= word_last;
        upper <= 1'b0;
        if (word_first) begin
          channel <= word_channel;
          ticket <= word_ticket;
          start_code <= word_send;
          drop <= !word_send;
          header <= 1'b1;
          zeros <= 2'd0;
        end
      end

      if (beat_taken && beat_last) begin
        done <= 1'b0;
      end
      if (take && drop) begin
        drop <= 1'b0;
      end
    end
  end

endmodule
