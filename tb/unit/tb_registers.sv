// Unit testbench: register bridge, register block and event counters
`timescale 1ns/1ps

module tb_registers;

  localparam int LANES = 3;
  localparam logic [23:0] ID_NAME = 24'h45_5458;
  localparam logic [7:0] ID_REVISION = 8'h11;
  localparam logic [31:0] ID_VALUE = {ID_NAME, ID_REVISION};
  localparam logic [31:0] ABORT_VALUE = 32'hFFFF_FFFF;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #0.3;
    forever #5 reg_clk = ~reg_clk;
  end

  // Resets
  logic rst;
  logic reg_rst;

  etx_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst       (rst)
  );

  etx_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .rst       (reg_rst)
  );

  // Register port
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        xfer_req;
  logic        xfer_write;
  logic [13:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_abort;
  logic        core_reset_pending;
  logic        core_reset_seen;

  etx_reg_bridge dut_bridge (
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

  // Core side
  logic                   regs_enable;
  logic                   regs_clk;
  logic [LANES-1:0]       lane_busy;
  logic                   fifo_empty;
  logic                   output_idle;
  logic [LANES-1:0][31:0] lane_bins;
  logic [LANES-1:0][31:0] lane_busy_cycles;
  logic [LANES-1:0][31:0] lane_nals;
  logic [LANES-1:0][31:0] lane_mbs;
  logic [31:0]            count_bad_lane;
  logic [31:0]            count_channel_switch;
  logic [31:0]            count_bad_start_code;
  logic [31:0]            count_slice_dropped;
  logic [31:0]            count_slice_data_error;
  logic [31:0]            count_pass_through;
  logic [5:0]             error_flags;
  logic [63:0]            flagged;
  logic                   event_arriving;
  logic                   counter_clear;
  logic [5:0]             error_clear;
  logic [LANES-1:0]       evt_slice_dropped;
  logic [LANES-1:0]       evt_slice_error;
  logic [LANES-1:0]       evt_pass_through;
  logic [LANES-1:0]       evt_out_of_scope;
  logic [LANES-1:0][5:0]  evt_channel;
  logic                   error_bad_lane;
  logic                   error_channel_switch;
  logic                   error_bad_start_code;

  etx_clock_gate u_gate (
    .clk       (clk),
    .enable    (regs_enable),
    .scan_en   (1'b0),
    .gated_clk (regs_clk)
  );

  etx_regs #(.LANES(LANES)) dut_regs (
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

  etx_event_counters #(.LANES(LANES)) dut_events (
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

  int errors = 0;

  // Counter sources held by the bench
  initial begin
    for (int l = 0; l < LANES; l++) begin
      lane_bins[l] = 32'h1000_0000 + 32'(l);
      lane_busy_cycles[l] = 32'h2000_0000 + 32'(l);
      lane_nals[l] = 32'h3000_0000 + 32'(l);
      lane_mbs[l] = 32'h4000_0000 + 32'(l);
    end
    count_bad_lane = 32'h0000_0B01;
    count_channel_switch = 32'h0000_0B02;
    count_bad_start_code = 32'h0000_0B03;
    lane_busy = 3'b101;
    fifo_empty = 1'b1;
    output_idle = 1'b0;
    evt_slice_dropped = '0;
    evt_slice_error = '0;
    evt_pass_through = '0;
    evt_out_of_scope = '0;
    evt_channel = '0;
    error_bad_lane = 1'b0;
    error_channel_switch = 1'b0;
    error_bad_start_code = 1'b0;
  end

  // Master on reg_clk
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge reg_clk);
    end while (!reg_ack);
    value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'hDEAD;
    reg_wdata = 32'hDEAD_BEEF;
    do begin
      @(posedge reg_clk);
    end while (reg_ack);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      $display("BENCH FAIL %s read %h, expected %h", name, value, expected);
      errors++;
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  // Events from the lanes, on the core clock
  task automatic pulse_events(input logic [LANES-1:0] dropped, input logic [LANES-1:0] slice_error,
                              input logic [LANES-1:0] pass, input logic [LANES-1:0] out_of_scope,
                              input logic [LANES-1:0][5:0] channel);
    @(negedge clk);
    evt_slice_dropped = dropped;
    evt_slice_error = slice_error;
    evt_pass_through = pass;
    evt_out_of_scope = out_of_scope;
    evt_channel = channel;
    @(negedge clk);
    evt_slice_dropped = '0;
    evt_slice_error = '0;
    evt_pass_through = '0;
    evt_out_of_scope = '0;
  endtask

  // Monitors

  // An access whose request the register block already held, unanswered,
  // when a core reset began must end aborted, and only an access with a core
  // reset in it may end aborted. No acknowledge may rise while the core is in
  // reset unless the core had answered before.
  bit   core_answered = 1'b0;
  bit   reset_since_request = 1'b0;
  bit   reset_in_access = 1'b0;
  logic rst_before = 1'b0;
  logic reg_ack_before = 1'b0;
  int   clear_cycles = 0;
  int   clear_runs = 0;

  always @(posedge clk) begin
    rst_before <= rst;
    if (reg_req && core_ack && !rst) begin
      core_answered <= 1'b1;
    end
    if (rst && !rst_before && dut_regs.request && !core_answered) begin
      reset_since_request <= 1'b1;
    end
    if (rst && reg_req && !reg_ack) begin
      reset_in_access <= 1'b1;
    end
    if (!reg_req) begin
      core_answered <= 1'b0;
      reset_since_request <= 1'b0;
      reset_in_access <= 1'b0;
    end
    if (counter_clear) begin
      clear_cycles++;
    end else if (clear_cycles != 0) begin
      if (clear_cycles != 2) begin
        $display("BENCH FAIL counter clear held %0d cycles", clear_cycles);
        errors++;
      end
      clear_runs++;
      clear_cycles = 0;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_ack && !reg_ack_before) begin
      if (rst && !core_answered && reg_addr != 16'hFFFC) begin
        $display("BENCH FAIL acknowledge rose while the core is in reset");
        errors++;
      end
      if (reset_since_request && reg_rdata !== ABORT_VALUE) begin
        $display("BENCH FAIL interrupted access ended with %h", reg_rdata);
        errors++;
      end
      if (!reset_in_access && reg_rdata === ABORT_VALUE) begin
        $display("BENCH FAIL access aborted without a core reset in it");
        errors++;
      end
    end
    reg_ack_before <= reg_ack;
  end

  // Tests

  logic [31:0] value;
  int          aborts;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    #40;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #60;

    // Register map
    expect_read(16'h0000, ID_VALUE, "ID");
    expect_read(16'h0004, {16'd256, 8'd64, 8'(LANES)}, "CONFIG");
    expect_read(16'h0008, 32'd0, "CONTROL");
    expect_read(16'h000C, 32'h0000_0105, "STATUS");
    expect_read(16'h0040, 32'h0000_0B01, "CNT_BAD_LANE");
    expect_read(16'h0044, 32'h0000_0B02, "CNT_CHANNEL_SWITCH");
    expect_read(16'h0048, 32'h0000_0B03, "CNT_BAD_START_CODE");
    for (int l = 0; l < LANES; l++) begin
      expect_read(16'(16'h0100 + 32 * l), 32'h1000_0000 + 32'(l), "LANE_BINS");
      expect_read(16'(16'h0104 + 32 * l), 32'h2000_0000 + 32'(l), "LANE_BUSY");
      expect_read(16'(16'h0108 + 32 * l), 32'h3000_0000 + 32'(l), "LANE_NALS");
      expect_read(16'(16'h010C + 32 * l), 32'h4000_0000 + 32'(l), "LANE_MBS");
    end
    if (LANES < 4) begin
      expect_read(16'h0160, 32'd0, "lane 3 block");
    end
    expect_read(16'h0110, 32'd0, "lane gap");
    expect_read(16'h0200, 32'd0, "unmapped");
    write(16'h0000, 32'h1234_5678);
    expect_read(16'h0000, ID_VALUE, "ID after write");
    expect_read(16'hFFFC, 32'd0, "BRIDGE_STATUS");

    // Events, flags and counters
    pulse_events(3'b111, 3'b010, 3'b001, 3'b100, {6'd40, 6'd9, 6'd3});
    pulse_events(3'b001, 3'b000, 3'b011, 3'b001, {6'd40, 6'd9, 6'd3});
    @(negedge clk);
    error_channel_switch = 1'b1;
    @(negedge clk);
    error_channel_switch = 1'b0;
    expect_read(16'h004C, 32'd4, "CNT_SLICE_DROPPED");
    expect_read(16'h0050, 32'd1, "CNT_SLICE_DATA_ERROR");
    expect_read(16'h0054, 32'd3, "CNT_PASS_THROUGH");
    expect_read(16'h0010, 32'b111010, "ERROR_FLAGS");
    expect_read(16'h0020, 32'h0000_0008, "FLAGGED_LO");
    expect_read(16'h0024, 32'h0000_0100, "FLAGGED_HI");
    write(16'h0010, 32'b001010);
    expect_read(16'h0010, 32'b110000, "ERROR_FLAGS after clear");
    write(16'h0008, 32'd1);
    expect_read(16'h004C, 32'd0, "CNT_SLICE_DROPPED after clear");
    expect_read(16'h0054, 32'd0, "CNT_PASS_THROUGH after clear");
    expect_read(16'h0010, 32'b110000, "ERROR_FLAGS kept by the clear");
    if (clear_runs != 1) begin
      $display("BENCH FAIL counter clear seen %0d times", clear_runs);
      errors++;
    end

    // Core reset at each phase of a read, then an access right after
    aborts = 0;
    for (int delay = 0; delay < 80; delay += 3) begin
      fork
        access(1'b0, 16'h0000, 32'd0, value);
        begin
          @(negedge reg_clk);
          repeat (delay) @(posedge clk);
          #0.2 rst_n = 1'b0;
          repeat (4 + delay % 5) @(posedge clk);
          #0.2 rst_n = 1'b1;
        end
      join
      if (value === ABORT_VALUE) begin
        aborts++;
      end else if (value !== ID_VALUE) begin
        $display("BENCH FAIL read across a core reset gave %h", value);
        errors++;
      end
      expect_read(16'h0000, ID_VALUE, "ID after core reset");
    end
    $display("core reset during reads: %0d of 27 aborted", aborts);
    if (aborts == 0 || aborts == 27) begin
      $display("BENCH FAIL reset sweep did not reach both outcomes");
      errors++;
    end
    access(1'b0, 16'hFFFC, 32'd0, value);
    if (value[0] !== 1'b1) begin
      $display("BENCH FAIL ABORTED not set after aborts");
      errors++;
    end
    write(16'hFFFC, 32'd1);
    expect_read(16'hFFFC, 32'd0, "BRIDGE_STATUS after clear");

    // Core reset clears counters and flags
    expect_read(16'h0010, 32'd0, "ERROR_FLAGS after core reset");

    // BRIDGE_STATUS answers during a core reset, and an access started in
    // the reset waits for its end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    expect_read(16'hFFFC, 32'h0000_0002, "BRIDGE_STATUS in core reset");
    fork
      access(1'b0, 16'h0000, 32'd0, value);
      begin
        repeat (6) @(posedge reg_clk);
        if (reg_ack) begin
          $display("BENCH FAIL access answered during core reset");
          errors++;
        end
        #0.2 rst_n = 1'b1;
      end
    join
    if (value !== ID_VALUE) begin
      $display("BENCH FAIL access started in core reset gave %h", value);
      errors++;
    end

    // Access in the first cycle after a core reset ends
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge reg_clk);
    rst_n = 1'b1;
    expect_read(16'h0000, ID_VALUE, "ID right after core reset");

    // Register port reset in mid access, then an access right after it
    pulse_events(3'b010, 3'b000, 3'b000, 3'b000, '0);
    for (int delay = 0; delay < 6; delay++) begin
      fork
        begin
          @(negedge reg_clk);
          reg_req = 1'b1;
          reg_write = 1'b0;
          reg_addr = 16'h004C;
          repeat (delay) @(posedge reg_clk);
          #0.2 reg_rst_n = 1'b0;
          repeat (2) @(posedge reg_clk);
          #0.1;
          if (reg_ack) begin
            $display("BENCH FAIL reg_ack high in register reset");
            errors++;
          end
          reg_req = 1'b0;
          repeat (3) @(posedge reg_clk);
          #0.2 reg_rst_n = 1'b1;
        end
      join
      expect_read(16'h004C, 32'd1, "CNT_SLICE_DROPPED after register reset");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
