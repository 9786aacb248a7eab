// Small output queue of the parser, registered entries and count
module etx_parser_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    pop;

  assign out_valid = count != '0;
  assign out_data = entry[read_pointer];
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push)
        write_pointer <= write_pointer + 1'b1;
      count <= count + push - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

  // Checks, held off until rst is known
  push_into_full: assert property (@(posedge clk)
    (rst !== 1'b0) || !(push && !pop && count == DEPTH))
    else $error("parser queue: push into a full queue");

endmodule
