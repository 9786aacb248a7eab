# willamette-etx

willamette-etx rewrites H.264 camera streams from CAVLC to CABAC without
changing a decoded picture, so that the recorder's archive shrinks. NAL units
of up to 64 cameras arrive on a 64-bit AXI4-Stream link, two transcode lanes
parse each slice and code it again with the arithmetic coder, and the
rewritten NAL units leave on a second link in each camera's order. A
register port on its own 100 MHz clock gives control, status and counters.
The block is one flat ASAP7 level at 800 MHz (SS, 0.63 V, 100 C), with
eight SRAM macros in an L-shaped outline. A derivative with three lanes and
eleven macros (release 1.4) takes a larger outline of its own.

| release 1.2 and 1.1 (800 MHz) | release 1.3 (900 MHz grade) | release 1.4 (three lanes) |
|---|---|---|
| ![Routed layout of release 1.2: macros by lane and unit, pin edges and the notch](doc/layout.png) | ![Routed layout of the 900 MHz grade](doc/layout_900.png) | ![Routed layout of the three-lane derivative](doc/layout_3lane.png) |

**Release 1.4** is a three-lane derivative for a larger recorder SoC:
release 1.2's function built with `LANES = 3` on base layers of its own and
closed at 800 MHz at SS in an outline sized by the specification's rule
(344.142 x 230.310 um, 79,259 um², 53.0% at the start over the core inside
the L). ID reads 0x4554_5831 and CONFIG 0x0100_4003. It is a build of its
own in build/lane3/ (lane3/lane3.mk) from the same stage scripts: release
1.2's copy of the RTL and benches with the derivative's patch
lane3/three_lanes.patch (three lanes, revision 0x31, the bench's
two-lane runs taken to every lane), cases at three lanes in
tests/cases_3lane, layout settings flow/settings_3lane.tcl and check
targets. Synthesis gave 165,962 cells against the planned 165,000, and
placement needed no register stage. Its whole run, `signoff run
signoff/willamette_etx_3lane.toml -j 8 --record` on the layout of commit
69d3d55, gave **SIGNOFF PASS** (28 checks passed; frozen, antenna,
rebuilt, levels, faults and record not applicable), with setup +49.2 ps
and hold +9.3 ps at FF, IR 1.60% and 1.77%, 90.6 mW at full load and one
lane at 45.0% of it. Releases 1.1, 1.2 and 1.3 keep their final DEFs byte
for byte (`make release-defs`, which now holds release 1.3's too). In a fresh clone
with build/ empty, `make all release-defs` built all four layouts (the
derivative's final DEF byte for byte the whole run's, SHA-256
38baf3e8e67158b2...) and `make signoff SIGNOFF_FLAGS="-j 8 --release"` at
commit 2d58b95 gave SIGNOFF PASS in the derivative's release run (28
passed, `record` 21 of 21) and release 1.1's (28 passed). and release
1.2's (29 passed, `record` 21 of 21). Release 1.3's release run in that
`make signoff` had not ended when the session stopped, so the derivative is
not yet released and has no tag; an earlier try to run it beside release
1.1's was killed when memory ran out (run record, section "Clean
checkout").
Run record "Three-lane derivative and release 1.4"; design review rows L1
to L7.

