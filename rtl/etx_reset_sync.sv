// Reset synchronizer: active-low pin to a synchronous active-high reset
module etx_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst
);

  // Plain two-flop chain without an asynchronous clear, because no ASAP7
  // scan flop has one. The reset both asserts and releases two edges after
  // the pin, so the pin must stay low for at least four cycles.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= ~rst_pin_n;
    rst <= meta;
  end

endmodule
