================================
willamette-etx integration notes
================================

willamette-etx is a flat hard block for the NVR SoC. It takes camera streams
as CAVLC NAL units on one 64-bit AXI4-Stream link from the stream DMA and
gives them back as CABAC on a second link to the storage DMA, with a
request and acknowledge register port on its own clock. Inside are two
transcode lanes and 8 SRAM macros. The outline is an L whose northeast
corner belongs to the video decoder. What is seen at the ports is in
"willamette-etx interface", the design itself in "willamette-etx
specification", and its power in "willamette-etx power".

Unless a figure names another source, it comes from the layout that
``make all`` builds at commit eb786e8, whose sources carry the repairs of
design review rows F1 to F6. The block's whole sign-off run judged that
layout with SIGNOFF PASS (run record "Repair: lane throughput with heavy
luma and thin chroma", section "Sign-off"). The block has release
1.1's function, so REVISION reads 0x11 and CONTROL[1] is ignored. The
read-backs of the views come from ``make check-views`` on that build, and
its report is kept as runs/views_readback_block.txt. ``make`` writes the
views of whatever layout it builds, so the files always match the build,
while the figures in this document follow that layout until they are
updated.


Views
=====

Every view is built by ``make`` from the repository's root into build/
(``BUILD`` changes that). ``make all`` builds the GDS and the views with
every stage before them, and ``make views`` rewrites the views of an
existing final layout. The tools that built each view, and their versions,
are listed in tools/.

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 40

   * - View
     - File
     - Target
     - Contents and limits
   * - GDS
     - build/pnr/10_final.gds
     - ``make gds``
     - top cell ``willamette_etx``, the final DEF merged with the kit's cell
       layouts. The kit has no layout for the SRAMs, so they are empty
       cells named after their masters: ``fakeram_256x128`` (2 instances),
       ``fakeram_256x64`` (3), ``fakeregfile_64x64`` (2) and
       ``fakeram7_64x256`` (1). The chip fills them with the macros' own
       GDS.
   * - netlist
     - build/pnr/10_final.v
     - ``make finish``
     - flat, scan chains stitched, tap cells without connections, no fill
       cells and no supplies
   * - netlist for LVS
     - build/pnr/views/willamette_etx_pg.v
     - ``make views``
     - the same netlist with ``VDD`` and ``VSS`` ports and supply pins on
       every cell and macro, and with the fill and tap cells. The layout
       has no decap cells.
   * - DEF
     - build/pnr/10_final.def
     - ``make finish``
     - the placed and routed layout, fill included
   * - LEF abstract
     - build/pnr/views/willamette_etx.lef
     - ``make views``
     - see `Outline and pins`_
   * - Liberty
     - build/pnr/views/willamette_etx_slow.lib, ``_typical.lib`` and
       ``_fast.lib``
     - ``make views``
     - func mode at SS, TT and FF, each corner written in a session of its
       own. See `Timing views`_.
   * - SPEF
     - build/pnr/views/willamette_etx_slow.spef, ``_typical.spef`` and
       ``_fast.spef``
     - ``make views``
     - extracted from the final layout in each corner's session. The kit's
       extraction rules hold one model, so the three files agree to
       rounding, as sign-off's three corners do.
   * - SDC, func mode
     - build/pnr/views/willamette_etx_func.sdc
     - ``make views``
     - constraints/func.sdc and interfaces.sdc in one file, with the clocks
       propagated. See `Constraints`_.
   * - SDC, shift mode
     - build/pnr/views/willamette_etx_shift.sdc
     - ``make views``
     - the same from constraints/shift.sdc
   * - scan chain order
     - build/pnr/scan_chains.txt
     - ``make place``
     - each chain's clock and length, then its flops in shift order
   * - bump feed points
     - build/pnr/power_sources.toml
     - ``make place``
     - the feed points of every bump on the M9 straps, written by the power
       grid stage

Constraints
-----------

The committed constraints (constraints/func.sdc and shift.sdc, each with
interfaces.sdc) serve the flow and sign-off. They propagate the clocks only
once the flow has built the tree, and they count each port budget from the
mean clock arrival at the block's registers through a procedure of the
sign-off installation (``at_mean_arrival``), which names a register clock
pin near that mean as ``-reference_pin``. The chip's tools have neither, so
``make views`` writes a copy of each mode for the chip. The copy has the
clocks propagated, and names the reference pin itself. It is the pin that
the procedure picks with the parasitics of all three corners loaded, so
that one pin serves every corner. In the block's layout these are
``u_rewriter.channel_written[6]$_SDFFE_PP0P_/CLK``
for ``clk`` and ``u_reg_bridge.reg_rdata[21]$_DFFE_PP_/CLK`` for
``reg_clk``. ``make check-views`` reads both copies with the three SPEFs:
the func copy reads with no warning and both reference pins exist, and the
shift copy holds the same 846 constraints as the committed shift
constraints, with no difference beyond the reference pins.

The func copy and the committed func constraints pick their reference
pins with different parasitics, so the slack of a port path can differ
slightly between them, mostly through clock reconvergence pessimism
removal, because the two pins share different lengths of the tree with the
launching flop. The two were not compared path by path on this layout.


Outline and pins
================

Coordinates are in um from the block's origin at its southwest corner. The
bounding box has a width to height ratio of 3:2, and its northeast corner,
45% of the width by half the height, is the video decoder's. The outline is
frozen since RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Value
   * - bounding box
     - (0, 0) to (290.574, 194.670), 56,566 um²
   * - notch (video decoder)
     - (159.840, 97.470) to (290.574, 194.670), 130.734 x 97.200 um
   * - outline of the L
     - (0, 0), (290.574, 0), (290.574, 97.470), (159.840, 97.470),
       (159.840, 194.670), (0, 194.670)
   * - die inside the L
     - 43,859 um²
   * - core margin
     - 1.08 um on every side of the L

The abstract's ``SIZE`` is the bounding box, because the kit's technology
LEF defines no overlap layer to describe an L. Its obstructions follow the
layout's own shapes on M1 to M9, and none of them, and no pin, reaches
into the notch, so the chip can route and place there once its placer lets
the decoder overlap the block's box. The abstract also carries obstructions
on the threshold implant layers, from the cells below them.

The block has 270 signal pins, all on the west and south edges. West pins
are on M4 and south pins on M5, each 24 nm wide and 84 nm deep, at least
96 nm apart. No pin lies on the north or east edges or on the edges of the
notch.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Interface
     - Pins
     - Layer
     - Span on its edge
   * - register port (``reg_*``), ``reg_clk``, ``reg_rst_n``
     - 85
     - M4
     - west, y = 1.152 to 37.944
   * - scan (``scan_en``, ``scan_in``, ``scan_out``)
     - 17
     - M4
     - west, y = 39.936 to 63.864
   * - input stream (``s_axis_*``)
     - 85
     - M4
     - west, y = 71.712 to 106.104
   * - ``clk``
     - 1
     - M4
     - west, y = 97.344 to 97.368, among the input stream pins
   * - ``rst_n``
     - 1
     - M4
     - west, y = 98.400 to 98.424
   * - output stream (``m_axis_*``)
     - 81
     - M5
     - south, x = 116.640 to 155.256

Signals route on M2 to M7 inside the block, and M8 and M9 carry only the
power grid. The supply pins are the M9 straps under the bump pads (see
`Supply and bumps`_). ``make check-views`` compares the abstract with the
DEF. On the block's layout all 270 signal pins match within 1 nm (81 on
M5 south, 189 on M4 west), each of ``VDD`` and ``VSS`` has 18 M9
rectangles, two under each bump pad of that net, all 18 of the DEF's
matched, no obstruction or pin shape lies in the notch, and every one of
the layout's 5.14 million wire points on M1 to M9 lies inside an
obstruction of its layer.


