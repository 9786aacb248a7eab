Spare cells and release 1.1
===========================

Release 1.0.1 held no spare cells, and synthesis folded the ID register's
value into the read mux, so a fix after the masks, one gate or a revision
bump, needed every base layer again (design review, row R3). Its hand-off
views had been read back on release 1.0's layout (row R4). This record
covers the spare islands, the revision field, a trial metal-only change on
the routed layout, the views read back on the new layout, and the whole and
release runs of release 1.1. The RTL changed in one place, the revision
field (commit 2626bf4); the outline is the frozen one.

Spare islands
-------------

flow/spares.tcl runs as stage ``5_spares`` between the scan stitch (which
follows the first global placement) and the detailed placement, so the
islands stand before the clock tree. It reads the rows, the macros and
their halos, the notch and the pins from the database, lays a staggered
lattice over the core (52 um along a row of islands, 26 um between rows,
alternate rows offset by 26 um), moves each lattice point at most 10 um to
a free spot outside every halo, the notch and the 8 um square round each
pin, and adds islands where a row point is still more than 29 um from
every island. It tries the lattice at nine offsets and keeps the one with
the fewest islands. The specification, section "Spare cells", gives the
mix and its reasons: 35 cells an island, 4.10 x 1.08 um in four rows.

On the layout of commit 25a3615 (``make all``; figures from
build/pnr/spares.txt and the floorplan check):

====================================  ==========================================
figure                                value
====================================  ==========================================
islands                               46 (35 on the lattice, 11 added)
spare cells                           1,610, 35 in every island
by kind                               276 INVx1, 92 BUFx2, 184 NAND2x1,
                                      184 NOR2x1, 92 XOR2x2, 92 XNOR2x2,
                                      138 AO22x1, 138 AOI21x1, 138 OAI21x1,
                                      184 SDFHx1 (LVT), 46 TIEHIx1, 46 TIELOx1
spare cell area                       201.9 um2, 1.12% of the placed
                                      standard-cell area (1.07% of the final)
farthest placed cell from an island   28.9 um (Manhattan, to the island centre)
islands in a halo, the notch or a     0
pin keep-out
====================================  ==========================================

Islands by name, the lower left corner of each in um, and the cell count,
read from build/pnr/spares.txt of the whole run below (every island holds
the same mix)::

  spare_00  ( 16.36,   1.62) 35   spare_01  (115.34,   1.62) 35   spare_02  (172.37,   1.62) 35
  spare_03  (224.37,   1.62) 35   spare_04  (276.37,   1.62) 35   spare_05  ( 89.42,   4.05) 35
  spare_06  (  1.51,  23.49) 35   spare_07  ( 46.39,  26.46) 35   spare_08  ( 94.34,  26.46) 35
  spare_09  (146.34,  26.46) 35   spare_10  (197.37,  26.46) 35   spare_11  (250.34,  26.46) 35
  spare_12  (285.23,  29.97) 35   spare_13  ( 16.36,  52.65) 35   spare_14  ( 68.36,  52.65) 35
  spare_15  (120.37,  52.65) 35   spare_16  (172.37,  52.65) 35   spare_17  (224.37,  52.65) 35
  spare_18  (271.35,  52.65) 35   spare_19  (  8.53,  54.54) 35   spare_20  (284.53,  71.01) 35
  spare_21  ( 42.34,  72.63) 35   spare_22  ( 94.34,  78.57) 35   spare_23  (146.34,  78.57) 35
  spare_24  (198.34,  78.57) 35   spare_25  (250.34,  78.57) 35   spare_26  (  8.53,  88.56) 35
  spare_27  (172.37,  94.50) 35   spare_28  (224.37,  94.50) 35   spare_29  (276.37,  94.50) 35
  spare_30  ( 16.36, 104.49) 35   spare_31  ( 68.36, 104.49) 35   spare_32  (120.37, 104.49) 35
  spare_33  (  1.51, 129.33) 35   spare_34  ( 42.34, 130.41) 35   spare_35  ( 94.34, 130.41) 35
  spare_36  (151.36, 130.41) 35   spare_37  ( 16.36, 154.44) 35   spare_38  ( 68.36, 154.44) 35
  spare_39  (108.54, 155.25) 35   spare_40  (154.12, 156.33) 35   spare_41  ( 42.34, 182.52) 35
  spare_42  ( 94.34, 182.52) 35   spare_43  (151.36, 182.52) 35   spare_44  ( 13.99, 191.97) 35
  spare_45  ( 67.99, 191.97) 35

