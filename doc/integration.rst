================================
willamette-etx integration notes
================================

willamette-etx is a flat hard block for the NVR SoC. It takes camera streams
as CAVLC NAL units on one 64-bit AXI4-Stream link from the stream DMA and
gives them back as CABAC on a second link to the storage DMA, with a
request and acknowledge register port on its own clock. Inside are two
transcode lanes and 8 SRAM macros. The outline is an L whose northeast
corner belongs to the video decoder. What is seen at the ports is in
"willamette-etx interface", and the design itself in "willamette-etx
specification".


Deliverables
============

Every view is built by ``make`` from the repository's root, into build/
(``BUILD`` changes that). ``make all`` builds the GDS, the abstract and
Liberty views, the layout picture and the floorplan check, and with them
every stage before.

.. list-table::
   :header-rows: 1
   :widths: 18 34 14 34

   * - View
     - File
     - Target
     - Notes
   * - GDS
     - build/pnr/10_final.gds
     - ``make gds``
     - the final DEF merged with the kit's cell layouts. The kit has no
       layout for the SRAM macros, so they stay empty cells named after
       their masters, to be filled by the macros' own GDS at chip level.
   * - netlist
     - build/pnr/10_final.v
     - ``make finish``
     - flat, with the scan chains stitched and the filler cells left out
   * - DEF
     - build/pnr/10_final.def
     - ``make finish``
     - the final placed and routed layout, fill included
   * - SPEF
     - build/pnr/10_final.spef
     - ``make finish``
     - extracted from the final routed layout
   * - LEF abstract
     - build/pnr/views/willamette_etx.lef
     - ``make views``
     - pins, and obstructions that follow the layout's own shapes, so the
       notch is open to the video decoder
   * - Liberty
     - build/pnr/views/willamette_etx_slow.lib, ``_typical.lib`` and
       ``_fast.lib``
     - ``make views``
     - timing models of the routed block at SS, TT and FF in func mode, with
       the SPEF. They are timed from a copy of the func constraints without
       the drivers of the inputs and clocks (build/pnr/views/sdc/), so that
       the chip's own drivers are not counted twice.
   * - SDC, func mode
     - constraints/func.sdc with constraints/interfaces.sdc
     - none, source files
     - 1.25 ns core clock, ``scan_en`` held at 0
   * - SDC, shift mode
     - constraints/shift.sdc with constraints/interfaces.sdc
     - none, source files
     - both clocks at 10 ns, ``scan_en`` held at 1
   * - scan chain order
     - build/pnr/scan_chains.txt
     - ``make place``
     - each chain's clock and length, then its flops in shift order
   * - bump feed points
     - build/pnr/power_sources.toml
     - ``make place``
     - the feed points of every bump on the M9 straps, written by the power
       grid stage

The port budgets in interfaces.sdc count from the mean clock arrival at the
registers, which a procedure of the sign-off installation
(``at_mean_arrival``) gives. A tool that reads these constraints must supply
that procedure. Before the clock tree is built it gives the clock edge
itself. The tools that built each view, and their versions, are listed in
tools/.


Outline and pins
================

The bounding box has a width to height ratio of 3:2, and its northeast
corner, 45% of the width by half the height, is the video decoder's. The
block keeps cells, pins and metal of every layer out of that corner. The
outline is frozen since RTL freeze (run record "Whole sign-off run"):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Frozen outline
   * - bounding box
     - 290.574 x 194.670 um, 56,566 um²
   * - notch (northeast)
     - 130.734 x 97.200 um
   * - die inside the L
     - 43,859 um²
   * - core margin
     - 1.08 um on every side

The block has 270 signal pins. Pins on the west edge are on M4 and pins on
the south edge on M5, at a 48 nm track pitch. No pin lies on the north or
east edges, nor on the edges of the notch.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Interface
     - Pins
     - Place
   * - input stream (``s_axis_*``)
     - 85
     - west edge, middle third
   * - output stream (``m_axis_*``)
     - 81
     - south edge, middle third
   * - register port (``reg_*``), ``reg_clk``, ``reg_rst_n``
     - 85
     - west edge, from the southwest corner up to 0.2 of the height
   * - scan (``scan_en``, ``scan_in``, ``scan_out``)
     - 17
     - west edge, from 0.2 to a third of the height
   * - ``clk``, ``rst_n``
     - 2
     - west edge at half the height, ``rst_n`` just above ``clk``

Signals route on M2 to M7 inside the block, and M8 and M9 carry only the
power grid. The abstract obstructs every metal layer from M1 to M9 with the
layout's own shapes, so a chip-level route over the block must keep to the
gaps that it leaves. The supply pins are the M9 straps under each bump pad.


Supply and bumps
================

The block has one supply domain, VDD and VSS, at 0.63 V at the slow corner.
Its grid runs from the cell rails on M1 and M2 through straps on M5, M6 and
M7 to M8 and M9, whose straps are 1.6 um wide at a pitch of 6.25 um, an eighth
of the bump pitch. The SRAM macros' supply pins are M4 bars tied to the M5
straps above them.