Supply and bumps
================

The block has one supply domain, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. Its grid runs from the cell rails on M1 and M2 through straps on M5,
M6 and M7 to M8 and M9, whose straps are 1.96 um wide at a pitch of 6.25 um,
an eighth of the bump pitch. The SRAM macros' supply pins are M4 bars tied
to the M5 straps above them, which stand every 1.8 um over the two context
register files and every 5.4 um elsewhere.

The block is fed from bumps on the chip's 50 um grid, ``VDD`` and ``VSS``
alternating along rows and columns, with no bump over the notch. Each 16 um
pad is centred between two M9 straps of its own net, so a ``VDD`` pad and
its ``VSS`` neighbour sit 3.125 um off a common column. The chip's bump map
must put its pads on these centres, since the block has no other supply
entry.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Row (y)
     - Bump centres, west to east (x)
   * - 22.335
     - VDD 21.830, VSS 68.705, VDD 121.830, VSS 168.705, VDD 221.830,
       VSS 268.705
   * - 72.335
     - VSS 18.705, VDD 71.830, VSS 118.705, VDD 171.830, VSS 218.705,
       VDD 271.830
   * - 122.335
     - VDD 21.830, VSS 68.705, VDD 121.830
   * - 172.335
     - VSS 18.705, VDD 71.830, VSS 118.705

