====================
willamette-etx power
====================

Most of the block's power goes into its registers and the clock tree that
feeds them, and most of the tree sits behind the lane and unit clock gates
("willamette-etx specification", section "Clock gating and power"). A lane
that has no NAL unit to work on stops its clock, so an idle block costs a
small share of full load, and an idle lane adds little to a busy one.
This document gives the power of the routed layout under the testbench's
full-load, one-lane and idle runs, and the static IR drop that sign-off
measured on the same layout.

The figures below come from the layout that ``make`` builds at commit
25b0d30, the layout of release 1.1, in the own checks and sign-off of its
whole run (run record "Spare cells and release 1.1"). Its final DEF has the
SHA-256 f9de489c1eeabdeb...; the power reports name it in their ``inputs``
file. Every power figure that includes the SRAMs is
an estimate, because the kit has no power model for its SRAM stand-ins.
Release 1.0.1's figures are in that run record beside the new ones, and
release 1.0's, whose full load left lane 1 idle for a third of the run, in
the run record "Full load and release 1.0.1".

Release 1.2, the metal revision 0x12 on release 1.1's layout, measures the
same to the third digit: 33.466 mW of standard cells at full load, idle and
one-lane shares of 5.7% and 60.1%, ``power_mw`` 63.91 and an IR drop of
1.77% on VDD and 1.41% on VSS, at the same points (own checks in a clean
checkout of commit ddc2c7b and the revision's whole sign-off run, run
record "Metal revision 0x12 and release 1.2"). Its new flop and gates
switch only on a CONTROL write, and the spare cells' share at full load is
0.216 mW against 0.217 mW.


How the figures are made
========================

``make check-power`` (scripts/checks) takes the final netlist of the layout
and its extracted parasitics, and runs each bench run twice in gate-level
simulation with the kit's cell models and no delays. The first run must end
in ``BENCH PASS`` and prints the run's power window. The second writes the
toggle count and high time of every net over that window. The layout tool
then puts each net's activity on all the cell pins of that net, reads the
SPEF and reports power at TT (0.70 V, 25 C) with the functional constraints
and propagated clocks.

Standard-cell power is the report's total less its macro group, and the
tool splits it into three groups:

* clock tree: the clock buffers and clock gates with the clock nets they drive,
* registers: the flip-flops, their clock pins included,
* logic: everything else.

The kit's SRAM views carry placeholder power figures, which we leave out.
Each SRAM instead gets the specification's estimate at 800 MHz (1.2 mW for a
256-word macro, 0.6 mW for the others) times its enable duty in the run,
that is the share of core cycles in which its enable is high. The context
register file counts its read and write enables for half each, and an
unknown enable would count as high (none occurred).

.. list-table::
   :header-rows: 1
   :widths: 14 40 18 14 14

   * - Run
     - Activity
     - Window
     - Core cycles
     - Annotated pins
   * - ``workload``
     - four dense intra channels of 40,538 to 43,179 bins, two on each
       lane (84,216 and 83,717 bins)
     - 1,607 to 107,371 ns
     - 84,611
     - 100%
   * - ``one_lane``
     - the same channels, all on lane 0
     - 1,527 to 216,495 ns
     - 171,974
     - 100%
   * - ``idle``
     - parameter sets of two channels, then quiet streams with the clocks
       running
     - 5,531 to 10,530 ns
     - 3,999
     - 100%

The window of ``workload`` is the stretch in which both lanes are busy
("willamette-etx specification", section "Clock gating and power"): the
bench reads each lane's LANE_BUSY counter every 1,000 cycles, starts the
window once both counters move and ends it at the last read after which
both still move. In the gate-level runs of this layout each lane is busy
in 84,529 of the window's 84,563 cycles (99.96%), and the window spans
98.70% of the stretch in which any lane is loaded. In ``one_lane`` lane 0
is busy in 171,838 of 171,975 cycles (99.92%). The bench fails a run below
95% on either count; release 1.0's workload, kept as a bad input, fails it
with a window of 64.41% of its loaded stretch.

Every one of the 566,200 cell pins on signal and clock nets gets its
activity from the simulation. The timer's own count agrees and lists 270
pins without activity, which are the block's 270 signal ports and carry no
cell power.


Results
=======

