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

**Release 1.0.1.** The block is **signed off** with full load measured as
the specification defines it, every lane busy through the power window:
`make signoff` from a clean checkout of commit 815f91a gave SIGNOFF PASS
(28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable), and the project's own checks passed in the same run. The
release run, `signoff run --release` on the same layout at commit
1d4bb90, which records the whole run, gave SIGNOFF PASS (29 checks passed,
record included; frozen, antenna, rebuilt, levels and faults not
applicable) with the same figures. Release 1.0.1
changes the full-load case and its window, adds a check on every clock gate
enable, and puts denser M5 straps over the two context register files, which
the new full load called for (run record "Full load and release 1.0.1";
design review rows R1 and R2). A larger picture and the placement density
and routing congestion maps are in doc/ (`make doc-pictures`).

Release 1.0 (commit 19f35f8, layout of commit bff34a2) measured full load
on a run that left lane 1 idle for a third of its window; its figures are
in the run records "Closing run" and, beside the new ones, "Full load and
release 1.0.1".

**RTL freeze** was declared at commit a5cd347, with the outline frozen at a
bounding box of 290.574 x 194.670 um (3:2 within 0.5%), 56,566 um² of die
and 43,859 um² inside the L (`frozen_die_width` in flow/settings.tcl). One
RTL change followed, for review row C1 (slice headers of any length, commit
8ff4670), and release 1.0.1 added assertions only, which leave the
synthesized netlist unchanged; the outline did not move.

Each figure below names the run it comes from; the runs are recorded in
[runs/](runs/README.rst). "Whole run" is that `make signoff` (run record
"Full load and release 1.0.1"), on the layout that `make` builds at commit
815f91a, and its own checks ran on the same layout; the release run gave
the same figures. Figures that rest on the SRAM estimates (1.2 mW for each
256-word macro and 0.6 mW for the others at 800 MHz, times their enable duty
in the run; in sign-off's power and IR checks the kit's placeholder power
plus those flat figures) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup at 800 MHz, SS | slack >= 0 | func +0.0461 ns, shift +0.2633 ns | whole run |
| hold, SS, TT and FF | slack >= 0 | +0.0074 ns worst (FF) | whole run |
| clock slew, skew, port skew | 60 ps, sign-off limits | clock slew 39.2 ps, skew 17.1 ps, port skew 10.8 ps; all passed | whole run |
| router violations, DRC, LVS | none | 0 router violations; DRC 0 judged markers on 120 of 600 windows; LVS passed | whole run |
| static IR drop per rail | <= 2.4% at full load (3% at 1.25x) | VDD 1.78%, VSS 1.41% (2.23% and 1.76% at 1.25x), at the context register files of lane 0 and lane 1 (estimate) | whole run |
| RTL against the final netlist | proved | all seven items passed; 162 of 70,813 compare points by 20,000 random cycles | whole run |
| lane throughput on dense I slices | >= 0.9 bins per busy cycle | 0.9634 (`FIGURE lane_bin_rate`) | whole run, bench `workload` |
| every lane busy at full load | >= 95% of the power window | 99.96% on each lane; window 98.70% of the loaded stretch | whole run, bench `workload` |
| gate-level bench runs | all pass | 24 of 24 (synthesized and final netlists) | whole run |
| coverage (lines, branches) | >= 90% | 98.1%, 96.3% | whole run |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | whole run |
| SLVT share of cells | <= 28% | 3.2% | whole run, `make check-vt` |
| idle standard-cell power | <= 15% of full load | 5.7% | whole run, `make check-power` |
| one lane busy (two lanes) | <= 72% of full load | 60.0% (estimate) | whole run, `make check-power` |
| total power at full load, TT | recorded | 63.8 mW, SRAMs at the kit's placeholder power plus their flat estimates (estimate) | whole run |
| no SRAM enable on an idle lane | none in simulation | 0% duty in `idle`; RTL assertions in every run | bench, `make check-power` |
| clock gates closed on idle units | as the specification's rule | RTL assertions on all 13 gates in every run; five check cases fail as expected | bench, CI |
| starting utilization over the L | 53% | 53.0% at the floorplan, 58.2% placed | whole run, `make check-floorplan` |
| die area | <= 56,570 um² (frozen outline) | 56,566 um² | whole run, `goals` |
| above-row record at context selection | <= 5 cycles after a macroblock starts | RTL assertion, never fired in the bench | bench |
| planned size | about 111,000 cells (corrected from the first synthesis; ceiling 100,000, size check 1.5 times) | 115,286 synthesized cells at two lanes, 23,207 of them registers | whole run, `size` |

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
  cut edge (run record "Closing run"). This run's windows hold the same
  classes, and GATE.S.1 markers in the windows' margins only (none inside
  a window, so not counted), in columns that start at the cut edge; the
  deck was not rerun on a wider cut to confirm that they are the cut's
  (run record "Full load and release 1.0.1").
* The `rtl` check rests 162 of 70,813 compare points on 20,000 random cycles instead of a
  proof.
* Hold slack is 7.4 ps at FF (9.6 ps in release 1.0), on a neighbor unit
  flop into lane 1's line SRAM, whose input needs 50 ps of hold, then on
  short paths between flops of one unit and on scan paths. No ECO was run
  for it.
* The IR figures count each SRAM at the kit's placeholder power (22.6 mW,
  35% of the 63.8 mW) plus the flat estimate (7.8 mW), so they err high,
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
  chip-level LVS, the Liberty models were not compared with flat timing in
  a chip, and the generated shift constraints were not compared with the
  committed ones (doc/integration.rst). The views' own figures in that
  document were read on release 1.0's layout, except the IR budget.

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
