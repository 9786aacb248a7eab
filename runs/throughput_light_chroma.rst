Repair: lane throughput on dense I slices with little chroma
=============================================================

Dense I slices with little chroma gave 0.85 bins per busy cycle with every
macroblock on the 8x8 transform, against the 0.9 that the requirements ask
for on dense I slices (design review, row F5). The fault lay in the lane
front, which every configuration shares, so the block, the 900 MHz grade and
the three-lane derivative were laid out again from the repaired sources.

Cause
-----

The binarizer waits at the CBP of each 8x8-transform macroblock until that
macroblock's luma residual is in the coefficient store. While it codes a
macroblock's luma, the element queue filled with that macroblock's ten
chroma block headers, its end_of_slice_flag and the next macroblock's seven
elements before the CBP (mb_type, transform_size_8x8_flag, four modes and
intra_chroma_pred_mode), 18 in a queue of 16. The front could start the next
luma residual only once the binarizer had popped some chroma headers, and
it then parsed at about three cycles a coefficient (level, run_before and
store write each took a cycle, a trailing one a cycle of its own, and an
8x8 block's first three 4x4 parts an empty close each). With little chroma
the binarizer reached the held CBP early and waited for most of that parse.

Fix
---

Commits 400cfe2 and 046a352, in etx_slice_data_parser.sv and
etx_cavlc_parser.sv:

* Each coefficient is written to the store in the cycle that reads its
  run_before, and that write does not wait for the code's own check. A fault
  leaves an unclosed block, which the slice's flush clears, and a block's
  header still follows its close. The run_before store (16 x 4 flops) is
  gone.
* The trailing ones' signs are read with coeff_token (its length plus up to
  three bits).
* The first three 4x4 parts of an 8x8 block go straight to the next
  coeff_token, without the empty close cycle.
* The intra prediction modes of a macroblock take one queue entry for every
  four (a 12-bit register in the parser), and the queue's output hands them
  to the binarizer one by one, so the element stream is unchanged. The
  reference model sends the modes four at a time too, so a fault inside a
  group of four sends none of it in both. Every committed case rebuilds
  byte for byte with the changed model, and the lane unit cases too.

No flops were added: the element queue keeps 16 entries and the store 256
positions.

Figures before and after
------------------------

RTL bench, lowest lane at two lanes, cycles lost per macroblock beyond the
58 of each slice's initialization. Before is commit 3e4e163, after is
commit 046a352. The four ``dense_*_light``, ``*_empty_ac`` and
``*_heavy_luma`` cases are new committed cases (40x2 macroblocks, two I
slices a lane, slice QP 10 to 24, CBP 47), made after the fix, so their
before figures, where given, come from the first two's runs on the RTL of
commit 3e4e163. The row marked scratch is a copy of ``dense_8x8_light``
with denser chroma AC, built outside the tree for this record and not
committed::

    case                                     bins/MB   before           after
    workload (three quarters 8x8)            1,007     0.9091, 99/91    0.9855, 13.5/8.7
    dense_8x8 (chroma AC about 6.8)          1,210     0.9465, 65/63    0.9653, 40.3/39.7
    dense_8x8_light                          1,006     0.8490, 178/174  0.9604, 38.4/40.5
    dense_mixed_light (three quarters 8x8)   1,016     0.8832, 134/132  0.9717, 28.9/26.1
    dense_8x8_empty_ac                       851       ..               0.9339, 59.5/55.9
    dense_8x8_heavy_luma (37 a luma block)   1,113     ..               0.9128, 105.2/104.5
    scratch: chroma AC about 7               1,168     ..               0.9818, 21/21

Scratch copies of the empty-AC and heavy-luma slices, with the issue's
densities, had given 0.7823 and 0.8504 after the second step of the fix
below and 0.9336 and 0.9134 after the last.

At three lanes the committed cases give 0.9849 (``workload``), 0.9651,
0.9604, 0.9717, 0.9339 and 0.9100 (the third lane on heavy luma), and the
light and mixed cases failed at 0.8475 and 0.8832 before the fix. A probe in a copy of etx_lane.sv (not committed) counted the
binarizer's idle cycles by cause on ``dense_8x8_light``: 5,188 and 5,530 at
the CBP hold over 160 macroblocks a lane, 84 and 78 waiting for a store
block, the rest at slice starts and element boundaries. The heavy-luma
scratch case is the closest to the limit, because its luma parse outlasts
the chroma that overlaps it.

