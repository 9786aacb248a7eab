// CAVLC coefficient level from level_prefix and the left-aligned suffix bits
module etx_level_value (
  input  logic [5:0]         prefix,
  input  logic [2:0]         suffix_length,
  input  logic               first_after_ones,
  input  logic [15:0]        suffix_bits,
  output logic signed [15:0] level,
  output logic               in_range
);

  // Suffix, right-aligned
  logic [4:0]  suffix_size;
  logic [15:0] suffix;

  always_comb begin
    if (prefix == 6'd14 && suffix_length == 3'd0)
      suffix_size = 5'd4;
    else if (prefix >= 6'd15)
      suffix_size = 5'(prefix - 6'd3);
    else
      suffix_size = {2'd0, suffix_length};
  end

  assign suffix = (suffix_size == 5'd0) ? 16'd0 : suffix_bits >> (5'd16 - suffix_size);

  // levelCode
  logic [19:0] level_code;
  logic [3:0]  prefix_capped;

  assign prefix_capped = (prefix >= 6'd15) ? 4'd15 : prefix[3:0];

  always_comb begin
    level_code = ({16'd0, prefix_capped} << suffix_length) + {4'd0, suffix};
    if (prefix >= 6'd15 && suffix_length == 3'd0)
      level_code = level_code + 20'd15;
    if (prefix >= 6'd16)
      level_code = level_code + (20'd1 << (prefix - 6'd3)) - 20'd4096;
    if (first_after_ones)
      level_code = level_code + 20'd2;
  end

  // Level, which must fit 16 bits
  logic [19:0] magnitude;

  assign magnitude = (level_code + 20'd2) >> 1;
  assign level = level_code[0] ? -16'(magnitude) : 16'(magnitude);
  assign in_range = level_code[0] ? magnitude <= 20'd32768 : magnitude <= 20'd32767;

endmodule
