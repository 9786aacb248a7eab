// Register port on reg_clk. It holds each access for the core's register
// block through a four-phase handshake over synchronizers and answers
// BRIDGE_STATUS itself. An access that a core reset interrupted comes back
// from the register block marked as aborted, and ends with 0xFFFF_FFFF and
// ABORTED once the bridge no longer sees the core in reset.
module etx_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xfer_req,
  output logic        xfer_write,
  output logic [13:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_abort,
  input  logic        core_reset_pending,
  output logic        core_reset_seen
);

  import etx_pkg::*;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_CORE = 2'd1;
  localparam logic [1:0] STATE_DONE = 2'd2;

  // Synchronizers
  logic ack_sync;
  logic core_in_reset;

  etx_sync #(.WIDTH(1)) u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  etx_sync #(.WIDTH(1)) u_reset_sync (
    .clk (reg_clk),
    .d   (core_reset_pending),
    .q   (core_in_reset)
  );

  // Handshake
  logic [1:0] state;
  logic       ack_q;
  logic       aborted;
  logic       local_access;

  assign local_access = (reg_addr[15:2] == REG_BRIDGE_STATUS);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state <= STATE_IDLE;
      ack_q <= 1'b0;
      xfer_req <= 1'b0;
      reg_rdata <= 32'd0;
      aborted <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= core_in_reset;
      case (state)
        STATE_IDLE: begin
          if (reg_req && local_access) begin
            if (reg_write) begin
              aborted <= aborted && !reg_wdata[0];
            end else begin
              reg_rdata <= {30'd0, core_in_reset, aborted};
            end
            ack_q <= 1'b1;
            state <= STATE_DONE;
          end else if (reg_req && !ack_sync && !core_in_reset) begin
            xfer_req <= 1'b1;
            xfer_write <= reg_write;
            xfer_addr <= reg_addr[15:2];
            xfer_wdata <= reg_wdata;
            state <= STATE_CORE;
          end
        end
        STATE_CORE: begin
          // The answer is taken only while the core is not seen in reset, so
          // that no acknowledge rises during a core reset. The register block
          // answers every request once it is out of reset.
          if (ack_sync && !core_in_reset) begin
            if (core_abort) begin
              reg_rdata <= ABORT_VALUE;
              aborted <= 1'b1;
            end else begin
              reg_rdata <= core_rdata;
            end
            ack_q <= 1'b1;
            state <= STATE_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            xfer_req <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign reg_ack = ack_q && !reg_rst;

endmodule