The power grid stage writes the feed points of each build into
build/pnr/power_sources.toml: four points 4 um apart along each of the two
M9 straps under a pad, 8 per bump and 72 per rail. Sign-off feeds its IR
check at these points.

IR budget
---------

The static IR drop inside the block must stay within 3% per rail at 1.25
times full-load power, counted from the feed points down to the cells. At
the full-load workload, with both lanes busy (65.4 mW at TT), sign-off
measured 1.796% on ``VDD`` and 1.418% on ``VSS`` of the 0.70 V typical
supply, which is 2.25% (15.7 mV) and 1.77% (12.4 mV) at 1.25 times full
load ("willamette-etx power", section "Static IR drop"). The block
therefore takes up to 2.25% of the supply at 1.25 times full load, and the
drop in the bumps, the package and the board comes on top of it. These
figures rest on the SRAM estimates, which for the IR check count each macro
at its flat figure (7.8 mW for the 8 macros) on top of the kit's placeholder
macro power (22.6 mW), so they are estimates that err high.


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
block. Sign-off measured the mean clock arrival at the registers below,
with the parasitics of the routed layout. The Liberty views carry the
insertion delay as clock tree paths, so the chip's tree can balance the
block's clock pins against the DMA registers.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 312.5 ps
     - 239.9 ps
     - 199.9 ps
   * - ``reg_clk``
     - 85.8 ps
     - 63.5 ps
     - 51.2 ps

The same run read 22.0 ps of register clock skew, at most 11.4 ps of skew
between the port registers (at SS) and 37.6 ps of worst clock pin slew at
TT. The port registers of ``clk`` include the 23,768 flops behind
``scan_en``.

``rst_n`` resets the core domain and ``reg_rst_n`` the register port, both
active low and asynchronous at the pin. Each goes through a two-flop
synchronizer without an asynchronous clear, so it acts two clock edges after
the pin changes, the clock must run during reset, and a reset pulse must
last at least 4 cycles of its domain's clock. Either reset may be given
alone. In reset, ``s_axis_tready``, ``s_axis_lane_ready`` and
``m_axis_tvalid`` are 0 for the core and ``reg_ack`` for the register port.
What each reset does at the ports, and that no port accepts a transfer
while the logic behind it is in reset, is in "willamette-etx
specification", section "Clocks and resets", and "willamette-etx
interface", section "Register access and resets".


Port budgets
============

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

The budgets hold for setup and count from the mean clock arrival at the
block's registers, so the chip must balance its own registers to that
arrival. For hold each port's outside delay is 0. The block's own timing
assumes a ``BUFx2_ASAP7_75t_R`` driving each input, a ``BUFx4_ASAP7_75t_R``
driving each clock and 5 fF on each output.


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
   :widths: 16 22 22 40

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``reg_clk``
     - 65
   * - 1, 3 and 5
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 3,396 each
   * - 2, 4, 6 and 7
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 3,395 each

