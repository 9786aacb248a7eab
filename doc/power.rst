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
294056a from the repaired sources, in its own checks and in its whole
sign-off run (run record "Repairs: 8x8-transform throughput, stop bit and
scan_en budget"). Its final DEF has the SHA-256 40e8085a81ee0945...; the
power reports name it in their ``inputs`` file. Every power figure that
includes the SRAMs is an estimate, because the kit has no power model for
its SRAM stand-ins. Releases 1.1 to 1.4 were laid out before these repairs,
and their figures stay in their own run records.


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
     - 1,607 to 115,717 ns
     - 91,287
     - 100%
   * - ``one_lane``
     - the same slices, all on lane 0
     - 1,527 to 232,226 ns
     - 184,558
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
in 91,227 of the window's 91,239 cycles (99.99%), and the window spans
98.80% of the stretch in which any lane is loaded. In ``one_lane`` lane 0
is busy in 184,485 of 184,559 cycles (99.96%). The bench fails a run below
95% on either count.

Every one of the 584,497 cell pins on signal and clock nets gets its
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
     - 10.255
     - 6.168
     - 0.702
   * - registers
     - 23.283
     - 14.088
     - 1.214
   * - logic
     - 1.715
     - 0.891
     - 0.072
   * - standard cells
     - 35.253
     - 21.147
     - 1.989
   * - of which leakage
     - 0.131
     - 0.136
     - 0.148
   * - SRAMs by enable duty (estimate)
     - 1.023
     - 0.512
     - 0.000
   * - total (estimate)
     - 36.277
     - 21.659
     - 1.989

The registers take about two thirds of the standard-cell power. The block
holds 24,305 flops, and each lane's coefficient store alone keeps 256
levels of 16 bits in them. The logic takes about 5%. Its activity comes
from a simulation without cell delays, so glitches are not counted. With
both lanes busy throughout, full load is 1.67 times one lane's standard-cell
power: the second lane adds 14.1 mW to the 21.1 mW of one lane with the
shared units.

The 1,575 spare cells are inside these figures. With their inputs tied they
draw leakage and, in their flops' clock pins, part of the gated clocks'
power: 0.213 mW at full load (0.179 mW in the spares themselves and 0.034
mW in the spare flops' clock pins), 0.60% of the standard cells, 0.121 mW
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
     - 76.11%
     - 76.20%
     - 0
   * - ``gen_lane[0].u_lane.u_coder.u_out_ram``
     - fakeram_256x64
     - 1.2
     - 2.11%
     - 2.11%
     - 0
   * - ``gen_lane[0].u_lane.u_neighbor.u_line_ram``
     - fakeram_256x128
     - 1.2
     - 0.18%
     - 0.18%
     - 0
   * - ``gen_lane[1].u_lane.u_coder.u_ctx_ram``
     - fakeregfile_64x64
     - 0.6
     - 76.56%
     - 0
     - 0
   * - ``gen_lane[1].u_lane.u_coder.u_out_ram``
     - fakeram_256x64
     - 1.2
     - 2.12%
     - 0
     - 0
   * - ``gen_lane[1].u_lane.u_neighbor.u_line_ram``
     - fakeram_256x128
     - 1.2
     - 0.18%
     - 0
     - 0
   * - ``u_in_fifo.u_ram``
     - fakeram_256x64
     - 1.2
     - 4.35%
     - 2.24%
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
     - 1.989 / 35.253 = 5.6%
     - 15%
     - pass
   * - one lane over full load, SRAMs included (estimate)
     - 21.659 / 36.277 = 59.7%
     - 72%
     - pass

The one-lane share rests little on the SRAM estimates: without them it
would read 60.0%.


Static IR drop
==============

Sign-off's ``ir`` check solves the grid of each rail from the 72 feed points
under the bump pads down to every cell, at the power of its own full-load
run on the same layout, read over the same window as above. That run gives
65.67 mW at TT: 35.28 mW of standard cells (clock tree 10.02, registers
23.57, logic 1.69) and 30.38 mW of macros. The macro figure is the kit's
placeholder power, 22.58 mW (34.4% of the total), which the instance list
gives, plus the specification's flat estimates, 7.80 mW (11.9%), which the
limits file adds to each macro. So it is far above the duty-weighted
1.02 mW above, and the drop is an estimate that errs high. Static drop
scales with current, so the drop at 1.25 times full load is 1.25 times the
measured one.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - At full load (65.67 mW)
     - At 1.25 times full load
     - Limit at 1.25 times
     - Worst point
   * - VDD
     - 1.80% (12.6 mV of 0.70 V)
     - 2.25% (15.7 mV)
     - 3%
     - lane 0's context register file, (7.204, 177.312)
   * - VSS
     - 1.41% (9.9 mV)
     - 1.77% (12.4 mV)
     - 3%
     - lane 1's context register file, (282.820, 48.096)

The worst points are the context register files, the macros that draw the
most current (5.05 mW each, of which 4.45 mW is the kit's placeholder
figure). Lane 0's lies in the northwest corner of the die, about 57 um from
the centre of the nearest VDD bump at (21.830, 122.335) um. Over both
context register files the M5 straps stand every 1.8 um instead of 5.4 um
to keep this drop down. The drop counts from the feed points, so the bumps
and the package add to it at chip level ("willamette-etx integration
notes", section "Supply and bumps").


The 900 MHz grade
=================

The grade's figures come from the same checks on its own layout of commit
294056a (``make g900-checks``), with the bench's windows at 1.111 ns and
the grade's SRAM estimates (1.35 mW and 0.675 mW, 8.775 mW with every
enable high). The ``workload`` window runs from 1,470 to 102,399 ns
(90,844 core cycles), in which each lane is busy in 99.90% of the cycles,
and lane 0 is busy in 99.87% of the ``one_lane`` window.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group (mW at TT)
     - ``workload``
     - ``one_lane``
     - ``idle``
   * - clock tree
     - 11.962
     - 7.278
     - 0.682
   * - registers
     - 26.576
     - 16.003
     - 1.359
   * - logic
     - 1.887
     - 0.985
     - 0.090
   * - standard cells
     - 40.424
     - 24.266
     - 2.131
   * - of which leakage
     - 0.155
     - 0.159
     - 0.171
   * - SRAMs by enable duty (estimate)
     - 1.151
     - 0.576
     - 0.000
   * - total (estimate)
     - 41.575
     - 24.842
     - 2.131

Idle takes 5.3% of the full-load standard-cell power and one busy lane
59.8% of full load with the SRAMs, against 15% and 72%. The SRAM enable
duties are those of the block within 0.05 points, and lane 1's macros and
every macro in ``idle`` have no enable high. The 1,575 spare cells take
0.239 mW at full load. The grade's whole sign-off run read 74.48 mW at
full load (an estimate, with the SRAMs as in the block's run) and a static
drop of 2.03% on ``VDD`` and 1.59% on ``VSS``, within the 2.4% bar (run
record of the repairs).


The three-lane derivative
=========================

The derivative's figures come from the same checks on its own layout of
commit 294056a (``make lane3-checks``), with three-lane cases and the
800 MHz SRAM estimates (10.8 mW for the eleven macros with every enable
high). The three lanes of ``workload`` carry 84,712, 84,838 and 84,715
bins and are busy in 99.99%, 99.94% and 99.88% of its 91,896 cycles, and
lane 0 carries all 254,265 bins of ``one_lane``, busy in 99.88% of its
278,934 cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group (mW at TT)
     - ``workload``
     - ``one_lane``
     - ``idle``
   * - clock tree
     - 15.528
     - 6.988
     - 0.672
   * - registers
     - 33.388
     - 15.035
     - 1.327
   * - logic
     - 2.558
     - 0.940
     - 0.102
   * - standard cells
     - 51.474
     - 22.963
     - 2.101
   * - of which leakage
     - 0.190
     - 0.201
     - 0.213
   * - SRAMs by enable duty (estimate)
     - 1.529
     - 0.510
     - 0.000
   * - total (estimate)
     - 53.003
     - 23.472
     - 2.101

With the SRAMs by enable duty, idle is 4.1% of full load and one lane
44.3%, against the three-lane bar of 55%. Each busy lane beyond the first
adds about 14.3 mW at full load, close to the 14.1 mW of the block's second
lane. No enable of the macros of lanes 1 and 2 is high in ``one_lane``, and
none at all in ``idle``. The 2,135 spare cells take 0.290 mW at full load.
The derivative's whole sign-off run on the same layout read 93.90 mW at
full load, with the SRAMs at the kit's placeholder power plus their flat
estimates (an estimate), and a static drop of 1.62% on ``VDD`` (at lane 2's
context register file) and 1.83% on ``VSS`` (at lane 0's), within the 2.4%
bar at full load (run record of the repairs).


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
