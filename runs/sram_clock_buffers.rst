SRAM clock buffers
==================

The first clock tree took the eight SRAM clock pins off before the tree was
built, so that the tree builder would not give the macros a tree of their
own, and then connected each pin to the leaf net of its branch whose driver
lay nearest. That run went through routing to GDS without a fault, but the
macros came out late: each SRAM clock pin is 25 fF, about fifty register
clock pins, and the context macro of a lane has two of them (``rclk`` and
``wclk``). The leaf that took them was slowed, and with it the macro::

  Clock clk (slow corner, placement wires)
   282.58         network latency gen_lane[0].u_lane.u_coef_store.level[189][2]$_DFFE_PP_/CLK
           402.47 network latency gen_lane[1].u_lane.u_coder.u_ctx_ram.u_macro/rclk

A late context macro launches the read of the context loop late, which is
the block's hardest path. After routing, that loop had 34.5 ps left. The
two leaves that carried a context macro also slowed the clock edges of
their own registers, and sign-off failed 69 register clock pins on slew at
the typical corner (92.8 ps against 60, see the first route record).

Fix
---

``flow/cts.tcl`` now gives each macro a leaf buffer of its own
(``BUFx8_ASAP7_75t_L``, ``clkbuf_sram_N``) placed 4 um outside its clock pin
edge, fed by the net that feeds the nearest leaf buffer of the macro's own
branch. The macro is then one buffer below the same level as the registers
of its branch. The latest macro is still the context macro, 20 ps earlier
than before and about 40 ps after the mean register arrival, since its feed
net runs to it from the middle of its branch.

Results
-------

Both runs started from the same placed database and ran ``flow/cts.tcl``
through ``flow/finish.tcl`` on six threads. Setup slack is at the slow
corner, hold slack the worst of SS and FF with scan_en free, and routed
figures are on extracted wires.

=====================================  ==================  ==================
figure                                 leaf nets           own leaf buffers
=====================================  ==================  ==================
latest SRAM clock pin, slow, routed    362.9 ps            342.6 ps
worst register clock slew, slow        134.8 ps            47.3 ps
register clock pins over 60 ps, slow   237                 0
context macro clock slew, slow         115.3 ps            68.7 ps
context loop worst slack, routed       +34.5 ps            +61.0 ps
hold buffers after the tree            6,896               5,185
setup worst slack after the tree       +6.8 ps             +50.1 ps
setup worst slack, global route        +22.7 ps            +23.7 ps
setup worst slack, routed              +31.8 ps            +29.4 ps
hold worst slack, routed               +7.0 ps             +6.2 ps
cells (fill and taps aside)            128,854             127,211
cell area                              18,609 um2          18,491 um2
SLVT share of cells                    2.4%                3.4%
detailed route violations              0                   0
=====================================  ==================  ==================

The block's worst setup path after routing is now in the lane 1 slice-data
parser (``u_slice_data.index[1]``), not in the context loop. The rest of
the tree did not change: 23,136 sinks of ``clk`` behind 914 buffers, ten
levels, 316 to 325 ps of insertion delay and 8.8 ps of skew at the slow
corner by the tree builder's own count (58.9 ps by the timer with the OCV
derates).

Sign-off
--------

By the time of the check the placement had been run again (a later
floorplan, die 291.0 x 194.9 um), so the partial sign-off ran on that
placement's route with the same scripts (``signoff run
signoff/willamette_etx.toml --only slack,electrical,clocks,placement,routing``,
51 minutes). Every group passed::

  PASS  placement    4 of 4 items passed, 101 s
  PASS  electrical   13 of 13 items passed, 1630 s
  PASS  slack        36 of 36 items passed, 1634 s
  PASS  routing      6 of 6 items passed, 1994 s
  PASS  clocks       16 of 16 items passed, 3027 s
  pass slew/func/TT 38.185 ps (at most 60), gen_lane[0].u_lane.u_parser.u_header.param[251]$_DFFE_PP_/CLK; 0 of 23205 pins over

=============================  =============  ============
figure                         flow           sign-off
=============================  =============  ============
setup worst slack (func, SS)   +28.7 ps       +38.5 ps
hold worst slack (FF)          +7.3 ps        +7.3 ps
clock latency, SS              311 to 319 ps  285 ps mean
clock skew                     7.8 ps (tree)  20.1 ps
port register skew             ..             6.9 ps of 62.5
register clock slew (TT)       ..             38.2 ps of 60
router violations              0              0
cells                          128,432        128,432
=============================  =============  ============

Not checked
-----------

The context macro is still the latest sink. One scratch run fed the macro
buffers two levels up instead of one, on a later placement; the macros
then came about 50 ps before the registers instead of 40 ps after, and
the context loop's slack hardly moved, so the flow stays at one level. A
larger buffer or a feed chosen by arrival time has not been tried.
