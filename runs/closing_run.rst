Closing run
===========

The review at RTL freeze (rows C1 to C5 of the design review) asked for one
RTL change, better tests, a cleaner power grid at the notch and pictures that
show the floorplan. This record covers the layout built after them and the
whole sign-off run made on it from a clean checkout.

RTL change and its cases
------------------------

A lane used to read a whole slice header ahead, within the bit reader's 448
bits, so a legal header over that length was dropped as damaged while the
reference model transcoded it. Commit 8ff4670 makes the read-ahead stop at
pic_parameter_set_id. The decision comes from those fields and the stored
parameter sets, and the rest of the header is read once with output,
whatever its length. A fault found there cuts the packet after the header
bits read so far (specification, section "Slice header errors"). The
neighbor unit is now set up at the end of the header, because a cut header
starts no slice that would return it to idle. The first bench run without
that change left lane 1 busy after the errors case (STATUS 0x302).

The p_slices case gained P slices with headers of 514, 982, 1,603 and 2,873
bits (the bound for their SPS and PPS is 3,288), and the errors case twelve
kinds of late header fault on both lanes. On the RTL of commit a5cd347,
p_slices stalls at the 514-bit slice and errors fails at the first cut
packet. On this RTL the bench passes 12 of 12 runs, the unit benches 26 of
26 and the model's tests 144 of 144.

Mutants
-------

The errors run now also holds back the input of slices that fail at their
first coeff_token, 33 bytes past it, and requires each packet to leave
within 2,000 cycles while the other lane keeps closing packets. The mutant
at slice_data_parser:508, which read on through sixteen levels before it
failed the block, waits for the held input and is caught. The sign-off
mutants check then caught 26 of 30 (bar 26) and 17 of 20 in control logic
(bar 14). The four survivors of the main draw change nothing that a port
shows: out_buffer:292 (a NAL unit that is not sent never holds data),
coder_low:218 (needs 16,385 outstanding bytes), lane:87 (opens the lane's
clock gate while idle, which only the idle power would show) and the range
check of num_ref_frames_in_pic_order_cnt_cycle in the header parser (the SPS
is out of scope either way; only its parse length moves).

Power grid at the notch
-----------------------

