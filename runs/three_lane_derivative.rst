Three-lane derivative and release 1.4
=====================================

The derivative is release 1.2's function built with ``LANES`` = 3 on base
layers of its own and closed at 800 MHz at SS in an outline of its own
(specification, section "Three-lane derivative"). It is a build of its own
in build/lane3/ from the same stage scripts (lane3/lane3.mk): release 1.2's
copy of the RTL and benches with lane3/three_lanes.patch on top, the layout
settings flow/settings_3lane.tcl and the check targets
scripts/checks/targets_3lane.toml. Release 1.3's final DEF joined
runs/release_defs.sha256 before any shared script changed (commit 2c5ab50,
review row L2). After the floorplan, spare, settings and timing-group
changes below, ``make all g900 release-defs`` rebuilt releases 1.1, 1.2 and
1.3 and found all three final DEFs equal to their hashes.

The layout figures here come from the layout that ``make lane3`` builds at
commit 69d3d55 (final DEF SHA-256 38baf3e8e67158b2...). Nothing that feeds
the layout changed after that commit, and a fresh clone built the same DEF
byte for byte (section "Clean checkout").

Patch and bench
---------------

The patch sets ``LANES`` = 3 in the top level and REVISION to 0x31, so ID
reads 0x4554_5831 through the same tie-cell pairs and CONFIG reads three
lanes (0x0100_4003). No register stage was added (section "Placement").
The rest of the patch is the bench copy, whose diff, runs and run times are
in runs/three_lane_bench.txt. In short, the directed error units run on
every lane that CONFIG reports, each held-tail run holds one lane with the
next lane modulo three closing packets, the reset check before CONFIG is
read covers every credit bit, and the expected revision is 0x31. These
lines of the ``errors`` run name lane 2::

    directed units on lanes 0 to 2
    held tails: lane 1 held, lane 2 closes packets
    held tails: lane 2 held, lane 0 closes packets

All twelve bench runs pass at RTL. At three lanes ``one_lane`` takes
1.35 s of simulator time and the twelve runs together 6.9 s, inside the
bench's budget of 40 s. The cases were made by scripts/streams/make_cases.py
at three lanes (tests/cases_3lane); ``workload`` gives each lane two dense I
slices (85,003, 83,888 and 85,035 bins). The new credit check fails a
dispatcher copy that raises lane 2's credit in reset ("s_axis_lane_ready
is 0100 during core reset"), which the two-bit check of release 1.2's
bench passes. Every unit bench passes on the copy (``make
lane3-unit-tests``, 28 runs).

Cells by unit
-------------

Synthesis gives 165,962 standard cells and 11 macros, 0.6% above the
planned 165,000 (review row L1), so no unit needs explaining. ``make
lane3-unit-cells`` counts them by unit beside release 1.2's two-lane
netlist:

=================  ======  ======  ======  =======  ==============
unit               lane 0  lane 1  lane 2  total    release 1.2
=================  ======  ======  ======  =======  ==============
lane control       3,672   3,672   3,672   11,016   7,298
binarizer          2,763   2,763   2,763   8,289    5,532
coder              7,151   7,151   7,151   21,453   14,588
coefficient store  15,808  15,808  15,808  47,424   30,574
neighbor unit      3,480   3,480   3,480   10,440   6,918
parser             11,949  11,949  11,949  35,847   23,964
input FIFO                                 12,644   9,242
rewriter                                   11,120   9,118
dispatcher                                 4,716    4,455
other shared                               3,013    2,611
all                44,823  44,823  44,823  165,962  114,300
=================  ======  ======  ======  =======  ==============

Each lane is exactly one third of the lanes' cells, as a generate loop
gives. The shared units grow by 6,067 cells, mostly the FIFO's third set of
pointers, descriptor queue and output buffer (3,402) and the rewriter's
third framer (2,002).

Outline
-------

With 22,628.6 um² of cells and 9,280.7 um² of macros, the floorplan
script widened the 3:2 box a site at a time until 53% of the core inside
the L held both. It stopped at 344.142 x 230.310 um (79,259 um²), 0.8%
wider than the formula's box because of the core margin and rounding. The
floorplan log::

    cells 22628.6 um2, macros 9280.7 um2, target utilization 53%
    die 344.142 x 230.310 um, core 341.982 x 228.150 um (margin 1.08)
    notch x >= 189.324, y >= 115.290: 154.818 x 115.020 um
    core L 60216.0 um2, utilization 53.0%

