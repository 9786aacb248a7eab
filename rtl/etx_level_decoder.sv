// CAVLC level_prefix and level_suffix at the top of the window: code length,
// the next suffixLength and the suffix bits, which etx_level_value turns
// into the level a cycle later
module etx_level_decoder (
  input  logic [63:0] window,
  input  logic [5:0]  prefix,
  input  logic [2:0]  suffix_length,
  input  logic        first_after_ones,
  output logic [5:0]  length,
  output logic [15:0] suffix_bits,
  output logic [2:0]  next_suffix_length,
  output logic        prefix_ok
);

  // Prefixes above 19 give levels beyond 16 bits
  assign prefix_ok = prefix <= 6'd19;

  // Suffix size
  logic [4:0] suffix_size;

  always_comb begin
    if (prefix == 6'd14 && suffix_length == 3'd0)
      suffix_size = 5'd4;
    else if (prefix >= 6'd15)
      suffix_size = 5'(prefix - 6'd3);
    else
      suffix_size = {2'd0, suffix_length};
  end

  assign length = prefix + 6'd1 + {1'b0, suffix_size};

  // The 16 bits after the prefix's one, left-aligned
  logic [63:0] after_prefix;

  assign after_prefix = window << prefix[4:0];
  assign suffix_bits = after_prefix[62:47];

  // Next suffixLength. |level| > (3 << (suffixLength - 1)) is the same as
  // levelCode >= (3 << suffixLength), which the prefix alone decides except
  // for prefix 2 after the trailing ones; deciding it here keeps the level
  // adder out of the loop from one level to the next.
  logic [2:0] raised_length;
  logic       above_threshold;
  logic [5:0] suffix_top;

  assign raised_length = (suffix_length == 3'd0) ? 3'd1 : suffix_length;
  assign suffix_top = window[60:55] >> (3'd6 - suffix_length);

  always_comb begin
    if (suffix_length == 3'd0)
      above_threshold = {1'b0, prefix} + (first_after_ones ? 7'd2 : 7'd0) >= 7'd6;
    else if (prefix >= 6'd3)
      above_threshold = 1'b1;
    else if (prefix == 6'd2 && first_after_ones)
      above_threshold = (suffix_top | 6'd1) == (6'h3F >> (3'd6 - suffix_length));
    else
      above_threshold = 1'b0;
  end

  assign next_suffix_length = (above_threshold && raised_length < 3'd6) ? raised_length + 3'd1 : raised_length;

endmodule
