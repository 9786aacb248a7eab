Repairs: 8x8-transform throughput, stop bit and scan_en budget
===============================================================

Three faults of the delivered releases lay in sources that every
configuration shares (design review, rows F1 to F4), so the block, the
three-lane derivative and the 900 MHz grade were laid out again from the
repaired RTL and constraints. The full-load case that measures the
throughput goal was made again at the same time, and its figures are taken
on the new layouts.

Full-load workload
------------------

The old ``workload`` case was x264 at QP 3 on 64x48 pictures, about 3,500
bins a macroblock, and only 5 of its 48 macroblocks used the 8x8
transform, so it measured almost no CBP hold. The new case gives each lane
two 112x96 pictures of fine texture, stripes and soft-edged discs, coded by
x264 at QP 24 (commit 6722f32). The generator stops when a lane falls
outside 800 to 1,500 bins a macroblock or under half on the 8x8 transform.

==========================  ======================  =======================
figure                      old ``workload``        new ``workload``
==========================  ======================  =======================
bins per lane               84,216 / 83,717         84,559 / 84,566
bins per macroblock         about 3,500             1,007 / 1,007
8x8-transform macroblocks   5 of 48                 63 of 84 on each lane
lane_bin_rate, old RTL      0.9634                  0.8019
==========================  ======================  =======================

The three-lane cases follow the same rule (1,008 to 1,010 bins a macroblock,
71% to 81% on the 8x8 transform). ``dense_8x8`` is a crafted case with
every macroblock I_NxN on the 8x8 transform with CBP 47 and about 1,210
bins, and ``stop_bit`` holds the cut slices of the next section but one.

Throughput on 8x8-transform I slices
------------------------------------

The parser stepped only while the element stage and its four-entry queue
held at most two elements, in every state. While the binarizer coded a
macroblock's chroma, the front therefore waited among the next
macroblock's elements before its CBP, and the whole luma parse of that
macroblock fell into the binarizer's wait at the held CBP.

The fix (commit 128efd3) gives the element queue 16 entries and lets each
parser state wait only for room in the queue it writes, so a held luma
parse runs on while the element queue is full. An assertion now fails any
push into a full queue (commit d5e3918). Crafted slices of 40x2
macroblocks, I_NxN with CBP 47, two slices a lane, RTL bench::

    case (bins per MB)          rate before  rate after  loss/MB before  after
    8x8, 10% nonzero (500)      0.812        0.983       115             8
    8x8, 25% (852)              0.786        0.974       231             22
    8x8, 45% (1,269)            0.771        0.958       375             54
    8x8, 70% (1,760)            0.770        0.951       524             89
    4x4, 45%                    0.985        0.999       19              1
    60% of MBs 8x8, 45%         0.844        0.975       233             33

On the committed cases, RTL bench at commit 2870131:

===========================  ===========  ===========  ==================
case                         before       after        loss per MB after
===========================  ===========  ===========  ==================
``workload`` (two lanes)     0.8019       0.9091       100.7 / 92.4
``dense_8x8`` (two lanes)    0.7633       0.9465       65.2 / 63.1
===========================  ===========  ===========  ==================

A count of the idle binarizer cycles of ``workload``'s lane 0 on a probe
copy of the lane (not committed) put 94.1 cycles a macroblock in the CBP
hold, 3.0 in elements without bins, 1.9 in coder stalls and 1.5 in
element-load bubbles. The parser never waited for the bit reader or for
store room. Before the hold it sat on a full element queue until the
binarizer neared the end of the macroblock before.

Three trials on top of the fix, RTL bench on ``workload``:

* a 16-entry coefficient queue: 0.9091, no change (the element queue
  filled first);
* a 32-slot coefficient store: 0.9091, no change, and synthesis refused
  its 8,192-bit array;
* a 32-entry element queue (commit 5b025f2): 0.9662, and 0.9522 on
  ``dense_8x8``. It adds 1,448 flops at two lanes, and the block's layout
  then started at 56.1% utilization in the frozen outline, against 53%
  within two points (``make check-floorplan`` failed). Commit 2870131 took
  it back, and the 16-entry queue starts at 54.3%.

The remaining loss is the CBP hold. The next step would be a parser that
writes a coefficient in the cycle that decodes it (the separate write
cycle is the largest share of the hold), or a larger store.

