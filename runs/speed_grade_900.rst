900 MHz grade and release 1.3
=============================

The grade is release 1.2's function laid out again on base layers of its
own and closed at 1.111 ns at SS, in release 1.2's outline, notch and pins
(specification, section "Speed grade 900 MHz"). It is a build of its own in
build/g900/ from the same stage scripts (g900/g900.mk): the copy of release
1.2's RTL and benches with the grade's patch g900/speed_grade.patch on top,
constraints/func_900.sdc, the layout settings flow/settings_900.tcl and the
check targets scripts/checks/targets_900.toml. Releases 1.1 and 1.2 keep
their final DEFs byte for byte: ``make release-defs`` compares them with
runs/release_defs.sha256 after every change to a shared script here, and
passed each time (the last after commit d1b69c1).

The patch and the bench
-----------------------

g900/speed_grade.patch sets REVISION to 0x21 and gives the copy's design
description ``clk`` at 1.111 ns with the grade's functional constraints. It
holds the coder's two RTL changes (section "RTL changes") and the coder's
new unit bench tb/unit/tb_coder_bypass.sv. The locked bench and its data
are unchanged except where the revision is expected, one line in the
top-level bench and one in ``tb_registers``::

    -  localparam logic [7:0] ID_REVISION = 8'h12;
    +  localparam logic [7:0] ID_REVISION = 8'h21;

Trial
-----

Release 1.1's routed layout, built for 1.25 ns and timed at 1.111 ns with
the grade's constraints, misses by about 100 ps in five places (``make
g900-timing-groups``, runs/speed_grade_900_groups.txt):

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Group
     - Worst (ps)
     - Worst path
   * - context read
     - -76.8
     - context macro ``rdata_out[49]`` to ``range[3]``
   * - context loop
     - -100.1
     - ``stage_ctx[6]`` (slot select) to ``range[4]``
   * - initialization
     - -102.2
     - ``init_qp[2]`` to ``init_pre_states[21]``
   * - parser
     - -90.3
     - bit reader ``stepped`` to ``position[5]``
   * - others
     - -98.9
     - input FIFO ``desc_head[2]`` to ``queued[15]``
   * - input stream
     - +4.4
     - ``s_axis_tvalid`` to the dispatcher's ``beat_data``

The trial then built the grade through routing three times, each from
synthesis at 1.111 ns with scan flops, clock gates, OCV and uncertainty in,
and SLVT flops allowed (flow/settings_900.tcl). Each build was a part of
the grade's patch in a build folder of its own, with the pins placed anew
by the floorplan's pin placer (the copy of release 1.2's pins came later,
section "Layout"). Slacks are the flow's at SS, placed with ideal clocks,
routed with its extraction.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Build
     - Placed worst (ps)
     - Routed loop
     - Routed init.
     - Routed parser
     - Routed worst
     - Cells, SLVT
   * - trial 0: revision and clock only, no setup margin
     - +38.6
     - +27.3 (read)
     - +23.4
     - +27.7
     - +23.4
     - 131,067, 4.3%
   * - trial 1: with the coder's fetch stage and initialization stage
     - +33.7
     - +23.7
     - +42.7
     - +29.7
     - +23.7
     - 133,938, 3.8%
   * - trial 2: trial 1 with a 40 ps setup margin in repair
     - +33.7
     - +64.5
     - +73.4
     - +58.3
     - +58.3
     - 133,890, 4.8%

What the flow gives decided the first point: synthesis and repair at the
grade's clock with LVT freely and SLVT where needed close every group with
no RTL change, +38.6 ps placed (no group short at placement, so none was 5%
of the period short) and +23.4 ps routed. SLVT stayed at 4.3% of cells, far
under the 28% bar, so the threshold mix was not the limit, and no clock
leaf of the context macro was moved.

The two coder groups were the routed limit of trial 0, at about 2% of the
period, with the macro's clock-to-output inside the loop. We still made the
plan's two coder changes (next section), because they take the macro out
of the loop for good and leave the loop to registers and tables. The routed
worst stayed at +23.7 ps in trial 1, because repair with no margin stops
each group once it passes: the loop and initialization rose from +27.3 and
+23.4 ps to +23.7 and +42.7 ps with 0.5 points less SLVT. A setup margin of
40 ps in repair after the tree and on global routes (trial 2) then raised
every group to +58 ps or more, 5.2% of the period, for 0.1% more cell area.

RTL changes
-----------

Both changes are in rtl/etx_arith_coder.sv of the patch, and neither
changes the output bits (the locked bench compares them with the model).

