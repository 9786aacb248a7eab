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

The figures below come from the layout that ``make all`` builds at commit
eb786e8, in its own checks (``make checks``) and in its whole sign-off run
(run record "Repair: lane throughput with heavy luma and thin chroma",
section "Sign-off"). Its final DEF has the SHA-256 cf136d1affb68bc7...; the
power reports name it in their ``inputs`` file. Every power figure that
includes the SRAMs is an estimate, because the kit has no power model for
its SRAM stand-ins. Releases 1.1 to 1.4 were laid out before the repairs of
design review rows F1 to F6, and their figures stay in their own run
records.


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
     - four dense I slices of 112x96 at QP 24, two on each lane (84,559
       and 84,566 bins, 1,007 a macroblock, 75% of the macroblocks on the
       8x8 transform)
     - 1,607 to 105,980 ns
     - 83,498
     - 100%
   * - ``one_lane``
     - the same slices, all on lane 0
     - 1,527 to 212,563 ns
     - 168,828
     - 100%
   * - ``idle``
     - parameter sets of two channels, then quiet streams with the clocks
       running
     - 5,521 to 10,521 ns
     - 3,999
     - 100%

The window of ``workload`` is the stretch in which both lanes are busy
("willamette-etx specification", section "Clock gating and power"): the
bench reads each lane's LANE_BUSY counter every 1,000 cycles, starts the
window once both counters move and ends it at the last read after which
both still move. In the gate-level runs of this layout each lane is busy
in 83,439 of the window's 83,450 cycles (99.99%), and the window spans
98.68% of the stretch in which any lane is loaded. In ``one_lane`` lane 0
is busy in 168,756 of 168,829 cycles (99.96%). The bench fails a run below
95% on either count.

Every one of the 585,434 cell pins on signal and clock nets gets its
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
     - 10.204
     - 6.129
     - 0.677
   * - registers
     - 22.627
     - 13.761
     - 1.207
   * - logic
     - 1.722
     - 0.901
     - 0.077
   * - standard cells
     - 34.553
     - 20.790
     - 1.960
   * - of which leakage
     - 0.134
     - 0.139
     - 0.152
   * - SRAMs by enable duty (estimate)
     - 1.113
     - 0.557
     - 0.000
   * - total (estimate)
     - 35.666
     - 21.347
     - 1.960

The registers take about two thirds of the standard-cell power. The block
holds 23,833 flops, and each lane's coefficient store alone keeps 256
levels of 16 bits in them. The logic takes about 5%. Its activity comes
from a simulation without cell delays, so glitches are not counted. With
both lanes busy throughout, full load is 1.66 times one lane's standard-cell
power: the second lane adds 13.8 mW to the 20.8 mW of one lane with the
shared units.

