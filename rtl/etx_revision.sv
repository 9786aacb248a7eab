// Revision field of the ID register, one tie-high and one tie-low cell per
// bit. Each bit's net uses one of its two cells and leaves the other open, so
// a metal change can set any bit by moving the net to its neighbor.
module etx_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  TIEHIx1_ASAP7_75t_R u_bit0_hi (.H (high[0]));
  TIELOx1_ASAP7_75t_R u_bit0_lo (.L (low[0]));
  TIEHIx1_ASAP7_75t_R u_bit1_hi (.H (high[1]));
  TIELOx1_ASAP7_75t_R u_bit1_lo (.L (low[1]));
  TIEHIx1_ASAP7_75t_R u_bit2_hi (.H (high[2]));
  TIELOx1_ASAP7_75t_R u_bit2_lo (.L (low[2]));
  TIEHIx1_ASAP7_75t_R u_bit3_hi (.H (high[3]));
  TIELOx1_ASAP7_75t_R u_bit3_lo (.L (low[3]));
  TIEHIx1_ASAP7_75t_R u_bit4_hi (.H (high[4]));
  TIELOx1_ASAP7_75t_R u_bit4_lo (.L (low[4]));
  TIEHIx1_ASAP7_75t_R u_bit5_hi (.H (high[5]));
  TIELOx1_ASAP7_75t_R u_bit5_lo (.L (low[5]));
  TIEHIx1_ASAP7_75t_R u_bit6_hi (.H (high[6]));
  TIELOx1_ASAP7_75t_R u_bit6_lo (.L (low[6]));
  TIEHIx1_ASAP7_75t_R u_bit7_hi (.H (high[7]));
  TIELOx1_ASAP7_75t_R u_bit7_lo (.L (low[7]));

  for (genvar b = 0; b < 8; b++) begin : g_bit
    assign revision[b] = VALUE[b] ? high[b] : low[b];
  end

endmodule
