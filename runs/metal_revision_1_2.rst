Metal revision 0x12 and release 1.2
===================================

Release 1.2 is a change of function made on release 1.1's routed layout
with signal metal and vias only: CONTROL[1] (ERROR_COUNTER_CLEAR) clears the
six error counters and leaves the lane counters and the flags alone, and
REVISION reads 0x12 (specification, section "Metal revisions"; interface,
section "Register map"). Release 1.1's RTL, constraints, flow scripts and
settings did not change, and ``make`` still builds its final database
first: the final DEF of the clean checkout below has the SHA-256
f9de489c1eeabdeb..., the same as release 1.1's whole run and release run.

The patch
---------

eco/error_counter_clear.patch changes five RTL files and five bench files,
and ``make eco-src`` applies it to a copy in build/eco/src. In the RTL, one
flop, ``u_regs.error_clear_start``, takes a CONTROL write's data bit 1 as
``clear_start`` takes bit 0, and ``error_counter_clear`` (``counter_clear``
OR that flop) replaces ``counter_clear`` at the dispatcher's and the event
counters' clear ports. REVISION becomes 0x12 and an assertion holds the
register block's gate open while the pulse is high (review row M4). In the
benches, revision 0x12 is expected everywhere, ``registers`` writes
0xFFFF_FFFC where it wrote 0xFFFF_FFFE (row M1), the two unit benches take
the renamed port, and a new run ``error_clear`` checks a write of 2, a
write of 3, increments beside the clear (44 trials, one of which lands in
the clear's own cycle), the write while the units are idle with their gates
closed, a core reset during the write and an access in the first cycle
after each. Sign-off holds 12 bench runs at most, so its list runs
``error_clear`` after ``registers`` (``+then=error_clear``).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Run of the patched bench
     - Result
   * - ``error_clear`` on the patched RTL
     - pass, 197,828 cycles
   * - ``registers +then=error_clear`` on the patched RTL
     - pass, 218,609 cycles
   * - ``error_clear`` on release 1.1's RTL (check case
       ``error_clear_on_1_1``, in CI)
     - fails as required: CNT_BAD_LANE reads 0x22 after a write of 2
   * - ``tb_registers``, ``tb_dispatch_fifo`` and ``tb_rewriter`` on the
       patched copy
     - pass

The cut
-------

flow/metal_eco.tcl walks the old clear's tree in release 1.1's netlist from
the QN of ``u_regs.counter_clear`` through buffers and inverters, and marks
where each gate's loads lead: error counters, other registers, or scan
inputs. The tree has eight input pins behind two buffers (``rebuffer6963``,
a BUFx3, and ``rebuffer5269``, an INVx2); its loads are the lane gates and
lane counters of both lanes, the register block's gate enable, the next
scan flop, and one NOR2, ``remap8184``, which merges the clear with the
core reset and feeds the 192 error counter bits and nothing else. So one
pin moves (``remap8184/A`` from ``net5269`` to the new clear) and no buffer
of the tree does (review row M2).

``make eco-compare`` compares the register sources of the netlists
(build/eco/compare.txt)::

  ## synthesized netlists, release 1.1 and patched
  registers and macros: 23228 before, 23229 after
  added: 1
    u_regs.error_clear_start$_SDFF_PP0_ <- 20 sources
  with other sources: 298
    192 registers gain [u_regs.error_clear_start$_SDFF_PP0_] and lose []: u_dispatcher.count_bad_lane, ...
  ## final netlists, release 1.1 and revision, without SI and SE
  registers and macros: 23412 before, 23412 after
  added: 0
  removed: 0
  with other sources: 193
    192 registers gain [spare_07_flop_3] and lose []: u_dispatcher.count_bad_lane, ...
    1 registers gain [u_core_reset_sync.rst$_DFF_P_, u_reg_bridge.xfer_addr[0]$_DFFE_PP_, ... and 17 more]: spare_07_flop_3

Between the two final netlists the new flop's 20 sources and the 192
counter bits that gain it are the whole difference. Between the two
synthesized netlists the same flop and the same 192 bits differ, and 106
more registers in the lanes and the rewriter have other structural sources,
because synthesis restructured their logic differently from the changed
RTL; sign-off's ``equiv`` proves the revision's netlist equal to the
patched netlist, register by register.

Spares, pins and nets
---------------------