**Release 1.3** is a 900 MHz grade of the block: release 1.2's function on
base layers of its own, closed at 1.111 ns at SS in release 1.2's outline,
notch and pins, so that a second recorder SoC can take either layout in
the same slot. ID reads 0x4554_5821. The grade is a build of its own in
build/g900/ (g900/g900.mk) from the same stage scripts: release 1.2's copy
of the RTL and benches with the grade's patch g900/speed_grade.patch
(revision, clock, the coder's fetch stage with its forward and bypass, and
a register stage in context initialization), its own functional
constraints (constraints/func_900.sdc), layout settings
(flow/settings_900.tcl: SLVT scan flops allowed, 40 ps setup margin in
repair, release 1.2's pins copied) and check targets. Its whole run,
`signoff run signoff/willamette_etx_900.toml` on the layout of commit
d1b69c1, gave **SIGNOFF PASS** (29 checks passed; antenna, rebuilt,
levels, faults and record not applicable), with setup +61.6 ps and hold
+9.0 ps at FF, IR 2.01% and 1.58%, 72.0 mW at full load, and `frozen`
finding 0 changes to release 1.2's ports, pins, pin order and outline.
Releases 1.1 and 1.2 keep their final DEFs byte for byte
(`make release-defs`). `make signoff SIGNOFF_FLAGS="-j 8 --release"` from a
clean checkout of commit 20105e6 with build/ empty built all three layouts
(the grade's final DEF equal to the whole run's) and gave SIGNOFF PASS in
the release runs of release 1.1 (28 passed), release 1.2 (29) and the grade
(29), `record` passing in each. Run record "900 MHz grade and release 1.3"; design
review rows G1 to G4.

**Release 1.2** is release 1.1's layout with a change made in signal metal
and vias only, as it would be once the base layers are made: CONTROL[1]
(ERROR_COUNTER_CLEAR) clears the six error counters and leaves the lane
counters and the flags alone, and ID reads 0x4554_5812. The change is a
patch in eco/ applied to a copy of the RTL and benches, built by a stage on
release 1.1's final database from nine spare cells (flow/metal_eco.tcl),
and signed off under its own configuration, signoff/willamette_etx_eco.toml,
which holds the same limits and a `[frozen]` table. Its whole run gave
**SIGNOFF PASS** (29 checks passed; antenna, rebuilt, levels, faults and
record not applicable) with no cell added, removed, moved or resized and
V7, M8, V8 and M9 unchanged, on the layout that `make` builds at commit
ddc2c7b. `make signoff` from a clean checkout of commit 307b1d9 with
build/ empty then built both layouts again, byte for byte, passed the own
checks on both, and gave SIGNOFF PASS on both configurations: 28 checks
passed for release 1.1 and 29 for the revision, `record` among them with
every figure within 2% of the whole runs. The release run on the
revision's configuration, `signoff run --release` on that clean
checkout's layout, gave SIGNOFF PASS (29 checks passed, `record` among
them; `lock` not applicable in a fresh clone), as did an earlier release
run on the working build's copy of the same layout (30 passed). The revision
changed 13 masks (M1 to M7, V1 to V6). Run record "Metal revision 0x12 and
release 1.2"; design review rows M1 to M4; the revision's nets are drawn in
[doc/metal_revision.png](doc/metal_revision.png).

