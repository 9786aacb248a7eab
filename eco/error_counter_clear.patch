--- a/design.json
+++ b/design.json
@@ -104,7 +104,7 @@
    "+test=p_slices",
    "+test=wide",
    "+test=errors",
-   "+test=registers",
+   "+test=registers +then=error_clear",
    "+test=backpressure +seed=1",
    "+test=backpressure +seed=2 +case=wide",
    "+test=backpressure +seed=3 +case=errors",
--- a/rtl/etx_dispatcher.sv
+++ b/rtl/etx_dispatcher.sv
@@ -10,7 +10,7 @@
 ) (
   input  logic                   clk,
   input  logic                   rst,
-  input  logic                   counter_clear,
+  input  logic                   error_counter_clear,
 
   input  logic                   s_axis_tvalid,
   output logic                   s_axis_tready,
@@ -278,7 +278,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst || counter_clear) begin
+    if (rst || error_counter_clear) begin
       count_bad_lane <= 32'd0;
       count_channel_switch <= 32'd0;
       count_bad_start_code <= 32'd0;
--- a/rtl/etx_event_counters.sv
+++ b/rtl/etx_event_counters.sv
@@ -5,7 +5,7 @@
   input  logic                  clk,
   input  logic                  gated_clk,
   input  logic                  rst,
-  input  logic                  counter_clear,
+  input  logic                  error_counter_clear,
 
   input  logic [LANES-1:0]      evt_slice_dropped,
   input  logic [LANES-1:0]      evt_slice_error,
@@ -80,7 +80,7 @@
   end
 
   always_ff @(posedge gated_clk) begin
-    if (rst || counter_clear) begin
+    if (rst || error_counter_clear) begin
       count_slice_dropped <= 32'd0;
       count_slice_data_error <= 32'd0;
       count_pass_through <= 32'd0;
--- a/rtl/etx_pkg.sv
+++ b/rtl/etx_pkg.sv
@@ -8,7 +8,7 @@
   // Register map
   // ID: the letters ETX, then the revision field, which etx_revision drives
   localparam logic [23:0] ID_NAME = 24'h45_5458;
-  localparam logic [7:0] REVISION = 8'h11;
+  localparam logic [7:0] REVISION = 8'h12;
   localparam logic [13:0] REG_ID = 14'h0000;
   localparam logic [13:0] REG_CONFIG = 14'h0001;
   localparam logic [13:0] REG_CONTROL = 14'h0002;
--- a/rtl/etx_regs.sv
+++ b/rtl/etx_regs.sv
@@ -40,6 +40,7 @@
   input  logic                   event_arriving,
 
   output logic                   counter_clear,
+  output logic                   error_counter_clear,
   output logic [5:0]             error_clear
 );
 
@@ -123,6 +124,7 @@
   logic execute;
   logic clear_start;
   logic clear_second;
+  logic error_clear_start;
 
   assign answer = request && !core_ack;
   assign execute = answer && armed;
@@ -148,15 +150,18 @@
       clear_start <= 1'b0;
       clear_second <= 1'b0;
       counter_clear <= 1'b0;
+      error_clear_start <= 1'b0;
       error_clear <= 6'd0;
     end else begin
       clear_start <= 1'b0;
+      error_clear_start <= 1'b0;
       error_clear <= 6'd0;
       if (answer) begin
         core_ack <= 1'b1;
         core_abort <= !armed;
         if (execute && xfer_write && xfer_addr == REG_CONTROL) begin
           clear_start <= xfer_wdata[0];
+          error_clear_start <= xfer_wdata[1];
         end
         if (execute && xfer_write && xfer_addr == REG_ERROR_FLAGS) begin
           error_clear <= xfer_wdata[5:0];
@@ -169,6 +174,13 @@
     end
   end
 
+  // Error counter clear
+  // CONTROL[1] clears the error counters only, for one cycle after the
+  // write. Their two units see that cycle because the dispatcher's counters
+  // run on the free clock and this block's gate stays open while core_ack
+  // is high.
+  assign error_counter_clear = counter_clear || error_clear_start;
+
   // No reset on the read data: it only loads while the acknowledge is low,
   // so the value that the bridge samples never changes under it.
   always_ff @(posedge gated_clk) begin
