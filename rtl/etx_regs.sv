// Register block on the core clock. It answers the bridge's held requests
// through a four-phase handshake, decodes the register map and reads the
// counters where they are kept. A request that was already high when a core
// reset began is answered after the reset as aborted and is not executed,
// and every core reset is reported to the bridge through a flag that stays
// set until the bridge has seen it.
module etx_regs #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   rst,
  output logic                   gate_enable,

  input  logic                   xfer_req,
  input  logic                   xfer_write,
  input  logic [13:0]            xfer_addr,
  input  logic [31:0]            xfer_wdata,
  output logic                   core_ack,
  output logic [31:0]            core_rdata,
  output logic                   core_abort,
  output logic                   core_reset_pending,
  input  logic                   core_reset_seen,

  input  logic [LANES-1:0]       lane_busy,
  input  logic                   fifo_empty,
  input  logic                   output_idle,
  input  logic [LANES-1:0][31:0] lane_bins,
  input  logic [LANES-1:0][31:0] lane_busy_cycles,
  input  logic [LANES-1:0][31:0] lane_nals,
  input  logic [LANES-1:0][31:0] lane_mbs,
  input  logic [31:0]            count_bad_lane,
  input  logic [31:0]            count_channel_switch,
  input  logic [31:0]            count_bad_start_code,
  input  logic [31:0]            count_slice_dropped,
  input  logic [31:0]            count_slice_data_error,
  input  logic [31:0]            count_pass_through,
  input  logic [5:0]             error_flags,
  input  logic [63:0]            flagged,
  input  logic                   event_arriving,

  output logic                   counter_clear,
  output logic [5:0]             error_clear
);

  import etx_pkg::*;

  // Synchronizers on the free clock
  logic request;
  logic reset_seen;

  etx_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (request)
  );

  etx_sync #(.WIDTH(1)) u_seen_sync (
    .clk (clk),
    .d   (core_reset_seen),
    .q   (reset_seen)
  );

  // Core reset report
  always_ff @(posedge clk) begin
    core_reset_pending <= rst || (core_reset_pending && !reset_seen);
  end

  // Revision field
  logic [7:0] revision;

  etx_revision #(.VALUE(REVISION)) u_revision (
    .revision (revision)
  );

  // Read mux
  logic [31:0] read_value;
  logic [13:0] lane_offset;

  assign lane_offset = xfer_addr - REG_LANE_BASE;

  always_comb begin
    read_value = 32'd0;
    case (xfer_addr)
      REG_ID: read_value = {ID_NAME, revision};
      REG_CONFIG: read_value = {16'(MAX_WIDTH_MBS), 8'(CHANNELS), 4'd0, 4'(LANES)};
      REG_STATUS: read_value = {22'd0, output_idle, fifo_empty, 8'(lane_busy)};
      REG_ERROR_FLAGS: read_value = {26'd0, error_flags};
      REG_FLAGGED_LO: read_value = flagged[31:0];
      REG_FLAGGED_HI: read_value = flagged[63:32];
      REG_CNT_BAD_LANE: read_value = count_bad_lane;
      REG_CNT_CHANNEL_SWITCH: read_value = count_channel_switch;
      REG_CNT_BAD_START_CODE: read_value = count_bad_start_code;
      REG_CNT_SLICE_DROPPED: read_value = count_slice_dropped;
      REG_CNT_SLICE_DATA_ERROR: read_value = count_slice_data_error;
      REG_CNT_PASS_THROUGH: read_value = count_pass_through;
      default: begin
      end
    endcase
    for (int l = 0; l < LANES; l++) begin
      if (lane_offset[13:3] == 11'(l)) begin
        case (lane_offset[2:0])
          3'd0: read_value = lane_bins[l];
          3'd1: read_value = lane_busy_cycles[l];
          3'd2: read_value = lane_nals[l];
          3'd3: read_value = lane_mbs[l];
          default: begin
          end
        endcase
      end
    end
  end

  // Handshake

  // armed also collects a low request during reset, so that a request
  // raised in the reset runs normally while one held across the start of the
  // reset does not. It sits on the free clock to see the first reset cycle,
  // and only a gated edge that answers clears it.
  logic armed;
  logic in_reset;
  logic answer;
  logic execute;
  logic clear_start;
  logic clear_second;

  assign answer = request && !core_ack;
  assign execute = answer && armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_reset <= 1'b1;
      armed <= !request || (in_reset && armed);
    end else begin
      in_reset <= 1'b0;
      if (!request) begin
        armed <= 1'b1;
      end else if (answer && gate_enable) begin
        armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      core_ack <= 1'b0;
      core_abort <= 1'b0;
      clear_start <= 1'b0;
      clear_second <= 1'b0;
      counter_clear <= 1'b0;
      error_clear <= 6'd0;
    end else begin
      clear_start <= 1'b0;
      error_clear <= 6'd0;
      if (answer) begin
        core_ack <= 1'b1;
        core_abort <= !armed;
        if (execute && xfer_write && xfer_addr == REG_CONTROL) begin
          clear_start <= xfer_wdata[0];
        end
        if (execute && xfer_write && xfer_addr == REG_ERROR_FLAGS) begin
          error_clear <= xfer_wdata[5:0];
        end
      end else if (!request && core_ack) begin
        core_ack <= 1'b0;
      end
      clear_second <= clear_start;
      counter_clear <= clear_start || clear_second;
    end
  end

  // No reset on the read data: it only loads while the acknowledge is low,
  // so the value that the bridge samples never changes under it.
  always_ff @(posedge gated_clk) begin
    if (execute && !xfer_write) begin
      core_rdata <= read_value;
    end
  end

  // Clock gate enable
  always_ff @(posedge clk) begin
    gate_enable <= rst
                || request
                || core_ack
                || clear_start
                || counter_clear
                || (error_clear != 6'd0)
                || event_arriving;
  end

  // The gate is open only in the cycle after reset, an access, an arriving
  // event or a pending clear (specification, section "Clock gating and
  // power"), as the enable above computes it one cycle ahead.
  regs_gate_idle: assert property (@(posedge clk)
    (rst !== 1'b0) || ($past(rst) !== 1'b0) || !gate_enable
    || $past(request || core_ack || clear_start || counter_clear || (error_clear != 6'd0) || event_arriving))
    else $error("register block clock gate open with no access, event or clear");

endmodule
