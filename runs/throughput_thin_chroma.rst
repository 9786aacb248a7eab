Repair: lane throughput with heavy luma and thin chroma
======================================================

Dense I slices whose luma 8x8 blocks hold every one of the first 27 scan
positions and fewer up to position 63 (about 46 levels), with about 0.25
levels in each chroma DC block and 0.75 in each chroma AC block, gave 0.892
bins per busy cycle on the lane front of commit 046a352, against the 0.9
that the requirements ask for on dense I slices (design review, row F6). The
fault lay in the lane front and the coefficient store, which every
configuration shares, so the block, the 900 MHz grade and the three-lane
derivative were laid out again from the repaired sources.

Cause
-----

The binarizer waits at the CBP of each 8x8-transform macroblock until that
macroblock's luma residual is in the coefficient store. The store's sixteen
slots of sixteen positions held exactly four dense 8x8 blocks, and an 8x8
block took all four of its slots with its first write, because its first
CAVLC 4x4 part holds positions 4i across the whole block. Each chroma block
with a coefficient takes a slot of its own. So the next macroblock's last
luma block could not start until the binarizer had released every chroma
block of the macroblock before it, and the parser then spent about two
cycles on each of its coefficients (one for the level, one for its
run_before and store write, even where no zero was left). Thin chroma gives
the binarizer little to code meanwhile, so most of that parse fell into its
wait at the held CBP: 142 and 148 cycles lost per macroblock on the new
bench case below.

Fix
---

Two commits, each measured on its own:

* 37662e1, etx_coef_store.sv: an 8x8 block keeps part k (positions 4i+k)
  in the block's slot k at index i, so a part is written as soon as one
  slot is free and the last luma block is mostly written while the chroma
  before it is coded. The front flags the writes of an 8x8 block (one more
  bit in the write queue), the store keeps each block's flag (16 flops) and
  gives the bitmap and the levels in the block's own position order, so the
  binarizer and the element stream are unchanged. The model writes the
  flag as bit 23 of coefs.hex; the lane unit cases were rebuilt by their
  generators and differ from before only in that bit.
* eb786e8, etx_slice_data_parser.sv, etx_cavlc_parser.sv and
  etx_coef_store.sv: the parser writes each level to its part's slot at its
  rank (rank 0 is the part's highest nonzero position, CAVLC's level order)
  in the cycle after its code is read, the trailing ones in cycles that
  write no other level, and the positions as bitmap bits: all that are
  left at once in the cycle that finds no zero left (total_zeros 0, the
  last run_before, or a run that uses up the zeros), one a cycle before
  that. A dense 4x4 part takes about a cycle a coefficient plus its few
  run_before codes. The binarizer reads a block's levels from the highest
  position down, which is each part's rank order, so the store counts the
  reads of each part of the head block (four 4-bit counts) to find the
  entry. The parser's sixteen-level buffer (256 flops) is gone; the write
  queue entry grew from 24 to 41 bits. Only the close waits for the code's
  check, so a fault still leaves at most an open block, which the slice's
  flush clears.

The first commit alone left the issue's slice at 0.9156 and a scratch copy
with smaller levels (about 1,020 bins a macroblock) at 0.8967, which is why
the second followed.

Tests
-----

* Bench case ``dense_8x8_thin_chroma`` (scripts/streams/synthetic.py,
  ``DENSE_LUMA``, ``THIN_CHROMA_DC`` and ``THIN_CHROMA_AC``): 40x2
  macroblocks a lane, two I slices, slice QP 10 to 24, CBP 47, 46 levels a
  luma 8x8 block with the last near position 57, 0.22 to 0.25 a chroma DC
  block and 0.74 to 0.76 a chroma AC block, 1,220 and 1,224 bins a
  macroblock; at two and three lanes. ``make check-throughput-8x8`` holds it
  to 0.9 beside the five earlier dense cases. On the RTL of commit a108d78
  (the same as 046a352) it fails at 0.8920 (lane 1; lane 0 0.8954).
