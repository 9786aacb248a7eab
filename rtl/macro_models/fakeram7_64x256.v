// Simulation model of fakeram7_64x256: writes replace, unsafe reads give X
module fakeram7_64x256 (
  output reg [255:0]   rd_out,
  input      [5:0]     addr_in,
  input                we_in,
  input      [255:0]   wd_in,
  input                clk,
  input                ce_in
);

  reg [255:0] mem [0:63];

  // A write cycle and an idle cycle both leave rd_out unknown, so a reader
  // that samples rd_out at the wrong time sees X rather than old data.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
