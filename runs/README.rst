Runs
====

One row per layout run that decided something. Setup slack is at the slow
corner (SS, 0.63 V, 100 C) in the functional mode, hold slack the worst of
SS and FF with scan_en free. Placed figures have ideal clocks, routed ones
extracted wires. Area is standard-cell area without the macros. Each run's
record is beside this file.

==========================  ==============  ==========  ===========  ==========  ============  =====  ============  ========
run                         stage reached   WNS         TNS          hold worst  overflow      DRC    cell area     commit
==========================  ==============  ==========  ===========  ==========  ============  =====  ============  ========
lane_count (2 to 4 lanes)   synthesis       ..          ..           ..          ..            ..     ..            before 9389b02
first_placement (3 lanes)   placement       -313.6 ps   -723.0 ns    not read    0.099         ..     ..            before 9389b02
first_placement (2 lanes)   placement       +41.8 ps    0            +14.9 ps    0.100         ..     ..            9389b02
first_route                 GDS             +31.8 ps    0            +7.0 ps     2 edges       0      18,609 um2    9389b02
sram_clock_buffers          GDS             +29.4 ps    0            +6.2 ps     0             0      18,491 um2    9389b02
eco_stage (forced repair)   ECO             +29.4 ps    0            +13.2 ps    ..            0      ..            9389b02
rtl_fixes                   GDS             +27.0 ps    0            +8.0 ps     0             0      18,553 um2    8ea0d1e
frozen_outline              GDS             +56.3 ps    0            +5.7 ps     1 edge (M2)   0      18,537 um2    af587f1
fifo_packed                 GDS             +21.5 ps    0            +6.7 ps     0             0      18,542 um2    42ee5cc
queue_decoded (RTL freeze)  GDS             +20.9 ps    0            +8.8 ps     1 edge (M2)   0      18,605 um2    a5cd347
closing (headers, hold 14)  GDS             +44.5 ps    0            +10.2 ps    2 tracks      0      18,675 um2    bff34a2
context_grid (full load)    GDS             +35.1 ps    0            +8.7 ps     6 tracks      0      18,709 um2    815f91a
spares_release_1_1          GDS             +36.8 ps    0            +8.9 ps     0             0      18,911 um2    25a3615
metal_revision_1_2          metal ECO, GDS  +36.8 ps    0            +8.9 ps     ..            0      18,911 um2    92c9859
g900 trial 0 (1.111 ns)     route           +23.4 ps    0            +6.8 ps     0             ..     18,899 um2    9fc1895 in part
g900 trial 1 (coder)        route           +23.7 ps    0            +7.6 ps     0             ..     19,193 um2    9fc1895 in part
g900 trial 2 (margin 40)    route           +58.3 ps    0            +7.5 ps     0             ..     19,195 um2    9fc1895
speed_grade_900             GDS             +55.1 ps    0            +9.1 ps     0             0      19,237 um2    d1b69c1
three_lane_derivative       GDS             +27.6 ps    0            +8.7 ps     0             0      27,211 um2    69d3d55
repaired_block              GDS             +35.9 ps    0            +8.7 ps     0             0      19,583 um2    294056a
repaired_grade (1.111 ns)   GDS             +68.1 ps    0            +9.0 ps     1 track       0      19,929 um2    294056a
repaired_three_lane         GDS             +36.1 ps    0            +7.3 ps     0             0      28,323 um2    294056a
front_400cfe2 (stopped)     GDS             +45.8 ps    0            +10.8 ps    ..            ..     19,625 um2    400cfe2
front_block                 GDS             +120.5 ps   0            +8.8 ps     0             0      19,676 um2    046a352
front_grade (1.111 ns)      GDS             +57.3 ps    0            +7.4 ps     0             0      19,774 um2    046a352
front_three_lane            GDS             +39.1 ps    0            +10.3 ps    1 track       0      28,260 um2    046a352
parts_block (stopped)       GDS             +43.2 ps    0            +7.3 ps     ..            0      19,575 um2    37662e1
thin_block                  GDS             +41.5 ps    0            +11.4 ps    0             0      19,428 um2    eb786e8
thin_grade (1.111 ns)       GDS             +70.6 ps    0            +10.9 ps    1 track       0      19,806 um2    eb786e8
thin_three_lane             GDS             +35.3 ps    0            +8.8 ps     2 tracks      0      28,015 um2    eb786e8
==========================  ==============  ==========  ===========  ==========  ============  =====  ============  ========