* The lane front's unit bench rebuilds every block's (position, level) set
  from the rank writes and the bitmap bits and compares it with the model's
  trace; it fails on a rank written twice, a rank without a level, a 4x4
  block outside part 0 and a write whose 8x8 flag differs from the model's.
  The back's bench drives each coefs.hex word as a write at its rank. Damaged
  copies, each run once and not committed: the trailing ones' signs in
  reverse order (front, ``refs``: "2 entries, model 2" at block 14), the
  run's fill of the positions below it left out (front: "part 0 has levels
  of ranks 000f for 2 positions"), the 8x8 flag tied low (front, ``refs``
  and ``broken``), a read count that never counts (back, ``stream_wide``:
  a bin differs at bin 174). Unit benches 29 of 29 pass on the repaired
  RTL; the model's trace test checks bit 23 against the block elements.
* A store assertion: a read names a nonzero position of the head block.

No check case was added for the new bench case: the damage that restores
the old slot claim alone (an 8x8 block claiming four slots with its first
write) now gives 0.95 and passes, since the faster parse carries it, and a
store of fewer than sixteen slots deadlocks the CBP hold instead of
slowing it. The check's own failures stay covered by ``throughput_queue_4``,
``throughput_light_queue_8`` and ``throughput_no_figure``.

Figures before and after
------------------------

RTL bench, lowest lane at two lanes, with the cycles lost per macroblock of
both lanes beyond the 58 of each slice's initialization. Before is the RTL
of commits 046a352 and a108d78 (the same), then 37662e1 and eb786e8. Rows
marked scratch are copies of ``dense_8x8_thin_chroma`` with other falloffs
(``macroblocks.Falloff(density, peak, first=2.0, slope=2.0)`` for luma),
built outside the tree for this record and not committed::

    case                                      bins/MB  046a352          37662e1          eb786e8
    workload (three quarters 8x8)             1,007    0.9855, 13.5/8.7 0.9906, 8.1/7.5  0.9929, 5.8/5.4
    dense_8x8                                 1,210    0.9653           0.9841           0.9856, 14.4/13.0
    dense_8x8_light                           1,006    0.9604           0.9820           0.9917, 7.7/7.7
    dense_mixed_light (three quarters 8x8)    1,016    0.9717           0.9863           0.9927, 6.8/5.3
    dense_8x8_empty_ac                        851      0.9339           0.9545           0.9669, 28.2/28.1
    dense_8x8_heavy_luma (37 a luma block)    1,113    0.9128           0.9306           0.9798, 21.4/22.0
    dense_8x8_thin_chroma (46, thin chroma)   1,220    0.8920, 142/148  0.9156, 110/112  0.9696, 36.7/37.6
    scratch: luma density 0.92 (47 levels)    1,246    0.8895           0.9121           0.9686
    scratch: luma density 1.0 (48.5 levels)   1,264    0.8865           0.9116           0.9687
    scratch: chroma doubled (DC 0.5, AC 1.5)  1,268    0.8920           0.9095           0.9768
    scratch: chroma AC coded and empty        1,169    0.9258           0.9449           0.9725
    scratch: no chroma level at all           1,161    0.9524           0.9524           0.9757
    scratch: luma density 1.3 (52 levels)     1,330    0.8798           0.9040           0.9669
    scratch: luma density 5.0 (61 levels)     1,472    0.8677           0.8939           0.9600
    scratch: luma peak 1.5 (small levels)     1,020    0.8697           0.8967           0.9596

The scratch rows approach the issue's table; the issue's own slices gave
0.895 to 0.898, 0.897 to 0.899, 0.890, 0.900 to 0.903, 0.908 to 0.912,
0.912, 0.954 and 0.946 on the old front, close to the scratch rows' before
column.

At three lanes (make check-throughput-8x8 on the derivative's patched copy
with tests/cases_3lane) the seven cases give, at eb786e8: ``workload``
0.9927, ``dense_8x8`` 0.9856, ``dense_8x8_light`` 0.9915,
``dense_mixed_light`` 0.9927, ``dense_8x8_empty_ac`` 0.9669,
``dense_8x8_heavy_luma`` 0.9786 and ``dense_8x8_thin_chroma`` 0.9691 (its
third lane); at 37662e1 the thin-chroma case gave 0.9143.

Area
----

