// Unit testbench: bit reader window, stop bit and read-ahead over zero tails
`timescale 1ns/1ps

module tb_bit_reader;

  localparam int NALS = 600;
  localparam int SAFE_TAIL = 32;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        in_first;
  logic        in_last;
  logic [3:0]  in_bytes;
  logic [5:0]  in_channel;
  logic [7:0]  in_ticket;
  logic        nal_present;
  logic [5:0]  nal_channel;
  logic [7:0]  nal_ticket;
  logic [63:0] window;
  logic        window_valid;
  logic        end_held;
  logic [9:0]  bits_left;
  logic [10:0] data_left;
  logic        more_data;
  logic [5:0]  bit_offset;
  logic        hold_full;
  logic        consume;
  logic [6:0]  length;
  logic        crosses;
  logic        hold;
  logic        rewind;
  logic        finish;

  etx_bit_reader dut (
    .clk          (clk),
    .rst          (rst),
    .clock_on     (1'b1),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_bytes     (in_bytes),
    .in_channel   (in_channel),
    .in_ticket    (in_ticket),
    .nal_present  (nal_present),
    .nal_channel  (nal_channel),
    .nal_ticket   (nal_ticket),
    .window       (window),
    .window_valid (window_valid),
    .end_held     (end_held),
    .bits_left    (bits_left),
    .data_left    (data_left),
    .more_data    (more_data),
    .bit_offset   (bit_offset),
    .hold_full    (hold_full),
    .consume      (consume),
    .length       (length),
    .crosses      (crosses),
    .hold         (hold),
    .rewind       (rewind),
    .finish       (finish)
  );

  // NAL units: data bytes, a byte holding the stop bit, then zero bytes
  byte unsigned nal_byte [$];
  int           nal_first [NALS];
  int           nal_size [NALS];
  int           nal_stop [NALS];
  int           nal_tail [NALS];

  function automatic int tail_length();
    int pick;
    pick = $urandom % 10;
    if (pick < 5)
      return $urandom % 4;
    if (pick < 8)
      return 4 + $urandom % (SAFE_TAIL - 3);
    return SAFE_TAIL + 1 + $urandom % 90;
  endfunction

  initial begin
    for (int n = 0; n < NALS; n++) begin
      int data_bytes;
      byte unsigned stop_byte;
      nal_first[n] = nal_byte.size();
      nal_tail[n] = tail_length();
      nal_stop[n] = 0;

      // one NAL in twenty holds no 1 bit at all
      if ($urandom % 20 == 0) begin
        nal_size[n] = 1 + $urandom % 30;
        nal_tail[n] = nal_size[n];
        for (int i = 0; i < nal_size[n]; i++)
          nal_byte.push_back(8'h00);
        continue;
      end

      data_bytes = ($urandom % 4 == 0) ? $urandom % 3 : $urandom % 90;
      for (int i = 0; i < data_bytes; i++)
        nal_byte.push_back(($urandom % 8 == 0) ? 8'h00 : 8'($urandom));
      stop_byte = 8'($urandom) | (8'h80 >> ($urandom % 8));
      nal_byte.push_back(stop_byte);
      nal_stop[n] = 8 * data_bytes + 7;
      while (!stop_byte[0]) begin
        stop_byte = stop_byte >> 1;
        nal_stop[n]--;
      end
      for (int i = 0; i < nal_tail[n]; i++)
        nal_byte.push_back(8'h00);
      nal_size[n] = data_bytes + 1 + nal_tail[n];
    end
  end

  function automatic logic stream_bit(input int nal, input int position);
    byte unsigned value;
    value = nal_byte[nal_first[nal] + position / 8];
    return value[7 - position % 8];
  endfunction

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL at %0t: %s", $time, text);
  endtask

  // Input words with random gaps; bytes past the end of the last word are
  // random, so that only in_bytes marks the end
  int in_nal = 0;
  int in_word = 0;
  int accepted_words = 0;

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      if (in_valid)
        accepted_words++;
      if (in_nal < NALS && $urandom % 100 >= 30) begin
        int words;
        int left;
        logic [63:0] data;
        words = (nal_size[in_nal] + 7) / 8;
        left = nal_size[in_nal] - 8 * in_word;
        for (int i = 0; i < 8; i++)
          data[8 * i +: 8] = (i < left) ? nal_byte[nal_first[in_nal] + 8 * in_word + i] : 8'($urandom | 1);
        in_valid <= 1'b1;
        in_data <= data;
        in_first <= in_word == 0;
        in_last <= in_word == words - 1;
        in_bytes <= (left >= 8) ? 4'd8 : 4'(left);
        in_channel <= 6'(in_nal % 64);
        in_ticket <= 8'(in_nal % 256);
        if (in_word == words - 1) begin
          in_nal++;
          in_word = 0;
        end else begin
          in_word++;
        end
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // Reader: each NAL may start with a read-ahead under hold and a rewind,
  // then reads as a parser does up to the stop bit, and then either stops,
  // copies the rest to the end, or is abandoned early
  typedef enum int {READ_AHEAD, REWIND, READ, COPY, FINISH} step_t;

  int    rd_nal = 0;
  int    position = 0;
  int    peek_bits = 0;
  int    abandon_after = -1;
  int    idle_cycles = 0;
  step_t step;

  function automatic int random_length();
    return ($urandom % 3 == 0) ? 33 + $urandom % 32 : 1 + $urandom % 32;
  endfunction

  task automatic start_nal();
    position = 0;
    peek_bits = ($urandom % 4 == 0) ? 1 + $urandom % 128 : 0;
    abandon_after = ($urandom % 8 == 0) ? $urandom % 200 : -1;
    step = (peek_bits > 0) ? READ_AHEAD : READ;
  endtask

  task automatic check_outputs();
    int total;
    int shown;
    int expected_data;
    total = 8 * nal_size[rd_nal];
    if (bit_offset != 6'(position % 64))
      fail($sformatf("NAL %0d bit offset %0d at position %0d", rd_nal, bit_offset, position));

    if (end_held) begin
      expected_data = (nal_stop[rd_nal] > position) ? nal_stop[rd_nal] - position : 0;
      if (bits_left != 10'(total - position))
        fail($sformatf("NAL %0d bits_left %0d, expected %0d", rd_nal, bits_left, total - position));
      if (data_left != 11'(expected_data))
        fail($sformatf("NAL %0d data_left %0d, expected %0d at position %0d", rd_nal, data_left,
                       expected_data, position));
      if (more_data != (expected_data > 0))
        fail($sformatf("NAL %0d more_data %0b at position %0d", rd_nal, more_data, position));
    end else if (!more_data) begin
      fail($sformatf("NAL %0d more_data low before the end is held", rd_nal));
    end

    // The window opens ahead of the end only on bits before the stop bit
    if (window_valid && !end_held && nal_tail[rd_nal] <= SAFE_TAIL && position + 64 > nal_stop[rd_nal])
      fail($sformatf("NAL %0d window open at position %0d, stop bit at %0d, before the end is held",
                     rd_nal, position, nal_stop[rd_nal]));

    if (window_valid) begin
      shown = (total - position < 64) ? total - position : 64;
      for (int k = 0; k < shown; k++)
        if (window[63 - k] !== stream_bit(rd_nal, position + k)) begin
          fail($sformatf("NAL %0d window bit %0d at position %0d", rd_nal, k, position));
          break;
        end
    end
  endtask

  always @(negedge clk) begin
    consume = 1'b0;
    length = 7'd0;
    crosses = 1'b0;
    rewind = 1'b0;
    finish = 1'b0;
    if (rst) begin
      hold = 1'b0;
    end else if (rd_nal < NALS && nal_present) begin
      int want;
      if (nal_ticket != 8'(rd_nal % 256))
        fail($sformatf("ticket %0d while reading NAL %0d", nal_ticket, rd_nal));
      check_outputs();
      want = random_length();
      idle_cycles++;

      case (step)
        READ_AHEAD: begin
          hold = 1'b1;
          if (end_held && 11'(want) > data_left)
            want = data_left;
          if (want == 0 || position >= peek_bits)
            step = REWIND;
          else if (window_valid && $urandom % 4 != 0) begin
            consume = 1'b1;
          end
        end
        REWIND: begin
          rewind = 1'b1;
          position = 0;
          step = READ;
        end
        READ: begin
          hold = 1'b0;
          if (end_held && 11'(want) > data_left)
            want = data_left;
          if (abandon_after == 0)
            step = FINISH;
          else if (end_held && want == 0)
            step = ($urandom % 2 == 0) ? COPY : FINISH;
          else if (window_valid && $urandom % 4 != 0) begin
            consume = 1'b1;
            if (abandon_after > 0)
              abandon_after--;
          end
        end
        COPY: begin
          if (want > bits_left)
            want = bits_left;
          if (want == 0)
            step = FINISH;
          else if (window_valid)
            consume = 1'b1;
        end
        FINISH: begin
          finish = 1'b1;
          rd_nal++;
          idle_cycles = 0;
          if (rd_nal < NALS)
            start_nal();
        end
      endcase

      if (consume) begin
        length = 7'(want);
        crosses = position % 64 + want >= 64;
        position += want;
        idle_cycles = 0;
      end
      if (idle_cycles > 2000) begin
        fail($sformatf("NAL %0d: no read for 2000 cycles at position %0d", rd_nal, position));
        idle_cycles = 0;
      end
    end
  end

  initial begin
    hold = 1'b0;
    start_nal();
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    fork
      wait (rd_nal == NALS);
      begin
        repeat (400000) @(posedge clk);
        fail($sformatf("time-out with NAL %0d of %0d read", rd_nal, NALS));
      end
    join_any
    repeat (4) @(posedge clk);
    if (errors == 0 && rd_nal == NALS && accepted_words > 0) begin
      $display("bit reader: %0d NAL units, %0d words", NALS, accepted_words);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
