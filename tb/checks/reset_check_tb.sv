// Four-state reset check: no control output unknown after reset
`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_HALF_NS = 0.625;
  localparam real REG_HALF_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int REG_RESET_CYCLES = 12;
  localparam int CORE_IDLE_CYCLES = 400;
  localparam int REG_IDLE_CYCLES = 40;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #3.1;
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  // Quiet inputs
  // Valid and request lines are low, and the lines they qualify are X,
  // since a DMA or host may leave anything there while it is idle.
  logic s_axis_tvalid = 1'b0;
  logic [63:0] s_axis_tdata = 'x;
  logic [7:0] s_axis_tkeep = 'x;
  logic s_axis_tlast = 1'bx;
  logic [5:0] s_axis_tid = 'x;
  logic [1:0] s_axis_tdest = 'x;
  logic m_axis_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;

  wire s_axis_tready;
  wire [3:0] s_axis_lane_ready;
  wire m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [5:0] m_axis_tid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  // The credit port is LANES wide and the net four bits, so the bits above
  // LANES are zero.
  willamette_etx dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_lane_ready(s_axis_lane_ready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int failures = 0;
  int core_checked = 0;
  int reg_checked = 0;
  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;
  bit core_released = 1'b0;
  bit reg_released = 1'b0;

  function automatic void report(input bit released, input string name, input string value);
    failures++;
    if (failures <= 20)
      $display("FAIL %s: %s is %s at %0.3f ns", released ? "after reset" : "in reset", name, value, $realtime);
  endfunction

  function automatic void check_core();
    if ($isunknown(s_axis_tready))
      report(core_released, "s_axis_tready", $sformatf("%b", s_axis_tready));
    if ($isunknown(s_axis_lane_ready))
      report(core_released, "s_axis_lane_ready", $sformatf("%b", s_axis_lane_ready));
    if ($isunknown(m_axis_tvalid))
      report(core_released, "m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
    if ($isunknown(m_axis_tlast))
      report(core_released, "m_axis_tlast", $sformatf("%b", m_axis_tlast));
    core_checked++;
  endfunction

  function automatic void check_reg();
    if ($isunknown(reg_ack))
      report(reg_released, "reg_ack", $sformatf("%b", reg_ack));
    reg_checked++;
  endfunction

  // Outputs are looked at just before each edge of their own clock
  always @(negedge clk)
    if (core_watch)
      check_core();

  always @(negedge reg_clk)
    if (reg_watch)
      check_reg();

  initial begin : main
    int data_unknown;

    // The start must be unknown, or the run is not in four states
    #0.1;
    if (!$isunknown({s_axis_tready, m_axis_tvalid, reg_ack}))
      $fatal(1, "CHECK FAIL: outputs are known before any clock edge, so registers did not start unknown");

    // Both resets with the clocks running, then idle
    // Watching starts halfway through each reset, once the synchronizer
    // and the clock gates have had time to act.
    fork
      begin
        repeat (CORE_RESET_CYCLES / 2) @(posedge clk);
        core_watch = 1'b1;
        repeat (CORE_RESET_CYCLES / 2) @(posedge clk);
        #0.1 rst_n = 1'b1;
        core_released = 1'b1;
        repeat (CORE_IDLE_CYCLES) @(posedge clk);
      end
      begin
        repeat (REG_RESET_CYCLES / 2) @(posedge reg_clk);
        reg_watch = 1'b1;
        repeat (REG_RESET_CYCLES / 2) @(posedge reg_clk);
        #0.1 reg_rst_n = 1'b1;
        reg_released = 1'b1;
        repeat (REG_IDLE_CYCLES) @(posedge reg_clk);
      end
    join
    @(posedge clk);

    data_unknown = $countbits({m_axis_tdata, m_axis_tkeep, m_axis_tid, reg_rdata, scan_out}, 'x, 'z);
    $display("control outputs at the end: s_axis_tready %b, s_axis_lane_ready %b, m_axis_tvalid %b, m_axis_tlast %b, reg_ack %b",
             s_axis_tready, s_axis_lane_ready, m_axis_tvalid, m_axis_tlast, reg_ack);
    $display("note: %0d of 118 data output bits unknown (not judged)", data_unknown);
    $display("FIGURE reset_check_failures %0d", failures);
    if (core_checked < CORE_IDLE_CYCLES || reg_checked < REG_IDLE_CYCLES)
      $fatal(1, "CHECK FAIL: only %0d core and %0d register samples taken", core_checked, reg_checked);
    if (failures != 0)
      $fatal(1, "CHECK FAIL: %0d unknown control output samples in reset or after", failures);
    $display("CHECK PASS reset: control outputs known in %0d core and %0d register cycles, in reset and after",
             core_checked, reg_checked);
    $finish;
  end

endmodule