Starting utilization of the frozen outlines (cells of the floorplan netlist
and macros over the core inside the L, limit 53% within two points)::

    commit              block               900 MHz grade       three lanes
    046a352 (before)    16,303 um2, 54.3%   16,499 um2, 54.7%   23,528 um2, 54.5%
    37662e1             16,326 um2, 54.3%   ..                  ..
    eb786e8 (final)     16,140 um2, 53.9%   16,419 um2, 54.6%   23,251 um2, 54.0%

Only the block was laid out at 37662e1 (flow: setup +43.2 ps, hold +7.3
ps), as a reference; that layout was not signed off.

Layouts
-------

``make gds views picture check-floorplan``, ``make g900`` and ``make lane3``
at commit eb786e8, the block's ECO stage with the hold margin of commit
0a8ddb4 (flow figures, slow corner for setup)::

    layout            setup     hold    SLVT   cell area    overflow  router violations
    block             +41.5     +11.4   3.4%   19,428 um2   0         0
    900 MHz grade     +70.6     +10.9   3.9%   19,806 um2   1 track   0
    three lanes       +35.3     +8.8    3.3%   28,015 um2   2 tracks  0

The block came out of detailed routing at +0.2 ps of hold (scan links from
lane 1's counters into the shared event counters, about 25 ps of clock skew
against them at FF). The ECO stage repaired hold only below zero, so the
stage now repairs below its 5 ps margin too (commit 0a8ddb4): 430 cells
added or resized, hold +11.4 ps, setup unchanged, no router violation. The
grade and the derivative left routing above the margin and the stage
changed nothing on them. Setup at the flow's end sits on the coder's
context initialization (init_qp to init_pre_states) and the parser's bit
reader paths, which the repair did not touch; the layouts of 046a352 had
those paths at about +115 ps.

Sign-off
--------

