// Exp-Golomb decode of the code at the top of the window
module etx_exp_golomb (
  input  logic [63:0] window,
  output logic [5:0]  zeros,
  output logic [6:0]  code_length,
  output logic [31:0] code_num,
  output logic [31:0] code_plus_one,
  output logic        valid
);

  // Leading zeros of the top 32 bits, 32 when all are zero
  always_comb begin
    zeros = 6'd32;
    for (int i = 0; i < 32; i++)
      if (window[32 + i])
        zeros = 6'(31 - i);
  end

  assign valid = !zeros[5];
  assign code_length = {zeros, 1'b1};

  // codeNum is the top 2*zeros+1 bits less one. The shift 63 - 2*zeros is
  // one plus twice the complement of zeros, so the select bits come
  // straight from zeros.
  logic [63:0] aligned;

  assign aligned = (window >> 1) >> {~zeros[4:0], 1'b0};
  assign code_plus_one = aligned[31:0];
  assign code_num = code_plus_one - 32'd1;

endmodule