The outline followed synthesis through the trial at placement and was
frozen at the RTL freeze, once placement had shown that no register stage
was needed. It was written into flow/settings_3lane.tcl
(``frozen_die_width 344.142``) before the first route and did not move
after. Sign-off's goal holds the die to at most 90,000 um² (79,259 um²
measured), and ``make lane3-check-floorplan`` found a starting utilization
of 53.0% (review row L5).

Floorplan and placement
-----------------------

Lane 0 takes the north arm, lane 2 the east arm and the shared units the
lower west part, and lane 1 sits on the inside corner (review row L4; the
region budgets are derived in the specification). The first floorplan had
two faults, both from the spare islands. The spare stage stopped with "no
island fits within 28 um of (68.9, 1.2)", and with wider macro channels
again at (23.6, 1.2) in the southwest corner. The cause was the same both
times. Islands keep 8 um clear of every pin, and the bump pads count as
pins, so at this outline the pads' keep-outs closed the bottom 31 um of the
southwest corner and the channel between lane 0's output buffer and the
parameter memory. The pads are M9 supply pins with no port buffer under
them, so the derivative's settings let islands stand under them
(``spare_keepout_supply_pins 0``). Releases 1.1 to 1.3 keep the old rule
and their layouts. The floorplan check follows the same setting, and also
takes lane 2's line SRAM on the east edge of the east arm. Two broken
copies fail it (``make lane3-check-floorplan-test``: the line SRAM moved to
the lower west part, and a spare cell beside a signal pin).

Placement filled the three regions evenly (scripts/region_use.py on
6_place.def; rows exclude the macros and their halos):

===========  ==========  ==========  =====  ===========================================
region       rows (um²)  cells (um²) share  owners (um²)
===========  ==========  ==========  =====  ===========================================
north arm    17,336      9,465       54.6%  lane 0 4,774, lane 1 3,981, shared 710
lower west   17,796      9,686       54.4%  lane 0 1,933, lane 1 2,059, lane 2 1,218,
                                            shared 4,476
east arm     12,857      6,989       54.4%  lane 1 669, lane 2 5,494, shared 826
===========  ==========  ==========  =====  ===========================================

The density map (doc/placement_density_3lane.png) shows no region above
the rest. Global routing started with 5,824 tracks of overflow and ended
with none on any layer. The tightest spot is just below the inside corner
at (188.1, 50.2) um, 107% of what detailed routing can fill, and none of
the die is above 100%. The congestion map (doc/routing_congestion_3lane.png)
is warmest at the parameter memory's pin edge and at the inside corner.
Detailed routing ended with 0 violations after six passes (17,781, 3,403,
729, 195, 70, 0).

Placement and register stages
-----------------------------

``make lane3-groups-place`` timed the placed layout with ideal clocks and
placement estimates, scan flops, clock gates, OCV and uncertainty in. No
group was short, and the worst had 63.7 ps, 5.1% of the period:

==================  ===========  ==========
group               placed (ps)  final (ps)
==================  ===========  ==========
context read        +64.2        +59.4
context loop        > +100       +27.6
initialization      > +100       +43.1
parser              +63.7        +33.8
others              +95.3        +67.7
FIFO read, lane 0   +255.9       +163.0
FIFO read, lane 1   +243.6       +165.9
FIFO read, lane 2   +214.9       +164.3
ready back, lane 0  +320.5       +262.5
ready back, lane 1  +386.3       +336.5
ready back, lane 2  +347.9       +298.1
rewriter, lane 0    +206.0       +130.4
rewriter, lane 1    +210.1       +153.7
rewriter, lane 2    +225.6       +153.1
register reads      +266.8       +252.2
input stream in     +225.8       +148.1
output stream out   +227.8       +216.2
==================  ===========  ==========

