First placement
===============

``make all flow-ci`` took the RTL with ``LANES = 2`` from synthesis through
the floorplan, scan swap, power grid, global placement, scan stitch and
placement in about two and a half minutes on six threads. Timing is at the
slow corner (SS, 0.63 V, 100 C) in the functional mode, with ideal clocks
and wires estimated from the placement. The RTL was still changing, so
each figure belongs to the run named beside it.

Outline
-------

Synthesis gave 15,807 um2 of cells and 6,940 um2 of macros. At 53% over
the core inside the L this asks for 42,920 um2, so the floorplan script
widened a 3:2 box until the L held it:

========================  =====================
die                       291.006 x 194.940 um
core (1.08 um margin)     288.846 x 192.780 um
notch (northeast)         130.950 x 97.470 um
arms                      97.47 um tall each
core inside the L         42,920 um2
starting utilization      53.0%
placed utilization        58.3% (scan flops, buffers and taps)
bumps                     18, in 4 rows and 6 columns, 144 feed points
========================  =====================

The plan's estimate was 250 x 166 um for 7,600 um2 of cells and 9,300 um2
of macros. The cells came out twice as large and the macros a quarter
smaller (eight instead of eleven), so the box grew by about 16% each way.
The outline follows the synthesized area until the RTL is frozen.

The first RTL
-------------

The first placement of the first RTL that elaborated (three lanes) missed
the clock by 314 ps. Every one of its 4,377 failing endpoints was in a
lane's front end, and the worst paths all began at the bit reader's
``position`` and ``head`` registers, ran through the window shift and the
element decode (about 60 cells, 1.5 ns), and ended back in the bit reader,
the slice-data parser or the neighbor unit. With the current bit reader
those paths meet.

Synthesis margin
----------------

Synthesis builds every path just fast enough for its own estimate, so the
two-lane RTL came out of placement with little to spare. Giving synthesis
a late derate of 1.10, 5% over the constraints' own, bought margin for the
clock tree at a small cost. Both runs are of the same RTL:

==============================  ============  ============
synthesis late derate           1.05          1.10
==============================  ============  ============
synthesized cells               113,965       115,796
cells after placement           125,170       126,986
cell area after placement       24,842 um2    25,017 um2
worst setup slack (clk)         +26.9 ps      +59.3 ps
context loop (macro to range)   +53.4 ps      +81.2 ps
worst hold slack                +25.4 ps      +29.4 ps
==============================  ============  ============

The flow now synthesizes with 1.10. Total negative slack is 0 in both.

The worst paths of the last run::

  +59.3  u_bit_reader.stepped    -> u_header.first_mb[19]       (lane 0)
  +60.2  u_bit_reader.stepped    -> u_bit_reader.position[5]    (lane 1)
  +81.2  u_ctx_ram (rdata_out)   -> u_coder.range[5]            (lane 1, the context loop)
  +212.6 u_ctx_ram (rdata_out)   -> u_ctx_ram (wdata_in)        (lane 0, the state write-back)
  +264.8 s_axis_tvalid           -> u_dispatcher.beat_data[38]
  +366.3 u_rewriter.out_valid_q  -> m_axis_tvalid

The context loop is the block's known hard path. Its logic from the
macro's output to ``range`` is about 30 cells and 840 to 865 ps at the
slow corner, against the plan's 650 ps, so its 81 ps (lane 1) and 107 ps
(lane 0) before the tree are well short of the 200 ps that the plan
expected. The tree's skew between the
context macro and the ``range`` register, and the derates on the clock
paths, will take most of it.

Not run
-------

Clock tree, routing, hold repair and extraction are later stages; hold
here is with ideal clocks. The 8 scan chains (65 flops on reg_clk, and
3,305 or 3,306 on each clk chain) were checked for connection and order,
not simulated. SLVT is 5.7% of the synthesized cells.
