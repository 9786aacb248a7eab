// Shared back end of the lanes. It keeps each channel's two ticket counters,
// hands out header turns in ticket order and serves the turn holder's
// parameter word from the 64x256 macro. On the output side each lane has a
// framer that restores start code and emulation prevention, and a
// round-robin arbiter moves beats of those NALs whose turn it is to send
// into the registered output skid buffer.
module etx_rewriter #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    gated_clk,
  input  logic                    rst,
  output logic                    gate_enable,

  input  logic [LANES-1:0]        hdr_req,
  input  logic [LANES-1:0][5:0]   hdr_channel,
  input  logic [LANES-1:0][7:0]   hdr_ticket,
  output logic [LANES-1:0]        hdr_grant,
  input  logic [LANES-1:0]        hdr_release,
  output logic [LANES-1:0]        prm_rvalid,
  output logic [255:0]            prm_rdata,
  input  logic [LANES-1:0]        prm_wreq,
  input  logic [LANES-1:0][255:0] prm_wdata,
  output logic [LANES-1:0]        prm_wack,

  input  logic [LANES-1:0]        out_valid,
  output logic [LANES-1:0]        out_ready,
  input  logic [LANES-1:0][63:0]  out_data,
  input  logic [LANES-1:0]        out_first,
  input  logic [LANES-1:0]        out_last,
  input  logic [LANES-1:0][3:0]   out_bytes,
  input  logic [LANES-1:0][5:0]   out_channel,
  input  logic [LANES-1:0][7:0]   out_ticket,
  input  logic [LANES-1:0]        out_send,

  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic [63:0]             m_axis_tdata,
  output logic [7:0]              m_axis_tkeep,
  output logic                    m_axis_tlast,
  output logic [5:0]              m_axis_tid,

  output logic                    output_idle,
  output logic                    ram_enable
);

  // Ticket counters
  logic [7:0] header_done [64];
  logic [7:0] sent [64];

  // Header turn

  logic       turn_busy;
  logic [1:0] turn_lane;
  logic [5:0] turn_channel;
  logic       turn_written;
  logic [1:0] last_granted;
  logic [LANES-1:0] eligible_header;
  logic       grant;
  logic [1:0] grant_lane;
  logic       grant_inside;
  logic [5:0] grant_channel;
  logic       turn_inside;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      eligible_header[l] = hdr_req[l] && (header_done[hdr_channel[l]] == hdr_ticket[l]);
    end
  end

  always_comb begin
    grant_lane = last_granted;
    for (int step = LANES; step >= 1; step--) begin
      logic [1:0] candidate;
      candidate = 2'((32'(last_granted) + step) % LANES);
      if (eligible_header[candidate]) begin
        grant_lane = candidate;
      end
    end
  end

  assign grant = !turn_busy && (eligible_header != '0);

  // Lane numbers past LANES never occur, but the guards keep x out of the
  // registers and the macro pins behind the arbiters.
  assign grant_inside = (32'(grant_lane) < LANES);
  assign grant_channel = grant_inside ? hdr_channel[grant_lane] : 6'd0;
  assign turn_inside = (32'(turn_lane) < LANES);

  // Parameter memory pipeline: grant, then address, then data
  logic       read_issue;
  logic [1:0] read_issue_lane;
  logic [5:0] read_channel;
  logic       read_data;
  logic [1:0] read_data_lane;
  logic       read_zero;
  logic       write_request;
  logic       write_done;
  logic       ram_write;
  logic [5:0] ram_address;
  logic [63:0] channel_written;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  assign write_request = turn_busy && !turn_written && (turn_inside && prm_wreq[turn_lane])
                      && !read_issue && !read_data && !ram_enable;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      turn_busy <= 1'b0;
      turn_written <= 1'b0;
      last_granted <= 2'd0;
      hdr_grant <= '0;
      read_issue <= 1'b0;
      read_data <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      write_done <= 1'b0;
      prm_rvalid <= '0;
      prm_wack <= '0;
      channel_written <= 64'd0;
      for (int ch = 0; ch < 64; ch++) begin
        header_done[ch] <= 8'd0;
      end
    end else begin
      hdr_grant <= '0;
      if (grant) begin
        hdr_grant[grant_lane] <= 1'b1;
        turn_busy <= 1'b1;
        turn_written <= 1'b0;
        turn_lane <= grant_lane;
        turn_channel <= grant_channel;
        last_granted <= grant_lane;
      end else if (turn_busy && (turn_inside && hdr_release[turn_lane])) begin
        turn_busy <= 1'b0;
        header_done[turn_channel] <= header_done[turn_channel] + 8'd1;
      end

      read_issue <= grant;
      read_issue_lane <= grant_lane;
      read_channel <= grant_channel;
      read_data <= read_issue;
      read_data_lane <= read_issue_lane;
      read_zero <= !channel_written[ram_address];

      ram_enable <= read_issue || write_request;
      ram_write <= write_request;
      ram_address <= write_request ? turn_channel : read_channel;
      if (write_request) begin
        turn_written <= 1'b1;
      end

      write_done <= ram_enable && ram_write;
      if (ram_enable && ram_write) begin
        channel_written[ram_address] <= 1'b1;
      end

      prm_rvalid <= '0;
      if (read_data) begin
        prm_rvalid[read_data_lane] <= 1'b1;
      end
      prm_wack <= '0;
      if (ram_enable && ram_write) begin
        prm_wack[turn_lane] <= 1'b1;
      end
    end
  end

  // The read data go straight from the macro to the lanes, which sample them
  // only while prm_rvalid is high. A word never written reads as zeros.
  assign ram_wdata = turn_inside ? prm_wdata[turn_lane] : 256'd0;

  etx_ram_64x256 u_param_ram (
    .clk   (gated_clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign prm_rdata = read_zero ? 256'd0 : ram_rdata;

  // Framers

  logic [LANES-1:0]       framer_active;
  logic [LANES-1:0][5:0]  framer_channel;
  logic [LANES-1:0][7:0]  framer_ticket;
  logic [LANES-1:0]       framer_beat;
  logic [LANES-1:0]       framer_drop;
  logic [LANES-1:0][63:0] framer_data;
  logic [LANES-1:0][7:0]  framer_keep;
  logic [LANES-1:0]       framer_last;
  logic [LANES-1:0]       framer_take;

  for (genvar l = 0; l < LANES; l++) begin : gen_framer
    etx_nal_framer u_framer (
      .clk          (gated_clk),
      .rst          (rst),
      .enable       (gate_enable),
      .word_valid   (out_valid[l]),
      .word_ready   (out_ready[l]),
      .word_data    (out_data[l]),
      .word_first   (out_first[l]),
      .word_last    (out_last[l]),
      .word_bytes   (out_bytes[l]),
      .word_channel (out_channel[l]),
      .word_ticket  (out_ticket[l]),
      .word_send    (out_send[l]),
      .active       (framer_active[l]),
      .channel      (framer_channel[l]),
      .ticket       (framer_ticket[l]),
      .beat_valid   (framer_beat[l]),
      .drop_valid   (framer_drop[l]),
      .beat_data    (framer_data[l]),
      .beat_keep    (framer_keep[l]),
      .beat_last    (framer_last[l]),
      .take         (framer_take[l])
    );
  end

  // Output arbiter

  logic             spare_valid;
  logic [LANES-1:0] candidate_lane;
  logic [1:0]       last_sent;
  logic [1:0]       select;
  logic             selected;
  logic             push;
  logic             select_inside;
  logic             select_drop;
  logic             select_last;
  logic [5:0]       select_channel;
  logic [63:0]      select_data;
  logic [7:0]       select_keep;

  // A NAL may go once its channel has sent every NAL before it. The check
  // is registered: a lane's flag only rises while its NAL waits, and it is
  // cleared when the framer takes the first word of its next NAL.
  logic [LANES-1:0] may_send;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      may_send <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        may_send[l] <= !(out_valid[l] && out_ready[l] && out_first[l])
                    && (sent[framer_channel[l]] == framer_ticket[l]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      candidate_lane[l] = may_send[l] && (framer_drop[l] || (framer_beat[l] && !spare_valid));
    end
  end

  always_comb begin
    select = last_sent;
    for (int step = LANES; step >= 1; step--) begin
      logic [1:0] candidate;
      candidate = 2'((32'(last_sent) + step) % LANES);
      if (candidate_lane[candidate]) begin
        select = candidate;
      end
    end
  end

  assign selected = (candidate_lane != '0);
  assign select_inside = (32'(select) < LANES);
  assign select_drop = select_inside && framer_drop[select];
  assign select_last = select_inside && framer_last[select];
  assign select_channel = select_inside ? framer_channel[select] : 6'd0;
  assign select_data = select_inside ? framer_data[select] : 64'd0;
  assign select_keep = select_inside ? framer_keep[select] : 8'd0;
  assign push = selected && !select_drop;

  always_comb begin
    framer_take = '0;
    if (selected) begin
      framer_take[select] = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      last_sent <= 2'd0;
      for (int ch = 0; ch < 64; ch++) begin
        sent[ch] <= 8'd0;
      end
    end else if (selected) begin
      last_sent <= select;
      if (select_drop || select_last) begin
        sent[select_channel] <= sent[select_channel] + 8'd1;
      end
    end
  end

  // Output skid buffer

  logic        out_valid_q;
  logic [63:0] spare_data;
  logic [7:0]  spare_keep;
  logic        spare_last;
  logic [5:0]  spare_tid;
  logic        drain;

  assign drain = !out_valid_q || m_axis_tready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      spare_valid <= 1'b0;
      m_axis_tkeep <= 8'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tid <= 6'd0;
    end else if (drain) begin
      if (spare_valid) begin
        out_valid_q <= 1'b1;
        m_axis_tdata <= spare_data;
        m_axis_tkeep <= spare_keep;
        m_axis_tlast <= spare_last;
        m_axis_tid <= spare_tid;
        spare_valid <= 1'b0;
      end else begin
        out_valid_q <= push;
        m_axis_tdata <= select_data;
        m_axis_tkeep <= select_keep;
        m_axis_tlast <= select_last;
        m_axis_tid <= select_channel;
      end
    end else if (push) begin
      spare_valid <= 1'b1;
      spare_data <= select_data;
      spare_keep <= select_keep;
      spare_last <= select_last;
      spare_tid <= select_channel;
    end
  end

  assign m_axis_tvalid = out_valid_q && !rst;

  // Clock gate enable
  always_ff @(posedge clk) begin
    gate_enable <= rst
                || (hdr_req != '0)
                || turn_busy
                || read_issue
                || read_data
                || ram_enable
                || write_done
                || (out_valid != '0)
                || (framer_active != '0)
                || out_valid_q
                || spare_valid;
  end

  assign output_idle = !out_valid_q && !spare_valid && (framer_active == '0) && (out_valid == '0);

endmodule
