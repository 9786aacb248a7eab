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
bff34a2 from a clean checkout, the layout of the closing run (run record
"Closing run"). Its final DEF has the SHA-256 daf3689a...c06a, which the
power reports name in their ``inputs`` file. Every power figure that
includes the SRAMs is an estimate, because the kit has no power model for
its SRAM stand-ins.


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
     - three dense intra channels, two on lane 0 and one on lane 1
     - 200 to 104,273 ns
     - 83,258
     - 100%
   * - ``one_lane``
     - the same channels, all on lane 0
     - 200 to 170,644 ns
     - 136,355
     - 100%
   * - ``idle``
     - parameter sets of two channels, then quiet streams with the clocks
       running
     - 5,531 to 10,530 ns
     - 3,999
     - 100%

Every one of the 563,719 cell pins on signal and clock nets gets its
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
     - 8.520
     - 6.070
     - 0.585
   * - registers
     - 18.837
     - 13.319
     - 1.211
   * - logic
     - 1.114
     - 0.686
     - 0.060
   * - standard cells
     - 28.471
     - 20.075
     - 1.856
   * - of which leakage
     - 0.117
     - 0.121
     - 0.133
   * - SRAMs by enable duty (estimate)
     - 0.831
     - 0.507
     - 0.000
   * - total (estimate)
     - 29.302
     - 20.583
     - 1.856

The registers take about two thirds of the standard-cell power. The block
holds 23,207 flops, and each lane's coefficient store alone keeps 256
levels of 16 bits in them. The logic takes under 4%. Its activity comes
from a simulation without cell delays, so glitches are not counted.

In ``workload`` lane 0 is busy in 99% of the window and lane 1 in 64%,
since lane 1 carries one of the three channels. A run with both lanes busy
throughout would most likely give a higher full-load figure, and with it
lower shares than those below.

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
     - 76.93%
     - 75.85%
     - 0
   * - ``gen_lane[0].u_lane.u_coder.u_out_ram``
     - fakeram_256x64
     - 1.2
     - 1.90%
     - 2.02%
     - 0
   * - ``gen_lane[0].u_lane.u_neighbor.u_line_ram``
     - fakeram_256x128
     - 1.2
     - 0.15%
     - 0.13%
     - 0
   * - ``gen_lane[1].u_lane.u_coder.u_ctx_ram``
     - fakeregfile_64x64
     - 0.6
     - 47.28%
     - 0
     - 0
   * - ``gen_lane[1].u_lane.u_coder.u_out_ram``
     - fakeram_256x64
     - 1.2
     - 1.42%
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
     - 3.60%
     - 2.20%
     - 0
   * - ``u_rewriter.u_param_ram``
     - fakeram7_64x256
     - 0.6
     - 0.04%
     - 0.03%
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
     - 1.856 / 28.471 = 6.5%
     - 15%
     - pass
   * - one lane over full load, SRAMs included (estimate)
     - 20.583 / 29.302 = 70.2%
     - 72%
     - pass

The one-lane share has 1.8 points of margin. It rests little on the SRAM
estimates: without them it would read 70.5%.


Static IR drop
==============

Sign-off's ``ir`` check solves the grid of each rail from the 72 feed points
under the bump pads down to every cell, at the power of its own full-load
run on the same layout. That run gives 54.53 mW at TT: 27.80 mW of
standard cells (clock tree 8.12, registers 18.60, logic 1.08) and 26.74 mW
of macros. The macro figure is the kit's placeholder power plus the flat SRAM
estimates, so it is far above the duty-weighted 0.8 mW above, and the drop
is an estimate that errs high. Static drop scales with current, so the drop
at 1.25 times full load is 1.25 times the measured one.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - At full load (54.53 mW)
     - At 1.25 times full load
     - Limit at 1.25 times
     - Worst point
   * - VDD
     - 2.24% (15.7 mV of 0.70 V)
     - 2.80% (19.6 mV)
     - 3%
     - lane 0's context register file, (7.204, 177.312)
   * - VSS
     - 1.70% (11.9 mV)
     - 2.13% (14.9 mV)
     - 3%
     - the same place

The worst point lies at lane 0's context register file in the northwest
corner of the die, about 57 um from the centre of the nearest VDD bump at
(21.830, 122.335) um.
The drop counts from the feed points, so the bumps and the package add to
it at chip level ("willamette-etx integration notes", section "Supply and
bumps").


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
* The workload loads lane 1 less than lane 0, as noted above.


Rebuilding the figures
======================

``make check-power`` rebuilds every report from the final DEF and SPEF of
the build and prints the summary (build/checks/power_summary.txt), and
``make power-summary`` prints it again from the kept results.
``POWER_LAYOUT`` and ``POWER_SPEF`` point it at another layout, and
``POWER_CORNER=SS`` or ``FF`` reads another corner. The IR figures are
those of the latest whole sign-off run (build/signoff/willamette_etx/
report.json, check ``ir``, and the maps in its ir/ folder).