The grid generator ended the north arm's VDD M8 straps 0.888 um from the
notch, where metal over 1 um wide needs 1 um, and the router flagged them
(15 markers, DRT-9916). flow/pdn.tcl now keeps M8 out of a 1 um band round
the notch while the grid is generated, and stops on any M8 or M9 strap that
ends closer. The check stopped the old grid ("M8 strap of VDD ends 0.888 um
from the notch"), the straps now end 2.655 um from it, and the router's log
has no such marker.

Layout
------

``make all`` at commit bff34a2. The hold repair on global routes asks for
14 ps instead of 10: at 10 ps the routed layout kept 8.5 ps (8.3 ps at
sign-off in whole run 3), mostly on scan paths between neighbouring flops.
Figures from the flow's reports:

==========================  ================  ================  ================
figure                      a5cd347 (freeze)  bff34a2, hold 10  bff34a2, hold 14
==========================  ================  ================  ================
setup worst, global route   ..                ..                +36.3 ps
setup worst, routed         +20.9 ps          +44.4 ps          +44.5 ps
hold worst, routed (FF)     +8.8 ps           +8.5 ps           +10.2 ps
hold buffers at global rt.  ..                5,368             ..
global route overflow       1 edge (M2)       ..                2 tracks
router violations           0                 0                 0
cell area                   18,605 um2        18,553 um2        18,675 um2
SLVT share of cells         2.7%              3.0%              2.9%
==========================  ================  ================  ================

At the freeze the worst setup paths ran from the bit reader's crossing
flag (``stepped``) into the slice data parser (+20.9 ps). On this layout
the same paths are no longer among the worst, and the worst is the context
loop of lane 0's coder (``stage_ctx`` to ``range``, +44.5 ps). The RTL of
neither unit changed, so the gain comes from placement and repair; we did
not look for its cause further. A partial sign-off run on this layout in the
working tree read setup +56.9 ps at SS and hold +9.6 ps at FF in func
mode.

Whole run from a clean checkout
-------------------------------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` in a fresh clone of commit
bff34a2 with build/ empty: synthesis to GDS and views (about ten minutes,
the same flow figures as above), the project's own checks, then the sign-off
command, 20:20 to 21:40. Verdict::

  SIGNOFF PASS willamette_etx: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

``record`` wrote the run's figures to ``signoff.csv``, which is committed
from this run. The own checks all passed::

  CHECK PASS reset: control outputs known in 413 core and 47 register cycles, in reset and after
  CHECK PASS scan shift: 8 chains, 6676 shift cycles
  CHECK PASS vt: SLVT 2.9% of standard cells, limit 28%
  PASS idle: 6.5% (idle standard-cell power over full load), limit 15%
  PASS one lane: 70.2% (one lane over full load, SRAMs included, 2 lanes), limit 72%
  CHECK PASS power: on the routed design, SRAMs by estimate

Worst paths at sign-off::

  setup, func, SS  +56.9 ps  gen_lane[0].u_lane.u_coder.stage_ctx[6] -> gen_lane[0].u_lane.u_coder.range[5]
  hold, func, FF    +9.6 ps  gen_lane[1].u_lane.u_binarizer.cur_aux[3] -> gen_lane[1].u_lane.u_binarizer.cur_value[9]
  hold, func, FF   +10.4 ps  gen_lane[1]...u_header.param[163] -> gen_lane[0]...u_header.param[195] (scan)

=============================  ===================  =====================
figure                         whole run 3          closing run
=============================  ===================  =====================
commit of the layout           a5cd347              bff34a2
verdict                        OPEN (mutants)       PASS
setup, func, SS                +30.1 ps             +56.9 ps
setup, shift, SS               +257 ps              +255.5 ps
hold, FF                       +8.3 ps              +9.6 ps
clock skew / port skew         19.8 ps / 7.0 ps     16.1 ps / 7.4 ps
clock slew, TT                 37.9 ps              37.4 ps
IR drop VDD / VSS              2.19% / 1.70%        2.24% / 1.70%
power at TT (SRAMs estimated)  54.8 mW              54.5 mW
DRC judged / stock markers     0 / 114k             0 / 113,484
mutants, all / control         25 of 30 / 16 of 20  26 of 30 / 17 of 20
coverage, lines / branches     97.8% / 96.0%        98.1% / 96.3%
rtl points by random cycles    188 of 70,795        173 of 70,813
gate-level bench runs          24 of 24             24 of 24
synthesized cells              115,321              115,286
cell area                      18,605 um2           18,675 um2
=============================  ===================  =====================

The IR drop rose 0.05 points on VDD, at the same place (lane 0's context
register file, 7.204, 177.312). Static drop follows the current, and we did
not trace the rise further; at 1.25 times full load it is 2.80% against 3%.

DRC markers by place
--------------------

``scripts/drc_classes.py`` read the 120 window reports of this run with the
routed DEF and GDS. Markers of the rules that the check does not judge
(outside its stock list), by place::

  rule         count  macro  cut_edge  notch  cell  wire
  GCUT.AUX.1     224      0       224      0     0     0
  M4.S.2         144    144         0      0     0     0
  M4.W.5         108      6       102      0     0     0
  M2.A.1          34      0        34      0     0     0
  M5.W.5          16      0        16      0     0     0
  V1.M2.EN.2      11      0        11      0     0     0
  M3.A.1           3      0         3      0     0     0
  M2.S.2           2      0         2      0     0     0
  M2.S.6           2      0         2      0     0     0

"cut_edge" markers touch the edge where the check cuts its window out of the
GDS (with a 0.6 um margin), so a via or gate cut there loses its neighbour
outside the window. The flow's DRC deck was run on 3 um cuts of the full
GDS of whole run 3's layout around 21 such markers, one or more of every
rule: none came back, while six controls cut the way the check cuts its
windows all came back. The same was not repeated on this layout. M4.S.2 and some M4.W.5 lie on the SRAM
abstracts' own pins and obstructions. None lies on the block's own wires,
vias or cells, so nothing in the flow was changed for them. Whole run 3 had
the same classes (194, 144, 136, 29, 12, 19, 2, 2, 2 in the same order,
again none on our own shapes), and 74 markers of stock rules at the notch,
of which 58 on the M7 to M8 vias at the strap ends; this layout has 16 at
the notch and none of those. Windows are drawn from the layout, so the two
runs sampled different windows.

Release run
-----------

``signoff run signoff/willamette_etx.toml --release -j 8`` in the same clone,
moved on to commit 752eeed (which adds the records above and this run's
``signoff.csv``; RTL, bench, constraints and sign-off configuration are
those of bff34a2), on the same layout, 21:48 to 23:07. Verdict::

  SIGNOFF PASS willamette_etx: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

``record`` passed (19 of 19 figures within 2% of ``signoff.csv``), and the
main figures equal those of the closing run::

  setup_slack_ns=0.056887 hold_slack_ns=0.009595 power_mw=54.533
  synth_cells=1.1529e+05 cell_area_um2=18675 die_area_um2=56566
  bench_lane_bin_rate=0.9549 bench_cycles=85737
