// One transcode lane: parser, neighbor unit, binarizer with its coefficient
// store, and arithmetic coder, each on its own clock gate behind the lane
// gate.
//
// Every gate enable is a flop on the ungated clock, set one cycle ahead from
// the units' clock requests, and held open in reset and while the counters
// are cleared. A unit whose gate is closed keeps its ready outputs low, so a
// request that arrives while it sleeps waits one cycle for the gate.
module etx_lane
  import etx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         counter_clear,

  // Input FIFO
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [3:0]   in_bytes,
  input  logic [5:0]   in_channel,
  input  logic [7:0]   in_ticket,

  // Turn and parameter word
  output logic         hdr_req,
  output logic [5:0]   hdr_channel,
  output logic [7:0]   hdr_ticket,
  input  logic         hdr_grant,
  input  logic         prm_rvalid,
  input  logic [255:0] prm_rdata,
  output logic         prm_wreq,
  output logic [255:0] prm_wdata,
  input  logic         prm_wack,
  output logic         hdr_release,

  // Lane output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [3:0]   out_bytes,
  output logic [5:0]   out_channel,
  output logic [7:0]   out_ticket,
  output logic         out_send,

  // Counters and events
  output logic [31:0]  bin_count,
  output logic [31:0]  busy_count,
  output logic [31:0]  nal_count,
  output logic [31:0]  mb_count,
  output logic         evt_slice_dropped,
  output logic         evt_slice_error,
  output logic         evt_pass_through,
  output logic         evt_out_of_scope,
  output logic [5:0]   evt_channel,
  output logic         lane_busy
);

  // Clock requests and gate enables
  logic parser_needed;
  logic parser_busy;
  logic coef_flush;
  logic neighbor_needed;
  logic binarizer_needed;
  logic store_needed;
  logic coder_needed;
  logic force_open;
  logic parser_enable;
  logic neighbor_enable;
  logic binarizer_enable;
  logic coder_enable;
  logic lane_enable;

  assign force_open = rst || counter_clear;

  always_ff @(posedge clk) begin
    parser_enable <= force_open || parser_needed;
    neighbor_enable <= force_open || parser_busy || neighbor_needed;
    binarizer_enable <= force_open || binarizer_needed || store_needed || coef_flush;
    coder_enable <= force_open || coder_needed;
    lane_enable <= force_open || parser_needed || parser_busy || neighbor_needed
                || binarizer_needed || store_needed || coder_needed;
  end

  always_ff @(posedge clk) begin
    if (rst)
      lane_busy <= 1'b0;
    else
      lane_busy <= parser_needed || parser_busy || neighbor_needed || binarizer_needed
                || store_needed || coder_needed;
  end

  // Clock gates
  logic lane_clk;
  logic parser_clk;
  logic neighbor_clk;
  logic binarizer_clk;
  logic coder_clk;

  etx_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  etx_clock_gate u_parser_gate (
    .clk       (lane_clk),
    .enable    (parser_enable),
    .scan_en   (scan_en),
    .gated_clk (parser_clk)
  );

  etx_clock_gate u_neighbor_gate (
    .clk       (lane_clk),
    .enable    (neighbor_enable),
    .scan_en   (scan_en),
    .gated_clk (neighbor_clk)
  );

  etx_clock_gate u_binarizer_gate (
    .clk       (lane_clk),
    .enable    (binarizer_enable),
    .scan_en   (scan_en),
    .gated_clk (binarizer_clk)
  );

  etx_clock_gate u_coder_gate (
    .clk       (lane_clk),
    .enable    (coder_enable),
    .scan_en   (scan_en),
    .gated_clk (coder_clk)
  );

  // Parser to neighbor unit
  logic        nb_setup;
  logic [19:0] nb_first_mb;
  logic [7:0]  nb_width_minus1;
  logic        nb_slice_end;
  logic        nb_ready;
  logic        mb_start;
  logic        nb_mb_end;
  logic        nb_set_skip;
  logic        nb_set_type;
  logic [3:0]  nb_type_bits;
  logic        nb_set_transform;
  logic        nb_transform_value;
  logic        nb_set_cbp;
  logic [5:0]  nb_cbp_value;
  logic        nb_set_chroma;
  logic        nb_chroma_nonzero;
  logic        nb_set_qp;
  logic        nb_qp_nonzero;
  logic        nb_set_ref;
  logic        nb_ref_positive;
  logic        nb_set_mvd;
  logic        nb_mvd_component;
  logic [6:0]  nb_mvd_magnitude;
  logic        nb_set_total;
  logic [4:0]  nb_total_value;
  logic [4:0]  nb_block;
  logic [1:0]  nb_part_x;
  logic [1:0]  nb_part_y;
  logic [1:0]  nb_part_width;
  logic [1:0]  nb_part_height;
  logic [4:0]  nb_nc;
  logic [1:0]  ctx_skip;
  logic [1:0]  ctx_mb_type;
  logic [1:0]  ctx_transform;
  logic [7:0]  ctx_cbp;
  logic [1:0]  ctx_chroma;
  logic        ctx_qp;
  logic [1:0]  ctx_ref;
  logic [1:0]  ctx_mvd_x;
  logic [1:0]  ctx_mvd_y;
  logic [1:0]  ctx_coded;
  logic        above_valid;
  logic        line_ram_enable;

  // Parser to binarizer and coefficient store
  logic        elem_valid;
  logic        elem_ready;
  logic [4:0]  elem_kind;
  logic [31:0] elem_value;
  logic [7:0]  elem_aux;
  logic        cw_valid;
  logic        cw_ready;
  logic        cw_close;
  logic        cw_8x8;
  logic [1:0]  cw_part;
  logic        cw_level_valid;
  logic [3:0]  cw_rank;
  logic [15:0] cw_level;
  logic [15:0] cw_mask;

  etx_cavlc_parser u_parser (
    .clk                (parser_clk),
    .rst                (rst),
    .clock_on           (parser_enable),
    .clock_needed       (parser_needed),
    .busy               (parser_busy),
    .coef_flush         (coef_flush),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_first           (in_first),
    .in_last            (in_last),
    .in_bytes           (in_bytes),
    .in_channel         (in_channel),
    .in_ticket          (in_ticket),
    .hdr_req            (hdr_req),
    .hdr_channel        (hdr_channel),
    .hdr_ticket         (hdr_ticket),
    .hdr_grant          (hdr_grant),
    .prm_rvalid         (prm_rvalid),
    .prm_rdata          (prm_rdata),
    .prm_wreq           (prm_wreq),
    .prm_wdata          (prm_wdata),
    .prm_wack           (prm_wack),
    .hdr_release        (hdr_release),
    .elem_valid         (elem_valid),
    .elem_ready         (elem_ready),
    .elem_kind          (elem_kind),
    .elem_value         (elem_value),
    .elem_aux           (elem_aux),
    .cw_valid           (cw_valid),
    .cw_ready           (cw_ready),
    .cw_close           (cw_close),
    .cw_8x8             (cw_8x8),
    .cw_part            (cw_part),
    .cw_level_valid     (cw_level_valid),
    .cw_rank            (cw_rank),
    .cw_level           (cw_level),
    .cw_mask            (cw_mask),
    .evt_slice_dropped  (evt_slice_dropped),
    .evt_slice_error    (evt_slice_error),
    .evt_pass_through   (evt_pass_through),
    .evt_out_of_scope   (evt_out_of_scope),
    .evt_channel        (evt_channel),
    .nb_setup           (nb_setup),
    .nb_first_mb        (nb_first_mb),
    .nb_width_minus1    (nb_width_minus1),
    .nb_slice_end       (nb_slice_end),
    .nb_ready           (nb_ready),
    .mb_start           (mb_start),
    .nb_mb_end          (nb_mb_end),
    .nb_set_skip        (nb_set_skip),
    .nb_set_type        (nb_set_type),
    .nb_type_bits       (nb_type_bits),
    .nb_set_transform   (nb_set_transform),
    .nb_transform_value (nb_transform_value),
    .nb_set_cbp         (nb_set_cbp),
    .nb_cbp_value       (nb_cbp_value),
    .nb_set_chroma      (nb_set_chroma),
    .nb_chroma_nonzero  (nb_chroma_nonzero),
    .nb_set_qp          (nb_set_qp),
    .nb_qp_nonzero      (nb_qp_nonzero),
    .nb_set_ref         (nb_set_ref),
    .nb_ref_positive    (nb_ref_positive),
    .nb_set_mvd         (nb_set_mvd),
    .nb_mvd_component   (nb_mvd_component),
    .nb_mvd_magnitude   (nb_mvd_magnitude),
    .nb_set_total       (nb_set_total),
    .nb_total_value     (nb_total_value),
    .nb_block           (nb_block),
    .nb_part_x          (nb_part_x),
    .nb_part_y          (nb_part_y),
    .nb_part_width      (nb_part_width),
    .nb_part_height     (nb_part_height),
    .nb_nc              (nb_nc),
    .ctx_skip           (ctx_skip),
    .ctx_mb_type        (ctx_mb_type),
    .ctx_transform      (ctx_transform),
    .ctx_cbp            (ctx_cbp),
    .ctx_chroma         (ctx_chroma),
    .ctx_qp             (ctx_qp),
    .ctx_ref            (ctx_ref),
    .ctx_mvd_x          (ctx_mvd_x),
    .ctx_mvd_y          (ctx_mvd_y),
    .ctx_coded          (ctx_coded)
  );

  etx_neighbor u_neighbor (
    .clk             (neighbor_clk),
    .rst             (rst),
    .clock_needed    (neighbor_needed),
    .line_ram_enable (line_ram_enable),
    .slice_setup     (nb_setup),
    .first_mb        (nb_first_mb),
    .width_minus1    (nb_width_minus1),
    .slice_end       (nb_slice_end),
    .ready           (nb_ready),
    .mb_end          (nb_mb_end),
    .set_skip        (nb_set_skip),
    .set_type        (nb_set_type),
    .type_bits       (nb_type_bits),
    .set_transform   (nb_set_transform),
    .transform_value (nb_transform_value),
    .set_cbp         (nb_set_cbp),
    .cbp_value       (nb_cbp_value),
    .set_chroma      (nb_set_chroma),
    .chroma_nonzero  (nb_chroma_nonzero),
    .set_qp          (nb_set_qp),
    .qp_nonzero      (nb_qp_nonzero),
    .set_ref         (nb_set_ref),
    .ref_positive    (nb_ref_positive),
    .set_mvd         (nb_set_mvd),
    .mvd_component   (nb_mvd_component),
    .mvd_magnitude   (nb_mvd_magnitude),
    .set_total       (nb_set_total),
    .total_value     (nb_total_value),
    .block           (nb_block),
    .part_x          (nb_part_x),
    .part_y          (nb_part_y),
    .part_width      (nb_part_width),
    .part_height     (nb_part_height),
    .nc              (nb_nc),
    .ctx_skip        (ctx_skip),
    .ctx_mb_type     (ctx_mb_type),
    .ctx_transform   (ctx_transform),
    .ctx_cbp         (ctx_cbp),
    .ctx_chroma      (ctx_chroma),
    .ctx_qp          (ctx_qp),
    .ctx_ref         (ctx_ref),
    .ctx_mvd_x       (ctx_mvd_x),
    .ctx_mvd_y       (ctx_mvd_y),
    .ctx_coded       (ctx_coded),
    .above_valid     (above_valid)
  );

  // Coefficient store to binarizer
  logic        block_ready;
  logic [63:0] block_bitmap;
  logic        read_enable;
  logic [5:0]  read_pos;
  logic [15:0] read_level;
  logic        release_block;

  // The parser clears the store after a slice that ended in a fault
  logic store_rst;

  assign store_rst = rst || coef_flush;

  etx_coef_store u_coef_store (
    .clk           (binarizer_clk),
    .rst           (store_rst),
    .clock_on      (binarizer_enable),
    .clock_needed  (store_needed),
    .cw_valid      (cw_valid),
    .cw_ready      (cw_ready),
    .cw_close      (cw_close),
    .cw_8x8        (cw_8x8),
    .cw_part       (cw_part),
    .cw_level_valid (cw_level_valid),
    .cw_rank       (cw_rank),
    .cw_level      (cw_level),
    .cw_mask       (cw_mask),
    .block_ready   (block_ready),
    .block_bitmap  (block_bitmap),
    .read_enable   (read_enable),
    .read_pos      (read_pos),
    .read_level    (read_level),
    .release_block (release_block)
  );

  // Binarizer to coder
  logic        bin_valid;
  logic        bin_ready;
  logic [2:0]  bin_kind;
  logic [1:0]  bin_mode;
  logic [8:0]  bin_ctx;
  logic        bin_value;
  logic [15:0] bin_data;

  etx_binarizer u_binarizer (
    .clk           (binarizer_clk),
    .rst           (rst),
    .clock_on      (binarizer_enable),
    .clock_needed  (binarizer_needed),
    .elem_valid    (elem_valid),
    .elem_ready    (elem_ready),
    .elem_kind     (elem_kind),
    .elem_value    (elem_value),
    .elem_aux      (elem_aux),
    .block_ready   (block_ready),
    .block_bitmap  (block_bitmap),
    .read_enable   (read_enable),
    .read_pos      (read_pos),
    .read_level    (read_level),
    .release_block (release_block),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_kind      (bin_kind),
    .bin_mode      (bin_mode),
    .bin_ctx       (bin_ctx),
    .bin_value     (bin_value),
    .bin_data      (bin_data),
    .counter_clear (counter_clear),
    .mb_count      (mb_count)
  );

  etx_arith_coder u_coder (
    .clk           (coder_clk),
    .rst           (rst),
    .clock_on      (coder_enable),
    .clock_needed  (coder_needed),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_kind      (bin_kind),
    .bin_mode      (bin_mode),
    .bin_ctx       (bin_ctx),
    .bin_value     (bin_value),
    .bin_data      (bin_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_bytes     (out_bytes),
    .out_channel   (out_channel),
    .out_ticket    (out_ticket),
    .out_send      (out_send),
    .counter_clear (counter_clear),
    .bin_count     (bin_count),
    .busy_count    (busy_count),
    .nal_count     (nal_count)
  );

  // The above record reaches context selection within five cycles of a
  // macroblock start, and the line SRAM rests while the lane is idle. The
  // wait counter feeds only the assertion, so synthesis drops it.
  logic [2:0] above_wait;

  always_ff @(posedge clk) begin
    if (rst || above_valid)
      above_wait <= 3'd0;
    else if ((mb_start || above_wait != 3'd0) && above_wait != 3'd7)
      above_wait <= above_wait + 3'd1;
  end

  // Both checks are plain expressions that wait for rst to be a known 0,
  // so that a four-state run stays quiet before the reset synchronizer has
  // filled and synthesis front ends without SVA support still read them.
  above_record_in_time: assert property (@(posedge clk)
    (rst !== 1'b0) || (above_wait <= 3'd5))
    else $error("lane %0d: above record later than five cycles after a macroblock start", LANE);

  line_ram_idle: assert property (@(posedge clk)
    (rst !== 1'b0) || lane_busy || !line_ram_enable)
    else $error("lane %0d: line SRAM enabled while the lane is idle", LANE);

  // Clock gates (specification, section "Clock gating and power"): the
  // lane gate and each unit gate are open only while the lane is busy, or
  // in the cycle after a reset or counter-clear cycle, which hold them
  // open. Each enable is registered from the same cycle's clock requests as
  // lane_busy, so no later cycle is allowed.
  lane_gate_idle: assert property (@(posedge clk)
    (rst !== 1'b0) || ($past(rst) !== 1'b0) || $past(counter_clear) || lane_busy || !lane_enable)
    else $error("lane %0d: lane clock gate open while the lane is idle", LANE);

  parser_gate_idle: assert property (@(posedge clk)
    (rst !== 1'b0) || ($past(rst) !== 1'b0) || $past(counter_clear) || lane_busy || !parser_enable)
    else $error("lane %0d: parser clock gate open while the lane is idle", LANE);

  neighbor_gate_idle: assert property (@(posedge clk)
    (rst !== 1'b0) || ($past(rst) !== 1'b0) || $past(counter_clear) || lane_busy || !neighbor_enable)
    else $error("lane %0d: neighbor unit clock gate open while the lane is idle", LANE);

  binarizer_gate_idle: assert property (@(posedge clk)
    (rst !== 1'b0) || ($past(rst) !== 1'b0) || $past(counter_clear) || lane_busy || !binarizer_enable)
    else $error("lane %0d: binarizer clock gate open while the lane is idle", LANE);

  coder_gate_idle: assert property (@(posedge clk)
    (rst !== 1'b0) || ($past(rst) !== 1'b0) || $past(counter_clear) || lane_busy || !coder_enable)
    else $error("lane %0d: coder clock gate open while the lane is idle", LANE);

endmodule