The first step (the writes in the run_before cycle and the skipped closes)
gave 0.9448 on ``workload`` and 0.9080 on ``dense_8x8_light``. The trailing
ones raised them to 0.9649 and 0.9201, and the packed modes to the figures
above.
A copy of the parser queue at 12 entries failed with pushes into a full
queue: its pointers wrap at a power of two, so ``ELEMENT_DEPTH`` must be
one, which the design's 16 is.

Area
----

The starting utilization of the frozen outlines (cells of the floorplan
netlist and macros over the core inside the L, limit 53% within two points):

===========================  ==================  ==================  ==================
commit                       block               900 MHz grade       three lanes
===========================  ==================  ==================  ==================
294056a (before)             16,324 um2, 54.3%   16,541 um2, 54.8%   54.6%
400cfe2 (write gated)        16,341 um2, 54.4%   16,621 um2, 55.03%  23,511 um2, 54.4%
046a352 (final)              16,303 um2, 54.3%   16,499 um2, 54.7%   23,528 um2, 54.5%
===========================  ==================  ==================  ==================

At 400cfe2 synthesis's latest path ran from the bit reader through the
run_before table's check into the coefficient queue's write enable, and the
grade's cells grew until its floorplan check would fail (55.03%). Taking the
check out of that write enable (046a352) brought the grade back to 54.7%.
The layouts of 400cfe2 had reached GDS (block +45.8 ps setup and +10.8 ps
hold, grade +67.0 ps and +5.4 ps, derivative +42.1 ps and +6.2 ps in the
flow) and were stopped before sign-off, the block's whole run 20 minutes in.

Layouts
-------

``make gds views picture check-floorplan``, ``make g900`` and ``make lane3``
at commit 046a352 (flow figures, slow corner for setup)::

    layout            setup     hold    SLVT   cell area    overflow  router violations
    block             +120.5    +8.8    4.1%   19,676 um2   0         0
    900 MHz grade     +57.3     +7.4    4.6%   19,774 um2   0         0
    three lanes       +39.1     +10.3   2.9%   28,260 um2   1 track   0

Sign-off
--------