**Release 1.1** (commit 27955f6, tag v1.1) stays signed off and buildable
with its layout unchanged: `make` builds it first, and its final DEF is byte
for byte that of its whole run (SHA-256 f9de489c1eeabdeb...). That whole
run, `make signoff` from a clean checkout of commit 25b0d30, and its release
run at commit 28f43eb gave SIGNOFF PASS (28 and 29 checks passed). Release
1.1 added 46 islands of 35 spare cells over the whole core, every standard
cell within 28.9 um of one, and the ID register's revision field from
tie-cell pairs that a metal change can flip (run record "Spare cells and
release 1.1"; design review rows R3 and R4). A larger picture, the spare
islands and the placement density and routing congestion maps are in doc/
(`make doc-pictures`).

Release 1.0.1 (commit e12fb4f, layout of commit 815f91a) measured full load
as the specification defines it, and release 1.0 (commit 19f35f8, layout of
commit bff34a2) on a run that left lane 1 idle for a third of its window;
their figures are in the run records "Full load and release 1.0.1" and
"Closing run", and release 1.0.1's beside 1.1's in "Spare cells and release
1.1". The tag v1.0.1 stays.

**RTL freeze** was declared at commit a5cd347, with the outline frozen at a
bounding box of 290.574 x 194.670 um (3:2 within 0.5%), 56,566 um² of die
and 43,859 um² inside the L (`frozen_die_width` in flow/settings.tcl). One
RTL change followed, for review row C1 (slice headers of any length, commit
8ff4670), release 1.0.1 added assertions only, which leave the
synthesized netlist unchanged, and release 1.1 added the revision field's
tie-cell wrapper (review row R3, commit 2626bf4); the outline did not move.
Release 1.2's RTL change lives in eco/ as a patch, and rtl/ is release
1.1's.

Each figure below names the run it comes from; the runs are recorded in
[runs/](runs/README.rst). For release 1.4, "whole run" is the derivative's
whole sign-off run on the layout of commit 69d3d55 (run record "Three-lane
derivative and release 1.4"), and its own checks (`make lane3-checks`,
`make lane3-check-views`, `make lane3-check-floorplan`) ran on the same
build. For release 1.3, "whole run" is the grade's
whole sign-off run on the layout of commit d1b69c1 (run record "900 MHz
grade and release 1.3"), and its own checks (`make g900-checks`,
`make g900-check-views`) ran on the same build; its SRAM estimates are
1.35 mW and 0.675 mW. For release 1.2, "whole run" is the revision's
whole sign-off run on the layout that `make` builds at commit ddc2c7b, and
its own checks ran on the same layout in a clean checkout of that commit
(run record "Metal revision 0x12 and release 1.2"). For release 1.1 it is
release 1.1's `make signoff` on the layout that `make` builds at commit
25b0d30 (run record "Spare cells and release 1.1"); the release runs gave
the same figures. Figures that rest on the SRAM estimates (1.2 mW for each
256-word macro and 0.6 mW for the others at 800 MHz, times their enable duty
in the run; in sign-off's power and IR checks the kit's placeholder power
plus those flat figures) are estimates.

| target | limit | release 1.4 (three lanes) | release 1.3 (900 MHz grade) | release 1.2 | release 1.1 | run |
|---|---|---|---|---|---|---|
| setup at 800 MHz (900 MHz for 1.3), SS | slack >= 0 | func +0.0492 ns, shift +0.2638 ns | func +0.0616 ns at 1.111 ns, shift +0.4378 ns | func +0.0491 ns, shift +0.2965 ns | func +0.0491 ns, shift +0.3092 ns | whole run |
| hold, SS, TT and FF | slack >= 0 | +0.0093 ns worst (FF); +0.0191 ns SS, +0.0142 ns TT | +0.0090 ns worst (FF); +0.0244 ns SS, +0.0150 ns TT | +0.0091 ns worst (FF); +0.0287 ns SS, +0.0151 ns TT | +0.0090 ns worst (FF); +0.0286 ns SS, +0.0150 ns TT | whole run |
| clock slew, skew, port skew | 60 ps, sign-off limits | 36.3 ps; port skew 6.4 ps; all passed | 38.6 ps; port skew 10.5 ps (limit 55.6 ps); all passed | 37.4 ps, 16.5 ps, 6.4 ps; all passed | 37.4 ps, 16.5 ps, 6.4 ps; all passed | whole run |
| router violations, DRC, LVS | none | 0 router violations; DRC 0 judged markers on 168 of 840 windows; LVS passed | 0 router violations; DRC 0 judged markers on 120 of 600 windows; LVS passed | 0 router violations (6, 3, 2, 1, 0, 0 by pass in the metal stage); DRC 0 judged markers on 120 of 600 windows, and 0 new markers in boxes round all 28 touched nets; LVS passed | 0 router violations; DRC 0 judged markers on 120 of 600 windows; LVS passed | whole run, `make eco-drc` |
| static IR drop per rail | <= 2.4% at full load (3% at 1.25x) | VDD 1.60%, VSS 1.77% (estimate) | VDD 2.01%, VSS 1.58% (estimate) | VDD 1.77%, VSS 1.41% (2.22% and 1.76% at 1.25x) (estimate) | the same (estimate) | whole run |
| RTL against the final netlist | proved | all seven items passed; 335 of 101,454 compare points by random cycles | all seven items passed; 55 of 72,027 compare points by random cycles | all seven items passed; 184 of 70,816 compare points by 20,000 random cycles | all seven items passed; 173 of 70,813 points by random cycles | whole run |
| final netlist against the synthesized one | proved | equal to the derivative's netlist | equal to the grade's netlist | equal to the patched RTL's netlist | equal to release 1.1's | whole run, `equiv` |
| metal-only change | no cell added, removed, resized or moved; power grid, pins and outline kept | new base layers in an outline of its own | new base layers; ports, pins, pin order and outline equal to release 1.2's (0 changes) | 0, 0, 0, 0; ports, pins, pin order, outline, base layers and V7 to M9 unchanged; 26 nets rerouted | .. | whole run, `frozen`, `goals` |
| lane throughput on dense I slices | >= 0.9 bins per busy cycle | 0.9633 | 0.9634 | 0.9634 (`FIGURE lane_bin_rate`) | 0.9634 | whole run, bench `workload` |
| every lane busy at full load | >= 95% of the power window | 99.96%, 99.92% and 99.85% on lanes 0 to 2 | 99.87% on each lane | 99.96% on each lane | 99.96% on each lane; window 98.70% of the loaded stretch | whole run, bench `workload` |
| gate-level bench runs | all pass | 24 of 24 | 24 of 24 | 24 of 24 (synthesized and final netlists), `error_clear` among them | 24 of 24 | whole run |
| coverage (lines, branches) | >= 90% | 98.1%, 96.3% | 98.1%, 96.4% | 98.1%, 96.3% | 98.1%, 96.3% | whole run |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | whole run |
| SLVT share of cells | <= 28% | 2.7% | 3.3% (98 SLVT scan flops) | 2.3% | 2.3% | `make check-vt` |
| idle standard-cell power | <= 15% of full load | 4.3% | 5.5% | 5.7% | 5.7% | `make check-power` |
| one lane busy (two lanes) | <= 72% of full load | 45.0% against 55% at three lanes (estimate) | 60.5% (estimate) | 60.1% (estimate) | 60.1% (estimate) | `make check-power` |
| total power at full load, TT | recorded | 90.6 mW (estimate) | 72.0 mW (estimate) | 63.9 mW (estimate) | 63.9 mW, SRAMs at the kit's placeholder power plus their flat estimates (estimate) | whole run |
| no SRAM enable on an idle lane | none in simulation | 0% duty in `idle` on all three lanes | 0% duty in `idle` | 0% duty in `idle` | 0% duty in `idle`; RTL assertions in every run | bench, `make check-power` |
| clock gates closed on idle units | as the specification's rule | the same assertions on all 18 gates | the same assertions | the same assertions, and one more holding the register block's gate open for the error clear | RTL assertions on all 13 gates in every run; five check cases fail as expected | bench, CI |
| starting utilization over the L | 53% | 53.0% at the floorplan, 58.8% placed (58.4% without the spare cells) | 53.5% at the floorplan, 59.3% placed | release 1.1's placement | 52.9% at the floorplan, 58.6% placed (58.2% without the spare cells) | `make check-floorplan` |
| die area | <= 56,570 um² (frozen outline) | 79,259 um² (limit 90,000 um² for the derivative) | 56,566 um² | 56,566 um² | 56,566 um² | whole run, `goals` |
| above-row record at context selection | <= 5 cycles after a macroblock starts | the same assertion, never fired | the same assertion, never fired | RTL assertion, never fired in the bench | the same | bench |
| planned size | about 111,000 cells (corrected from the first synthesis; ceiling 100,000, size check 1.5 times) | 165,962 synthesized cells against 165,000 (ceiling 330,000), 33,263 of them registers | 117,383 synthesized cells, 23,584 of them registers | 114,300 cells in the patched netlist; the layout's cells are release 1.1's | 114,780 synthesized cells at two lanes, 23,207 of them registers | whole run, `size` |
| spare cells | about 1% of standard-cell area, every cell within about 30 um of an island | 61 islands of 35, farthest cell 28.6 um from an island | 46 islands of 35, farthest cell 28.9 um from an island | 1,601 left free; 9 used (1 flop, 4 NAND2, 2 NOR2, 1 AOI21, 1 inverter), 8 of them in island spare_07 | 1,610 in 46 islands of 35 (201.9 um², 1.12% of the placed cell area); farthest cell 28.9 um from an island | `make metal-eco`, `make check-floorplan` |
| revision field | changeable by metal alone | ID 0x4554_5831 (new base layers) | ID 0x4554_5821 (new base layers) | ID 0x4554_5812; bits 0 and 1 moved to their other tie cells | ID 0x4554_5811 | bench `registers`, `make metal-eco` |
| error counter clear (CONTROL[1]) | as the interface specifies | release 1.2's, `registers +then=error_clear` passes | release 1.2's, `registers +then=error_clear` passes | `error_clear` passes on the patched RTL and both netlists, and fails on release 1.1's RTL as required | bit ignored | bench, CI |

Power, IR drop and the hand-off views are described in
[doc/power.rst](doc/power.rst) and [doc/integration.rst](doc/integration.rst).

### Known weaknesses

* Release 1.4's hold slack is 9.3 ps at FF, into lane 2's line SRAM, with
  no hold ECO. Its `rtl` check rests 335 of 101,454 compare points on
  random cycles, most of them the coder's `init_pre_states` registers, and
  its DRC ran on 168 of the die's 840 windows.
* The derivative's `wide` case puts its 256-macroblock picture on lane 0
  only, and the bench's own link errors (channel switch, bad start code)
  go to lanes 0 and 1, so lane 2 meets neither from the bench. Its spare
  islands may stand under bump pads, unlike the releases' (specification,
  section "Three-lane derivative").

