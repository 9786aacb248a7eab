Full load and release 1.0.1
===========================

Release 1.0 measured full load on a ``workload`` run that put two dense
channels on lane 0 and one on lane 1, so lane 1 was busy in 64% of the
window, and sign-off's power and IR checks read that run from start to end
(design review, row R1). This record covers the new full-load case, its
window, the power, shares and IR drop measured with it, the change to the
power grid that the drop called for, the check on the clock gate enables
(row R2), and the whole and release runs of release 1.0.1.

Full-load case and window
-------------------------

``workload`` now gives each lane two dense I slices (QP 3, one 64x48
picture each) of 41,824 and 42,392 bins on lane 0 and 40,538 and 43,179 on
lane 1, 84,216 and 83,717 bins per lane (commit e214894; tests/cases).
``one_lane`` puts the same four channels on lane 0 (167,933 bins), and
``idle`` is unchanged. While the stream flows the bench reads each loaded
lane's LANE_BUSY counter every 1,000 cycles. The window runs from the first
read in which every loaded lane's count has moved to the last read after
which every loaded lane's count still moves, and the run fails if a lane is
busy in less than 95% of the window's cycles or the window spans less than
95% of the stretch from the first lane's start to the last lane's end.
Sign-off's ``[power]`` table reads the ``workload`` run over the same
window (``from_ns = "window_start_ns"``, ``to_ns = "window_end_ns"``).

======================================  =====================  =====================
figure                                  release 1.0            release 1.0.1
======================================  =====================  =====================
bins, lane 0 / lane 1                   80,382 / 50,733        84,216 / 83,717
power window                            200 to 104,273 ns      1,607 to 107,371 ns
window cycles in the activity           83,258                 84,611
busy share of the window, lane 0 / 1    99% / 64%              99.96% / 99.96%
window over the loaded stretch          (not measured)         98.70%
``lane_bin_rate``                       0.9549                 0.9634
======================================  =====================  =====================

The release 1.0 shares are the doc/power.rst figures of that release; the
release 1.0.1 ones are the gate-level runs of ``make check-power`` and the
bench at RTL, which agree to the cycle. Release 1.0's case is kept as
tests/cases/checks/workload_unbalanced, and the check case
``power_window_unbalanced`` runs it: the run fails with "the power window
spans 64.41% of the stretch in which lanes are loaded, below 95%" (both
lanes were busy in 99.87% and 99.75% of that short window). ``one_lane``
keeps lane 0 busy in 171,838 of its window's 171,975 cycles (99.92%).

Power and shares
----------------

Standard-cell power in mW at TT from ``make check-power``, each run's
activity from the gate-level bench run over its window, SRAMs by enable duty
(estimates). The first column is release 1.0 (layout of bff34a2, old
case), the second the same layout with the new case, the third the layout
of this release (commit 815f91a, new case):

==============================  ==============  ==============  ==============
figure                          1.0 (bff34a2)   new case,       1.0.1 (815f91a)
                                                bff34a2
==============================  ==============  ==============  ==============
workload: clock tree            8.520           9.936           10.213
workload: registers             18.837          21.896          21.870
workload: logic                 1.114           1.255           1.271
workload: standard cells        28.471          33.087          33.354
workload: SRAMs by duty         0.831           0.986           0.986
one_lane: standard cells        20.075          20.086          20.121
idle: standard cells            1.856           1.856           1.906
idle over full load             6.5%            5.6%            5.7%
one lane over full load         70.2%           60.4%           60.0%
==============================  ==============  ==============  ==============

Sign-off's ``power`` check on the ``workload`` run, macros at the kit's
placeholder power plus the specification's flat estimates:

==============================  ==============  ==============  ==============
figure                          1.0 (bff34a2)   new case,       1.0.1 (815f91a)
                                                bff34a2
==============================  ==============  ==============  ==============
``power_mw``                    54.533          63.542          63.817
standard cells                  27.80           33.15           33.42
SRAM placeholder (instances)    18.94 (34.7%)   22.59 (35.5%)   22.60 (35.4%)
SRAM estimates (limits file)    7.80 (14.3%)    7.80 (12.3%)    7.80 (12.2%)
==============================  ==============  ==============  ==============

Every SRAM's placeholder figure rose with its clock: lane 1's macros drew
64% of lane 0's in release 1.0 and now draw the same.

