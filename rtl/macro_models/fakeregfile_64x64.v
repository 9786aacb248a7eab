// Simulation model of fakeregfile_64x64 with the pins of its LEF view
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  reg [63:0] mem [0:63];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Bits written in the same cycle as they are read come back as X. Both
  // clock pins sit on one net in this design, so the write pins are sampled
  // here too.
  always @(posedge rclk) begin
    if (!ren_in) begin
      rdata_out <= {64{1'bx}};
    end else if (wen_in && waddr_in == raddr_in) begin
      rdata_out <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    end else begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