* Release 1.3's hold slack is 9.0 ps at FF, on a scan path inside the new
  initialization stage (``init_offsets[25]`` to ``init_pairs[50]``), and no
  hold ECO was run. Its `rtl` check rests 55 of 72,027 compare points on
  random cycles, most of them the new stage's products.
* The grade's coder unit bench sees the ports only, so its count of hazards
  next to an output stall is approximate; stalls under about 500 cycles
  cover nothing, and it leaves out dropped NAL units, resets in traffic,
  the counters, clock gating and contexts above 435. The lane unit bench
  stalls the fetch stage only 9 to 23 times a case.
* The grade's trial builds (run record, section "Trial") were not signed
  off; their figures are the flow's.

* Four mutants of the main draw survive (26 of 30 caught, the bar): none
  changes anything at the ports that a bench run can reach, as the design
  review (rows C3 and R2) and the run records explain. One of them, lane:87,
  opens a lane's clock gate while the lane is idle; the RTL's assertions
  catch exactly that change in our own simulation (check case
  `gate_lane_open_idle`), but sign-off simulates mutants without the
  design's assertions, so it stays a survivor there. Three survive in
  control logic (17 of 20).
* Sign-off's DRC runs on 120 of the die's 600 windows; the other 480
  windows were not checked. In release 1.0's run the markers of non-stock
  rules in its windows lay on the SRAM abstracts' pins or at the window's
  cut edge (run record "Closing run"), and in release 1.0.1's also
  GATE.S.1 markers in the windows' margins only, in columns that start at
  the cut edge; the deck was not rerun on a wider cut to confirm that they
  are the cut's (run record "Full load and release 1.0.1").
  Release 1.1's markers were not classed by place, nor were release 1.2's,
  whose stock markers number 3 more (115,841). Of release 1.2's 28 touched
  nets, 16 have wires in a checked window of sign-off's draw, and 26 over
  that draw and ten others of the deck alone (`make eco-drc-seeds`, no
  judged marker in any); the two revision tie-cell nets lie in none. All
  28 were checked by the router's own check in a box round each, against
  the same boxes of release 1.1.