The final column is the flow's routed timing at SS (``make
lane3-timing-groups``). The far paths of row L7 (the FIFO's reads into
lane 2 and the rewriter's reads of the far lanes) kept more than 130 ps,
so the RTL stayed release 1.2's and no credit stage was needed. The
16-beat credit and the 5-cycle above-row bound are therefore unchanged.

Layout
------

============================================  =================================
figure                                        derivative (flow report)
============================================  =================================
cells, synthesized and final                  165,962 and 189,890
cell area, final                              27,211 um²
utilization over the L, start and placed      53.0%, 58.8% (58.4% without spares)
Vt shares of the final cells                  RVT 73.0%, LVT 24.4%, SLVT 2.7%
spare islands                                 61 of 35 cells, farthest cell 28.6 um
scan                                          8 chains (65 and 4,742 to 4,743 flops),
                                              9,550 shift cycles in the shift run
clock tree                                    33,453 sinks, insertion 270 to 366 ps,
                                              lane gates at 115 to 125 ps
bumps                                         26 at 50 um, 208 feed points
============================================  =================================

Each lane gate sits at the root of its branch, 115 to 125 ps from the
clock pin, with its four unit gates behind it (own check ``report-clock``).
The shift simulation through all eight chains passes on the final netlist.

Power and IR
------------

The own power check (``make lane3-checks``) simulates ``workload``,
``one_lane`` and ``idle`` on the routed netlist with extracted wires and
reports at TT:

================================  ========  ========  =====
figure (mW, TT)                   workload  one_lane  idle
================================  ========  ========  =====
clock tree                        14.753    6.720     0.671
registers                         31.598    14.444    1.306
logic                             1.830     0.673     0.078
standard cells                    48.182    21.836    2.055
of which leakage                  0.162     0.171     0.183
SRAMs by enable duty (estimate)   1.476     0.493     0.000
total (estimate)                  49.657    22.329    2.055
================================  ========  ========  =====

Idle is 4.3% of full load (bar 15%) and one lane 45.0% (bar 55%, review row
L6), as the plan's 45% estimated. No SRAM enable is high on any of the three
lanes in ``idle``. In ``workload`` the three lanes are busy for 99.96%,
99.92% and 99.85% of the power window. Leakage of the standard cells at SS,
from the ``workload`` activity (``make lane3-power-activity
POWER_CORNER=SS``), is 1.413 mW.

Sign-off's ``power`` reads 90.62 mW at full load (the kit's SRAM placeholder
and the specification's estimates included), against the plan's 89 mW. Its
static drop is 1.60% on VDD at lane 2's context register file and 1.77% on
VSS at lane 0's, against the bar of 2.4% and the plan's 1.8%, so the grid
kept the block's pitch and was not strengthened.

Sign-off
--------

The derivative's whole run, ``signoff run signoff/willamette_etx_3lane.toml
-j 8 --record`` on the layout of commit 69d3d55 (23 Dec, 16:40 to 18:04),
its figures in runs/signoff.csv (commit 9dde356)::

    PASS  slack        36 of 36 items passed, 2646 s
    PASS  ir           2 of 2 items passed, 2647 s
    PASS  drc          3 of 3 items passed, 2368 s
            note: the deck ran on 168 of the die's 840 windows; --seed draws others
            note: 167383 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 3029 s
            note: not a full proof: 335 of 101454 compare points rest on 20000 random cycles
    SIGNOFF PASS willamette_etx_3lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` was not applicable because the run wrote the derivative's first
rows. Timing by mode and corner from its ``slack`` check:

=====================  ========  ========  ========
slack (ps)             SS        TT        FF
=====================  ========  ========  ========
setup, func            +49.2     +329.6    +413.5
hold, func             +19.1     +14.2     +9.3
setup, shift           +263.8    +596.6    +782.4
hold, shift            +19.1     +14.2     +9.3
=====================  ========  ========  ========

The setup limit at SS is the parser of lane 2 (``u_bit_reader.stepped`` to
``u_slice_data.sub_index[1]``), and the hold limit at FF is lane 2's
neighbor unit writing its line SRAM (``bottom[116]`` to ``wd_in[116]``).
Port skew of ``clk`` is 6.4 ps at SS (limit 62.5 ps) and the clock slew
36.3 ps. Other figures: gate-level runs 24 of 24, coverage 98.1% of lines
and 96.3% of branches, mutants 28 of 30 and 17 of 20, ``lane_bin_rate``
0.9633, 0 judged DRC markers, LVS pass.

Clean checkout
--------------

A fresh clone of commit e031c4e with build/ empty ran ``make all
release-defs`` (23 Dec, 17:05 to 17:25): it built the four layouts, found
releases 1.1, 1.2 and 1.3 equal to runs/release_defs.sha256, and built the
derivative's final DEF byte for byte as the working build's
(38baf3e8e67158b2...). The clone was then moved on to commit 2d58b95, which
changes only the record, documents and the order of ``make signoff``, and
ran ``make signoff SIGNOFF_FLAGS="-j 8 --release"`` from 18:07. The layouts
were up to date, release-defs passed again, and the derivative's own checks
passed as in the working build (reset, scan shift in 9,550 cycles, SLVT
2.7%, idle 4.3% and one lane 45.0%, views 5 of 5, both broken floorplan
copies failing, 28 of 28 unit runs). Then the release runs::

    SIGNOFF PASS willamette_etx_3lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS willamette_etx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` passed in both (21 and 20 items), the derivative's against its
whole run with the same figures. Its ``rtl`` check rested 248 of 101,349
compare points on random cycles, against 335 of 101,454 in the whole run;
the difference was not traced. ``lock`` is not applicable in a fresh clone,
and ``signoff lock`` passes in the project's checkout.

To fit the session, release 1.3's own checks and release run were started
in the same clone beside release 1.1's sign-off (``make g900-checks
g900-check-views g900-compare-abstracts g900-unit-tests g900-signoff-run``).
The own checks passed (scan shift in 6,784 cycles, SLVT 3.3%, power, views
5 of 5, abstracts equal to release 1.2's, 36 of 36 unit runs), but the
machine ran out of memory and the kernel killed release 1.3's sign-off
after its first eight checks, while release 1.1's finished and passed. The
two runs together used up to 44 GB of the 47 GB, so sign-off runs stay one
at a time.

``make signoff`` went on alone with release 1.2's own checks (including
``ECO DRC: 28 boxes, 0 markers that the start layout does not have``) and
release run::

    SIGNOFF PASS willamette_etx_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with ``record`` 21 of 21. It then started release 1.3's checks and release