Static IR drop and the grid
---------------------------

=============================  ==============  ==============  ==============
figure                         1.0 (bff34a2)   new case,       1.0.1 (815f91a)
                                               bff34a2
=============================  ==============  ==============  ==============
VDD at full load               2.24%           2.30%           1.78%
VSS at full load               1.70%           1.82%           1.41%
VDD at 1.25 times              2.80%           2.88%           2.23%
VSS at 1.25 times              2.13%           2.28%           1.76%
worst VDD point                lane 0 ctx      lane 0 ctx      lane 0 ctx
worst VSS point                lane 0 ctx      lane 1 ctx      lane 1 ctx
=============================  ==============  ==============  ==============

With the new case the VDD drop came to 2.30% against the 2.4% bar. The
voltage maps (ir/VDD.voltage.csv and ir/VSS.voltage.csv, read with
``scripts/ir_map.py``) put both rails' worst points on the two context
register files, 16.1 and 12.2 mV on VDD, while the standard cells around
them read at most 9.1 mV and most of the die 2 to 6 mV. Those macros draw
5.05 mW each, 4.45 mW of it the kit's placeholder figure, and their M4
supply bars reached the grid through the core grid's M5 straps alone: two
VDD straps and one VSS strap cross each 8.36 um wide macro, so its current
left through few V4 and V5 cuts (11.8 ohm a cut in the resistances that
sign-off's IR run sets). Each
context register file now gets M5 straps every 1.8 um, on the core grid's
positions, joined to its bars and to M6 (flow/pdn.tcl, commit 815f91a). The
grid stage stops on any full M5 strap off that grid; it stopped the first
attempt, which left two minimum-width pieces at lane 1's macro halo by the
core's edge, which the core grid had left there before too, and the check
now passes over such pieces. No bump moved and no signal layer changed.

Worst drop per 25 um tile in mV on VDD, north at the top, x from 0 at the
left; a dot is a tile without a cell pin (the notch). Before, new case on
the layout of bff34a2::

     175  16.1   7.1   4.8   3.7   3.7     .   5.7     .     .     .     .     .
     150   7.9   6.6   4.2   3.9   4.2   4.0   5.8     .     .     .     .     .
     125   5.1   4.3   4.0   3.7   3.4     .   5.2     .     .     .     .     .
     100   3.7   3.8   3.8   3.7   2.8   2.8   5.1     .     .     .     .     .
      75   3.7   4.5   3.3   3.0   3.2   3.1   3.4   2.9   3.1   3.9   3.1   2.6
      50   4.1   3.9   3.0   3.1   3.4   3.3   2.6   3.0   3.4   3.7   5.0   5.0
      25   3.6   4.2   4.3   3.7   2.6   2.9   3.4   3.7   4.3   4.3   5.7  12.2
       0   2.3   4.8   5.1   3.8   2.7   3.0   4.4   4.0   3.7   4.3   5.6   6.3

After, the layout of 815f91a::

     175  12.5   7.2   4.7   3.6   3.8     .   5.5     .     .     .     .     .
     150   7.9   7.0   4.3   3.6   3.9   4.0   5.8     .     .     .     .     .
     125   4.8   4.5   4.0   3.8   3.6     .   5.3     .     .     .     .     .
     100   2.7   3.3   6.1   3.7   3.0   2.6   4.6     .     .     .     .     .
      75   4.1   4.5   4.4   3.3   3.5   3.4   2.8   2.8   3.4   3.7   3.2   3.1
      50   3.8   3.9   3.2   3.3   3.5   3.1   2.7   2.8   3.4   3.6   4.9   5.5
      25   4.1   4.9   5.4   3.0   3.0   2.8   3.1   3.6   4.3   4.1   5.8  10.2
       0   2.0   4.8   5.1   3.7   3.0   2.8   3.5   3.6   3.7   4.4   5.8   5.9

The two context register file tiles (northwest and east) fell from 16.1 to
12.5 and from 12.2 to 10.2 mV. The other tiles moved by up to 2.3 mV either
way (most by under 1 mV), since placement and routing ran again around the
new straps; the largest rise, 3.8 to 6.1 mV at (50 to 75, 100 to 125) um, is
next to the input FIFO and stays below the die's worst. On VSS the
worst point, lane 1's register file, fell from 12.8 to 9.9 mV and lane 0's
from 12.2 to 7.2 mV. The maps before come from the partial sign-off run
``--only power,ir -D layout=`` on a saved copy of the bff34a2 layout; those
after from the same partial run on the layout of 815f91a, which the whole
run below repeated.

How much rests on the placeholder: the macros' placeholder power is 35.4%
of the figure and the estimates 12.2%, and at the worst point, lane 0's
context register file, 4.45 of its 5.05 mW is placeholder. We did not run
the check without the placeholder, since its models are the kit's and stay
as they are.

Clock gate check
----------------

Assertions beside every clock gate (commit 2c0361b) hold its enable to the
specification's rule: a lane's gate and its four unit gates only while the
lane is busy or in the cycle after a reset or counter clear, the FIFO's,
rewriter's and register block's only after their own activity. All twelve
bench runs pass with them, in the sign-off simulator and in ours. Five check
cases each break one enable and fail with that gate's message; the first,
``gate_lane_open_idle``, is sign-off's surviving mutant at lane:87 (the
coefficient store's clock request inverted into the lane gate's enable),
which fails the ``idle`` run with "lane 0: lane clock gate open while the
lane is idle". CI runs the cases (step bench_check_cases).

