// Low register of the arithmetic coder, byte extraction and carry
// resolution. The register keeps the 10-bit window with the bits already
// shifted out above it, and hands them on a byte at a time with the carry
// bit on top. A byte of all ones is held back with the byte before it until a
// later byte tells whether a carry turns them into zeros, so the output needs
// no outstanding-bit count per bit.
module etx_coder_low
  import etx_coder_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic        hold_out,

  // Operation from the context stage
  input  logic        low_valid,
  input  logic [3:0]  low_op,
  input  logic [8:0]  low_add,
  input  logic [2:0]  low_shift,
  input  logic [15:0] low_data,

  // Bits to the packer
  output logic        pack_valid,
  output logic [3:0]  pack_op,
  output logic [7:0]  pack_bits,
  output logic [3:0]  pack_count,
  output logic [15:0] pack_data,

  output logic        draining,
  output logic        busy
);

  // Low register: window [9:0], then the bits shifted out, then the carry.
  // pending counts the bits above the window plus one, so that the first bit
  // of a segment, which the standard drops, sits in the carry place.
  logic [17:0] low;
  logic [3:0]  pending;

  logic [24:0] shifted;
  logic [3:0]  pending_shifted;
  logic        arithmetic;

  always_comb begin
    shifted = 25'd0;
    pending_shifted = pending;
    arithmetic = 1'b0;
    case (low_op)
      OP_ADD_SHIFT: begin
        shifted = 25'(low + {9'd0, low_add}) << low_shift;
        pending_shifted = pending + {1'b0, low_shift};
        arithmetic = 1'b1;
      end
      OP_SHIFT_ADD: begin
        shifted = 25'({low, 1'b0}) + {16'd0, low_add};
        pending_shifted = pending + 4'd1;
        arithmetic = 1'b1;
      end
      OP_FLUSH: begin
        shifted = 25'(low | 18'h00080) << 3;
        pending_shifted = pending + 4'd3;
        arithmetic = 1'b1;
      end
      default: begin
        shifted = 25'(low);
      end
    endcase
  end

  // Byte extraction once eight bits stand above the window
  logic       extract;
  logic [8:0] lead;
  logic [24:0] kept;

  assign extract = arithmetic && (pending_shifted >= 4'd9);

  always_comb begin
    case (pending_shifted)
      4'd9: lead = shifted[18:10];
      4'd10: lead = shifted[19:11];
      4'd11: lead = shifted[20:12];
      4'd12: lead = shifted[21:13];
      4'd13: lead = shifted[22:14];
      4'd14: lead = shifted[23:15];
      default: lead = shifted[24:16];
    endcase
  end

  assign kept = shifted & ~(25'h1FFFFFF << ({1'b0, pending_shifted} + 5'd1));

  // Final byte: the bits left above the window, padded with zeros
  logic       finish_carry;
  logic       finish_has_byte;
  logic [7:0] finish_byte;

  logic [24:0] low_wide;

  assign low_wide = {7'd0, low};
  assign finish_carry = low_wide[5'd9 + {1'b0, pending}];
  assign finish_has_byte = pending >= 4'd2;
  assign finish_byte = 8'(low[17:10] << (4'd9 - pending));

  always_ff @(posedge clk) begin
    if (rst) begin
      low <= 18'd0;
      pending <= 4'd0;
    end else if (!hold && low_valid) begin
      if ((low_op == OP_INIT) || (low_op == OP_FINISH)) begin
        low <= 18'd0;
        pending <= 4'd0;
      end else if (extract) begin
        low <= kept[17:0];
        pending <= pending_shifted - 4'd8;
      end else if (arithmetic) begin
        low <= shifted[17:0];
        pending <= pending_shifted;
      end
    end
  end

  // Stage register towards carry resolution
  logic        stage_valid;
  logic [3:0]  stage_op;
  logic [8:0]  stage_byte;
  logic        stage_has_byte;
  logic [15:0] stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (!hold) begin
      stage_valid <= low_valid && (!arithmetic || extract);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      stage_op <= arithmetic ? OP_LEAD : low_op;
      stage_byte <= (low_op == OP_FINISH) ? {finish_carry, finish_byte} : lead;
      stage_has_byte <= finish_has_byte;
      stage_data <= low_data;
    end
  end

  // Carry resolution: buffered byte and the 0xFF bytes held behind it. The
  // run counter is 16 bits wide, so a slice may hold up to 65535 such bytes
  // in a row.
  logic [7:0]  buffered;
  logic [15:0] held;
  logic [15:0] run_count;
  logic [7:0]  run_byte;
  logic        tail_pending;
  logic [7:0]  tail_byte;

  logic       take;
  logic       drain;
  logic       lead_all_ones;
  logic       carry;
  logic [7:0] carried;

  assign take = stage_valid && !hold;
  assign drain = draining && !hold_out;
  assign lead_all_ones = stage_byte == 9'h0FF;
  assign carry = stage_byte[8];
  assign carried = buffered + {7'd0, carry};

  // Emission
  always_comb begin
    pack_valid = 1'b0;
    pack_op = OP_BITS;
    pack_bits = 8'd0;
    pack_count = 4'd8;
    pack_data = stage_data;
    if (drain) begin
      pack_valid = 1'b1;
      pack_bits = (run_count != 16'd0) ? run_byte : tail_byte;
    end else if (take) begin
      case (stage_op)
        OP_LEAD: begin
          pack_valid = !lead_all_ones && (held != 16'd0);
          pack_bits = carried;
        end
        OP_FINISH: begin
          pack_valid = (held != 16'd0) || stage_has_byte;
          pack_bits = (held != 16'd0) ? carried : stage_byte[7:0];
        end
        OP_INIT: begin
          pack_valid = 1'b0;
        end
        OP_BITS: begin
          pack_valid = 1'b1;
          pack_bits = stage_data[7:0];
          pack_count = stage_data[11:8];
        end
        default: begin
          pack_valid = 1'b1;
          pack_op = stage_op;
          pack_count = 4'd0;
        end
      endcase
    end
  end

  // Holding state
  logic [15:0] next_run_count;
  logic        next_tail_pending;

  always_comb begin
    next_run_count = run_count;
    next_tail_pending = tail_pending;
    if (drain) begin
      if (run_count != 16'd0) begin
        next_run_count = run_count - 16'd1;
      end else begin
        next_tail_pending = 1'b0;
      end
    end else if (take && (held != 16'd0)) begin
      if ((stage_op == OP_LEAD) && !lead_all_ones) begin
        next_run_count = held - 16'd1;
      end else if (stage_op == OP_FINISH) begin
        next_run_count = held - 16'd1;
        next_tail_pending = stage_has_byte;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_count <= 16'd0;
      tail_pending <= 1'b0;
      draining <= 1'b0;
    end else begin
      run_count <= next_run_count;
      tail_pending <= next_tail_pending;
      draining <= (next_run_count != 16'd0) || next_tail_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (take && (held != 16'd0) && (((stage_op == OP_LEAD) && !lead_all_ones) || (stage_op == OP_FINISH))) begin
      run_byte <= carry ? 8'h00 : 8'hFF;
    end
    if (take && (stage_op == OP_FINISH)) begin
      tail_byte <= stage_byte[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffered <= 8'hFF;
      held <= 16'd0;
    end else if (take) begin
      if ((stage_op == OP_INIT) || (stage_op == OP_FINISH)) begin
        buffered <= 8'hFF;
        held <= 16'd0;
      end else if (stage_op == OP_LEAD) begin
        if (lead_all_ones) begin
          held <= held + 16'd1;
        end else begin
          buffered <= stage_byte[7:0];
          held <= 16'd1;
        end
      end
    end
  end

  assign busy = stage_valid || draining;

endmodule
