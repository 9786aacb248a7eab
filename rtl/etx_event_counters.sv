// Lane event and link error counting beside the register block
module etx_event_counters #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst,
  input  logic                  counter_clear,

  input  logic [LANES-1:0]      evt_slice_dropped,
  input  logic [LANES-1:0]      evt_slice_error,
  input  logic [LANES-1:0]      evt_pass_through,
  input  logic [LANES-1:0]      evt_out_of_scope,
  input  logic [LANES-1:0][5:0] evt_channel,
  input  logic                  error_bad_lane,
  input  logic                  error_channel_switch,
  input  logic                  error_bad_start_code,
  input  logic [5:0]            error_clear,

  output logic                  event_arriving,
  output logic [31:0]           count_slice_dropped,
  output logic [31:0]           count_slice_data_error,
  output logic [31:0]           count_pass_through,
  output logic [5:0]            error_flags,
  output logic [63:0]           flagged
);

  import etx_pkg::*;

  // Capture on the free clock

  // Events are single-cycle pulses, so they are caught here on the ungated
  // clock and counted one cycle later, when the gate has opened for them.
  logic [LANES-1:0]      dropped_q;
  logic [LANES-1:0]      slice_error_q;
  logic [LANES-1:0]      pass_through_q;
  logic [LANES-1:0]      out_of_scope_q;
  logic [LANES-1:0][5:0] channel_q;
  logic [2:0]            link_error_q;

  assign event_arriving = (evt_slice_dropped != '0)
                       || (evt_slice_error != '0)
                       || (evt_pass_through != '0)
                       || (evt_out_of_scope != '0)
                       || error_bad_lane
                       || error_channel_switch
                       || error_bad_start_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_q <= '0;
      slice_error_q <= '0;
      pass_through_q <= '0;
      out_of_scope_q <= '0;
      link_error_q <= 3'd0;
    end else begin
      dropped_q <= evt_slice_dropped;
      slice_error_q <= evt_slice_error;
      pass_through_q <= evt_pass_through;
      out_of_scope_q <= evt_out_of_scope;
      channel_q <= evt_channel;
      link_error_q <= {error_bad_start_code, error_channel_switch, error_bad_lane};
    end
  end

  // Counters
  logic [2:0] dropped_sum;
  logic [2:0] slice_error_sum;
  logic [2:0] pass_through_sum;

  always_comb begin
    dropped_sum = 3'd0;
    slice_error_sum = 3'd0;
    pass_through_sum = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      dropped_sum = dropped_sum + 3'(dropped_q[l]);
      slice_error_sum = slice_error_sum + 3'(slice_error_q[l]);
      pass_through_sum = pass_through_sum + 3'(pass_through_q[l]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || counter_clear) begin
      count_slice_dropped <= 32'd0;
      count_slice_data_error <= 32'd0;
      count_pass_through <= 32'd0;
    end else begin
      count_slice_dropped <= count_slice_dropped + 32'(dropped_sum);
      count_slice_data_error <= count_slice_data_error + 32'(slice_error_sum);
      count_pass_through <= count_pass_through + 32'(pass_through_sum);
    end
  end

  // Error flags and flagged channels

  // A flag raised in the same cycle as its write-one-to-clear stays set.
  logic [5:0]  raised;
  logic [63:0] newly_flagged;

  always_comb begin
    raised = 6'd0;
    raised[ERR_BAD_LANE] = link_error_q[0];
    raised[ERR_CHANNEL_SWITCH] = link_error_q[1];
    raised[ERR_BAD_START_CODE] = link_error_q[2];
    raised[ERR_SLICE_DROPPED] = (dropped_q != '0);
    raised[ERR_SLICE_DATA_ERROR] = (slice_error_q != '0);
    raised[ERR_OUT_OF_SCOPE] = (out_of_scope_q != '0);
    newly_flagged = 64'd0;
    for (int l = 0; l < LANES; l++) begin
      if (out_of_scope_q[l]) begin
        newly_flagged[channel_q[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      error_flags <= 6'd0;
      flagged <= 64'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | raised;
      flagged <= flagged | newly_flagged;
    end
  end

endmodule