Each spare is picked by query, the free one of its kind nearest the cell
that it drives (reports/eco_spares.rpt of the stage)::

  spare              cell                 island           um  drives                         output net
  spare_07_flop_3    SDFHx1_ASAP7_75t_L   spare_07       18.0  u_regs.clear_start$_SDFF_PP0_  eco_error_clear_start_n
  spare_07_inv_0     INVx1_ASAP7_75t_R    spare_07        3.0  spare_07_flop_3                eco_error_clear_d
  spare_07_aoi21_1   AOI21x1_ASAP7_75t_R  spare_07        1.1  spare_07_inv_0                 eco_error_clear_n
  spare_07_nor2_1    NOR2x1_ASAP7_75t_R   spare_07        0.8  spare_07_aoi21_1               eco_error_clear_and_0
  spare_07_nor2_2    NOR2x1_ASAP7_75t_R   spare_07        0.8  spare_07_aoi21_1               eco_error_clear_and_1
  spare_07_nand2_2   NAND2x1_ASAP7_75t_R  spare_07        0.3  spare_07_nor2_1                eco_error_clear_pair_0
  spare_07_nand2_1   NAND2x1_ASAP7_75t_R  spare_07        0.4  spare_07_nor2_1                eco_error_clear_pair_1
  spare_07_nand2_3   NAND2x1_ASAP7_75t_R  spare_07        0.8  spare_07_nor2_2                eco_error_clear_pair_2
  spare_21_nand2_3   NAND2x1_ASAP7_75t_R  spare_21       15.4  remap8184                      eco_error_counter_clear

(The flop's distance is to its twin ``clear_start``, which it sits beside
in function.) By kind: 1 flop, 4 NAND2, 2 NOR2, 1 AOI21 and 1 inverter,
eight in island spare_07 and one in spare_21. A first version used two AO22
as OR gates with the island's tie-high cell; sign-off's ``frozen`` counted
that cell, unconnected in release 1.1, as an added cell, so the OR became
NOR2 and an AOI21 with its B input left on the tie-low net.

Pins moved on 15 cells: the 9 spares, ``remap8184`` (A), ``u_regs.error_clear[5]``
(SI) and the four tie cells of revision bits 0 and 1. 28 nets were touched
(reports/eco_nets.txt): the 9 new ``eco_`` nets, the 7 nets that the new
gates read, the old clear's ``net5269`` and QN net ``_0829_``, the scan
nets ``_0909_`` and ``net1169``, the two leaf clock nets, the two islands'
tie-low nets, and four revision nets. Every one lost its wires and was
routed again; 26 of them changed shape.

Clock and scan
--------------