* Fetch stage (for the context read and loop, -76.8 and -100.1 ps on
  release 1.1's layout). A bin is fetched one cycle ahead and its state is
  registered at the move into the context stage, from the forward of the
  bin that commits at that edge, the bypass register, or the read data, in
  that order (specification, section "Coder pipeline of the grade"). The
  loop now starts at the state and range registers. On the final layout
  the context read is more than +100 ps and the loop +66.6 ps, with 969 ps
  of logic from ``stage_state[0]`` to ``range[1]``.
* Initialization stage (for ``init_qp`` into ``init_pre_states``, -102.2
  ps). The products m x SliceQPY >> 4 are registered in 10 bits a slot,
  which covers every m, n and QP (a sweep of all 3,407,872 cases matched
  the one-cycle formula, and 9 bits did not), and add and clip follow in
  the next cycle. On the final layout the multiply is +64.5 ps and the add
  and clip +187.0 ps.

The parser and the input FIFO needed no RTL change: synthesis at the
grade's clock and repair closed them (+61.1 ps and more than +100 ps on
the final layout).

The coder keeps its three checks (``context_bypass``, ``context_known``,
``memories_idle``) on the new state register and gains four:
``context_capture`` (a state captured on a forward or bypass hit equals
the forwarded value), ``context_reuse`` (a bin on the context written two
edges before commits with that state), ``context_init_apart`` (no read
during an initialization write) and ``context_init_words`` (words 0 to 57
in order). On throwaway copies of the coder, removing the forward, removing
the bypass or swapping their priority fired the assertions and failed the
lane unit bench. Three initialization faults passed the lane bench's byte
comparison and were caught only by the new checks.

Bins per busy cycle in the lane unit bench, release 1.2's coder and the
grade's: random_intra 0.989 and 0.989, random_inter 0.985 and 0.985,
random_short 0.937 and 0.935, stream_short 0.873 and 0.870, stream_narrow
0.979 and 0.979, stream_p_references 0.912 and 0.911, stream_wide 0.886 and
0.886. The two short and wide streams were under 0.9 before the change as
well; the bar is the top-level ``lane_bin_rate``, 0.9634 on the grade's
RTL.

Coder unit bench
----------------

tb/unit/tb_coder_bypass.sv drives the coder alone with token sequences and
compares every output byte, channel, ticket and NAL end with the reference
model's arithmetic encoder. scripts/streams/make_coder_cases.py writes the
four cases of tests/cases/coder_bypass (six slices of about 4,000 regular
bins each, I and P in turns, slice QP 0 and 51 among them): two bins in a
row on one context with the MPS flipping at state 0 (``same_context``), a
bin reusing the context written two cycles before (``distance_two``),
other slots of one macro word at distance one and two (``same_word``), and
all of these with bypass and terminate bins and I_PCM restarts
(``mixed``). The bench counts each hazard from the tokens it handed over
and fails if a case's hazard never occurs, or, with ``+stall``, never
occurs next to a stall of the output. ``make g900-unit-tests`` runs each
case plain and with ``+gaps +stall=500 +seed=2`` (8 runs), beside the other
28 unit runs on the grade's copy: 36 of 36 pass. Hazard counts of the plain
runs on release 1.2's coder (same context at distance one, at distance two,
same word at distance one, at distance two): same_context 22,166, 256, 171,
218; distance_two 1, 19,106, 13, 121; same_word 0, 10,354, 14,844, 4,196;
mixed 4,200, 2,778, 8,349, 3,599. The bench passes on release 1.2's coder
and on the grade's, in the simulator and in Verilator.

It fails on the grade's coder with its forward removed (``same_context``)
and with its bypass removed (``distance_two``), with the coder's own
assertions made covers so that only the bench can see the fault (check
cases ``coder_forward_off`` and ``coder_bypass_off``, in CI). On throwaway
copies of release 1.2's coder it also failed with the bypass off (17 of 20
runs), with the bypass comparing the word only (20 of 20), without the
re-read while stalled (20 of 20), and with the re-read skipped only while
the output holds the coder (12 of 12 stall runs, none of the 8 without).

Weaknesses of this bench: it sees the ports only, so "next to a stall"
counts pairs near a stall, not pairs proven to be in the pipeline during
it; stalls shorter than about 500 cycles drain the output ring and cover
nothing; and it does not cover dropped NAL units, a reset in traffic, the
counters, clock gating or contexts above 435.

Layout
------