run again, which had not ended when the session stopped at 22:00.

Release 1.3's release run was then made in a fresh clone of commit 448aa80
with build/ empty (24 Dec). ``make g900 eco-views release-defs`` built
release 1.1's layout, the metal revision and the grade, and found releases
1.1, 1.2 and 1.3 equal to runs/release_defs.sha256. The grade's own checks
passed (``make g900-checks g900-check-views g900-compare-abstracts
g900-unit-tests``), and ``signoff run signoff/willamette_etx_900.toml -j 8
--release`` (05:52 to 07:00) gave::

    SIGNOFF PASS willamette_etx_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with ``record`` 21 of 21 (setup +61.6 ps, hold +9.0 ps, 72.03 mW, IR
2.01%, ``lane_bin_rate`` 0.9634 on the old full-load case). Two copies of
the make command ran in that clone for the first 20 minutes, after the
first stopped on a race between two parallel stage makes (``make -j4``),
and the second sign-off start was refused because the first held the
output folder. The DEF hashes were checked after both had built, so the
layout judged is release 1.3's as released. With this run every release
run of the clean checkout passed, and release 1.4 was tagged v1.4 at
commit 448aa80.

Releases 1.2, 1.3 and 1.4 side by side
--------------------------------------

Release 1.2's and 1.3's figures are those of their whole runs (run records
"Metal revision 0x12 and release 1.2" and "900 MHz grade and release 1.3"),
the derivative's those of the run above.

==================================  ===============  ===============  ===============
figure                              release 1.2      release 1.3      release 1.4
==================================  ===============  ===============  ===============
lanes, clock                        2, 800 MHz       2, 900 MHz       3, 800 MHz
die                                 290.574 x        290.574 x        344.142 x
                                    194.670 um       194.670 um       230.310 um
setup, func, SS                     +49.1 ps         +61.6 ps         +49.2 ps
setup, shift, SS                    +296.5 ps        +437.8 ps        +263.8 ps
hold, FF, TT and SS                 +9.1, +15.1,     +9.0, +15.0,     +9.3, +14.2,
                                    +28.7 ps         +24.4 ps         +19.1 ps
port skew of clk, clock slew        6.4, 37.4 ps     10.5, 38.6 ps    6.4, 36.3 ps
IR drop, VDD and VSS                1.77%, 1.41%     2.01%, 1.58%     1.60%, 1.77%
power at full load (``power_mw``)   63.91 mW         72.03 mW         90.62 mW
synthesized and final cells         114,308,         117,383,         165,962,
                                    130,689          134,132          189,890
SLVT                                2.3%             3.3%             2.7%
idle and one lane of full load      5.7%, 60.1%      5.5%, 60.5%      4.3%, 45.0%
``rtl`` points on random cycles     184 of 70,816    55 of 72,027     335 of 101,454
mutants                             26/30, 17/20     26/30, 17/20     28/30, 17/20
``lane_bin_rate``                   0.9634           0.9634           0.9633
ID                                  0x4554_5812      0x4554_5821      0x4554_5831
==================================  ===============  ===============  ===============

What was not checked or stays open
----------------------------------

* Hold at FF is +9.3 ps, into lane 2's line SRAM; no hold ECO was run, as
  for the earlier releases.
* The ``rtl`` check rests 335 compare points on random cycles, most of them
  the coder's ``init_pre_states`` registers.
* DRC covered 168 of the 840 windows.
* The ``wide`` case puts its 256-macroblock picture on lane 0 only, so lane
  2's neighbor unit never holds a full-width row in the bench.
* The bench's own link errors (channel switch and bad start code) are sent
  on lanes 0 and 1, as in release 1.2's bench.
* Power and IR rest on the SRAM estimates and placeholder.