Sign-off's mutants check, rerun on this RTL, caught 26 of 30 and 17 of 20
in control logic, the same draw and the same survivors as before, lane:87
among them: it simulates the design as Yosys reads it, without assertions,
so a check that lives in the RTL's assertions cannot catch a mutant there,
and the bench may not look inside the design. The survivor stays listed
with that reason.

Layout
------

``make all`` at commit 815f91a. Only the power grid stage's input changed,
so floorplan and scan stitching are those of bff34a2; placement, tree,
routing and repair ran again around the new straps. Figures from the flow's
reports:

==========================  ================  ================
figure                      bff34a2           815f91a
==========================  ================  ================
setup worst, routed         +44.5 ps          +35.1 ps
hold worst, routed (FF)     +10.2 ps          +8.7 ps
global route overflow       2 tracks          6 tracks
router violations           0                 0
cells                       129,250           129,632
cell area                   18,675 um2        18,709 um2
SLVT share of cells         2.9%              3.2%
==========================  ================  ================

Setup came out 9.4 ps lower than on release 1.0's layout in the flow and
10.8 ps lower at sign-off, on the same path (lane 0's context loop,
``stage_ctx`` to ``range``), and hold 2.2 ps lower at sign-off, on the same
kind of path as the flow's worst (a neighbor unit flop into lane 1's line
SRAM, whose data input needs 50 ps of hold at every corner). The straps
take M5 tracks over the two register files and placement ran again around
them; we did not trace the loss further, and ran no ECO for the hold
margin, which stays positive at every corner.