Sign-off runs are recorded in ``signoff_*.rst``; the rows fifo_packed,
queue_decoded and the one before them are the layouts of the three whole
runs in ``signoff_whole.rst``, closing is the layout of release 1.0 in
``closing_run.rst``, which also holds its whole run and release run, and
context_grid is the layout of release 1.0.1 in ``full_load_run.rst``, with
its whole run and release run, and spares_release_1_1 that of release 1.1
in ``spares_release_1_1.rst``, with its whole run, release run and the
trial metal-only change (sign-off +49.1 ps setup and +9.0 ps hold).
metal_revision_1_2 is release 1.1's layout with the metal revision 0x12
(release 1.2), made by flow/metal_eco.tcl of commit 92c9859 and unchanged
since; its record ``metal_revision_1_2.rst`` holds the stage, its checks,
the revision's whole and release sign-off runs and the two releases side by
side. Its figures are the flow's own timing on the layout tool's
extraction; the stage routes only the touched nets, so there is no global
route overflow to report. ``signoff.csv`` is generated: the sign-off
command writes it with ``--record``. The rows of ``willamette_etx`` are
those of release 1.1's whole run, and the rows of ``willamette_etx_eco``
those of the revision's whole run.

The three g900 trial rows are builds of the 900 MHz grade at commit 9fc1895
with parts of its patch (trial 0 the revision and clock only, trial 1 with
the coder's two stages) and, for trials 0 and 1, no setup margin in repair.
They placed the pins anew, as the floorplan did before commit d50ff03, and
were not run through sign-off. speed_grade_900 is the grade's final layout
(release 1.3), whose record ``speed_grade_900.rst`` holds the trial, the RTL
changes, the coder's unit bench, the layout, power and sign-off, with
release 1.2 beside it; ``speed_grade_900_groups.txt`` holds the timing
groups of each build and of release 1.1's layout at the grade's clock.
``release_defs.sha256`` holds the SHA-256 of the final DEFs of releases
1.1, 1.2 and 1.3, which ``make release-defs`` and ``make signoff`` check at
commit 448aa80 (tag v1.4).

three_lane_derivative is the three-lane derivative's final layout (release
1.4), with the flow's own figures like the rows above. Its record
``three_lane_derivative.rst`` holds the cells by unit, the outline, the
floorplan and placement by region, timing by group, power and IR, the whole
sign-off run (+49.2 ps setup, +9.3 ps hold) and releases 1.2 to 1.4 side by
side; ``three_lane_bench.txt`` holds its bench runs at RTL, and
``views_readback_1_4.txt`` the read-back of its views. The rows of
``willamette_etx_3lane`` in ``signoff.csv`` are those of its whole run.

The three repaired rows are the block, the 900 MHz grade and the three-lane
derivative laid out again from the sources that carry the repairs of design
review rows F1 to F4 (RTL of commit 2870131, built by ``make all`` at commit
294056a), with the flow's own figures. Their record
``repairs_throughput_stop_bit_scan_enable.rst`` holds the causes, the
fixes, the trials, the new full-load case and the sign-off runs.

The three front rows are the block, the 900 MHz grade and the three-lane
derivative laid out again from the sources that carry the repair of the
lane front (design review row F5, commit 046a352), with the flow's own
figures. The row before them is the block's layout of the first form of
that repair, whose runs were stopped when its grade's floorplan reached
55.03% starting utilization. Their record ``throughput_light_chroma.rst`` holds the cause,
the fix, the figures before and after, the area and the sign-off runs.

The three thin rows are the block, the 900 MHz grade and the three-lane
derivative laid out again from the sources that carry the repair of the
store and the parse (design review row F6, commit eb786e8), with the flow's
own figures; the block's is after the ECO stage's hold repair of commit
0a8ddb4 (it left routing at +0.2 ps of hold). The parts row before them is
the block's layout of the first step of that repair (parts of an 8x8 block
in slots of their own, commit 37662e1), built as a reference and not
signed off; its overflow was not kept. Their record
``throughput_thin_chroma.rst`` holds the cause, the two steps, the figures
before and after, the area and the sign-off runs.