The nearest free flop, ``spare_07_flop_3``, was on lane 0's gated clock.
Its ``CLK`` pin moved to ``clknet_leaf_3__2175_``, the leaf that clocks
``clear_start`` under the register block's gate. That leaf's sinks, at the
slow corner in func mode (``make eco-timing``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - sinks of the leaf
     - 12
     - 13
   * - arrival spread (skew)
     - 1.0 ps
     - 2.2 ps
   * - new flop's clock arrival
     - ..
     - 302.4 ps (sinks 299.9 to 302.4 ps)
   * - new flop, worst hold at D, FF
     - .. (D tied low)
     - +88.2 ps
   * - new flop to the next SI, worst hold, FF
     - ..
     - +35.3 ps

The flop is spliced into core-clock chain 2 between ``u_regs.core_ack``
and ``u_regs.error_clear[5]``, both on the same leaf, 36.3 um from it both
ways: its SI takes ``core_ack``'s QN net, its QN drives ``error_clear[5]``'s
SI, and its SE takes ``net1169``, the scan enable net of its neighbours
(review row M3). Chain 2 holds 3,307 flops and its output is now inverted;
the scan description build/eco/pnr/scan_chains.txt follows, and the shift
simulation on the revision's netlist passes: ``CHECK PASS scan shift: 8
chains, 6678 shift cycles`` (release 1.1: 6676). The path from the new flop
to ``error_clear[5]/SI`` has +35.3 ps of hold at FF, as in the table.

Routing and layers
------------------

The stage runs ``global_route -start_incremental``, the edits, the wires of
every touched net destroyed, ``global_route -end_incremental`` and
``detailed_route`` on layers M1 to M7, in about a minute (detailed routing
7.5 s of wall time on 6 threads). Router violations by pass: 6, 3, 2, 1,
0, 0. The layers whose shapes changed (``make eco-compare``, read from the
two final DEFs; a via counts on its cut layer and both metal layers)::

  M1: 25 nets  V1: 25  M2: 26  V2: 24  M3: 24  V3: 19  M4: 19  V4: 16  M5: 16  V5: 11  M6: 11  V6: 4  M7: 4

so the revision costs 13 masks, M1 to M7 and V1 to V6. V7, M8, V8 and M9
(the power grid) did not change; sign-off's ``frozen`` holds them
(``layers``). The base layers, pins, pin order and outline did not change
either: ``frozen`` passed 9 of 9 items with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and
``nets_rerouted`` 26.

The picture shows the new nets in magenta and the rerouted ones in yellow,
in the west of the core between the input FIFO, lane 0's output buffer and
the rewriter's parameter memory (``make eco-picture``):

.. image:: ../doc/metal_revision.png

doc/metal_revision_zoom.png shows the region at a larger scale.

DRC
---

Sign-off's DRC ran the deck on 120 of the die's 600 windows and judged 0
markers (115,841 markers of the rules that stock blocks break, against
115,838 in release 1.1's whole run, were not judged). ``make
eco-drc-windows`` reads the checked windows from sign-off's folder and the
wires of the 28 touched nets from the DEF::

  windows checked: 120; windows holding revision wires: 6
    window 19 (57.5 116.2 68.4 127.1): 1 nets
    window 35 (38.1 48.0 49.0 59.0): 7 nets
    window 60 (67.2 116.2 78.1 127.1): 1 nets
    window 99 (47.8 48.0 58.7 59.0): 8 nets
    window 110 (18.8 38.3 29.7 49.3): 4 nets
    window 117 (39.1 28.4 49.0 39.5): 9 nets
  nets with a wire point in a checked window: 16 of 28
  nets with none: u_regs.u_revision._01_, u_regs.u_revision._08_, spare_07_low, spare_21_low,
    eco_error_clear_pair_0, eco_error_clear_pair_1, eco_error_clear_pair_2, eco_error_clear_and_0,
    eco_error_clear_and_1, eco_error_clear_n, eco_error_clear_d, eco_error_counter_clear

So the sample covered parts of 16 nets, and the new gates' own nets at
island spare_07, the new clear and the revision nets lay in no checked
window.

``make eco-drc-seeds`` runs sign-off's DRC alone (``--only drc``, which is
no sign-off) on ten other draws of 120 windows (``--seed 1`` to ``10``) and
reads which of the 28 nets each draw reaches (build/eco/drc_windows_seeds.txt).
The draws were run on the clean clone's layout of section "Sign-off" (23
December, 06:14 to 07:41, three at a time on 4 cores each, about 21
minutes a draw), by the make rule's command, the first four into other
folders that were then renamed to the rule's:

=============  ======================  ==============  ==============  =======
draw           windows with its wires  nets reached    stock markers   judged
=============  ======================  ==============  ==============  =======
sign-off's     6                       16              115,841         0
seed 1         4                       8               114,382         0
seed 2         5                       8               114,398         0
seed 3         7                       19              114,331         0
seed 4         9                       17              112,370         0
seed 5         3                       12              113,667         0
seed 6         11                      24              117,019         0
seed 7         8                       12              115,267         0
seed 8         6                       13              110,014         0
seed 9         1                       2               112,299         0
seed 10        7                       14              113,508         0
=============  ======================  ==============  ==============  =======

Over the eleven draws, 26 of the 28 nets have wires in a checked window,
the island's new nets and the new clear among them (seed 6 reaches 24),
and no draw judged a marker. The two revision nets
``u_regs.u_revision._01_`` and ``_08_``, short tie-cell nets, lay in no
checked window of any draw; the box check below covers them.

``make eco-drc`` runs the router's design-rule check on a box round each of
the 28 touched nets (its wires and pins, 2 um wider each way), on the
revision's layout and then on the same boxes of release 1.1's, since the
check also marks the cells' own M1 shapes in both. Every box holds the same
markers in both layouts, so the revision added none
(reports/eco_drc/summary.rpt; the boxes hold 0 to 60 markers each, the same
number in both)::

  ECO DRC: 28 boxes, 0 markers that the start layout does not have

The check was seen to fail on a damaged copy with a wire
laid on the new D-input net's M2 segment (tests/cases/eco_drc,
``make eco-drc-test``: ``eco_drc fails tests/cases/eco_drc/wire_short.tcl
as expected: 200 new markers``). The laypnr build of the check gave 0 markers on
that damaged copy, so the check runs in OpenROAD (tools/README.rst).