Stop bit of a NAL unit that ends in zero bytes
----------------------------------------------

The bit reader took the trailing bits from the NAL unit's last byte alone,
and a last byte of 0x00 counted as eight trailing bits. The fix (commits
7fc3315 and cb4bedd) keeps the place of the last 1 bit of the words stored
so far: eight byte encoders find each byte's last set bit as a word is
stored, and the place moves only on a word that holds a 1 bit. Until the
NAL unit's end arrives, the window opens only on bits before a 1 bit at
least 64 bits ahead, or with all eight words held. The reference model
already reached back over the zero bytes (tests/model/test_zero_tails.py,
16 tests).

The issue's packet (00 00 01 61 b4 00 00 03 on channel 41, then a
channel-switch beat with TLAST) leaves as 00 00 00 01 61 b4 00 00 03 and
counts in CNT_PASS_THROUGH and CNT_CHANNEL_SWITCH. Before the fix the bench
stopped with::

    BENCH FAIL p_slices at 366.875 ns: channel 41 packet 2 byte 6 is 1f, expected 00

and the cut I_PCM slice at byte 111 (80 for fe), a sample made from the
stop bit's byte. The check case ``stop_bit_last_byte`` gives the same first
mismatch on a copy of the new bit reader that takes the last byte whatever
its value. The bit reader has 360 more cells at two lanes.

A run of more than 48 zero bytes after the stop bit (32 behind a read-ahead
of 128 bits) can still be read as data before the NAL unit's end arrives,
because a full buffer must open the window to avoid a deadlock on legal
zero runs, such as zero I_PCM samples. The block then differs from the
model. A cut packet may now wait for up to 72 bytes beyond its faulty
code, against 32 before.

scan_en budget
--------------

The func constraints held ``scan_en`` at 0 by case analysis, so its 500 ps
input delay started no path. Commit 65a0c9a leaves it free in func (800 MHz
and 900 MHz files) and drops the flow's own freeing and holding of the
port. ``make check-scan-enable`` times ``scan_en`` to the SE pin of every
scan flop and clock gate but the spares' (tied off), at SS:

==========================================  ========  =========  ===========
layout                                      SE pins   tree, ps   slack, ps
==========================================  ========  =========  ===========
old RTL, new constraints, placed (ideal)    23,212    482.6      +163.6
old RTL, new constraints, routed            23,212    453.7      +142.8
==========================================  ========  =========  ===========

Its two bad inputs fail: ``scan_en`` held at 0 (no timed path) and
``scan_en`` 1,150 ps late at the port (slack -486.4 ps).
On the block's repaired layout (routed, extracted, ``make checks`` at
commit 294056a) the tree reaches 24,318 SE pins in 436.5 ps from the port
with +143.1 ps of slack, and on the derivative's 34,928 SE pins.

Layouts
-------

``make all`` at commit 294056a built the three layouts from the repaired
sources in one pass each, with no change to the floorplan, grid, tree or
routing scripts. The flow's own figures:

========================  ===========  ===========  ===========
figure                    block        grade        three lanes
========================  ===========  ===========  ===========
synthesized cells         119,239      120,978      171,585
final cells               135,165      136,975      194,669
start, placed utilization 54.3, 60.3%  54.8, 60.9%  54.6, 60.9%
setup, flow, SS           +35.9 ps     +68.1 ps     +36.1 ps
hold, flow                +8.7 ps      +9.0 ps      +7.3 ps
global route overflow     0            1 track      0
router violations         0            0            0
spare islands, farthest   45, 28.9 um  45, 28.9 um  61, 28.5 um
========================  ===========  ===========  ===========

The 16-entry queue adds 1,098 registers at two lanes. Every layout stays
within two points of the 53% start in its frozen outline (``make
check-floorplan``, ``make g900-check-floorplan``,
``make lane3-check-floorplan``).

Sign-off
--------

The block's whole run, ``signoff run signoff/willamette_etx.toml -j 8
--record`` on the layout of commit 294056a (24 Dec 07:01 to 08:01)::

    SIGNOFF PASS willamette_etx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the new figures to runs/signoff.csv. The main figures:

==============================  ====================  ====================
figure                          release 1.1           repaired block
==============================  ====================  ====================
setup, func, SS                 +49.1 ps              +54.7 ps
setup, shift, SS                +309.2 ps             +403.0 ps
hold, FF, TT, SS                +9.0, +15.0, +28.6    +9.3, +16.6, +26.5
clock skew, port skew, slew     16.5, 6.4, 37.4 ps    18.9, 10.8, 40.9 ps
IR drop, VDD and VSS            1.77%, 1.41%          1.80%, 1.41%
power at full load              63.91 mW              65.67 mW
lane_bin_rate                   0.9634 (old case)     0.9091
coverage, lines and branches    98.1%, 96.3%          98.0%, 96.3%
mutants, all and control        26/30, 17/20          26/30, 17/20
``rtl`` on random cycles        173 of 70,813         197 of 74,107
synthesized cells               114,780               119,231
==============================  ====================  ====================

With ``scan_en`` free, its paths are timed in func: the worst at SS runs to
a register bridge flop on ``reg_clk`` with +208.9 ps, at TT and FF it is the
worst setup path of all (to the rewriter's clock gate), and every one of
the 24,240 flops behind ``scan_en`` now counts as a port register, whose
skew stays 10.8 ps against 62.5 ps. The worst hold at FF in func is a scan
path, as in shift. The own checks of the same build passed: reset, scan
shift through 8 chains in 6,990 cycles, ``scan_en`` as above, SLVT 3.3%,
power (full load 36.28 mW at TT with SRAM estimates, one lane 59.7%, idle
5.6%), views 5 of 5.

The derivative's whole run, ``signoff run signoff/willamette_etx_3lane.toml
-j 8 --record`` on the layout of commit 294056a (24 Dec 08:01 to 09:31)::

    SIGNOFF PASS willamette_etx_3lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +44.9 ps at SS in func (lane 2's context read into its range
register) and +306.4 ps in shift, hold +8.1, +13.0 and +22.5 ps at FF, TT
and SS (a scan path in lane 2), clock skew 25.1 ps, port skew 13.5 ps,
clock slew 40.7 ps, IR 1.62% on ``VDD`` and 1.83% on ``VSS``, 93.90 mW at
full load, ``lane_bin_rate`` 0.9067, coverage 98.1% and 96.3%, mutants 27
of 30 and 17 of 20, 363 of 106,290 ``rtl`` compare points on random
cycles, and DRC on 168 of 840 windows. Release 1.4 read +49.2 ps, +9.3 ps
and 90.62 mW. Its own checks passed on the same build (scan shift in
10,020 cycles, SLVT 3.2%, one lane 44.3% and idle 4.1% of full load, views
5 of 5, both broken floorplan copies failing, 29 of 29 unit runs).

The grade's whole run, ``signoff run signoff/willamette_etx_900.toml -j 8
--record`` on the layout of commit 294056a (24 Dec 09:31 to 10:39)::

    SIGNOFF PASS willamette_etx_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found the grade's ports, pin shapes, pin order and outline equal
to the block's final DEF. At 1.111 ns: setup +74.2 ps at SS in func
(``m_axis_tready`` into the rewriter) and +452.7 ps in shift, hold +6.1,
+17.4 and +26.0 ps at FF, TT and SS (the worst at FF into lane 1's line
SRAM), clock skew 20.4 ps, port skew 10.6 ps, clock slew 34.6 ps, IR 2.03%
on ``VDD`` and 1.59% on ``VSS``, 74.48 mW at full load, ``lane_bin_rate``
0.9091, coverage 98.0% and 96.3%, mutants 26 of 30 and 17 of 20, and 55 of
75,327 ``rtl`` compare points on random cycles. Release 1.3 read +61.6 ps,
+9.0 ps and 72.03 mW. Its own checks passed on the same build (scan shift
in 7,098 cycles, SLVT 3.4%, one lane 59.8% and idle 5.3%, views 5 of 5,
abstract equal to the block's, 37 of 37 unit runs).

What went unchecked
-------------------

No release run (``--release``) and no clean-checkout ``make signoff`` was
made of the repaired layouts; the three whole runs judged the working
build, whose CI passed in a clean clone (30 of 30 steps at commit
007d02b). The 32-entry trial and the probe of the lane's idle cycles were
not signed off and are not in the tree. No hold ECO was run on any of the
three layouts.
