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

**Release 1.0.** The block is **signed off**: `make signoff` from a clean
checkout of commit bff34a2 gave SIGNOFF PASS (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record not applicable), and the
project's own checks passed in the same run. The release run,
`signoff run --release` on the same layout at commit 752eeed, gave SIGNOFF
PASS with 29 checks passed (record included). A larger picture and the placement
density and routing congestion maps are in doc/ (`make doc-pictures`).

**RTL freeze** was declared at commit a5cd347, with the outline frozen at a
bounding box of 290.574 x 194.670 um (3:2 within 0.5%), 56,566 um² of die
and 43,859 um² inside the L (`frozen_die_width` in flow/settings.tcl). One
RTL change followed, for review row C1 (slice headers of any length, commit
8ff4670); the outline did not move.

Each figure below names the run it comes from; the runs are recorded in
[runs/](runs/README.rst). "Closing run" is that `make signoff` (run record
"Closing run"), on the layout that `make` builds at commit bff34a2, and its
own checks ran on the same layout. The release run gave the same figures. Figures that rest on the SRAM estimates
(1.2 mW for each 256-word macro and 0.6 mW for the others at 800 MHz, times
their enable duty in the run) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup at 800 MHz, SS | slack >= 0 | func +0.0569 ns, shift +0.2555 ns | closing run |
| hold, SS, TT and FF | slack >= 0 | +0.0096 ns worst (FF) | closing run |
| clock slew, skew, port skew | 60 ps, sign-off limits | clock slew 37.4 ps, skew 16.1 ps, port skew 7.4 ps; all passed | closing run |
| router violations, DRC, LVS | none | 0 router violations; DRC 0 judged markers on 120 of 600 windows; LVS passed | closing run |
| static IR drop per rail | <= 2.4% at full load (3% at 1.25x) | VDD 2.24%, VSS 1.70% (2.80% and 2.13% at 1.25x), at lane 0's context macro in the northwest corner (estimate) | closing run |
| RTL against the final netlist | proved | all seven items passed; 173 of 70,813 points by 20,000 random cycles | closing run |
| lane throughput on dense I slices | >= 0.9 bins per busy cycle | 0.9549 (`FIGURE lane_bin_rate`) | closing run, bench `workload` |
| gate-level bench runs | all pass | 24 of 24 (synthesized and final netlists) | closing run |
| coverage (lines, branches) | >= 90% | 98.1%, 96.3% | closing run |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | closing run |
| SLVT share of cells | <= 28% | 2.9% | closing run, `make check-vt` |
| idle standard-cell power | <= 15% of full load | 6.5% | closing run, `make check-power` |
| one lane busy (two lanes) | <= 72% of full load | 70.2% (estimate) | closing run, `make check-power` |
| total power at full load, TT | recorded | 54.5 mW, SRAMs at their flat estimates (estimate) | closing run |
| no SRAM enable on an idle lane | none in simulation | 0% duty in `idle`; RTL assertions in every run | bench, `make check-power` |
| starting utilization over the L | 53% | 53.0% at the floorplan, 58.2% placed | closing run, `make check-floorplan` |
| die area | <= 56,570 um² (frozen outline) | 56,566 um² | closing run, `goals` |
| above-row record at context selection | <= 5 cycles after a macroblock starts | RTL assertion, never fired in the bench | bench |
| planned size | about 111,000 cells (corrected from the first synthesis; ceiling 100,000, size check 1.5 times) | 115,286 synthesized cells at two lanes, 23,207 of them registers | closing run, `size` |

Power, IR drop and the hand-off views are described in
[doc/power.rst](doc/power.rst) and [doc/integration.rst](doc/integration.rst).

### Known weaknesses

* Four mutants of the main draw survive (26 of 30 caught, the bar): none
  changes anything at the ports that a bench run can reach, as the design
  review (row C3) and the run record "Closing run" explain. Three survive in
  control logic (17 of 20).
* Sign-off's DRC runs on 120 of the die's 600 windows. The markers of
  non-stock rules in those windows lie on the SRAM abstracts' pins or at the
  window's cut edge, none on the block's own shapes (run record "Closing
  run"); the other 480 windows were not checked.
* The `rtl` check rests 173 of its 70,813 compare points on 20,000 random
  cycles instead of a proof.
* Hold slack is 9.6 ps at FF, on short paths between flops of one unit and
  on scan paths.
* Of the hand-off views, the netlist with supplies was not run through a
  chip-level LVS, the Liberty models were not compared with flat timing in
  a chip, and the generated shift constraints were not compared with the
  committed ones (doc/integration.rst).
* The IR figures count each SRAM at the kit's placeholder power plus the
  flat estimate, so they err high, and all power figures with SRAMs in them
  are estimates.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants, the
reference-model and stream tests, the unit benches, the flow through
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