Each flop's inverted output drives the next flop's scan input, so a bit is
inverted at every flop it passes, and a pattern generator must take the
order and the inversions from build/pnr/scan_chains.txt. The longest chain
takes 3,396 shift cycles, 34.0 us at 100 MHz. ``scan_en`` reaches every scan
flop and clock gate, and in func mode it has the input stream's budget of
500 ps. ``make check-scan-enable`` times it at SS to the 23,846 SE pins of
the flops and clock gates (the tied-off spares aside): its buffer tree is
at most 432.3 ps long and the worst pin keeps +169.7 ps.


Timing views
============

Each Liberty view models the routed block in func mode at one corner, with
the corner's parasitics and propagated clocks. It holds setup and hold
checks at the inputs, clock-to-output arcs at the outputs, both clocks'
insertion delay, pin capacitances and limits. The views are timed from a
copy of the func constraints without their ``set_driving_cell`` lines
(build/pnr/views/model_sdc/), so that the chip's own drivers are not counted
twice. Each corner is written in a session of its own, so that the fast
view does not take the slow corner's clock-to-output. The views do not
model the following:

* Shift mode. ``scan_en`` has the setup and hold arcs of its func budget,
  and the scan inputs keep the setup and hold of the first flop of each
  chain. Shift is signed off inside the block with constraints/shift.sdc.
* The register port's crossing. Every path between ``reg_clk`` and ``clk``
  lies inside the block, on the bridge's handshake and its synchronizers,
  so no arc of the views covers it. It is bounded and checked inside the
  block (a 1,250 ps bound without clock latency, and sign-off's crossing
  check). The views time the ``reg_*`` ports against ``reg_clk`` alone.
* Asynchronous resets. ``rst_n`` and ``reg_rst_n`` get a setup check
  against their clock from the 1,250 ps bound and no hold check.
* Exceptions with ``-through`` or ``-to``, which the model writer leaves
  out. The block's only such exceptions are the crossing bounds above.
* SRAM timing at other corners than typical. The macros have one typical
  view, which serves every corner with a 10% derate, so every figure on a
  path through a macro is an estimate.


Read-back
---------

``make check-views`` times each corner's 20 port arcs of the Liberty view
against the block's own timing of the same paths, from the final database
with that corner's SPEF and the constraints the view was written from. An
arc passes within 2% of the block's own figure or 5 ps, whichever is
larger. That is wide enough for the table interpolation, about a
picosecond, and far below a lost derate (about 30 ps at SS) or a view from
the wrong corner (108 ps on ``clk`` to ``m_axis_tvalid`` between the
typical and fast views). On the block's layout all 60 arcs pass.
The largest difference is 0.95 ps, on the slow view's ``clk`` to
``s_axis_tready`` late fall (731.93 ps against 730.98 ps), and the 14
clock-to-output and insertion delays are ordered slow, typical, fast at
every arc. Every one of the 135,609 routed signal nets has parasitics in
each corner's SPEF, 119.89 pF of wire capacitance in each.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc, late rise, Liberty view
     - SS
     - TT
     - FF
   * - ``clk`` to ``m_axis_tvalid``
     - 692.32 ps
     - 509.21 ps
     - 401.13 ps
   * - ``clk`` to ``s_axis_tready``
     - 709.44 ps
     - 511.81 ps
     - 397.23 ps
   * - ``reg_clk`` to ``reg_ack``
     - 247.13 ps
     - 175.90 ps
     - 134.45 ps


The 900 MHz grade
=================