Block, ``signoff run signoff/willamette_etx.toml -j 8 --record`` on the
layout of commit 046a352 (16:23 to 17:23)::

    SIGNOFF PASS willamette_etx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS: 0.12693 ns, gen_lane[0].u_lane.u_coder.u_low.low[0] to ...u_low.stage_byte[6]
    setup/shift/SS: 0.39698 ns
    hold/func/FF: 0.009427 ns, gen_lane[1].u_lane.u_neighbor.bottom[93] to
                  gen_lane[0].u_lane.u_coef_store.level[221][2]/SI (SS 0.013567, TT 0.012784)
    port_skew/func/SS/clk: 0.0096138 ns; slew/func/TT: 33.688 ps; clock skew 16.1 ps
    drop/VDD: 1.7994 %, 12.6 mV at gen_lane[0].u_lane.u_coder.u_ctx_ram.u_macro
    drop/VSS: 1.415 %, 9.91 mV at gen_lane[1].u_lane.u_coder.u_ctx_ram.u_macro
    total: 65.7 mW on the run test=workload, mode func, corner TT
    deck: ran 258 rules, 0 judged markers, on 120 of the die's 600 windows
    rtl: 592 of 73801 compare points rest on 20000 random cycles (the coder's init_pre_states)
    mutants: 26 of 30 caught, control 17 of 20 (the survivors of the earlier runs)
    coverage: lines 97.974 %, branches 96.286 %; gatesim 24 of 24
    figures: bench_lane_bin_rate=0.9855 bench_window_busy_pct=99.99 cell_area_um2=19676

The block's own checks (``make checks check-views``) passed on the same
build: reset, scan shift (8 chains, 6,962 cycles), ``scan_en`` (24,216 SE
pins, tree 432.4 ps, slack +168.8 ps), SLVT 4.1%, power (35.34 mW of cells
at full load, idle 5.4%, one lane 59.8%) and views 5 of 5
(``views_readback_block.txt``).

Three-lane derivative, ``signoff run signoff/willamette_etx_3lane.toml -j 5
--record`` on the layout of commit 046a352 (17:24 to 19:39)::

    SIGNOFF PASS willamette_etx_3lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS: 0.046924 ns, gen_lane[0].u_lane.u_coder.init_qp[2] to ...init_pre_states[24]
    setup/shift/SS: 0.32358 ns
    hold/func/FF: 0.010443 ns, gen_lane[0].u_lane.u_coef_store.level[147][13] to ...level[231][4]/SI
                  (SS 0.025134, TT 0.016997)
    port_skew/func/SS/clk: 0.0091773 ns; slew 36.434 ps; clock skew 20.6 ps
    drop/VDD: 1.6277 %, 11.4 mV at gen_lane[2].u_lane.u_coder.u_ctx_ram.u_macro
    drop/VSS: 1.8194 %, 12.7 mV at gen_lane[0].u_lane.u_coder.u_ctx_ram.u_macro
    power_mw=93.736; deck: 0 judged markers on 168 of the die's 840 windows
    rtl: 1137 of 105831 compare points rest on 20000 random cycles (the coder's init_pre_states)
    mutants: 27 of 30, control 17 of 20; coverage: lines 98.14 %, branches 96.325 %; gatesim 24 of 24
    figures: bench_lane_bin_rate=0.9849 bench_window_busy_pct=99.51 cell_area_um2=28260

Its own checks (``make lane3-checks lane3-check-views
lane3-check-floorplan-test lane3-unit-tests``) passed: scan shift (9,976
cycles), ``scan_en`` (34,775 SE pins, tree 430.3 ps, slack +138.9 ps),
SLVT 2.9%, power (51.35 mW of cells at full load, idle 4.1%, one lane
44.7%), views 5 of 5, the broken floorplan copies fail, 29 of 29 unit runs.

The grade's first whole run, started beside the derivative's at 17:23, was
killed by the kernel at 17:30 when memory ran out (its sign-off process
held 12.7 GB); it gave no verdict and was started again alone once the
derivative's run had ended.

900 MHz grade, ``signoff run signoff/willamette_etx_900.toml -j 8 --record``
on the layout of commit 046a352, alone (19:42 to 20:52)::

    SIGNOFF PASS willamette_etx_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    frozen: ports, pins, pin_order and outline 0 changes against the block's final DEF
    setup/func/SS: 0.064866 ns at 1.111 ns, gen_lane[1].u_lane.u_coder.stage_state[2] to ...range[2]
    setup/shift/SS: 0.43027 ns
    hold/func/FF: 0.007851 ns, gen_lane[0].u_lane.u_neighbor.ram_addr[6] to ...u_line_ram.u_macro/addr_in[6]
                  (SS 0.021756, TT 0.013953)
    port_skew/func/SS/clk: 0.012022 ns (at most 0.05555); slew 34.83 ps; clock skew 20.8 ps
    drop/VDD: 2.0307 %, 14.2 mV at gen_lane[0].u_lane.u_coder.u_ctx_ram.u_macro
    drop/VSS: 1.5864 %, 11.1 mV at gen_lane[1].u_lane.u_coder.u_ctx_ram.u_macro
    power_mw=74.30; deck: 0 judged markers on 120 of the die's 600 windows
    rtl: 838 of 74938 compare points rest on 20000 random cycles (the coder's init_products)
    mutants: 26 of 30, control 17 of 20; coverage: lines 97.987 %, branches 96.303 %; gatesim 24 of 24
    figures: bench_lane_bin_rate=0.9855

Its own checks (``make g900-checks g900-check-views g900-compare-abstracts
g900-unit-tests``) passed: scan shift (7,070 cycles), ``scan_en`` (24,595
SE pins, tree 321.7 ps, slack +111.3 ps), SLVT 4.6%, power (40.27 mW of
cells at full load, idle 5.3%, one lane 60.0%), views 5 of 5, abstract
equal to the block's (272 pins, 306 shapes), 37 of 37 unit runs.

CI (.ci/run in a clean clone of commit e312777 with HOME unset): 30 of 30
steps passed. Later commits are records and documents.