The first full build placed the pins anew, and sign-off's ``frozen`` check
against release 1.2's final DEF failed: 236 pin shapes and 211 pin orders
differed. The floorplan now copies release 1.1's floorplan pins, which
release 1.2 kept, from its DEF, shape, layer, place and status
(flow/floorplan.tcl, ``FLOW_PIN_SOURCE``). The next build's floorplan check
found bit 5's two revision tie cells split by a tap. The spare stage now
keeps room for each pair behind its tie-high cell (flow/spares.tcl), and
releases 1.1 and 1.2 kept their final DEFs through both changes.

The final layout at commit d1b69c1 (``make g900``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Grade
   * - synthesized cells (registers)
     - 114,308 (23,208)
     - 117,383 (23,584)
   * - final standard cells
     - 130,689
     - 134,132
   * - cell area
     - 18,911 um2
     - 19,237 um2
   * - utilization in the L, start and placed
     - 52.9%, 58.6%
     - 53.5%, 59.3%
   * - RVT, LVT, SLVT
     - 73.4%, 24.3%, 2.3%
     - 73.0%, 23.7%, 3.3% (98 SLVT scan flops)
   * - flow's setup at SS (after the tree, global route, final)
     - .., .., +36.8 ps
     - +59.0, +53.2, +55.1 ps
   * - flow's hold, worst of SS and FF
     - +8.9 ps
     - +9.1 ps
   * - spare islands, farthest cell
     - 45, 28.9 um
     - 46, 28.9 um
   * - scan chains
     - 65, 3,306 to 3,307
     - 65, 3,360 (six), 3,359

The floorplan check passes every item (outline, utilization, keep-outs, pin
sides, macro orientation, spares, revision cells, scan chains, routing
layers). The macros stand where release 1.2's do, since the same script
places them from the data flow. The timing ECO stage found nothing to
repair. The scan shift simulation passes through the eight chains in 6,784
cycles, the reset check passes on the RTL and the synthesized netlist, and
``make g900-check-views`` reads the views back in all 5 items. ``make
g900-compare-abstracts`` finds the abstract's size and 272 pins (306
shapes) equal to release 1.2's, and fails on a copy with one pin two
tracks off (check case ``abstract_pin_moved``).

Timing by group on the final layout, at SS with the flow's extraction:
context read more than +100 ps, context loop +66.6, initialization +64.5,
parser +61.1, others +55.1 (the coder's low stage, ``u_low.low[0]`` to
``stage_byte[2]``). By interface: input stream in +135.3 ps and out +209.2,
output stream in +146.6 and out +195.2, register port in +4,042 and out
+4,405, scan in +279.2 and out +147.6. The plan estimated about +126 ps at
the input stream and +220 ps at the output stream.

Power
-----

``make g900-checks``, at TT on the routed layout with gate-level activity
of the bench's windows at 1.111 ns, SRAMs by the grade's estimates:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - mW at TT
     - ``workload``
     - ``one_lane``
     - ``idle``
   * - clock tree
     - 11.365
     - 7.052
     - 0.655
   * - registers
     - 25.234
     - 15.324
     - 1.365
   * - logic
     - 1.387
     - 0.727
     - 0.067
   * - standard cells
     - 37.985
     - 23.103
     - 2.087
   * - of which leakage
     - 0.128
     - 0.132
     - 0.145
   * - SRAMs by enable duty (estimate)
     - 1.109
     - 0.556
     - 0.000
   * - total (estimate)
     - 39.094
     - 23.659
     - 2.087

Idle is 5.5% of full load (bar 15%), one lane 60.5% (bar 72%), and no SRAM
enable is high on an idle lane. Release 1.2's standard cells draw 33.466 mW
at full load at 800 MHz, so the grade's 37.985 mW is 1.135 times that for
1.125 times the clock. Leakage at SS, from the ``workload`` activity (``make
power-activity POWER_CORNER=SS`` on each layout): 1.075 mW in the grade
against 0.970 mW in release 1.2, and 0.128 against 0.111 mW at TT.

Sign-off
--------