Timing
------

``make eco-timing`` times both layouts in both modes at every corner, one
session each, on the layout tool's extraction (build/eco/timing):

============  ==========================  ==========================
mode, corner  release 1.1 setup / hold    release 1.2 setup / hold
============  ==========================  ==========================
func, SS      +36.8 / +28.4 ps            +36.8 / +28.4 ps
func, TT      +317.7 / +14.9 ps           +317.7 / +14.9 ps
func, FF      +402.6 / +8.9 ps            +402.6 / +8.9 ps
shift, SS     +285.6 / +28.4 ps           +273.1 / +28.4 ps
shift, TT     +607.6 / +14.9 ps           +598.4 / +14.9 ps
shift, FF     +786.5 / +8.9 ps            +779.1 / +8.9 ps
============  ==========================  ==========================

The worst paths are the same in func mode at every corner. In shift mode
the worst setup path is still from ``u_reg_bridge.xfer_addr[13]`` into the
register block's read data, 12.5 ps slower at SS, since ``net1964`` (the
upper address bits' AND, which that path takes) gained the new NAND2's
input and was rerouted. The new paths, worst over the three corners:

* into the new flop's D: setup at least +695.2 ps (SS, from the core
  reset's synchronizer), hold at least +88.2 ps (FF, from the request
  synchronizer);
* from the new flop and from ``counter_clear`` through the new clear into
  the error counters: setup at least +517.7 ps (SS), hold at least
  +112.1 ps (FF);
* from the new flop to ``error_clear[5]/SI`` (shift): hold +35.3 ps (FF).

No hold miss appeared, so no spare buffer was needed for hold.

Sign-off
--------

Both configurations were signed off from a clean checkout: ``make signoff
SIGNOFF_FLAGS="-j 6"`` in a fresh clone of commit 307b1d9 with build/ empty
(23 December, 02:52 to 05:20) built release 1.1's final DEF (SHA-256
f9de489c1eeabdeb..., release 1.1's) and the revision's final DEF
(edc04768c5dec405...), byte for byte the DEFs of the earlier runs below,
with the patched netlist (SHA-256 fda7465bf424...) and the revision's
final netlist (e872dbb61f62...), and then ran:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - own checks on release 1.1's layout (``make checks``)
     - all pass: floorplan, reset, scan shift through 8 chains in 6,676
       cycles, SLVT 2.3%, power (idle 5.7%, one lane 60.1%)
   * - sign-off of release 1.1 (``signoff-run``)
     - SIGNOFF PASS willamette_etx: 28 passed; not applicable: lock,
       frozen, antenna, rebuilt, levels, faults. ``record`` passed 20 of
       20 figures against release 1.1's whole run; ``lock`` has no
       locked limits to compare in a fresh clone, and ``signoff lock``
       passes in the project's checkout
   * - own checks on the revision's layout (``eco-checks``,
       ``eco-check-views``)
     - all pass: reset, scan shift in 6,678 cycles, SLVT 2.3%, power,
       views 5 of 5
   * - ``eco-drc``, ``eco-timing``, ``eco-compare``
     - 0 new markers in 28 boxes; the timing table below, to the 0.1 ps;
       the same differences as in sections "The cut" and "Routing and
       layers"
   * - sign-off of the revision (``eco-signoff-run``)
     - SIGNOFF PASS willamette_etx_eco: 29 passed; not applicable: lock,
       antenna, rebuilt, levels, faults. ``frozen`` 9 of 9 (cells added,
       removed, resized and moved 0; 26 nets rerouted), ``record`` 21 of
       21 against the revision's whole run; setup +49.1 ps func SS,
       +296.5 ps shift SS; hold +9.1 ps FF; IR VDD 1.77%, VSS 1.41%;
       ``power_mw`` 63.91; DRC 0 judged markers (115,841 stock) on 120 of
       600 windows. ``rtl`` passed 7 of 7 with 198 of 70,899 compare
       points on random cycles (the whole run: 184 of 70,816; the
       difference was not traced)
   * - ``eco-drc-windows``
     - the same 6 windows as in section "DRC", 16 of 28 nets with wires
       in them