The grade has release 1.2's function on base layers of its own, for ``clk``
at 1.111 ns ("willamette-etx specification", section "Speed grade 900
MHz"). ``make all`` builds it at commit eb786e8 from the same sources as
the block, with the patch that adds ERROR_COUNTER_CLEAR (CONTROL[1]) and
the grade's own patch, into build/g900/. It is a drop-in for the block: its
floorplan copies the block's pins, so the outline and notch, the 270 signal
pins with their shapes, layers, places and order, the bump grid and the
supply pins are the block's. The grade's sign-off configuration freezes its
ports, pin shapes, pin order and outline to the block's final DEF, and
``make g900-compare-abstracts`` compares the two abstracts pin by pin. The
SoC's top level can therefore take either layout in the same slot, with the
same wiring to the pins.

What differs for the chip:

* The core clock is 900 MHz. ``reg_clk`` stays at 100 MHz and scan shift
  at 100 MHz. The port budgets are the same in picoseconds (500 ps input
  stream, 560 ps output stream, 5 ns register port) and count from the
  block's mean clock arrival, so the SoC's wires and the DMA's paths see
  the same budgets at both grades.
* REVISION reads 0x21 (ID 0x4554_5821) and CONFIG reads 0x0100_4002, as
  on the block. On the grade a write of 2 to CONTROL clears the six error
  counters and leaves the lane counters and the flags alone, while the
  block's REVISION 0x11 ignores CONTROL[1]. A driver therefore writes 2
  only where REVISION reads 0x12 or more, and writes 1 to clear every
  counter on either. A driver written for the block that writes ones to
  CONTROL[31:1] must write 0 there on the grade, since such a write clears
  the error counters ("willamette-etx interface", section "Register
  map").
* The views are written by the same script to build/g900/pnr/views/ under
  the same names. The Liberty views and the two mode constraints carry the
  grade's clock, and its abstract's obstructions follow its own wires.
  ``make g900-check-views`` passes all five items
  (runs/views_readback_grade.txt): 60 Liberty arcs within at most 0.97 ps
  of the grade's own timing, 136,870 routed signal nets with 118.88 pF of
  wire capacitance in each corner's SPEF. ``make g900-compare-abstracts``
  finds the grade's abstract equal to the block's in size and in its 272
  pins with their 306 shapes.
* Scan has eight chains, build/g900/pnr/scan_chains.txt: chain 0 holds the
  65 flops of ``reg_clk``, chains 1, 2, 4 and 6 hold 3,450 flops each and
  chains 3, 5 and 7 hold 3,449, so the longest chain takes 3,450 shift
  cycles. ``scan_en`` reaches 24,225 SE pins through a tree of at most
  316.6 ps and keeps +121.2 ps at SS (``make g900-checks``).
* The grade's whole sign-off run read +81.4 ps setup at SS and +10.7 ps
  hold at FF at 1.111 ns, and its ``frozen`` check found the ports, pins,
  pin order and outline equal to the block's.
* Full-load power is higher with the clock: 39.4 mW of standard cells at
  TT ("willamette-etx power", section "The 900 MHz grade"), and the static
  drop 2.04% on ``VDD`` and 1.60% on ``VSS``.


The three-lane derivative
=========================

The derivative is release 1.2's function built with three transcode lanes
and 11 SRAM macros on base layers of its own, for ``clk`` at 800 MHz
("willamette-etx specification", section "Three-lane derivative"). It is
larger than the block and is not a drop-in for it. It takes a slot of its
own in the SoC's floorplan, with a larger outline and other pin and bump
places, although it keeps the block's edge rules, layers and bump pitch.
The figures below come from the flow's own reports and checks of the
derivative's layout that ``make all`` builds at commit eb786e8
(build/lane3), not from sign-off. ``make lane3`` builds that layout and
writes its views by the same script, under the same names, to
build/lane3/pnr/views/, with its scan description in
build/lane3/pnr/scan_chains.txt. The GDS holds empty cells for
``fakeram_256x128`` (3 instances), ``fakeram_256x64`` (4),
``fakeregfile_64x64`` (3) and ``fakeram7_64x256`` (1). The read-back of
the derivative's views (``make lane3-check-views``) passes all five items
(runs/views_readback_three_lane.txt): 271 signal pins and 26 M9 rectangles
of each supply net as in the DEF, 60 Liberty arcs within at most 1.06 ps
of the derivative's own timing, and 195,429 routed signal nets with
183.61 pF of wire capacitance in each corner's SPEF. The flow's own final
timing is +35.3 ps setup and +8.8 ps hold (run table, row
thin_three_lane), and the derivative's whole sign-off run on the same
layout read +43.1 ps setup and
+9.2 ps hold, with a static drop of
1.61% on ``VDD`` and
1.82% on ``VSS``.

Outline and pins of the derivative
----------------------------------

The bounding box is 3:2 and its northeast corner, 45% of the width by
half the height, is left to the video decoder, as in the block. The
outline is frozen since the derivative's RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Value
   * - bounding box
     - (0, 0) to (344.142, 230.310), 79,259 um²
   * - notch (video decoder)
     - (189.324, 115.290) to (344.142, 230.310), 154.818 x 115.020 um
   * - outline of the L
     - (0, 0), (344.142, 0), (344.142, 115.290), (189.324, 115.290),
       (189.324, 230.310), (0, 230.310)
   * - die inside the L
     - 61,452 um²
   * - core margin
     - 1.08 um on every side of the L

The abstract's ``SIZE`` is the bounding box, 344.142 by 230.31 um, for the
same reason as in the block. The derivative has 271 signal pins, one more
than the block because ``s_axis_lane_ready`` is
``s_axis_lane_ready[2:0]``. They follow the block's edge rules and order
along the edge (register port from the southwest corner, scan above it,
the input stream in the middle third of the west edge with ``clk`` at
half the height and ``rst_n`` just above it, the output stream in the
middle third of the south edge), with the same layers and shapes. ``clk``
lies one M4 track (48 nm) from ``s_axis_tkeep[5]``, and every other pair of
neighbouring pins is at least 96 nm apart. Their places follow from the
larger outline:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Interface
     - Pins
     - Layer
     - Span on its edge
   * - register port (``reg_*``), ``reg_clk``, ``reg_rst_n``
     - 85
     - M4
     - west, y = 1.152 to 46.008
   * - scan (``scan_en``, ``scan_in``, ``scan_out``)
     - 17
     - M4
     - west, y = 47.136 to 75.768
   * - input stream (``s_axis_*``)
     - 86
     - M4
     - west, y = 105.120 to 136.344
   * - ``clk``
     - 1
     - M4
     - west, y = 115.152 to 115.176, among the input stream pins
   * - ``rst_n``
     - 1
     - M4
     - west, y = 116.160 to 116.184
   * - output stream (``m_axis_*``)
     - 81
     - M5
     - south, x = 115.296 to 182.040

Supply and bumps of the derivative
----------------------------------

The grid has the block's layers, widths and pitches over the new outline,
with the dense M5 straps over all three context register files. The bump
rule is the block's on the chip's 50 um grid, ``VDD`` and ``VSS``
alternating, with no pad over the notch. That gives 26 bumps in five rows.
The middle row lies on the line between the two arms and, like the two
rows of the north arm, keeps only the bumps west of the notch. Each bump's
centre below is the middle of the two M9 straps of its net under its pad,
as in `Supply and bumps`_.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Row (y)
     - Bump centres, west to east (x)
   * - 15.155
     - VDD 21.830, VSS 68.705, VDD 121.830, VSS 168.705, VDD 221.830,
       VSS 268.705, VDD 321.830
   * - 65.155
     - VSS 18.705, VDD 71.830, VSS 118.705, VDD 171.830, VSS 218.705,
       VDD 271.830, VSS 318.705
   * - 115.155
     - VDD 21.830, VSS 68.705, VDD 121.830, VSS 168.705
   * - 165.155
     - VSS 18.705, VDD 71.830, VSS 118.705, VDD 171.830
   * - 215.155
     - VDD 21.830, VSS 68.705, VDD 121.830, VSS 168.705

The power grid stage writes 8 feed points a bump, 208 in all, to
build/lane3/pnr/power_sources.toml, and the derivative's sign-off
configuration feeds its IR check there. Its standard cells draw 50.9 mW at
full load at TT ("willamette-etx power", section "The three-lane
derivative"). The specification estimates a static drop of about 1.8% at
full load against the 2.4% bar, and the derivative's whole sign-off run
read 1.61% on ``VDD`` and
1.82% on ``VSS`` at
93.85 mW.

Clocks, port budgets and scan of the derivative
-----------------------------------------------

``clk`` runs at 800 MHz (1.25 ns) and ``reg_clk`` at 100 MHz, with
100 MHz for both in shift mode and the uncertainties of the 800 MHz
block. Both clocks enter on the west edge. The port budgets are those of
`Port budgets`_ (500 ps input stream, 560 ps output stream, 5 ns register
port, half the shift cycle in shift mode), counted from the mean clock
arrival at the block's registers, with the same drivers and loads.

Scan keeps eight chains through the same ports. Chain 0 on ``reg_clk``
holds 65 flops and chains 1 to 7 on ``clk`` hold 4,877 flops each but
chains 4 and 7 with 4,876, so the longest chain takes 4,877 shift cycles,
48.8 us at 100 MHz. ``scan_en`` reaches 34,220 SE pins through a tree of
at most 400.4 ps and keeps +182.4 ps at SS (``make lane3-checks``).

Revision and CONFIG of the derivative
-------------------------------------

REVISION reads 0x31 (ID 0x4554_5831) and CONFIG reads 0x0100_4003, three
lanes, where the two-lane parts read 0x0100_4002. Software tells the
parts apart by CONFIG's lane count and REVISION's high nibble
("willamette-etx interface", section "Register map"). The grade's driver
serves the derivative once it reads the lane count from CONFIG[3:0], and
the DMA keeps a credit for each of the three lanes.


Releases 1.1 to 1.4
===================

Releases 1.1 to 1.4 are the layouts delivered before the repairs of design
review rows F1 to F6, and they carry the faults of rows F1 and F3 to F6.
Their sources stay at tags v1.1 to v1.4, ``make`` rebuilds their layouts
only at commit 448aa80 (tag v1.4), and their figures are in the run records
"Spare cells and release 1.1", "Metal revision 0x12 and release 1.2", "900
MHz grade and release 1.3" and "Three-lane derivative and release 1.4",
with the read-backs of their views in runs/views_readback_1_1.txt to
runs/views_readback_1_4.txt. The block and the grade keep the outline, bump
grid, pin edges and layers of releases 1.1 to 1.3, and the derivative those
of release 1.4, but the pin placer put their input and output stream pins,
and the register port pins of the block and the grade, on other stretches
of the same edges. A chip wired to the releases' pins must therefore be
rewired for the layouts of commit eb786e8.


What was not checked
====================

The README holds the block's sign-off status, with every open item and its
figure. Beyond that, these points of the hand-off were not checked:

* No LVS was run at chip level with the netlist for LVS, since there is no
  chip netlist here. Sign-off's LVS compared the block's GDS with its own
  netlist.
* The abstract was read back by a script for the points above, not used by
  a chip-level placer or router.
* The Liberty views were compared with the block's own timing of the same
  arcs, not with flat timing of the block inside a chip.
* The views and the flow's own timing use the layout tool's extraction,
  which gives 119.89 pF of wire capacitance in the block's layout. Sign-off
  extracts with its own rules and read 107.95 pF, 10.0% less, so the views
  are somewhat slower than the layout that sign-off timed. The flow's final
  figures (+41.5 ps setup, +11.4 ps hold) and sign-off's (+54.5 ps and
  +11.1 ps) show how far that goes.
* The block's whole sign-off run was made on the working build, not as a
  release run from a clean checkout (run record "Repair: lane throughput
  with heavy luma and thin chroma"), and so were the grade's
  (SIGNOFF PASS, 29 passed) and the derivative's
  (SIGNOFF PASS, 28 passed).
* The SRAMs are empty cells in the GDS, with typical-only timing and
  estimated power.