* The `rtl` check rests 173 of 70,813 compare points on 20,000 random
  cycles instead of a proof.
* Hold slack is 9.1 ps at FF (9.0 ps in release 1.1, 7.4 ps in release 1.0.1), on a scan path between two counters (`u_dispatcher` into
  `u_event_counters`); in release 1.0.1 it was a neighbor unit flop into
  lane 1's line SRAM, whose input needs 50 ps of hold. No ECO
  was run for it.
* The IR figures count each SRAM at the kit's placeholder power (22.6 mW,
  35% of the 63.9 mW) plus the flat estimate (7.8 mW), so they err high,
  and all power figures with SRAMs in them are estimates. The worst points
  of both rails are the context register files, whose 5.05 mW each is
  4.45 mW placeholder.
* During the `workload` and `one_lane` windows the bench reads the busy
  counters over the register port every 1,000 cycles, which opens the
  register block's clock gate for part of the window; `idle` reads nothing
  in its window, so the idle share may be slightly low.
* The full-load channels have close input rates (0.66 to 0.69 bits per
  bin), so the workload no longer shows a lane fed at a different input
  rate from the other (design review, row O5).
* Of the hand-off views, the netlist with supplies was not run through a
  chip-level LVS, since there is no chip netlist here, and the Liberty
  models were not compared with flat timing of the block inside a chip
  (doc/integration.rst).
* In a fresh clone, `signoff`'s `lock` item has no locked limits to
  compare and is not applicable; `signoff lock` passes in the project's
  checkout.
* The `rtl` check of release 1.2 rested 184 of 70,816 compare points on
  random cycles in the whole run and 198 of 70,899 in the clean
  checkout's run of the same layout; the difference was not traced.