This closes the gap of an earlier clean checkout, of commit ddc2c7b
(``make signoff`` started 22:59 on 22 December), which built the same
four files and passed the own checks on both layouts, but whose release
1.1 sign-off was stopped at 23:56 after 10 passing checks, since the
revision's whole run beside it left the machine 2 GB of memory.

The revision's whole run, ``signoff run signoff/willamette_etx_eco.toml
-j 6 --record`` on the working build (22 December, 23:27 to 01:07)::

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        6 of 6 items passed
  SIGNOFF PASS willamette_etx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run, ``signoff run signoff/willamette_etx_eco.toml --release
-j 8 --out build/signoff/eco_release``, judged the clean clone's layout
right after its ``make signoff`` (23 December, 05:20 to 06:13, same clone
at commit 307b1d9, whose runs/signoff.csv holds the whole run's record).
Its verdict lines, without the notes and times (the lock line's note is
shortened)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         nothing was compared
  PASS  size         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       9 of 9 items passed
  PASS  coverage     3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  macros       19 of 19 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed
  SIGNOFF PASS willamette_etx_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable for the reason given in the table above. An
earlier release run on the working build's copy of the same layout (01:08
to 02:35, working tree of commit 0583e65 with the whole run's record, then
committed unchanged in b973a60) gave SIGNOFF PASS willamette_etx_eco with
30 checks passed, ``lock`` and ``record`` (21 of 21) among them; antenna,
rebuilt, levels and faults not applicable.

Release 1.1 and release 1.2 side by side (sign-off figures from the two
whole runs, own checks from ``make checks`` and ``make eco-checks``):

=================================  =====================  =====================
figure                             release 1.1            release 1.2
=================================  =====================  =====================
layout built at commit              25b0d30                ddc2c7b
verdict                            PASS, 28 + record      PASS, 29
setup, func, SS                    +49.1 ps               +49.1 ps
setup, shift, SS                   +309.2 ps              +296.5 ps
hold, FF / TT / SS                 +9.0 / +15.0 / +28.6   +9.1 / +15.1 / +28.7
                                   ps                     ps
clock skew / port skew             16.5 ps / 6.4 ps       16.5 ps / 6.4 ps
clock slew, TT                     37.4 ps                37.4 ps
IR drop VDD / VSS                  1.77% / 1.41%          1.77% / 1.41%
``power_mw`` at TT                 63.91                  63.91
full load, standard cells (own)    33.466 mW              33.466 mW
idle share / one-lane share        5.7% / 60.1%           5.7% / 60.1%
DRC judged / stock markers         0 / 115,838            0 / 115,841
LVS                                pass                   pass
equiv                              pass                   pass, against the
                                                          patched netlist
rtl, points on random cycles       173 of 70,813          184 of 70,816
bench / gate-level runs            12 / 24 pass           12 / 24 pass
coverage, lines / branches         98.1% / 96.3%          98.1% / 96.3%
mutants, all / control             26 of 30 / 17 of 20    26 of 30 / 17 of 20
registers / placed cells           23,207 / 130,689       23,208 / 130,689
scan shift                         8 chains, 6,676        8 chains, 6,678
                                   cycles                 cycles
``lane_bin_rate``                  0.9634                 0.9634
=================================  =====================  =====================

The shift-mode setup moved because ``net1964`` gained a load and was
rerouted; the other timing figures moved by 0.1 ps or not at all. Power,
IR and the shares did not move beyond the third digit, since the new flop
toggles only on a CONTROL write. The patched netlist has 114,300 cells
against 114,780 of release 1.1's synthesis, since synthesis restructured
the changed RTL (section "The cut"); the layout's cells are release 1.1's.


Not run or open
---------------

* Sign-off's DRC checks a sample of the die's windows. Over its draw and
  ten others of the deck alone, 26 of the 28 touched nets have wires in a
  checked window; the two revision nets were checked only by the router's
  box check above, and no draw checks a net's whole wire.
* The chip-level LVS of the netlist with supplies was not run, as for
  release 1.1.
* The bench does not show from the pins that the clear wins over an
  increment in the same cycle: a design in which the increment won would
  move the boundary between lost and counted increments by one cycle. The
  timed trials cover the dispatcher's counters only, not the gated event
  counters. A register reset during a CONTROL write, and two CONTROL writes
  back to back, are not run.
* The 106 registers whose structural sources differ between the two
  synthesized netlists were not traced one by one; ``equiv`` proves the
  revision's netlist against the patched one.
