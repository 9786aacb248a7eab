First route to GDS
==================

The first pass of the back end took the placed database of the first
placement run (``LANES = 2``) through ``make cts route eco finish gds
views`` on six threads, in seven minutes for the layout stages and about
four for the GDS. Setup slack is at the slow corner (SS, 0.63 V, 100 C),
hold slack the worst of SS and FF with scan_en free, so that the shift
paths count too. Placed figures are from the first placement record.

Clock tree
----------

The tree builder made 914 buffers for the 23,136 sinks of ``clk`` (LVT
``BUFx4``, ``BUFx8`` and ``BUFx12f``, a ``BUFx16f`` at the root, no
inverters), ten levels deep, with the clock wires estimated as M5 and skew
bounded to 30 ps::

  [INFO CTS-0901]  Latency 316.4 - 325.2 ps, skew 8.8 ps, largest slew at a register 48.0 ps, wire 31507 um
  [INFO CTS-0901]  Latency 74.8 - 75.5 ps, skew 0.7 ps, largest slew at a register 15.7 ps, wire 144 um
  [WARNING CTS-0928] By the timer the registers of clk lie 58.9 ps apart, over all ways and edges, derates included.

The first line is ``clk`` and the second ``reg_clk``. The thirteen clock
gates stayed where the placer had put them, each beside its enable flop.
Their enable paths met the gating check by 767 ps or more, since each
enable comes straight from a flop. Hold repair after the tree added 6,896
buffers, most of them on the scan paths from one flop's ``QN`` to the next
flop's ``SI``.

Global route
------------

The first routes overflowed 2,571 tracks on 1,960 gcell edges. After the
router's own iterations, 2 edges stayed over the capacity as derated by
the 25% layer adjustment and none over the real tracks::

  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (95.8, 21.7) (98.0, 23.9) um: 106% of what detailed routing can fill; 0.0% of the die is above 100%.

That spot lies at the east edge of the parameter memory
(``u_rewriter.u_param_ram``), whose 523 pins all stand on that edge. The
congestion report names nets of the parameter memory's wrapper and of both
lanes' header parsers there, which are the 256-bit parameter words on
their way to the lanes. Detailed routing cleared it, so the floorplan was
left as it is. On global routes setup had missed by 18.8 ps and hold by
8.5 ps before repair, and both were met after it, so the stage went on to
detailed routing.

Results
-------

============  ============  =========  ===========  ============  ==========  ========  ==========
stage         setup worst   TNS        hold worst   overflow      DRC         cells     area (um2)
============  ============  =========  ===========  ============  ==========  ========  ==========
placed        +41.8 ps      0          +14.9 ps     (0.100)       ..          123,069   ..
clock tree    +6.8 ps       0          +5.0 ps      ..            ..          127,557   18,506
global route  +22.7 ps      0          +10.0 ps     2 edges       ..          128,854   18,609
routed        +31.8 ps      0          +7.0 ps      ..            0           128,854   18,609
ECO           +31.8 ps      0          +7.0 ps      ..            0           128,854   18,609
final         +31.8 ps      0          +7.0 ps      ..            0           128,854   18,609
============  ============  =========  ===========  ============  ==========  ========  ==========

Placed hold is with ideal clocks, and the placed overflow is the global
placer's. Global-route overflow counts edges over the derated capacity.
Cells leave out fill and taps (5,579 taps, 527,570 fillers). SLVT came to
2.4% of cells. The ECO stage found nothing to repair on the extracted
wires and passed the database on unchanged.

Sign-off
--------

``signoff run signoff/willamette_etx.toml --only
slack,electrical,clocks,placement,routing`` on the final DEF:

==========  ========================  =======
check       result                    time
==========  ========================  =======
placement   PASS, 4 of 4 items        124 s
electrical  PASS, 13 of 13 items      1660 s
slack       PASS, 36 of 36 items      1667 s
routing     PASS, 6 of 6 items        2074 s
clocks      FAIL, 14 of 16 items      3222 s
==========  ========================  =======

Sign-off read 41.5 ps of setup slack (func, SS) and 6.7 ps of hold slack
(FF), against 31.8 ps and 7.0 ps in the flow, with a clock latency of
295 ps at SS, 38.7 ps of skew and 7.7 ps of port-register skew against
62.5 ps allowed. The clock check failed on slew at the typical corner, in
both modes::

  fail slew/func/TT 92.789 ps (at most 60), gen_lane[0].u_lane.u_coder.init_pre_states[39]$_DFFE_PP_/CLK; 69 of 23201 pins over

That flop's clock net is ``clknet_leaf_28_gen_lane_0__u_lane__2265_``, the
leaf that also drove the context macro's ``rclk`` and ``wclk``, and the 69
pins are the registers of the two leaves (one a lane) that carried a
context macro. The SRAM clock buffers of the next run take those pins off
the leaves. On that layout the slowest register clock pin has 47.3 ps of
slew at SS on extracted wires, against 134.8 ps here.

What failed
-----------

The first GDS step stopped after three minutes: KLayout takes the output
format from the file name, and the stage writes to ``10_final.gds.part``
before it renames the file. The script now names the format. The clock
check failed as above. The macros' clock pins, hung directly on leaf nets
of the tree, also came out about 80 ps late; that and its fix are in the
SRAM clock buffers record.

Not run
-------

DRC, LVS, IR drop, power, equivalence and the crossing check were not
run on this layout. The partial sign-off run took 54 minutes, most of it
in the clock check's single-threaded audit at SS.