* The box DRC of release 1.2 runs in the second layout tool (OpenROAD),
  since the first one's check gave no marker on a copy with a deliberate
  short (tools/README.rst); that check also marks the cells' own M1 shapes,
  so it is judged against the same boxes of release 1.1.
* The `error_clear` run does not show from the pins that the clear wins
  over an increment in its own cycle (an increment winning would move the
  boundary by one cycle), times increments beside the clear on the
  dispatcher's counters only, and runs no register reset during a CONTROL
  write and no two CONTROL writes back to back.
* Between the two synthesized netlists, 106 registers besides the 192
  error counter bits have other structural sources, since synthesis
  restructured the changed RTL; they were not traced one by one, and
  `equiv` proves the revision's netlist equal to the patched one.
* The spare flops are off the scan chains (their inputs are tied), except
  the one that release 1.2 spliced into chain 2, so a fix that uses another
  leaves it untested by scan unless the same metal change hooks it onto a
  chain (specification, section "Spare cells").

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants, the
reference-model and stream tests, the unit benches, the metal revision's
patch, its `error_clear` run and changed unit benches on the patched copy,
the bad-input cases of the bench's own checks (clock gates, power window,
revision, and `error_clear` on release 1.1's RTL, which must fail), the flow through
placement with the floorplan check, equivalence of the placed
netlist with the RTL, and the early sign-off on the placed DEF. For the
900 MHz grade it applies the grade's patch, runs its unit benches (the
coder's hazard cases among them), its `registers` run with revision 0x21,
the coder check cases that must fail, the function sign-off checks on the
grade's RTL, and its placement with the floorplan check and early sign-off.
For the three-lane derivative it applies its patch, runs every unit bench
on its copy, its `errors` run (the directed units and held tails on lanes
0 to 2) and `registers` run with revision 0x31, and its placement with
the floorplan check, its two broken copies and the early sign-off, and
prints one line `N passed, N failed`.

`make` rebuilds everything from the committed files to GDS and the hand-off
views, release 1.1's layout first, then the metal revision's (`make
eco`, into build/eco/) and the 900 MHz grade's (`make g900`, into
build/g900/) and the three-lane derivative's (`make lane3`, into
build/lane3/). `make signoff` checks that releases 1.1, 1.2 and 1.3 keep
their final DEFs (`make release-defs`), then runs the sign-off command and
the project's own checks on the four, one sign-off run at a time, the
derivative first with `make lane3-checks`, `lane3-check-views`,
`lane3-check-floorplan-test`, `lane3-unit-tests` and `lane3-signoff-run`; for the
grade these are `make g900-checks`, `g900-check-views`,
`g900-compare-abstracts`, `g900-unit-tests` and `g900-signoff-run`. For the
two releases they are: `make checks` and `signoff-run` for
release 1.1, and `make eco-checks`, `eco-check-views`, `eco-drc`,
`eco-timing`, `eco-compare`, `eco-signoff-run` and `eco-drc-windows` for
the revision. `make eco-drc-seeds` (not part of `make signoff`) runs
sign-off's DRC alone on ten other draws of windows and reports which of
the revision's nets they reach. Build outputs go to `build/`, which may be a
link to a cache folder.

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off); the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst);
OpenROAD (pictures), KLayout (GDS merge), Verilator, Python 3 with pytest,
and Debian's `ffmpeg` and `x264` for the test streams. `.ci/run` installs the
packages.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `eco/` | the metal revision's patch of the RTL and benches, and its make rules |
| `g900/` | the 900 MHz grade's patch of the RTL and benches, and its make rules |
| `lane3/` | the three-lane derivative's patch of the RTL and benches, and its make rules |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds our SRAM models |
| `model/` | Python reference model |
| `tb/` | top-level testbench, unit benches, benches of our own checks |
| `tests/` | model and stream tests; `tests/cases/` and `tests/cases_3lane/` hold generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes, and the grade's `func` (func_900.sdc) |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and GDS scripts |
| `scripts/` | stream generators, table generators, our own checks, CI steps |
| `signoff/` | sign-off configurations of release 1.1, the metal revision, the 900 MHz grade and the three-lane derivative, locked limits of the block, the grade and the derivative, and the pending list |
| `tools/` | everything that names a tool, and their versions |
| `runs/` | run table and run records |