.. image:: ../doc/spare_islands.png
   :alt: spare islands in green with 30 um round each, on the routed layout

doc/spare_islands.png (``make readme-picture``) shows the islands and the
30 um round each on the routed layout.

The floorplan check that CI runs (``make check-floorplan``) holds the spare
rule: every island has the whole mix, every spare is fixed and kept, no
island stands in a halo, the notch or a pin keep-out, and no placed
standard cell lies more than 30 um from an island. Its broken copies fail
as they should: ``spare_island_removed`` (an island deleted, so cells lie
farther than 30 um), ``spare_mix_short`` (an island without one of its
flops) and ``revision_pair_apart`` (a revision tie cell moved away from its
pair). After every later stage the flow compares the spares with the list
it wrote at ``5_spares`` (flow/spare_list.tcl) and stops on any spare
removed, resized, moved or connected.

The spare flops take the gated clock of the unit nearest them, traced from
the nearest design flop's clock pin back through buffers to the gate, so
the tree builder balances them with that unit's registers and they draw no
clock power while the unit is idle. They are kept from change only once
the tree is built, since a flop kept from change stops the tree builder.
Their cost at full load, from the power check of the whole run below, is
0.182 mW in the spare cells' own power and 0.035 mW in the spare flops'
clock pins, 0.217 mW or 0.65% of the standard-cell power; 0.116 mW with one
lane busy and 0.0006 mW idle. ``clk`` drives 23,334 sinks against 23,150 in
release 1.0.1; insertion delay at SS runs from 245.0 to 338.8 ps (mean
299.1 ps) against 268.1 to 364.0 ps (mean 323.1 ps), a spread of 93.8 ps
against 95.9 ps, and sign-off's register clock skew came to 16.5 ps against
17.1 ps. The clock tree ran again around the new sinks, so these changes
are not the spares' alone.

The spare flops are not on the scan chains: their inputs are tied low, so
they would shift a constant, and leaving them off keeps the chains, the
stitch and the shift constraints as they were. The scan shift simulation
through all 8 chains passes (whole run, own checks).

Metal-programmable revision
---------------------------

ID[7:0] is the revision field (specification, section "ID and revision").
rtl/etx_revision.sv holds eight pairs of ``TIEHIx1`` and ``TIELOx1`` cells,
``u_bitN_hi`` and ``u_bitN_lo``; bit N's net is on one of them and the other
output is open. Synthesis keeps all sixteen (tools/), the flow places the
pairs in two rows at the register block's centroid, fixed and kept, and
the floorplan check fails a pair more than one cell apart. Release 1.1
reads ID 0x4554_5811: the base-layer set 1 in the high nibble and metal
revision 1 in the low one. The registers bench run reads ID and checks the
whole word; the check case ``revision_wrong`` builds the register block
with 0x12 in the field, as a metal revision would, and the run fails with
"ID (0000) reads 45545812, expected 45545811" (CI step bench_check_cases). Sign-off's ``rtl`` and ``equiv`` passed in the whole run
below, and the equivalence run in CI proves the placed netlist with the
spares equal to the RTL.

Trial metal-only change (not released)
--------------------------------------

``make trial-eco-frozen`` (flow/trial_eco.tcl, signoff/trial_eco.toml) on
the layout of commit 25a3615, first on the working tree's build at commit
b3119a8 and again on the whole run's build below at commit b7faff5 (11
minutes), with the same result; excerpts of the second are kept as
runs/trial_eco_1_1.txt. The stage starts from a
copy of 10_final, edits connections only, and routes the touched nets
incrementally:

* revision bit 1 from its tie-low to its tie-high cell (``u_bit1_hi/H``
  onto ``u_regs._0064_``): ID reads 0x4554_5813 after the change;
* a net through a spare gate: ``spare_14_buf_0`` put between
  ``u_out_buffer._0146_`` of lane 0 and its load ``_2279_/A2``;
* a net through a spare flop: ``spare_21_flop_0`` samples
  ``u_regs._0401_``, the data input of ``u_regs.error_clear[3]``, and
  ``spare_21_inv_0`` turns its ``QN`` back into that flop's data, so the
  clear pulse of error flag bit 3 comes one cycle later. The script checks
  that the spare flop and that register hang on the same gated clock.

==================================  ==========================================
figure                              value
==================================  ==========================================
cells whose pins moved              5: both cells of revision bit 1, which
                                    swap their nets, and 3 spares
