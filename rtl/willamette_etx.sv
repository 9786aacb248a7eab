// CAVLC to CABAC transcoder top level
module willamette_etx #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_clk,
  input  logic              reg_rst_n,

  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,
  input  logic [63:0]       s_axis_tdata,
  input  logic [7:0]        s_axis_tkeep,
  input  logic              s_axis_tlast,
  input  logic [5:0]        s_axis_tid,
  input  logic [1:0]        s_axis_tdest,
  output logic [LANES-1:0]  s_axis_lane_ready,

  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic [63:0]       m_axis_tdata,
  output logic [7:0]        m_axis_tkeep,
  output logic              m_axis_tlast,
  output logic [5:0]        m_axis_tid,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  // Resets
  logic rst;
  logic reg_rst;

  etx_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst       (rst)
  );

  etx_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .rst       (reg_rst)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Clock gates
  logic fifo_enable;
  logic fifo_clk;
  logic rewriter_enable;
  logic rewriter_clk;
  logic regs_enable;
  logic regs_clk;

  etx_clock_gate u_fifo_gate (
    .clk       (clk),
    .enable    (fifo_enable),
    .scan_en   (scan_en),
    .gated_clk (fifo_clk)
  );

  etx_clock_gate u_rewriter_gate (
    .clk       (clk),
    .enable    (rewriter_enable),
    .scan_en   (scan_en),
    .gated_clk (rewriter_clk)
  );

  etx_clock_gate u_regs_gate (
    .clk       (clk),
    .enable    (regs_enable),
    .scan_en   (scan_en),
    .gated_clk (regs_clk)
  );

  // Dispatcher
  logic                  counter_clear;
  logic                  push_valid;
  logic                  push_ready;
  logic [1:0]            push_lane;
  logic [1:0]            push_words;
  logic [63:0]           push_data0;
  logic [63:0]           push_data1;
  logic                  push_first;
  logic [5:0]            push_channel;
  logic [7:0]            push_ticket;
  logic                  push_close;
  logic [3:0]            push_close_bytes;
  logic [LANES-1:0][7:0] space_words;
  logic [LANES-1:0][5:0] space_nals;
  logic                  dispatcher_busy;
  logic                  error_bad_lane;
  logic                  error_channel_switch;
  logic                  error_bad_start_code;
  logic [31:0]           count_bad_lane;
  logic [31:0]           count_channel_switch;
  logic [31:0]           count_bad_start_code;

  etx_dispatcher #(.LANES(LANES)) u_dispatcher (
    .clk                  (clk),
    .rst                  (rst),
    .counter_clear        (counter_clear),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tkeep         (s_axis_tkeep),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tid           (s_axis_tid),
    .s_axis_tdest         (s_axis_tdest),
    .s_axis_lane_ready    (s_axis_lane_ready),
    .push_valid           (push_valid),
    .push_ready           (push_ready),
    .push_lane            (push_lane),
    .push_words           (push_words),
    .push_data0           (push_data0),
    .push_data1           (push_data1),
    .push_first           (push_first),
    .push_channel         (push_channel),
    .push_ticket          (push_ticket),
    .push_close           (push_close),
    .push_close_bytes     (push_close_bytes),
    .space_words          (space_words),
    .space_nals           (space_nals),
    .busy                 (dispatcher_busy),
    .error_bad_lane       (error_bad_lane),
    .error_channel_switch (error_channel_switch),
    .error_bad_start_code (error_bad_start_code),
    .count_bad_lane       (count_bad_lane),
    .count_channel_switch (count_channel_switch),
    .count_bad_start_code (count_bad_start_code)
  );

  // Input FIFO
  logic [LANES-1:0]       in_valid;
  logic [LANES-1:0]       in_ready;
  logic [LANES-1:0][63:0] in_data;
  logic [LANES-1:0]       in_first;
  logic [LANES-1:0]       in_last;
  logic [LANES-1:0][3:0]  in_bytes;
  logic [LANES-1:0][5:0]  in_channel;
  logic [LANES-1:0][7:0]  in_ticket;
  logic                   fifo_empty;
  logic                   fifo_ram_enable;

  etx_in_fifo #(.LANES(LANES)) u_in_fifo (
    .clk              (clk),
    .gated_clk        (fifo_clk),
    .rst              (rst),
    .gate_enable      (fifo_enable),
    .dispatcher_busy  (dispatcher_busy),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_lane        (push_lane),
    .push_words       (push_words),
    .push_data0       (push_data0),
    .push_data1       (push_data1),
    .push_first       (push_first),
    .push_channel     (push_channel),
    .push_ticket      (push_ticket),
    .push_close       (push_close),
    .push_close_bytes (push_close_bytes),
    .space_words      (space_words),
    .space_nals       (space_nals),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_bytes         (in_bytes),
    .in_channel       (in_channel),
    .in_ticket        (in_ticket),
    .empty            (fifo_empty),
    .ram_enable       (fifo_ram_enable)
  );

  // Lanes
  logic [LANES-1:0]        hdr_req;
  logic [LANES-1:0][5:0]   hdr_channel;
  logic [LANES-1:0][7:0]   hdr_ticket;
  logic [LANES-1:0]        hdr_grant;
  logic [LANES-1:0]        hdr_release;
  logic [LANES-1:0]        prm_rvalid;
  logic [255:0]            prm_rdata;
  logic [LANES-1:0]        prm_wreq;
  logic [LANES-1:0][255:0] prm_wdata;
  logic [LANES-1:0]        prm_wack;
  logic [LANES-1:0]        out_valid;
  logic [LANES-1:0]        out_ready;
  logic [LANES-1:0][63:0]  out_data;
  logic [LANES-1:0]        out_first;
  logic [LANES-1:0]        out_last;
  logic [LANES-1:0][3:0]   out_bytes;
  logic [LANES-1:0][5:0]   out_channel;
  logic [LANES-1:0][7:0]   out_ticket;
  logic [LANES-1:0]        out_send;
  logic [LANES-1:0][31:0]  lane_bins;
  logic [LANES-1:0][31:0]  lane_busy_cycles;
  logic [LANES-1:0][31:0]  lane_nals;
  logic [LANES-1:0][31:0]  lane_mbs;
  logic [LANES-1:0]        evt_slice_dropped;
  logic [LANES-1:0]        evt_slice_error;
  logic [LANES-1:0]        evt_pass_through;
  logic [LANES-1:0]        evt_out_of_scope;
  logic [LANES-1:0][5:0]   evt_channel;
  logic [LANES-1:0]        lane_busy;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    etx_lane #(.LANE(i)) u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .counter_clear     (counter_clear),
      .in_valid          (in_valid[i]),
      .in_ready          (in_ready[i]),
      .in_data           (in_data[i]),
      .in_first          (in_first[i]),
      .in_last           (in_last[i]),
      .in_bytes          (in_bytes[i]),
      .in_channel        (in_channel[i]),
      .in_ticket         (in_ticket[i]),
      .hdr_req           (hdr_req[i]),
      .hdr_channel       (hdr_channel[i]),
      .hdr_ticket        (hdr_ticket[i]),
      .hdr_grant         (hdr_grant[i]),
      .hdr_release       (hdr_release[i]),
      .prm_rvalid        (prm_rvalid[i]),
      .prm_rdata         (prm_rdata),
      .prm_wreq          (prm_wreq[i]),
      .prm_wdata         (prm_wdata[i]),
      .prm_wack          (prm_wack[i]),
      .out_valid         (out_valid[i]),
      .out_ready         (out_ready[i]),
      .out_data          (out_data[i]),
      .out_first         (out_first[i]),
      .out_last          (out_last[i]),
      .out_bytes         (out_bytes[i]),
      .out_channel       (out_channel[i]),
      .out_ticket        (out_ticket[i]),
      .out_send          (out_send[i]),
      .bin_count         (lane_bins[i]),
      .busy_count        (lane_busy_cycles[i]),
      .nal_count         (lane_nals[i]),
      .mb_count          (lane_mbs[i]),
      .evt_slice_dropped (evt_slice_dropped[i]),
      .evt_slice_error   (evt_slice_error[i]),
      .evt_pass_through  (evt_pass_through[i]),
      .evt_out_of_scope  (evt_out_of_scope[i]),
      .evt_channel       (evt_channel[i]),
      .lane_busy         (lane_busy[i])
    );
  end

  // Rewriter
  logic output_idle;
  logic param_ram_enable;

  etx_rewriter #(.LANES(LANES)) u_rewriter (
    .clk           (clk),
    .gated_clk     (rewriter_clk),
    .rst           (rst),
    .gate_enable   (rewriter_enable),
    .hdr_req       (hdr_req),
    .hdr_channel   (hdr_channel),
    .hdr_ticket    (hdr_ticket),
    .hdr_grant     (hdr_grant),
    .hdr_release   (hdr_release),
    .prm_rvalid    (prm_rvalid),
    .prm_rdata     (prm_rdata),
    .prm_wreq      (prm_wreq),
    .prm_wdata     (prm_wdata),
    .prm_wack      (prm_wack),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_bytes     (out_bytes),
    .out_channel   (out_channel),
    .out_ticket    (out_ticket),
    .out_send      (out_send),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .output_idle   (output_idle),
    .ram_enable    (param_ram_enable)
  );

  // Event counters and registers
  logic                  event_arriving;
  logic [31:0]           count_slice_dropped;
  logic [31:0]           count_slice_data_error;
  logic [31:0]           count_pass_through;
  logic [5:0]            error_flags;
  logic [5:0]            error_clear;
  logic [63:0]           flagged;

  etx_event_counters #(.LANES(LANES)) u_event_counters (
    .clk                    (clk),
    .gated_clk              (regs_clk),
    .rst                    (rst),
    .counter_clear          (counter_clear),
    .evt_slice_dropped      (evt_slice_dropped),
    .evt_slice_error        (evt_slice_error),
    .evt_pass_through       (evt_pass_through),
    .evt_out_of_scope       (evt_out_of_scope),
    .evt_channel            (evt_channel),
    .error_bad_lane         (error_bad_lane),
    .error_channel_switch   (error_channel_switch),
    .error_bad_start_code   (error_bad_start_code),
    .error_clear            (error_clear),
    .event_arriving         (event_arriving),
    .count_slice_dropped    (count_slice_dropped),
    .count_slice_data_error (count_slice_data_error),
    .count_pass_through     (count_pass_through),
    .error_flags            (error_flags),
    .flagged                (flagged)
  );

  logic        xfer_req;
  logic        xfer_write;
  logic [13:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_abort;
  logic        core_reset_pending;
  logic        core_reset_seen;

  etx_regs #(.LANES(LANES)) u_regs (
    .clk                    (clk),
    .gated_clk              (regs_clk),
    .rst                    (rst),
    .gate_enable            (regs_enable),
    .xfer_req               (xfer_req),
    .xfer_write             (xfer_write),
    .xfer_addr              (xfer_addr),
    .xfer_wdata             (xfer_wdata),
    .core_ack               (core_ack),
    .core_rdata             (core_rdata),
    .core_abort             (core_abort),
    .core_reset_pending     (core_reset_pending),
    .core_reset_seen        (core_reset_seen),
    .lane_busy              (lane_busy),
    .fifo_empty             (fifo_empty),
    .output_idle            (output_idle),
    .lane_bins              (lane_bins),
    .lane_busy_cycles       (lane_busy_cycles),
    .lane_nals              (lane_nals),
    .lane_mbs               (lane_mbs),
    .count_bad_lane         (count_bad_lane),
    .count_channel_switch   (count_channel_switch),
    .count_bad_start_code   (count_bad_start_code),
    .count_slice_dropped    (count_slice_dropped),
    .count_slice_data_error (count_slice_data_error),
    .count_pass_through     (count_pass_through),
    .error_flags            (error_flags),
    .flagged                (flagged),
    .event_arriving         (event_arriving),
    .counter_clear          (counter_clear),
    .error_clear            (error_clear)
  );

  etx_reg_bridge u_reg_bridge (
    .reg_clk            (reg_clk),
    .reg_rst            (reg_rst),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .xfer_req           (xfer_req),
    .xfer_write         (xfer_write),
    .xfer_addr          (xfer_addr),
    .xfer_wdata         (xfer_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .core_abort         (core_abort),
    .core_reset_pending (core_reset_pending),
    .core_reset_seen    (core_reset_seen)
  );

  // Assertions

  // Each check is a plain expression that waits for rst to be a known 0, so
  // that a four-state run stays quiet before the reset synchronizer has
  // filled and synthesis front ends without SVA support still read it.

  // The input FIFO macro stays disabled while the link and every lane are
  // idle and nothing is waiting in the FIFO.
  fifo_quiet_when_idle: assert property (@(posedge clk)
    (rst !== 1'b0) || !(!s_axis_tvalid && !dispatcher_busy && (lane_busy == '0) && fifo_empty) || !fifo_ram_enable);

  // Output beats hold still while the sink stalls them
  output_stable: assert property (@(posedge clk)
    (rst !== 1'b0) || ($past(rst) !== 1'b0) || !($past(m_axis_tvalid) && !$past(m_axis_tready))
    || (m_axis_tvalid
        && (m_axis_tdata === $past(m_axis_tdata))
        && (m_axis_tkeep === $past(m_axis_tkeep))
        && (m_axis_tlast === $past(m_axis_tlast))
        && (m_axis_tid === $past(m_axis_tid))));

  // The parameter memory is only touched for a lane that holds a NAL
  parameter_memory_in_use: assert property (@(posedge clk)
    (rst !== 1'b0) || !param_ram_enable || (lane_busy != '0));

  // Clock gates (specification, section "Clock gating and power"): the
  // FIFO's gate is open only in the cycle after reset or after a cycle in
  // which a beat was offered, the link stage was busy, the FIFO held data or
  // a lane was busy; the rewriter's only while a lane is busy or the output
  // is not idle, in that cycle or the one before.
  fifo_gate_idle: assert property (@(posedge clk)
    (rst !== 1'b0) || ($past(rst) !== 1'b0) || !fifo_enable
    || $past(s_axis_tvalid || dispatcher_busy || !fifo_empty || (lane_busy != '0)) || (lane_busy != '0))
    else $error("FIFO clock gate open while the link, the FIFO and every lane are idle");

  rewriter_gate_idle: assert property (@(posedge clk)
    (rst !== 1'b0) || ($past(rst) !== 1'b0) || !rewriter_enable
    || $past((lane_busy != '0) || !output_idle) || (lane_busy != '0) || !output_idle)
    else $error("rewriter clock gate open while every lane and the output are idle");

endmodule