Block, ``signoff run signoff/willamette_etx.toml -j 8 --record`` on the
layout of commit eb786e8 with the ECO of commit 0a8ddb4 (22:51 to 23:44)::

    SIGNOFF PASS willamette_etx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS: 0.054467 ns, gen_lane[0].u_lane.u_coder.u_ctx_ram.u_macro/rdata_out[16] to ...u_coder.range[2]
    setup/shift/SS: 0.32109 ns
    hold/func/FF: 0.011103 ns, gen_lane[0].u_lane.u_parser.u_header.param[16] to ...param[7]/SI
                  (SS 0.031948, TT 0.019074)
    port_skew/func/SS/clk: 0.011441 ns; slew/func/TT: 37.645 ps; clock skew 22.0 ps
    drop/VDD: 1.796 %, 12.6 mV at gen_lane[0].u_lane.u_coder.u_ctx_ram.u_macro
    drop/VSS: 1.418 %, 9.93 mV at gen_lane[1].u_lane.u_coder.u_ctx_ram.u_macro
    total: 65.4 mW on the run test=workload, mode func, corner TT
    deck: ran 258 rules, 0 judged markers, on 120 of the die's 600 windows
    rtl: 781 of 72774 compare points rest on 20000 random cycles (the coder's init_pre_states)
    mutants: 26 of 30 caught, control 17 of 20 (the survivors of the earlier runs)
    coverage: lines 98.16 %, branches 96.36 %; gatesim 24 of 24
    figures: bench_lane_bin_rate=0.9929 bench_window_busy_pct=99.99 cell_area_um2=19459

The block's own checks (``make checks check-views``) passed on the same
build: reset, scan shift (8 chains, 6,856 cycles), ``scan_en`` (23,846 SE
pins, tree 432.3 ps, slack +169.7 ps), SLVT 3.3%, power (34.55 mW of cells
at full load, idle 5.7%, one lane 59.9%) and views 5 of 5
(``views_readback_block.txt``).

900 MHz grade, ``signoff run signoff/willamette_etx_900.toml -j 8
--record`` on the layout of commit eb786e8, alone (23:45 to 01:01)::

    SIGNOFF PASS willamette_etx_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    frozen: ports, pins, pin_order and outline 0 changes against the block's final DEF
    setup/func/SS: 0.081398 ns at 1.111 ns, gen_lane[1].u_lane.u_binarizer.level_map[44] to ...fetch_last
    setup/shift/SS: 0.45379 ns
    hold/func/FF: 0.010701 ns, u_rewriter.gen_framer[0].u_framer.buffer[81] to ...buffer[97]/SI
                  (SS 0.02526, TT 0.017013)
    port_skew/func/SS/clk: 0.0099025 ns (at most 0.05555); slew 38.99 ps; clock skew 18.1 ps
    drop/VDD: 2.0366 %, 14.3 mV at gen_lane[0].u_lane.u_coder.u_ctx_ram.u_macro
    drop/VSS: 1.5967 %, 11.2 mV at gen_lane[1].u_lane.u_coder.u_ctx_ram.u_macro
    total: 73.87 mW; deck: 0 judged markers on 120 of the die's 600 windows
    rtl: 606 of 73828 compare points rest on 20000 random cycles (the coder's init_products)
    mutants: 26 of 30, control 17 of 20; coverage: lines 98.17 %, branches 96.38 %; gatesim 24 of 24
    figures: bench_lane_bin_rate=0.9929

Its own checks (``make g900-checks g900-check-views g900-compare-abstracts
g900-unit-tests``) passed: scan shift (6,964 cycles), ``scan_en`` (24,225
SE pins, tree 316.6 ps, slack +121.2 ps), SLVT 3.9%, power (39.37 mW of
cells at full load, idle 5.5%, one lane 60.0%), views 5 of 5, abstract
equal to the block's (272 pins, 306 shapes), 37 of 37 unit runs.

Three-lane derivative, ``signoff run signoff/willamette_etx_3lane.toml -j
10 --record`` on the layout of commit eb786e8, alone apart from the own
checks and equivalence trials (01:02 to 02:59)::

    SIGNOFF PASS willamette_etx_3lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS: 0.043115 ns, gen_lane[0].u_lane.u_coder.u_ctx_ram.u_macro/rdata_out[24] to ...u_coder.range[4]
    setup/shift/SS: 0.339 ns
    hold/func/FF: 0.00918 ns, gen_lane[2].u_lane.u_coder.busy_count[31] to gen_lane[1].u_lane.u_coder.bin_count[29]/SI
                  (SS 0.025047, TT 0.016884)
    port_skew/func/SS/clk: 0.01109 ns; slew 39.955 ps; clock skew 19.5 ps
    drop/VDD: 1.605 %, 11.2 mV at gen_lane[2].u_lane.u_coder.u_ctx_ram.u_macro
    drop/VSS: 1.8184 %, 12.7 mV at gen_lane[0].u_lane.u_coder.u_ctx_ram.u_macro
    total: 93.85 mW; deck: 0 judged markers on 168 of the die's 840 windows
    rtl: 819 of 104271 compare points rest on 20000 random cycles (the coder's init_pre_states)
    mutants: 27 of 30, control 17 of 20; coverage: lines 98.16 %, branches 96.36 %; gatesim 24 of 24
    figures: bench_lane_bin_rate=0.9927 bench_window_busy_pct=99.59 cell_area_um2=28015

Its own checks (``make lane3-checks lane3-check-views
lane3-check-floorplan-test lane3-unit-tests``) passed: scan shift (9,818
cycles), ``scan_en`` (34,220 SE pins, tree 400.4 ps, slack +182.4 ps),
SLVT 3.4%, power (50.86 mW of cells at full load, idle 4.2%, one lane
45.5%), views 5 of 5, the two broken floorplan copies fail, 29 of 29 unit
runs.

The three runs judged the working build. No release run and no
clean-checkout ``make signoff`` was made of these layouts.

Equivalence
-----------

CI's ``equivalence`` step failed on a clean clone of commit 4e2435d:
eqcheck gave exit 2 (no answer) on the placed netlist of commit eb786e8,
with 60 compare points of the parser's coefficient queue (level bits 1 to
15 of both entries) undecided and no relation found between the registers.
Runs with the budget raised to 900 and 1,800 s, and with the resets named,
ended the same way, and so did a run against the synthesized netlist. Synthesis had
warned (SV-276) that the parser reads ``t1_signs[t1_rank]`` past the end
of its three entries; that happens once every trailing one is written,
where the queue entry carries no level, so the value is never stored, but
synthesis and the reference resolve it differently. With ``golden_x:
dont_care`` in the job (commit 3dd1545) the placed netlist is proved
equivalent in 54 s, and ``make equivalence-test`` still fails the netlist
with one changed gate (exit 1, 7 minutes). The RTL was not changed for
this; a four-entry register would remove the read.