@@ -196,4 +208,10 @@
     || $past(request || core_ack || clear_start || counter_clear || (error_clear != 6'd0) || event_arriving))
     else $error("register block clock gate open with no access, event or clear");
 
+  // The event counters share this block's gated clock and have no enable
+  // term of their own for the error clear.
+  error_clear_gate_open: assert property (@(posedge clk)
+    (rst !== 1'b0) || !error_clear_start || gate_enable)
+    else $error("error counter clear with the register block clock gate closed");
+
 endmodule
--- a/rtl/willamette_etx.sv
+++ b/rtl/willamette_etx.sv
@@ -85,6 +85,7 @@
 
   // Dispatcher
   logic                  counter_clear;
+  logic                  error_counter_clear;
   logic                  push_valid;
   logic                  push_ready;
   logic [1:0]            push_lane;
@@ -109,7 +110,7 @@
   etx_dispatcher #(.LANES(LANES)) u_dispatcher (
     .clk                  (clk),
     .rst                  (rst),
-    .counter_clear        (counter_clear),
+    .error_counter_clear  (error_counter_clear),
     .s_axis_tvalid        (s_axis_tvalid),
     .s_axis_tready        (s_axis_tready),
     .s_axis_tdata         (s_axis_tdata),
@@ -311,7 +312,7 @@
     .clk                    (clk),
     .gated_clk              (regs_clk),
     .rst                    (rst),
-    .counter_clear          (counter_clear),
+    .error_counter_clear    (error_counter_clear),
     .evt_slice_dropped      (evt_slice_dropped),
     .evt_slice_error        (evt_slice_error),
     .evt_pass_through       (evt_pass_through),
@@ -370,6 +371,7 @@
     .flagged                (flagged),
     .event_arriving         (event_arriving),
     .counter_clear          (counter_clear),
+    .error_counter_clear    (error_counter_clear),
     .error_clear            (error_clear)
   );
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -39,6 +39,9 @@
 looked up in tests/cases/, a path containing a slash is taken as it is), and
 ``+period_ns=T`` sets the core clock (1.25 ns by default). The register clock
 runs at 10.006 ns, so that its edges drift across the core clock's phases.
+``+then=error_clear`` runs the ``error_clear`` run after the chosen one, from
+a new reset of both ports; sign-off's list of runs has room for 12, so the
+list below runs it after ``registers``.
 
 .. list-table::
    :header-rows: 1
@@ -86,6 +89,9 @@
        are ignored, STATUS polled during traffic, the bench's own link errors
        (bad lane, bad start code, channel switch), COUNTER_CLEAR, and
        ERROR_FLAGS cleared one bit at a time
+   * - ``+test=error_clear``, or ``+then=error_clear`` after ``registers``
+     - errors
+     - see below
    * - ``+test=backpressure +seed=1``
      - p_slices
      - random gaps on the input, random and long stalls of ``m_axis_tready``,
@@ -128,6 +134,41 @@
    each followed by a read in the first cycle after the reset ends. The
    second case's counters must come out untouched.
 
+The ``error_clear`` run checks CONTROL.ERROR_COUNTER_CLEAR (bit 1). Each step
+ends with reads of every counter and flag register, and in steps 1 to 4 the
+first of them starts in the first register cycle after the write:
+
+1. The errors case, the bench's link errors and an out-of-scope SPS on
+   channel 35 leave every counter and flag register nonzero. A write of 2
+   must clear the six error counters and leave the lane counters and the
+   flags as they were.
+2. One bad-lane beat taken before the request of a write of 2 and one taken
+   at a core edge from the 2nd to the 45th after it, in one trial per edge.
+   The early beat must be cleared and a beat taken after ``reg_ack`` rose
+   must be counted. In between either outcome is right, but every lost beat
+   must come before every counted one. ERROR_FLAGS.BAD_LANE is cleared
+   between the two beats, and the later beat must set it again whether its
+   count was lost or not. Each request is raised after a register clock edge
+   that falls half-way between two core edges, so the trials line up to the
+   core cycle and one of them has its increment in the clear's cycle.
+3. The directed units of the ``errors`` run, which count slice data errors,
+   then 200 quiet core cycles in which the clock gates close, then a write of
+   2 that must clear the error counters.
+4. A core reset, the errors case again, and a write of 3, which must clear
+   every counter and leave the flags.
+5. A core reset 0.1 ns to 40 ns into a write of 2, as in step 1 of the
+   ``resets`` run. Deep in the reset the bench offers 400 bad-lane beats,
+   which are taken from the first cycle out. An aborted write must return
+   0xFFFF_FFFF and leave all 400 counted. An answered write may have run after
+   the reset, but the beats taken after its ``reg_ack`` must be counted.
+   Every other counter must read 0 and ERROR_FLAGS only BAD_LANE, and the sweep
+   must give at least one abort and one answer.
+6. A write of 2 in the first register cycle after a core reset, with the
+   beats of step 5. Those taken before the request must be cleared, those
+   taken after ``reg_ack`` counted, and ABORTED stays clear.
+
+Revision 0x11 ignores the bit, so the run fails there in step 1.
+
 Figures
 -------
 
@@ -136,6 +177,10 @@
 ``idle`` runs print ``FIGURE window_start_ns`` and ``FIGURE window_end_ns``,
 the stretch of the run whose activity gives that run's power: from the first
 input beat to the last output beat, and for ``idle`` the quiet cycles.
+The ``error_clear`` run prints the last core edge whose beat was lost and the
+first whose beat was counted in its step 2, and ``FIGURE
+error_clear_gap_cycles``, the distance between them, which is 1 when the
+sweep has found the clear's cycle.
 
 Case files
 ----------
@@ -157,7 +202,8 @@
       --top-module willamette_etx_tb -o tb FILES
     obj_dir/tb +test=workload +period_ns=1.25
 
-where FILES are rtl/*.sv, rtl/macro_models/*.v, the PDK's Verilog model of
-the clock gate cell (asap7sc7p5t_SEQ_RVT_TT_220101.v in the platform's
-verilog/stdcell folder) and tb/willamette_etx_tb.sv. The four-state
+where FILES are rtl/*.sv, rtl/macro_models/*.v, the PDK's Verilog models of
+the clock gate and tie cells (asap7sc7p5t_SEQ_RVT_TT_220101.v and
+asap7sc7p5t_SIMPLE_RVT_TT_201020.v in the platform's verilog/stdcell folder)
+and tb/willamette_etx_tb.sv. The four-state
 simulator runs the same files, see tools/.
--- a/tb/unit/tb_dispatch_fifo.sv
+++ b/tb/unit/tb_dispatch_fifo.sv
@@ -42,7 +42,7 @@
   logic [31:0]           count_bad_lane;
   logic [31:0]           count_channel_switch;
   logic [31:0]           count_bad_start_code;
-  logic                  counter_clear;
+  logic                  error_counter_clear;
 
   // FIFO to lanes
   logic                   fifo_enable;
@@ -61,7 +61,7 @@
   etx_dispatcher #(.LANES(LANES)) dut_dispatcher (
     .clk                  (clk),
     .rst                  (rst),
-    .counter_clear        (counter_clear),
+    .error_counter_clear  (error_counter_clear),
     .s_axis_tvalid        (s_axis_tvalid),
     .s_axis_tready        (s_axis_tready),
     .s_axis_tdata         (s_axis_tdata),
@@ -478,7 +478,7 @@
 
   task automatic reset_all();
     rst = 1'b1;
-    counter_clear = 1'b0;
+    error_counter_clear = 1'b0;
     packet_kind = {};
     packet_lane = {};
     packet_channel = {};
@@ -613,10 +613,10 @@
     run_packets(40000);
     check_counts("errors");
 
-    // Counter clear
-    counter_clear = 1'b1;
+    // Error counter clear
+    error_counter_clear = 1'b1;
     @(posedge clk);
-    #0.1 counter_clear = 1'b0;
+    #0.1 error_counter_clear = 1'b0;
     if (count_bad_lane != 0 || count_channel_switch != 0 || count_bad_start_code != 0) begin
       $display("BENCH FAIL counters not cleared");
       errors++;
--- a/tb/unit/tb_registers.sv
+++ b/tb/unit/tb_registers.sv
@@ -5,7 +5,7 @@
 
   localparam int LANES = 3;
   localparam logic [23:0] ID_NAME = 24'h45_5458;
-  localparam logic [7:0] ID_REVISION = 8'h11;
+  localparam logic [7:0] ID_REVISION = 8'h12;
   localparam logic [31:0] ID_VALUE = {ID_NAME, ID_REVISION};
   localparam logic [31:0] ABORT_VALUE = 32'hFFFF_FFFF;
 
@@ -95,6 +95,7 @@
   logic [63:0]            flagged;
   logic                   event_arriving;
   logic                   counter_clear;
+  logic                   error_counter_clear;
   logic [5:0]             error_clear;
   logic [LANES-1:0]       evt_slice_dropped;
   logic [LANES-1:0]       evt_slice_error;
@@ -143,6 +144,7 @@
     .flagged                (flagged),
     .event_arriving         (event_arriving),
     .counter_clear          (counter_clear),
+    .error_counter_clear    (error_counter_clear),
     .error_clear            (error_clear)
   );
 
@@ -150,7 +152,7 @@
     .clk                    (clk),
     .gated_clk              (regs_clk),
     .rst                    (rst),
-    .counter_clear          (counter_clear),
+    .error_counter_clear    (error_counter_clear),
     .evt_slice_dropped      (evt_slice_dropped),
     .evt_slice_error        (evt_slice_error),
     .evt_pass_through       (evt_pass_through),
@@ -369,6 +371,23 @@
       errors++;
     end
 
+    // Error counter clear: the slice counters go, the flags stay
+    pulse_events(3'b011, 3'b001, 3'b100, 3'b000, '0);
+    expect_read(16'h004C, 32'd2, "CNT_SLICE_DROPPED before error counter clear");
+    expect_read(16'h0050, 32'd1, "CNT_SLICE_DATA_ERROR before error counter clear");
+    expect_read(16'h0054, 32'd1, "CNT_PASS_THROUGH before error counter clear");
+    write(16'h0008, 32'd2);
+    expect_read(16'h004C, 32'd0, "CNT_SLICE_DROPPED after error counter clear");
+    expect_read(16'h0050, 32'd0, "CNT_SLICE_DATA_ERROR after error counter clear");
+    expect_read(16'h0054, 32'd0, "CNT_PASS_THROUGH after error counter clear");
+    expect_read(16'h0010, 32'b111000, "ERROR_FLAGS kept by the error counter clear");
+    expect_read(16'h0020, 32'h0000_0008, "FLAGGED_LO kept by the error counter clear");
+    expect_read(16'h0024, 32'h0000_0100, "FLAGGED_HI kept by the error counter clear");
+    if (clear_runs != 1) begin
+      $display("BENCH FAIL error counter clear raised the counter clear");
+      errors++;
+    end
+
     // Core reset at each phase of a read, then an access right after
     aborts = 0;
     for (int delay = 0; delay < 80; delay += 3) begin
--- a/tb/willamette_etx_tb.sv
+++ b/tb/willamette_etx_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [15:0] ADDR_BRIDGE_STATUS = 16'hFFFC;
 
   localparam logic [23:0] ID_NAME = 24'h45_5458;
-  localparam logic [7:0] ID_REVISION = 8'h11;
+  localparam logic [7:0] ID_REVISION = 8'h12;
   localparam logic [31:0] ID_VALUE = {ID_NAME, ID_REVISION};
   localparam logic [31:0] ABORT_VALUE = 32'hFFFF_FFFF;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0300;
@@ -374,6 +374,9 @@
   int hold_cycles [SLOTS];
   int hold_closes [SLOTS];
 
+  // Times at which bad-lane beats were taken
+  realtime bad_lane_taken [$];
+
   function automatic bit slot_eligible(input int slot);
     int beat;
     int previous;
@@ -413,6 +416,8 @@
 
     moved = source_live && s_axis_tvalid && s_axis_tready === 1'b1;
     if (moved) begin
+      if (source_slot == BAD_SLOT)
+        bad_lane_taken.push_back($realtime);
       if (source_slot != BAD_SLOT && beat_memory[source_beat][72]) begin
         packet_closed[beat_packet[source_beat]] = 1'b1;
         for (int s = 0; s < LANE_SLOTS; s++)
@@ -1409,7 +1414,7 @@
       reg_write_word(unmapped[i], 32'hFFFF_FFFF);
     reg_write_word(ADDR_ERROR_FLAGS, 32'hFFFF_FFFF);
     reg_write_word(ADDR_BRIDGE_STATUS, 32'hFFFF_FFFF);
-    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
+    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFC);
     reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
     reg_read_config();
     check_quiet_registers();
@@ -1443,7 +1448,7 @@
 
     // Counter clear
     reg_write_word(ADDR_CONTROL, 32'h0);
-    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
+    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFC);
     check_counts();
     reg_write_word(ADDR_CONTROL, 32'h0000_0001);
     reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a counter clear");
@@ -1709,6 +1714,407 @@
     check_bridge_status(1'b0, "at the end");
   endtask
 
+  // Error counter clear
+
+  localparam int CLEAR_SWEEP_EDGES = 44;
+  localparam int BURST_BEATS = 400;
+  localparam int GATE_CLOSE_CYCLES = 200;
+
+  realtime last_core_edge = 0;
+  realtime ack_rise_time = 0;
+
+  always @(posedge clk)
+    last_core_edge = $realtime;
+
+  always @(posedge reg_ack)
+    ack_rise_time = $realtime;
+
+  // The interlaced SPS of the errors case's channel 3, resent on channel 35
+  // so that FLAGGED_HI has a bit set. The reference model passes it through
+  // unchanged.
+  task automatic start_high_channel_sps();
+    string sps_unit = "6764001eacda1112";
+    int beat;
+    int symbol;
+    source_live = 1'b0;
+    @(posedge clk);
+    beat = 0;
+    symbol = 0;
+    add_unit_beats(sps_unit, 35, 0, beat);
+    add_unit_symbols(sps_unit, 35, symbol);
+    beat_memory[beat] = '1;
+    symbol_memory[symbol] = 13'h300;
+    expected_count[1] += 1;
+    expected_count[18] |= 32'h20;
+    expected_count[20] |= 32'h8;
+    index_case("high channel SPS");
+    reset_source();
+    reset_sink();
+    source_live = 1'b1;
+  endtask
+
+  // Bad-lane beats back to back, sent once source_live is set
+  task automatic load_bad_lane_beats(input int count);
+    source_live = 1'b0;
+    @(posedge clk);
+    for (int i = 0; i < count; i++)
+      beat_memory[i] = beat_word(64'hBAD0_0000_0000_0000 | 64'(i), 8'hFF, 1'b1, 7, lanes);
+    beat_memory[count] = '1;
+    symbol_memory[0] = 13'h300;
+    index_case("bad-lane beats");
+    reset_source();
+    reset_sink();
+  endtask
+
+  function automatic int bad_lane_after(input realtime moment);
+    int total;
+    total = 0;
+    foreach (bad_lane_taken[i])
+      if (bad_lane_taken[i] > moment)
+        total++;
+    return total;
+  endfunction
+
+  // A request raised just after such an edge reaches the core clock at the
+  // same core edge in every trial, so the trials of a sweep line up.
+  task automatic wait_mid_phase();
+    real phase;
+    int waited;
+    waited = 0;
+    do begin
+      @(posedge reg_clk);
+      waited++;
+      if (waited > ACK_LIMIT)
+        fail($sformatf("no register clock edge half-way between two core edges in %0d cycles", ACK_LIMIT));
+      phase = ($realtime - last_core_edge) / core_period_ns;
+    end while (phase < 0.25 || phase > 0.75);
+  endtask
+
+  // Every counter and flag register against expected_count, and LANE_BUSY
+  // against lane_busy. The error counters go first, so that the first read
+  // starts in the first cycle after the access before it.
+  task automatic check_registers_after(input string when);
+    for (int i = 12; i < 18; i++)
+      reg_expect(count_address(i), expected_count[i], {count_name(i), " ", when});
+    for (int i = 0; i < 12; i++)
+      reg_expect(count_address(i), expected_count[i], {count_name(i), " ", when});
+    for (int l = 0; l < LANE_SLOTS; l++)
+      reg_expect(ADDR_LANES + 16'(32 * l + 4), lane_busy[l], $sformatf("LANE_BUSY of lane %0d %s", l, when));
+    for (int i = 18; i < COUNT_WORDS; i++)
+      reg_expect(count_address(i), expected_count[i], {count_name(i), " ", when});
+  endtask
+
+  task automatic clear_error_counts();
+    for (int i = 12; i < 18; i++)
+      expected_count[i] = 0;
+  endtask
+
+  // Trials of a write of 2 to CONTROL with one bad-lane beat taken before
+  // its request and one taken a set number of core edges after it, from 2
+  // to edges + 1. The early beat must be cleared, and a beat taken after
+  // reg_ack has risen must be counted. In between either is right, but since
+  // the clear wins in its own cycle, every lost beat must come before every
+  // counted one. BAD_LANE is cleared between the two beats, and the later
+  // beat must set it again, lost or not.
+  task automatic clear_beside_increment(input int edges);
+    int last_lost;
+    int first_counted;
+    int past_ack;
+    real ack_first;
+    real ack_last;
+    last_lost = -1;
+    first_counted = -1;
+    past_ack = 0;
+    ack_first = 0.0;
+    ack_last = 0.0;
+    for (int d = 0; d < edges; d++) begin
+      logic [31:0] value;
+      realtime request_time;
+      realtime ack_time;
+      real ack_cycles;
+      int taken_edge;
+      int floor;
+      int ceiling;
+
+      load_bad_lane_beats(1);
+      bad_lane_taken.delete();
+      source_live = 1'b1;
+      while (beats_left > 0)
+        @(posedge clk);
+      @(posedge reg_clk);
+      reg_write_word(ADDR_ERROR_FLAGS, 32'h0000_0001);
+      load_bad_lane_beats(1);
+      wait_mid_phase();
+      fork
+        begin
+          reg_raise(1'b1, ADDR_CONTROL, 32'h2);
+          request_time = $realtime;
+          reg_wait_ack(value);
+          ack_time = ack_rise_time;
+          reg_drop();
+          reg_wait_release();
+        end
+        begin
+          repeat (d) @(posedge clk);
+          #(DRIVE_SKEW_NS);
+          source_live = 1'b1;
+        end
+      join
+      while (beats_left > 0)
+        @(posedge clk);
+      @(posedge reg_clk);
+
+      if (bad_lane_taken.size() != 2)
+        fail($sformatf("%0d bad-lane beats taken in a trial of two", bad_lane_taken.size()));
+      taken_edge = int'($ceil((bad_lane_taken[1] - request_time) / core_period_ns));
+      ack_cycles = (ack_time - request_time) / core_period_ns;
+      if (d == 0 || ack_cycles < ack_first)
+        ack_first = ack_cycles;
+      if (ack_cycles > ack_last)
+        ack_last = ack_cycles;
+      floor = bad_lane_after(ack_time);
+      ceiling = bad_lane_after(request_time);
+      if (floor > 0)
+        past_ack++;
+
+      reg_read(ADDR_ERROR_COUNTS, value);
+      if (value < 32'(floor) || value > 32'(ceiling))
+        fail($sformatf("CNT_BAD_LANE reads %0d after a write of 2 with bad-lane beats taken %0.1f ns before the request and %0d core edges after it (reg_ack after %0.1f cycles), expected %0d to %0d",
+                       value, request_time - bad_lane_taken[0], taken_edge, ack_cycles, floor, ceiling));
+      if (value == 0) begin
+        if (first_counted >= 0)
+          fail($sformatf("a bad-lane beat taken %0d core edges after a write of 2 was requested was lost, but one taken at edge %0d was counted",
+                         taken_edge, first_counted));
+        last_lost = taken_edge;
+      end else if (first_counted < 0) begin
+        first_counted = taken_edge;
+      end
+      expected_count[12] = value;
+
+      // The beat sets its flag even where the clear takes its increment
+      reg_expect(ADDR_ERROR_FLAGS, expected_count[18],
+                 $sformatf("ERROR_FLAGS after a write of 2 beside a bad-lane beat at core edge %0d", taken_edge));
+    end
+
+    if (last_lost < 0 || first_counted < 0)
+      fail($sformatf("the sweep of bad-lane beats did not reach the clear (last lost at edge %0d, first counted at %0d)",
+                     last_lost, first_counted));
+    if (past_ack == 0)
+      fail("no bad-lane beat of the sweep was taken after reg_ack; the sweep needs more edges");
+    $display("clear beside a bad-lane beat: lost when taken up to core edge %0d after the request, counted from edge %0d; reg_ack rose %0.1f to %0.1f cycles after the request",
+             last_lost, first_counted, ack_first, ack_last);
+    $display("FIGURE error_clear_gap_cycles %0d", first_counted - last_lost);
+  endtask
+
+  // Core reset starting 0.1 ns to 40 ns after the request of a write of 2.
+  // Deep in the reset the source offers bad-lane beats, which the block takes
+  // from its first cycle out. An aborted write must leave every one counted.
+  // A write that the core answers may have run after the reset, which then
+  // loses beats, but not those taken after reg_ack rose.
+  task automatic core_reset_during_clear(input int steps);
+    int aborted;
+    int whole;
+    int shortened;
+    aborted = 0;
+    whole = 0;
+    shortened = 0;
+    for (int i = 0; i < steps; i++) begin
+      logic [31:0] value;
+      logic [31:0] status;
+      logic [31:0] count;
+      realtime ack_time;
+      real delay;
+      int hold;
+      int reads;
+      int floor;
+      delay = 0.11 + 2.37 * i;
+      hold = (i % 3 == 1) ? 4 : 8 + int'(draw(60));
+      fork
+        begin
+          reg_raise(1'b1, ADDR_CONTROL, 32'h2);
+          reg_wait_ack(value);
+          ack_time = ack_rise_time;
+          reg_drop();
+          reg_wait_release();
+        end
+        begin
+          #(delay);
+          rst_n = 1'b0;
+          repeat (3) @(posedge clk);
+          load_bad_lane_beats(BURST_BEATS);
+          bad_lane_taken.delete();
+          source_live = 1'b1;
+          repeat (hold) @(posedge clk);
+          #(core_period_ns * 0.3);
+          rst_n = 1'b1;
+        end
+      join
+      while (beats_left > 0)
+        @(posedge clk);
+      @(posedge reg_clk);
+
+      // CORE_IN_RESET may read 1 for a few accesses after the reset
+      reads = 0;
+      do begin
+        reg_read(ADDR_BRIDGE_STATUS, status);
+        reads++;
+      end while (status[1] === 1'b1 && reads < 16);
+      if (status[31:1] !== 31'h0)
+        fail($sformatf("BRIDGE_STATUS reads %h after a core reset during a write of 2", status));
+      if (status[0]) begin
+        if (value !== ABORT_VALUE)
+          fail($sformatf("a write of 2 that BRIDGE_STATUS marks aborted returned %h", value));
+        aborted++;
+        reg_write_word(ADDR_BRIDGE_STATUS, 32'h0000_0001);
+        reg_expect(ADDR_BRIDGE_STATUS, 32'h0, "BRIDGE_STATUS after clearing ABORTED");
+      end
+
+      floor = status[0] ? BURST_BEATS : bad_lane_after(ack_time);
+      reg_read(ADDR_ERROR_COUNTS, count);
+      if (count < 32'(floor) || count > 32'(BURST_BEATS))
+        fail($sformatf("CNT_BAD_LANE reads %0d after a core reset %0.2f ns into a write of 2 (%s), expected %0d to %0d",
+                       count, delay, status[0] ? "aborted" : "answered", floor, BURST_BEATS));
+      if (!status[0]) begin
+        if (count == BURST_BEATS)
+          whole++;
+        else
+          shortened++;
+      end
+
+      for (int w = 0; w < COUNT_WORDS; w++)
+        expected_count[w] = 0;
+      expected_count[12] = count;
+      expected_count[18] = 32'h1;
+      for (int l = 0; l < LANE_SLOTS; l++)
+        lane_busy[l] = 0;
+      check_registers_after("after a core reset during a write of 2");
+    end
+    $display("core reset during a write of 2: %0d aborted, %0d answered with every beat counted, %0d answered and run after the reset",
+             aborted, whole, shortened);
+    if (aborted == 0 || whole + shortened == 0)
+      fail("a sweep of core resets across a write of 2 gave no abort or no answer");
+  endtask
+
+  // Write of 2 in the first register cycle after a core reset. Bad-lane
+  // beats taken before its request, in the first cycles out of the reset,
+  // must be cleared, and those taken after reg_ack must be counted.
+  task automatic clear_after_core_reset(input int steps);
+    for (int i = 0; i < steps; i++) begin
+      logic [31:0] value;
+      logic [31:0] count;
+      realtime request_time;
+      realtime ack_time;
+      int floor;
+      int ceiling;
+      @(posedge reg_clk);
+      #(DRIVE_SKEW_NS);
+      rst_n = 1'b0;
+      repeat (3) @(posedge clk);
+      load_bad_lane_beats(BURST_BEATS);
+      bad_lane_taken.delete();
+      source_live = 1'b1;
+      wait_reg_cycles(2 + int'(draw(4)));
+      #(0.3 + 0.9 * i);
+      rst_n = 1'b1;
+
+      wait_core_out_of_reset();
+      reg_raise(1'b1, ADDR_CONTROL, 32'h2);
+      request_time = $realtime;
+      reg_wait_ack(value);
+      ack_time = ack_rise_time;
+      reg_drop();
+      reg_wait_release();
+      while (beats_left > 0)
+        @(posedge clk);
+      @(posedge reg_clk);
+
+      floor = bad_lane_after(ack_time);
+      ceiling = bad_lane_after(request_time);
+      if (ceiling == BURST_BEATS)
+        fail("no bad-lane beat was taken before the write in the first cycle after the core reset");
+      reg_read(ADDR_ERROR_COUNTS, count);
+      if (count < 32'(floor) || count > 32'(ceiling))
+        fail($sformatf("CNT_BAD_LANE reads %0d after a write of 2 in the first cycle after a core reset, with %0d beats taken before the request, expected %0d to %0d",
+                       count, BURST_BEATS - ceiling, floor, ceiling));
+      check_bridge_status(1'b0, "after a write of 2 in the first cycle after a core reset");
+
+      for (int w = 0; w < COUNT_WORDS; w++)
+        expected_count[w] = 0;
+      expected_count[12] = count;
+      expected_count[18] = 32'h1;
+      for (int l = 0; l < LANE_SLOTS; l++)
+        lane_busy[l] = 0;
+      check_registers_after("after a write of 2 in the first cycle after a core reset");
+    end
+  endtask
+
+  task automatic run_error_clear();
+    start_up();
+    if (lanes >= LANE_SLOTS)
+      fail("the run needs a bad lane, so LANES below 4");
+
+    // Every counter and flag register raised
+    start_stream(case_name);
+    finish_stream();
+    start_link_errors();
+    finish_stream();
+    start_high_channel_sps();
+    finish_stream();
+    for (int i = 12; i < COUNT_WORDS; i++)
+      if (expected_count[i] == 0)
+        fail($sformatf("the stimulus leaves %s at 0", count_name(i)));
+    for (int l = 0; l < lanes; l++)
+      if (expected_count[3 * l] == 0 || expected_count[3 * l + 1] == 0 || expected_count[3 * l + 2] == 0)
+        fail($sformatf("the stimulus leaves a counter of lane %0d at 0", l));
+
+    // Write of 2: the error counters alone are cleared
+    reg_write_word(ADDR_CONTROL, 32'h0000_0002);
+    clear_error_counts();
+    check_registers_after("after a write of 2 to CONTROL");
+    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a write of 2");
+
+    // Increment in the clear's cycle
+    clear_beside_increment(CLEAR_SWEEP_EDGES);
+    check_registers_after("after the writes of 2 beside bad-lane beats");
+
+    // Write of 2 while the counting units are idle and their gates closed
+    start_link_errors();
+    finish_stream();
+    start_directed_units();
+    finish_stream();
+    if (expected_count[16] == 0)
+      fail("the directed units leave CNT_SLICE_DATA_ERROR at 0");
+    repeat (GATE_CLOSE_CYCLES) @(posedge clk);
+    @(posedge reg_clk);
+    reg_write_word(ADDR_CONTROL, 32'h0000_0002);
+    clear_error_counts();
+    check_registers_after("after a write of 2 to an idle block");
+
+    // Write of 3 acts as a write of 1, after a core reset and the case again
+    pulse_core_reset(8);
+    wait_core_out_of_reset();
+    check_bridge_status(1'b0, "after a core reset between accesses");
+    start_stream(case_name);
+    finish_stream();
+    start_high_channel_sps();
+    finish_stream();
+    reg_write_word(ADDR_CONTROL, 32'h0000_0003);
+    for (int i = 0; i < 18; i++)
+      expected_count[i] = 0;
+    for (int l = 0; l < LANE_SLOTS; l++)
+      lane_busy[l] = 0;
+    check_registers_after("after a write of 3 to CONTROL");
+    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a write of 3");
+
+    // Core reset during the write, and the write right after a core reset
+    start_link_errors();
+    finish_stream();
+    core_reset_during_clear(18);
+    clear_after_core_reset(4);
+    check_bridge_status(1'b0, "at the end");
+    reg_expect(ADDR_ID, ID_VALUE, "ID at the end");
+  endtask
+
   // Test selection
 
   initial begin : main
@@ -1730,6 +2136,7 @@
       "registers": case_name = "short";
       "backpressure": case_name = "p_slices";
       "resets": case_name = "workload";
+      "error_clear": case_name = "errors";
       default: case_name = "";
     endcase
     second_case_name = "p_slices";
@@ -1753,9 +2160,23 @@
       "errors": run_errors();
       "registers": run_registers();
       "resets": run_resets();
+      "error_clear": run_error_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // A second run after the first, from a new reset of both ports, so
+    // that the bench's list of runs stays within its limit
+    if ($value$plusargs("then=%s", test_name)) begin
+      $display("then test %s", test_name);
+      case (test_name)
+        "error_clear": begin
+          case_name = "errors";
+          run_error_clear();
+        end
+        default: fail($sformatf("unknown second test %s", test_name));
+      endcase
+    end
+
     $display("%0d output bytes", output_bytes);
     $display("FIGURE cycles %0d", longint'($realtime / core_period_ns));
     $display("BENCH PASS");