All figures are in mW at TT.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - ``workload``
     - ``one_lane``
     - ``idle``
   * - clock tree
     - 10.205
     - 6.132
     - 0.652
   * - registers
     - 22.036
     - 13.444
     - 1.206
   * - logic
     - 1.226
     - 0.634
     - 0.052
   * - standard cells
     - 33.466
     - 20.210
     - 1.910
   * - of which leakage
     - 0.111
     - 0.115
     - 0.126
   * - SRAMs by enable duty (estimate)
     - 0.986
     - 0.494
     - 0.000
   * - total (estimate)
     - 34.452
     - 20.704
     - 1.910

The registers take about two thirds of the standard-cell power. The block
holds 23,207 flops, and each lane's coefficient store alone keeps 256
levels of 16 bits in them. The logic takes under 4%. Its activity comes
from a simulation without cell delays, so glitches are not counted. With
both lanes busy throughout, full load is 1.66 times one lane's standard-cell
power: the second lane adds 13.3 mW to the 20.2 mW of one lane with the
shared units.

The 1,610 spare cells are inside these figures. With their inputs tied they
draw leakage and, in their flops' clock pins, part of the gated clocks'
power: 0.217 mW at full load (0.182 mW in the spares themselves and 0.035
mW in the spare flops' clock pins), 0.65% of the standard cells, 0.116 mW
with one lane busy and 0.0006 mW idle, when their gated clocks stop.

SRAM power
----------

.. list-table::
   :header-rows: 1
   :widths: 42 20 10 10 10 8

   * - Instance
     - Macro
     - Estimate (mW)
     - ``workload``
     - ``one_lane``
     - ``idle``
   * - ``gen_lane[0].u_lane.u_coder.u_ctx_ram``
     - fakeregfile_64x64
     - 0.6
     - 74.99%
     - 74.41%
     - 0
   * - ``gen_lane[0].u_lane.u_coder.u_out_ram``
     - fakeram_256x64
     - 1.2
     - 1.97%
     - 1.96%
     - 0
   * - ``gen_lane[0].u_lane.u_neighbor.u_line_ram``
     - fakeram_256x128
     - 1.2
     - 0.06%
     - 0.06%
     - 0
   * - ``gen_lane[1].u_lane.u_coder.u_ctx_ram``
     - fakeregfile_64x64
     - 0.6
     - 73.69%
     - 0
     - 0
   * - ``gen_lane[1].u_lane.u_coder.u_out_ram``
     - fakeram_256x64
     - 1.2
     - 1.93%
     - 0
     - 0
   * - ``gen_lane[1].u_lane.u_neighbor.u_line_ram``
     - fakeram_256x128
     - 1.2
     - 0.06%
     - 0
     - 0
   * - ``u_in_fifo.u_ram``
     - fakeram_256x64
     - 1.2
     - 3.78%
     - 1.96%
     - 0
   * - ``u_rewriter.u_param_ram``
     - fakeram7_64x256
     - 0.6
     - 0.00%
     - 0.00%
     - 0

With every enable high the eight macros would take 7.8 mW, the flat figure
that the IR check uses. Only the context register files run near that,
since the coder reads and writes a context state for almost every regular
bin. The line SRAM takes one read and one write per macroblock, and the
output buffer one access for each 64-bit word written or read, so their
duty stays near zero. No enable of lane 1's macros is high for a single
cycle in ``one_lane``, and no enable at all in ``idle``, which is the
simulation evidence that an idle lane enables no SRAM.


Targets
=======

The block has two lanes, so one busy lane may take at most 72% of full load.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Target
     - Measured
     - Limit
     - Result
   * - idle standard-cell power over full-load standard-cell power
     - 1.910 / 33.466 = 5.7%
     - 15%
     - pass
   * - one lane over full load, SRAMs included (estimate)
     - 20.704 / 34.452 = 60.1%
     - 72%
     - pass

Since release 1.0.1 measured full load with both lanes busy, the one-lane
share has stood near 60% (70.2% in release 1.0) and the idle share near
5.7% (6.5%). The one-lane share rests little on the SRAM estimates: without
them it would read 60.4%.


Static IR drop
==============

Sign-off's ``ir`` check solves the grid of each rail from the 72 feed points
under the bump pads down to every cell, at the power of its own full-load
run on the same layout, read over the same window as above. That run gives
63.91 mW at TT: 33.53 mW of standard cells (clock tree 9.99, registers
22.31, logic 1.23) and 30.38 mW of macros. The macro figure is the kit's
placeholder power, 22.58 mW (35.3% of the total), which the instance list
gives, plus the specification's flat estimates, 7.80 mW (12.2%), which the
limits file adds to each macro. So it is far above the duty-weighted
0.99 mW above, and the drop is an estimate that errs high. Static drop
scales with current, so the drop at 1.25 times full load is 1.25 times the
measured one.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - At full load (63.91 mW)
     - At 1.25 times full load
     - Limit at 1.25 times
     - Worst point
   * - VDD
     - 1.77% (12.4 mV of 0.70 V)
     - 2.22% (15.5 mV)
     - 3%
     - lane 0's context register file, (7.204, 177.312)
   * - VSS
     - 1.41% (9.8 mV)
     - 1.76% (12.3 mV)
     - 3%
     - lane 1's context register file, (282.820, 48.096)

The worst points are the context register files, the macros that draw the
most current (5.05 mW each, of which 4.45 mW is the kit's placeholder
figure). The standard cells around them read at most 9.0 mV on VDD and
7.9 mV on VSS, and most of the die 2 to 6 mV (``scripts/ir_map.py`` on the
run's maps; the run record "Full load and release 1.0.1" has the map by
tile). Lane 0's lies in the northwest corner of the die, about 57 um from the
centre of the nearest VDD bump at (21.830, 122.335) um. Over both context
register files the M5 straps stand every 1.8 um instead of 5.4 um: on the
same workload with the core grid alone, the drop read 2.30% on VDD and
1.82% on VSS. The drop counts from the feed points, so the bumps and the
package add to it at chip level ("willamette-etx integration notes",
section "Supply and bumps").


The 900 MHz grade
=================

The grade's figures come from the same checks on its own layout, with the
bench's windows at 1.111 ns and its SRAM estimates (1.35 mW and 0.675 mW).
At TT its standard cells draw 37.985 mW at full load, 23.103 mW with one
lane busy and 2.087 mW idle, so idle is 5.5% of full load and one lane
60.5% with the SRAMs. Leakage is 0.128 mW at TT and 1.075 mW at SS with the
full-load activity. Sign-off reads 72.03 mW at full load with the kit's SRAM
placeholder, and the worst static drop is 2.01% on VDD at lane 0's context
register file. The tables are in the run record "900 MHz grade and release
1.3".


The three-lane derivative
=========================

The derivative's figures come from the same checks on its own layout
(``make lane3-checks``), with three-lane cases and the 800 MHz SRAM
estimates. At TT its standard cells draw 48.182 mW at full load, 21.836 mW
with one lane busy and 2.055 mW idle. With the SRAMs by enable duty, idle
is 4.3% of full load and one lane 45.0%, against the three-lane bar of 55%.
Each busy lane beyond the first adds about 13.2 mW at full load, as in
release 1.1 (13.2 mW between its ``one_lane`` and ``workload``). Leakage of the
standard cells is 0.162 mW at TT and 1.413 mW at SS with the full-load
activity. Sign-off reads 90.62 mW at full load with the kit's SRAM
placeholder, and the worst static drops are 1.60% on VDD at lane 2's
context register file and 1.77% on VSS at lane 0's. The tables are in the
run record "Three-lane derivative and release 1.4".


What these figures leave out
============================

* SRAM power is an estimate, and so is every total that includes it. The
  SRAM timing views are typical only, which does not change these figures.
* Power is at TT, as sign-off's power check reads it. Leakage grows fast
  towards SS. A check of the ``idle`` activity at SS gave 2.549 mW of
  standard cells, 1.144 mW of it leakage against 0.133 mW at TT. The other
  runs were not read at SS.
* The activity comes from simulation without cell delays, so glitch power
  is not counted.
* The register port is read every 1,000 cycles during ``workload`` and
  ``one_lane`` (the busy counters that set the window), which keeps the
  register block's clock gate open for part of those windows; ``idle`` reads
  nothing in its window.


Rebuilding the figures
======================

``make check-power`` rebuilds every report from the final DEF and SPEF of
the build and prints the summary (build/checks/power_summary.txt), and
``make power-summary`` prints it again from the kept results.
``POWER_LAYOUT`` and ``POWER_SPEF`` point it at another layout, and
``POWER_CORNER=SS`` or ``FF`` reads another corner. The IR figures are
those of the latest whole sign-off run (build/signoff/willamette_etx/
report.json, check ``ir``, and the maps in its ir/ folder).