The block is fed from bumps on the chip's 50 um grid, VDD and VSS
alternating along rows and columns, with no bump over the notch. The rows
are centred in the block's height so that each arm of the L holds two, and
each pad is centred between a VDD and a VSS strap, so that it covers two M9
straps of its own net. On the outline of the first placement that gives 18
bumps in 4 rows and 6 columns, the southwest one a VDD bump at about
(20.3, 22.5) um from the block's origin (run record "First placement"). The
power grid stage writes the exact feed points for each build into
build/pnr/power_sources.toml. The chip's bump map must put its bumps on those
positions, since the block has no other supply entry.

The static IR drop inside the block must stay within 3% per rail at 1.25
times full-load power, so 2.4% at the full-load workload, counted from the
feed points under the bump pads down to the cells. The drop in the bumps, the
package and the board comes on top of it and is the chip's to budget. For
the IR check every SRAM is counted at its flat estimate, 1.2 mW for each
256-word macro and 0.6 mW for each other one at 800 MHz, 7.8 mW in all.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Func mode
     - Shift mode
     - Notes
   * - ``clk``
     - 800 MHz (1.25 ns)
     - 100 MHz
     - setup uncertainty 35 ps, hold 8 ps
   * - ``reg_clk``
     - 100 MHz (10 ns)
     - 100 MHz
     - asynchronous to ``clk``, setup uncertainty 300 ps, hold 8 ps

Both clocks enter on the west edge and have their own trees inside the
block. The run record "First route to GDS" gives an insertion delay of 316 to
325 ps for ``clk`` and 75 ps for ``reg_clk`` at the slow corner, by the tree
builder's count, and 295 ps for ``clk`` as sign-off measured it. The Liberty
views carry these delays. The port budgets count from the mean clock
arrival at the block's registers, so the chip's clock tree must balance the
``clk`` pin of the block against the DMA registers by that insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Ports
     - Budget outside
     - Clock, both directions
   * - ``s_axis_*``
     - 500 ps
     - ``clk``
   * - ``m_axis_*``
     - 560 ps
     - ``clk``
   * - ``reg_*``
     - 5 ns
     - ``reg_clk``
   * - ``scan_en``, ``scan_in[7:1]``, ``scan_out[7:1]``, func mode
     - 500 ps
     - ``clk``
   * - ``scan_in[0]``, ``scan_out[0]``, func mode
     - 500 ps
     - ``reg_clk``
   * - every port, shift mode
     - 5 ns
     - its clock

The budgets hold for setup. For hold each port's outside delay is 0. The
block's timing assumes a ``BUFx2_ASAP7_75t_R`` driving each input, a
``BUFx4_ASAP7_75t_R`` driving each clock and 5 fF on each output.

``rst_n`` resets the core domain and ``reg_rst_n`` the register port, both
active low and asynchronous at the pin. Each goes through a two-flop
synchronizer without an asynchronous clear, so it acts two clock edges after
the pin changes, the clock must run during reset, and a reset pulse must
last at least 4 cycles of its domain's clock. Either reset may be given
alone. What each does at the ports, and that no port accepts a transfer while
the logic behind it is in reset, is in "willamette-etx specification",
section "Clocks and resets", and "willamette-etx interface", section
"Register access and resets".


Scan
====

Every register is a scan flop, and the flops form 8 chains by clock domain.
``scan_en`` high selects shift mode, in which every flop shifts and every
clock gate is held open through its scan enable. Both clocks must run at
100 MHz in shift, since chain 0 shifts on ``reg_clk``. In func mode
``scan_en`` must be 0, ``scan_in`` is ignored and ``scan_out`` has no
function.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Chain
     - Clock
     - Flops (run record "First placement")
   * - 0
     - ``reg_clk``
     - 65
   * - 1 to 7
     - ``clk``
     - 3,305 or 3,306 each

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Each flop's inverted
output drives the next flop's scan input, so a bit is inverted at every flop
it passes, and a pattern generator must take the order and the inversions
from build/pnr/scan_chains.txt. The longest chain takes 3,306 shift cycles,
33.1 us at 100 MHz. ``scan_en`` reaches every scan flop and clock gate, and
in func mode it has the input stream's budget of 500 ps.


Power
=====

All power figures are estimates. Standard-cell power comes from the routed
netlist with the layout's parasitics and with the activity of a gate-level
simulation of the testbench, and SRAM power from the macros' estimated
figures. ``make check-power`` (scripts/checks) simulates three bench runs on
the netlist of the layout, takes each net's activity over the run's power
window, and reports power at TT:

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Run
     - Activity
     - Target
   * - ``workload``
     - both lanes on dense I slices, full load
     -
   * - ``one_lane``
     - the same channels on lane 0, lane 1 idle
     - at most 72% of full load, SRAMs included
   * - ``idle``
     - clocks running, streams quiet
     - standard-cell power at most 15% of full load

In these figures each SRAM's power is its estimate at 800 MHz times the
share of cycles in which its enable is high in that run, and a register
file counts its read and write enables for half each. The sign-off power
check gives the full-load figure that the IR check uses, with each SRAM at
its flat estimate. The README holds the current figures of both.


What is not signed off
======================

The README holds the block's current sign-off status, with every open item
and its figure. Some limits of the views hold whatever that status is:

* The SRAM macros have typical-only timing views, which serve every corner
  with a 10% derate, so every figure on a path through a macro is an
  estimate.
* SRAM power rests on the estimated figures above.
* The GDS holds the SRAMs as empty cells.
* The Liberty views are of func mode only. Shift mode is timed inside the
  block with constraints/shift.sdc.
