# willamette-etx

willamette-etx rewrites H.264 camera streams from CAVLC to CABAC without
changing a decoded picture, so that the recorder's archive shrinks. NAL units
of up to 64 cameras arrive on a 64-bit AXI4-Stream link, two transcode lanes
parse each slice and code it again with the arithmetic coder, and the
rewritten NAL units leave on a second link in each camera's order. A
register port on its own 100 MHz clock gives control, status and counters.
The block is one flat ASAP7 level at 800 MHz (SS, 0.63 V, 100 C), with
eight SRAM macros in an L-shaped outline.

![Routed layout: macros by lane and unit, pin edges and the notch](doc/layout.png)

**Release 1.1.** The block is **signed off** with spare cells and a
metal-programmable revision field, so that a fix after the masks are made
costs metal masks only: `make signoff` from a clean checkout of commit
25b0d30 (layout equal to that of commit 25a3615, which changed the flow
last) gave SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels,
faults and record not applicable), and the project's own checks passed in
the same run. The release run, `signoff run --release` on the same layout at commit
28f43eb, which records the whole run, gave SIGNOFF PASS (29 checks passed,
record included; frozen, antenna, rebuilt, levels and faults not
applicable) with the same figures. Release 1.1 adds 46 islands of 35 spare
cells over the whole core, every standard cell within 28.9 um of one, and
drives the ID register's revision field (ID 0x4554_5811) from tie-cell
pairs that a metal change can flip; a trial metal-only change on the routed
layout passed sign-off's `frozen` check and ships nothing. The hand-off
views were rebuilt and read back on this layout by `make check-views` (run
record "Spare cells and release 1.1"; design review rows R3 and R4). A
larger picture, the spare islands and the placement density and routing
congestion maps are in doc/ (`make doc-pictures`).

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

Each figure below names the run it comes from; the runs are recorded in
[runs/](runs/README.rst). "Whole run" is that `make signoff` (run record
"Spare cells and release 1.1"), on the layout that `make` builds at commit
25b0d30, and its own checks ran on the same layout; the release run gave
the same figures. Figures that rest on the SRAM estimates (1.2 mW for each
256-word macro and 0.6 mW for the others at 800 MHz, times their enable duty
in the run; in sign-off's power and IR checks the kit's placeholder power
plus those flat figures) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup at 800 MHz, SS | slack >= 0 | func +0.0491 ns, shift +0.3092 ns | whole run |
| hold, SS, TT and FF | slack >= 0 | +0.0090 ns worst (FF); +0.0286 ns SS, +0.0150 ns TT | whole run |
| clock slew, skew, port skew | 60 ps, sign-off limits | clock slew 37.4 ps, skew 16.5 ps, port skew 6.4 ps; all passed | whole run |
| router violations, DRC, LVS | none | 0 router violations; DRC 0 judged markers on 120 of 600 windows; LVS passed | whole run |
| static IR drop per rail | <= 2.4% at full load (3% at 1.25x) | VDD 1.77%, VSS 1.41% (2.22% and 1.76% at 1.25x), at the context register files of lane 0 and lane 1 (estimate) | whole run |
| RTL against the final netlist | proved | all seven items passed; 173 of 70,813 compare points by 20,000 random cycles | whole run |
| lane throughput on dense I slices | >= 0.9 bins per busy cycle | 0.9634 (`FIGURE lane_bin_rate`) | whole run, bench `workload` |
| every lane busy at full load | >= 95% of the power window | 99.96% on each lane; window 98.70% of the loaded stretch | whole run, bench `workload` |
| gate-level bench runs | all pass | 24 of 24 (synthesized and final netlists) | whole run |
| coverage (lines, branches) | >= 90% | 98.1%, 96.3% | whole run |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | whole run |
| SLVT share of cells | <= 28% | 2.3% | whole run, `make check-vt` |
| idle standard-cell power | <= 15% of full load | 5.7% | whole run, `make check-power` |
| one lane busy (two lanes) | <= 72% of full load | 60.1% (estimate) | whole run, `make check-power` |
| total power at full load, TT | recorded | 63.9 mW, SRAMs at the kit's placeholder power plus their flat estimates (estimate) | whole run |
| no SRAM enable on an idle lane | none in simulation | 0% duty in `idle`; RTL assertions in every run | bench, `make check-power` |
| clock gates closed on idle units | as the specification's rule | RTL assertions on all 13 gates in every run; five check cases fail as expected | bench, CI |
| starting utilization over the L | 53% | 52.9% at the floorplan, 58.6% placed (58.2% without the spare cells) | whole run, `make check-floorplan` |
| die area | <= 56,570 um² (frozen outline) | 56,566 um² | whole run, `goals` |
| above-row record at context selection | <= 5 cycles after a macroblock starts | RTL assertion, never fired in the bench | bench |
| planned size | about 111,000 cells (corrected from the first synthesis; ceiling 100,000, size check 1.5 times) | 114,780 synthesized cells at two lanes, 23,207 of them registers | whole run, `size` |
| spare cells | about 1% of standard-cell area, every cell within about 30 um of an island | 1,610 spare cells in 46 islands of 35 (201.9 um², 1.12% of the placed cell area), beside 129,079 placed design cells and 5,866 tap cells; farthest cell 28.9 um from an island. They are there so that a fix after tape-out needs metal masks only | whole run, `make check-floorplan` |
| revision field | changeable by metal alone | ID 0x4554_5811; a trial metal change to 0x13 passed sign-off's `frozen` check (not released) | bench `registers`, trial change |

Power, IR drop and the hand-off views are described in
[doc/power.rst](doc/power.rst) and [doc/integration.rst](doc/integration.rst).

### Known weaknesses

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
  Release 1.1's markers were not classed by place.
* The `rtl` check rests 173 of 70,813 compare points on 20,000 random
  cycles instead of a proof.
* Hold slack is 9.0 ps at FF (7.4 ps in release 1.0.1), on a scan path between two counters (`u_dispatcher` into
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
* The trial metal-only change was checked by sign-off's `frozen` check and
  the flow's own timing only: its layout had no DRC run (the layout tool's
  whole-die DRC ran out of memory) and its netlist was not simulated. The
  spare mix has been used for one buffer, one flop and one inverter only.
* The spare flops are off the scan chains (their inputs are tied), so a
  fix that uses one leaves it untested by scan unless the same metal change
  hooks it onto a chain (specification, section "Spare cells").

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants, the
reference-model and stream tests, the unit benches, the bad-input cases of
the bench's own checks (clock gates, power window), the flow through
placement with the floorplan check, equivalence of the placed
netlist with the RTL, and the early sign-off on the placed DEF, and prints
one line `N passed, N failed`.

`make` rebuilds everything from the committed files to GDS and the hand-off
views, and `make signoff` then runs the sign-off command and the project's
own checks (`make checks`). Build outputs go to `build/`, which may be a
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
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds our SRAM models |
| `model/` | Python reference model |
| `tb/` | top-level testbench, unit benches, benches of our own checks |
| `tests/` | model and stream tests; `tests/cases/` holds generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and GDS scripts |
| `scripts/` | stream generators, table generators, our own checks, CI steps |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | everything that names a tool, and their versions |
| `runs/` | run table and run records |
