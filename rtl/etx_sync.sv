// Two-flop synchronizer for level signals
module etx_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset, so that nothing but the foreign signal reaches the first stage.
  // The chain settles within two cycles of any reset of the destination.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