The 1,645 spare cells are inside these figures. With their inputs tied they
draw leakage and, in their flops' clock pins, part of the gated clocks'
power: 0.227 mW at full load (0.191 mW in the spares themselves and 0.036
mW in the spare flops' clock pins), 0.66% of the standard cells, 0.13 mW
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
     - 83.02%
     - 82.88%
     - 0
   * - ``gen_lane[0].u_lane.u_coder.u_out_ram``
     - fakeram_256x64
     - 1.2
     - 2.30%
     - 2.30%
     - 0
   * - ``gen_lane[0].u_lane.u_neighbor.u_line_ram``
     - fakeram_256x128
     - 1.2
     - 0.20%
     - 0.20%
     - 0
   * - ``gen_lane[1].u_lane.u_coder.u_ctx_ram``
     - fakeregfile_64x64
     - 0.6
     - 82.95%
     - 0
     - 0
   * - ``gen_lane[1].u_lane.u_coder.u_out_ram``
     - fakeram_256x64
     - 1.2
     - 2.29%
     - 0
     - 0
   * - ``gen_lane[1].u_lane.u_neighbor.u_line_ram``
     - fakeram_256x128
     - 1.2
     - 0.20%
     - 0
     - 0
   * - ``u_in_fifo.u_ram``
     - fakeram_256x64
     - 1.2
     - 4.75%
     - 2.45%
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
     - 1.960 / 34.553 = 5.7%
     - 15%
     - pass
   * - one lane over full load, SRAMs included (estimate)
     - 21.347 / 35.666 = 59.9%
     - 72%
     - pass

The one-lane share rests little on the SRAM estimates: without them it
would read 60.2%.


Static IR drop
==============

Sign-off's ``ir`` check solves the grid of each rail from the 72 feed points
under the bump pads down to every cell, at the power of its own full-load
run on the same layout, read over the same window as above. That run gives
65.40 mW at TT: 35.00 mW of standard cells (clock tree 9.97, registers
23.33, logic 1.70) and 30.40 mW of macros. The macro figure is the kit's
placeholder power, 22.60 mW (34.6% of the total), which the instance list
gives, plus the specification's flat estimates, 7.80 mW (11.9%), which the
limits file adds to each macro. So it is far above the duty-weighted
1.11 mW above, and the drop is an estimate that errs high. Static drop
scales with current, so the drop at 1.25 times full load is 1.25 times the
measured one.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - At full load (65.40 mW)
     - At 1.25 times full load
     - Limit at 1.25 times
     - Worst point
   * - VDD
     - 1.796% (12.6 mV of 0.70 V)
     - 2.25% (15.7 mV)
     - 3%
     - lane 0's context register file, (7.204, 177.312)
   * - VSS
     - 1.418% (9.93 mV)
     - 1.77% (12.4 mV)
     - 3%
     - lane 1's context register file, (282.820, 48.096)

The worst points are the context register files, the macros that draw the
most current (5.05 and 5.06 mW, of which 4.45 and 4.46 mW is the kit's
placeholder figure). Lane 0's lies in the northwest corner of the die,
about 57 um from the centre of the nearest VDD bump at (21.830, 122.335)
um. Over both context register files the M5 straps stand every 1.8 um
instead of 5.4 um to keep this drop down. The drop counts from the feed
points, so the bumps and the package add to it at chip level
("willamette-etx integration notes", section "Supply and bumps").


The 900 MHz grade
=================

The grade's figures come from the same checks on its own layout of commit
eb786e8 (``make g900-checks``), with the bench's windows at 1.111 ns and
the grade's SRAM estimates (1.35 mW and 0.675 mW, 8.775 mW with every
enable high). The ``workload`` window runs from 1,470 to 94,834 ns
(84,036 core cycles), in which each lane is busy in 99.90% of the cycles,
and lane 0 is busy in 99.87% of the ``one_lane`` window.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group (mW at TT)
     - ``workload``
     - ``one_lane``
     - ``idle``
   * - clock tree
     - 11.474
     - 6.963
     - 0.698
   * - registers
     - 25.918
     - 15.728
     - 1.366
   * - logic
     - 1.977
     - 1.037
     - 0.095
   * - standard cells
     - 39.370
     - 23.728
     - 2.159
   * - of which leakage
     - 0.156
     - 0.161
     - 0.174
   * - SRAMs by enable duty (estimate)
     - 1.251
     - 0.626
     - 0.000
   * - total (estimate)
     - 40.621
     - 24.355
     - 2.159

Idle takes 5.5% of the full-load standard-cell power and one busy lane 60.0%
of full load with the SRAMs, against 15% and 72%. The SRAM enable duties are
those of the block within 0.05 points, and lane 1's macros and every macro
in ``idle`` have no enable high. The 1,645 spare cells take 0.250 mW at full
load. The grade's whole sign-off run read 73.87 mW at full load (an
estimate, with the SRAMs as in the block's run) and a static drop of 2.04%
on ``VDD`` and 1.60% on ``VSS``, within the 2.4% bar.


The three-lane derivative
=========================

The derivative's figures come from the same checks on its own layout of
commit eb786e8 (``make lane3-checks``), with three-lane cases and the
800 MHz SRAM estimates (10.8 mW for the eleven macros with every enable
high). The three lanes of ``workload`` carry 84,712, 84,838 and 84,715
bins and are busy in 99.99%, 99.59% and 99.87% of its 83,659 cycles, and
lane 0 carries all 254,265 bins of ``one_lane``, busy in 99.87% of its
254,816 cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group (mW at TT)
     - ``workload``
     - ``one_lane``
     - ``idle``
   * - clock tree
     - 15.911
     - 7.708
     - 0.733
   * - registers
     - 32.336
     - 14.681
     - 1.307
   * - logic
     - 2.613
     - 0.933
     - 0.107
   * - standard cells
     - 50.860
     - 23.322
     - 2.147
   * - of which leakage
     - 0.193
     - 0.203
     - 0.216
   * - SRAMs by enable duty (estimate)
     - 1.670
     - 0.557
     - 0.000
   * - total (estimate)
     - 52.530
     - 23.879
     - 2.147

Idle takes 4.2% of the full-load standard-cell power and one busy lane 45.5%
of full load with the SRAMs, against 15% and the three-lane bar of 55%. Each
busy lane beyond the first adds about 13.8 mW of standard-cell power at full
load, as the block's second lane does. No enable of the macros of lanes 1
and 2 is high in ``one_lane``, and none at all in ``idle``. The 2,135 spare
cells take 0.285 mW at full load. The derivative's whole sign-off run on the
same layout read 93.85 mW at full load, with the SRAMs at the kit's
placeholder power plus their flat estimates (an estimate), and a static drop
of 1.61% (at lane 2's context register file) on ``VDD`` and 1.82% (at lane
0's context register file) on ``VSS``, within the 2.4% bar at full load.


What these figures leave out
============================

* SRAM power is an estimate, and so is every total that includes it. The
  SRAM timing views are typical only, which does not change these figures.
* Power is at TT, as sign-off's power check reads it. Leakage grows fast
  towards SS, which these figures do not show.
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