Whole run from a clean checkout
-------------------------------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` in a fresh clone of commit
815f91a with build/ empty: synthesis to GDS and views (the layout's DEF
equals, byte for byte, the one built in the working tree, SHA-256
0225b203...), the project's own checks, then the sign-off command, 02:29 to
04:08. Verdict::

  SIGNOFF PASS willamette_etx: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

``record`` wrote the run's figures to ``signoff.csv``, which is committed
from this run. The own checks all passed::

  PASS utilization: starting 53.0%, placed 58.2% of the 42815 um2 core inside the L
  CHECK PASS reset: control outputs known in 413 core and 47 register cycles, in reset and after
  CHECK PASS scan shift: 8 chains, 6676 shift cycles
  CHECK PASS vt: SLVT 3.2% of standard cells, limit 28%
  PASS idle: 5.7% (idle standard-cell power over full load), limit 15%
  PASS one lane: 60.0% (one lane over full load, SRAMs included, 2 lanes), limit 72%
  CHECK PASS power: on the routed design, SRAMs by estimate

Worst paths at sign-off::

  setup, func, SS  +46.1 ps  gen_lane[0].u_lane.u_coder.stage_ctx[8] -> gen_lane[0].u_lane.u_coder.range[5]
  hold, func, FF    +7.4 ps  gen_lane[1].u_lane.u_neighbor.bottom[60] -> gen_lane[1]...u_line_ram.u_macro/wd_in[60]
  hold, func, FF   +10.2 ps  gen_lane[1].u_lane.u_binarizer.cur_value[22] -> gen_lane[1]...u_slice_data.levels[14][15]

=============================  =====================  =====================
figure                         closing run (1.0)      whole run (1.0.1)
=============================  =====================  =====================
commit of the layout           bff34a2                815f91a
verdict                        PASS                   PASS
setup, func, SS                +56.9 ps               +46.1 ps
setup, shift, SS               +255.5 ps              +263.3 ps
hold, FF                       +9.6 ps                +7.4 ps
clock skew / port skew         16.1 ps / 7.4 ps       17.1 ps / 10.8 ps
clock slew, TT                 37.4 ps                39.2 ps
IR drop VDD / VSS              2.24% / 1.70%          1.78% / 1.41%
power at TT (SRAMs estimated)  54.5 mW                63.8 mW
power window                   whole run              1,607 to 107,372 ns
DRC judged / stock markers     0 / 113,484            0 / 113,313
mutants, all / control         26 of 30 / 17 of 20    26 of 30 / 17 of 20
coverage, lines / branches     98.1% / 96.3%          98.1% / 96.3%
rtl points by random cycles    173 of 70,813          162 of 70,813
gate-level bench runs          24 of 24               24 of 24
synthesized cells              115,286                115,286
cell area                      18,675 um2             18,709 um2
``lane_bin_rate``              0.9549                 0.9634
=============================  =====================  =====================

The IR figures of this run equal those of the partial run on the same
layout above (VDD 12.47 mV at lane 0's context register file, VSS 9.88 mV
at lane 1's). The bad-input cases of the own checks, ``make checks-test``
on this layout, failed as expected in 14 of 14 (the idle-too-high power
case first failed for a missing bench log, since the summary now reads the
busy shares; its generator was brought up to date in commit 00d7b8b). CI,
``.ci/run`` in a clean clone of 815f91a with an empty HOME, passed 7 of 7
steps.

DRC markers by place
--------------------

The run's 113,313 counted markers lie in the 13 stock rules that the check
does not judge. ``scripts/drc_classes.py`` read the 120 window reports with
the routed DEF and GDS; markers of the rules outside that list, by place
(``count`` includes the 0.6 um margin round each window, ``in window`` the
window proper)::

  rule         count  in window  macro  cut_edge  cell  wire
  GATE.S.1      1408          0      0       926   482     0
  GCUT.AUX.1     227          0      0       227     0     0
  M4.S.2         144        138    144         0     0     0
  M4.W.5          90          4      6        84     0     0
  M2.A.1          24          0      0        24     0     0
  M5.W.5          14          0      0        14     0     0
  V1.M2.EN.2       9          0      0         9     0     0
  M3.A.1           6          0      0         6     0     0
  M2.S.2           1          0      0         1     0     0
  M2.S.6           1          0      0         1     0     0

As in release 1.0's run, M4.S.2 and some M4.W.5 lie on the SRAM abstracts'
own pins and the rest at the window's cut edge. New against that run are
GATE.S.1 markers, all in the windows' margins and none in a window proper,
so the check does not count them. They stand in columns of poly-spacing
markers 27 nm apart that start at a window's cut edge: each of the 482
classed "cell" lies in the same column as a marker on the cut edge, within
0.122 um of it (``--rules GATE.S.1 --places 5000``). We take them for the
cut's effect on the poly lines it crosses, as with the other cut-edge
classes; the flow's deck was not run again on a wider cut to confirm it.

Release run
-----------

``signoff run signoff/willamette_etx.toml --release -j 8`` in the same clone,
moved on to commit 1d4bb90 (which adds the records above and this run's
``signoff.csv``; RTL, bench, constraints, flow and sign-off configuration
are those of 815f91a), on the same layout, 04:28 to 05:47. Verdict::

  SIGNOFF PASS willamette_etx: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

``record`` passed (20 of 20 items within 2% of ``signoff.csv``), and the
main figures equal those of the whole run::

  setup_slack_ns=0.046074 hold_slack_ns=0.007375 power_mw=63.817
  synth_cells=1.1529e+05 cell_area_um2=18709 die_area_um2=56566
  bench_lane_bin_rate=0.9634 bench_window_busy_pct=99.96 bench_cycles=90388

CI, ``.ci/run`` in a clean clone of 1d4bb90 with an empty HOME, passed 7 of
7 steps; the commits after it change only documents.