The grade's whole run, ``signoff run signoff/willamette_etx_900.toml -j 8
--record`` on the layout of commit d1b69c1 (23 Dec, 09:26 to 10:18), its
figures in runs/signoff.csv::

    PASS  frozen       4 of 4 items passed, 438 s
    PASS  slack        36 of 36 items passed, 1028 s
    PASS  ir           2 of 2 items passed, 1516 s
    PASS  drc          3 of 3 items passed, 1994 s
            note: 114605 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 3117 s
            note: not a full proof: 55 of 72027 compare points rest on 20000 random cycles
    SIGNOFF PASS willamette_etx_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` was not applicable because the run wrote the grade's first
rows. Two earlier runs were stopped: the first after ``frozen`` failed on
the pins placed anew, the second once the floorplan check had found the
split revision pair.

Clean checkout and release runs
-------------------------------

``make signoff SIGNOFF_FLAGS="-j 8 --release"`` in a fresh clone of commit
20105e6 with build/ empty (23 Dec, 10:33 to 13:22) built releases 1.1 and
1.2 and the grade, found both releases' final DEFs equal to
runs/release_defs.sha256, built the grade's final DEF byte for byte as the
working build's (SHA-256 772e8dcadd202699...), passed the own checks of all
three (for the grade: reset, scan shift in 6,784 cycles, SLVT 3.3%, idle
5.5% and one lane 60.5%, views 5 of 5, abstracts equal to release 1.2's,
36 of 36 unit runs) and ran the three sign-offs one after another, each as
a release run::

    SIGNOFF PASS willamette_etx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS willamette_etx_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS willamette_etx_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``record`` passed in all three (20, 21 and 21 items), the grade's against
the whole run above, with the same figures. ``lock`` is not applicable in a
fresh clone; ``signoff lock`` passes in the project's checkout. CI
(.ci/run in a clean clone of commit 20105e6 with HOME unset) passed 17 of
17 steps in 20 m 38 s.

Releases 1.2 and 1.3 side by side
---------------------------------

Release 1.2's figures are those of its whole run (run record "Metal
revision 0x12 and release 1.2"), the grade's those of the run above.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.2 (800 MHz)
     - Release 1.3 (900 MHz grade)
   * - clock period
     - 1.25 ns
     - 1.111 ns
   * - setup, func, SS
     - +49.1 ps
     - +61.6 ps (coder low stage, ``u_low.low[0]`` to ``stage_byte[2]``)
   * - setup, func, TT and FF
     - ..
     - +252.3 ps, +307.6 ps
   * - setup, shift, SS
     - +296.5 ps
     - +437.8 ps
   * - hold, FF, TT and SS
     - +9.1, +15.1, +28.7 ps
     - +9.0, +15.0, +24.4 ps (FF: scan path ``init_offsets[25]`` to
       ``init_pairs[50]``)
   * - port skew of clk at SS, clock slew
     - 6.4 ps, 37.4 ps
     - 10.5 ps (limit 55.6), 38.6 ps
   * - static IR drop, VDD and VSS
     - 1.77%, 1.41%
     - 2.01% (lane 0's context register file), 1.58% (lane 1's); bar 2.4%
   * - power at full load, TT (``power_mw``)
     - 63.91 mW
     - 72.03 mW (estimate, SRAM placeholder included)
   * - DRC, LVS
     - 0 judged markers on 120 of 600 windows, pass
     - 0 judged markers on 120 of 600 windows (114,605 stock), pass
   * - ports, pins, pin order, outline
     - release 1.1's
     - release 1.2's, 0 changes (``frozen``)
   * - ``rtl`` points on random cycles
     - 184 of 70,816
     - 55 of 72,027 (``init_products`` bits of the new stage among them)
   * - gate-level runs, coverage, mutants
     - 24 of 24, 98.1% / 96.3%, 26 of 30 and 17 of 20
     - 24 of 24, 98.1% / 96.4%, 26 of 30 and 17 of 20 (the same four
       survivors in the main draw)
   * - ``lane_bin_rate``, busy share at full load
     - 0.9634, 99.96%
     - 0.9634, 99.87%
   * - synthesized cells, final cells, SLVT
     - 114,308, 130,689, 2.3%
     - 117,383, 134,132, 3.3%
   * - idle and one lane of full load (own check)
     - 5.7%, 60.1%
     - 5.5%, 60.5%

The drop at the grade's worst point is the 2.0% that the plan estimated
(review row G4), so the grid was not changed. Full load rose by 8.1 mW,
1.13 times release 1.2's for 1.125 times the clock.

What was not checked or stays open
----------------------------------

* Hold at FF is +9.0 ps, on a scan path inside the new initialization
  stage; no hold ECO was run for it.
* The ``rtl`` check rests 55 compare points on random cycles, most of them
  the registered products of the initialization stage.
* DRC covered 120 of the 600 windows, as for the earlier releases.
* The trial builds were not signed off, and their figures are the flow's.
* The lane unit bench hardly stalls the fetch stage (9 to 23 re-reads a
  case); the coder's own bench covers stalls with the weaknesses listed in
  section "Coder unit bench".
* Power and IR rest on the SRAM estimates and placeholder.