cells added, removed, resized,      0, 0, 0, 0 (sign-off's ``frozen``)
moved
nets touched / routed               9 / 8 (one left without a load)
router violations                   6 after the first pass, 0 at the end
detailed routing time               5.9 s; the stage about 40 s, GDS about
                                    3 min, the ``frozen`` run 459 s
``frozen`` verdict                  PASS, 3 of 3 items (base layers, pins,
                                    outline); nets_rerouted 8
setup / hold in the flow            +36.8 / +8.9 ps, as before the change
new paths                           buffer path setup slack 949.9 ps; flop
                                    paths at least 514 ps setup and 32.6 ps
                                    hold
==================================  ==========================================

What it took: the connections of a kept cell cannot be edited, so the
script lifts the mark for each move and puts it back; a spare flop's clock
had to be traced from its gated clock through the tree's buffers; a spare
used off its island's tie net leaves that net to be routed again. No spare
moved, no spare kind was missing, and the power grid and the routing grid
did not change. Not run on the changed layout: a full DRC (the layout
tool's own DRC run ran out of memory on the whole die, and sign-off's DRC
was not run), the other sign-off checks, and any simulation of the changed
netlist. The change ships nothing.

Hand-off views read back (R4)
-----------------------------

The read-backs of doc/integration.rst are a script now, ``make
check-views`` (scripts/checks/README.rst, section "Views"), and CI's
``make check-views-test`` shows it failing on a fast Liberty made from the
slow one. ``make check-views`` on the whole run's build below, at commit
28f43eb (2 minutes), passed all five items; its report is kept as
runs/views_readback_1_1.txt, and its figures are in doc/integration.rst::

  PASS abstract: 270 signal pins and VDD, VSS as in the DEF, obstructions over every wire, none in the notch
  PASS liberty: 60 arcs within limits at 3 corners, ordered
  PASS spef: every routed signal net has parasitics at 3 corners
  PASS integration sdc: reads clean, 2 reference pins found
  PASS shift sdc: 846 constraints the same as the committed ones
  CHECK PASS views: all 5 items

The largest Liberty difference is 0.73 ps against a limit of 11.25 ps (slow
``clk`` to ``m_axis_tvalid``, late fall). The same check on the working
tree's build of the same layout at commit 1317b47 gave the same report. Not
run: a chip-level LVS of the netlist with supplies, since there is no chip
netlist here.

Layout figures
--------------

``make all``; figures from the flow's reports and own checks:

====================================  ================  ================
figure                                1.0.1 (815f91a)   1.1 (25a3615)
====================================  ================  ================
placed cells, without taps            129,632           130,689
  design cells                        129,632           129,079
  spare cells                         ..                1,610
design cells by kind: flops           23,207            23,207
  clock gates                         13                13
  buffers and inverters               42,322            41,441
  other logic                         64,073            64,385
  tie cells                           17                33 (16 revision)
tap cells                             5,866             5,866
cell area                             18,709 um2        18,911 um2
placed utilization                    58.2%             58.6% (58.2%
                                                        without spares)
global route usage                    21.85%            21.64%
first global route overflow           3,615 tracks      2,105 tracks
overflow after repair                 6 tracks          0
tightest routing tile                 105%              99%
wirelength, global route              944,080 um        938,468 um
setup / hold, routed (flow)           +35.1 / +8.7 ps   +36.8 / +8.9 ps
router violations                     0                 0
====================================  ================  ================

The spares' 1,610 cells add 202 um2; repair ran on a slightly different
placement and took 881 fewer buffers and inverters, so the design cells
fell by 553. Utilization rose by 0.4 points, and the spares took no
routing: their inputs sit on one short tie net each and their outputs are
open, so the global route came out with less overflow than before.

Whole run from a clean checkout
-------------------------------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` in a fresh clone of commit
25b0d30 with build/ empty, 14:11 to 16:03 (112 minutes): synthesis to GDS
and views, the project's own checks, then the sign-off command. The final
DEF has the SHA-256 f9de489c1eeabdeb..., the same as that of the working
tree's build at commit 25a3615, on which the trial change and the views
read-back above ran. Verdict::

  SIGNOFF PASS willamette_etx: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

``record`` wrote the run's figures to ``signoff.csv``, the same values as
committed before the run. The own checks all passed::

  PASS utilization: starting 52.9%, placed 58.6% of the 42815 um2 core inside the L (58.2% without the spares)
  PASS spares: 46 islands of 35 cells, the whole mix in each; farthest cell 28.9 um from an island (gen_lane[0].u_lane.u_lane_gate._02_), reach 30 um
  PASS revision cells: 8 tie-cell pairs side by side, one cell of each pair on its bit
  PASS scan chains: 23207 scan flops in 8 chains (65 3306 3306 3306 3306 3306 3306 3306), by domain
  CHECK PASS reset: control outputs known in 413 core and 47 register cycles, in reset and after
  CHECK PASS scan shift: 8 chains, 6676 shift cycles
  CHECK PASS vt: SLVT 2.3% of standard cells, limit 28%
  PASS idle: 5.7% (idle standard-cell power over full load), limit 15%
  PASS one lane: 60.1% (one lane over full load, SRAMs included, 2 lanes), limit 72%
  CHECK PASS power: on the routed design, SRAMs by estimate

Worst paths at sign-off::

  setup, func, SS  +49.1 ps  gen_lane[1].u_lane.u_coder.init_qp[2] -> gen_lane[1].u_lane.u_coder.init_pre_states[21]
  setup, shift, SS +309.2 ps u_reg_bridge.xfer_addr[13] -> u_regs.core_rdata[26]
  hold, FF          +9.0 ps  u_dispatcher.count_bad_lane[2] -> u_event_counters.count_slice_dropped[10]/SI

The worst setup path moved from lane 0's context loop to lane 1's context
initialization, and the worst hold path from the neighbor unit's write into
lane 1's line SRAM to a scan path between two counters. Placement, the tree
and repair all ran again around the islands, so we did not trace either
change to one cause.

=================================  =====================  =====================
figure                             whole run (1.0.1)      whole run (1.1)
=================================  =====================  =====================
commit of the layout               815f91a                25a3615
verdict                            PASS                   PASS
setup, func, SS                    +46.1 ps               +49.1 ps
setup, shift, SS                   +263.3 ps              +309.2 ps
hold, FF / TT / SS                 +7.4 ps / .. / ..      +9.0 / +15.0 / +28.6 ps
clock skew / port skew             17.1 ps / 10.8 ps      16.5 ps / 6.4 ps
clock slew, TT                     39.2 ps                37.4 ps
IR drop VDD / VSS                  1.78% / 1.41%          1.77% / 1.41%
IR drop at 1.25 times              2.23% / 1.76%          2.22% / 1.76%
worst IR points                    context register       context register
                                   files, lane 0 / 1      files, lane 0 / 1
``power_mw`` at TT                 63.82                  63.91
  macros (placeholder + estimate)  30.40                  30.38
  standard cells                   33.42                  33.53
full load, standard cells (own)    33.354                 33.466
  clock tree / registers / logic   10.213 / 21.870 /      10.205 / 22.036 /
                                   1.271                  1.226
  spare cells, in the above        ..                     0.217
idle share / one-lane share        5.7% / 60.0%           5.7% / 60.1%
DRC judged / stock markers         0 / 113,313            0 / 115,838
LVS                                pass                   pass
mutants, all / control             26 of 30 / 17 of 20    26 of 30 / 17 of 20
coverage, lines / branches         98.1% / 96.3%          98.1% / 96.3%
rtl points by random cycles        162 of 70,813          173 of 70,813
gate-level bench runs              24 of 24               24 of 24
synthesized cells                  115,286                114,780
cell area                          18,709 um2             18,911 um2
SLVT share of cells                3.2%                   2.3%
``lane_bin_rate``                  0.9634                 0.9634
=================================  =====================  =====================

The four surviving mutants are those of release 1.0.1 (lane:87 among them,
caught by the design's own assertions but not by sign-off's simulation of
mutants). DRC ran on the same 120 of 600 windows; its 115,838 markers lie
in 15 rules that stock blocks break too, which the check does not judge,
and were not classed by place for this release. CI, ``.ci/run`` in a clean
clone of 25b0d30 with an empty HOME, passed 7 of 7 steps (14:11 to 14:32).

Release run
-----------

``signoff run signoff/willamette_etx.toml --release -j 8`` in the same
clone, moved on to commit 28f43eb (which adds this record's first part and
changes only documents and records), on the same layout, 17:02 to 18:21.
Verdict::

  SIGNOFF PASS willamette_etx: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

``record`` passed (20 of 20 items within 2% of ``signoff.csv``), and the
main figures equal those of the whole run::

  setup_slack_ns=0.049147 hold_slack_ns=0.008999 power_mw=63.906
  synth_cells=1.1478e+05 cell_area_um2=18911 die_area_um2=56566
  bench_lane_bin_rate=0.9634 bench_window_busy_pct=99.96 bench_cycles=90388

The views read-back and the trial change's rerun ran beside it on the same
build, in folders of their own.
