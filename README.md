# willamette-etx

willamette-etx rewrites H.264 camera streams from CAVLC to CABAC without
changing a decoded picture, so that the recorder's archive shrinks. NAL units
of up to 64 cameras arrive on a 64-bit AXI4-Stream link, two transcode lanes
parse each slice and code it again with the arithmetic coder, and the
rewritten NAL units leave on a second link in each camera's order. A
register port on its own 100 MHz clock gives control, status and counters.
The block is one flat ASAP7 level at 800 MHz (SS, 0.63 V, 100 C), with
eight SRAM macros in an L-shaped outline.

![Routed layout](doc/layout.png)

The design is **not signed off**. The latest whole sign-off run (whole run
3, on the layout that `make` builds at commit a5cd347) gave SIGNOFF OPEN:
27 checks passed, and only `mutants` is open at 25 of 30 (bar 26), listed
in [signoff/pending](signoff/pending).

**RTL freeze** is declared at commit a5cd347. The outline is frozen at a
bounding box of 290.574 x 194.670 um (3:2 within 0.5%), 56,566 um² of die
and 43,859 um² inside the L, derived from 15,744 um² of synthesized cells
and 6,940 um² of macros at a starting utilization of 53% over the L
(`frozen_die_width` in flow/settings.tcl). Later RTL changes need a reason
from a report, a review or a failing test.

Each figure below names the run it comes from; the runs are recorded in
[runs/](runs/README.rst). "whole run 3" is the third whole sign-off run
(run record "Whole sign-off runs"), on the layout that `make` builds at
commit a5cd347; the project's own checks ran on the same layout.

| target | limit | measured | run |
|---|---|---|---|
| setup at 800 MHz, SS | slack >= 0 | func +0.030 ns, shift +0.257 ns | whole run 3 |
| hold, SS, TT and FF | slack >= 0 | +0.0083 ns worst (FF) | whole run 3 |
| clock slew, skew, port skew | 60 ps, sign-off limits | clock slew 37.9 ps, skew 19.8 ps, port skew 7.0 ps; all passed | whole run 3 |
| router violations, DRC, LVS | none | 0 router violations; DRC 0 judged markers on 120 of 600 windows; LVS passed | whole run 3 |
| static IR drop per rail | <= 2.4% at full load (3% at 1.25x) | VDD 2.19%, VSS 1.70%, both at lane 0's context macro in the northwest corner | whole run 3 |
| RTL against the final netlist | proved | all seven items passed; 188 of 70,795 points by 20,000 random cycles | whole run 3 |
| lane throughput on dense I slices | >= 0.9 bins per busy cycle | 0.9549 (`FIGURE lane_bin_rate`) | whole run 3, bench `workload` |
| gate-level bench runs | all pass | 24 of 24 (synthesized and final netlists) | whole run 3 |
| coverage (lines, branches) | >= 90% | 97.8%, 96.0% | whole run 3; in CI since commit c9be3d6 |
| mutants | 26 of 30, and 14 of 20 in control logic | **25 of 30** (open), 16 of 20 | whole run 3 |
| SLVT share of cells | <= 28% | 2.7% | `make check-vt` on the layout of whole run 3 |
| idle standard-cell power | <= 15% of full load | 6.5% (estimate) | `make check-power`, same layout |
| one lane busy (two lanes) | <= 72% of full load | 70.6% (estimate) | `make check-power`, same layout |
| total power at full load, TT | recorded | 54.8 mW, SRAMs at their flat estimates | whole run 3 |
| no SRAM enable on an idle lane | none in simulation | 0% duty in `idle`; RTL assertions in every run | bench, `make check-power` |
| starting utilization over the L | 53% | 53.0% at the floorplan, 58.3% placed | `make check-floorplan`, commit a5cd347 |
| above-row record at context selection | <= 5 cycles after a macroblock starts | RTL assertion, never fired in the bench | bench |
| planned size | about 50,000 instances | **115,329** synthesized cells at two lanes, 23,201 of them registers (sign-off `size` allows 1.5 times the locked 100,000) | synthesis at commit a5cd347 |

What is closed: the full-size RTL passes all twelve bench runs against the
reference model, and all 24 gate-level runs on the synthesized and final
netlists; the final netlist agrees with the RTL; timing at SS, TT and FF
in both modes, clocks, electrical rules, constraints, placement, routing,
DRC (on the sampled windows), LVS, the power grid and IR drop pass at
sign-off; coverage is 97.8% of lines and 96.0% of branches. What is open is listed in
[signoff/pending](signoff/pending), each row with its figure, and under
"Known weaknesses" below. Power figures rest on the SRAM estimates (1.2 mW
for each 256-word macro and 0.6 mW for the others at 800 MHz, times their
enable duty in the run) and are marked as estimates.

### Known weaknesses

* The block is 2.3 times its planned size: 115,329 synthesized cells at two
  lanes against about 50,000. Each lane's coefficient store (256 positions
  of 16 bits in flops, about 15,300 cells) is most of it (run record "Lane
  count from the first synthesis").
* Five mutants survive the bench (25 of 30 caught against 26); each is
  described in `signoff/pending`. Four more survive in control logic
  (16 of 20, above the bar of 14).
* A slice header longer than 448 bits: the RTL drops the slice as damaged
  (SLICE_DATA_ERROR), the reference model transcodes it. The specification
  does not settle it, and no case covers it.
* No case holds an inter macroblock with luma CBP bits 0 to 2 all set and
  one of those 8x8 blocks empty (review row S1): the stream generator
  leaves it out, because the decoder of the picture comparison deblocks it
  otherwise than the standard.
* Sign-off's DRC runs on 120 of the die's 600 windows. The window reports
  also hold markers of rules outside the stock list (575 in whole run 1)
  that the check did not count, since it counts only markers inside a
  window and off the SRAM pins; where they lie was not examined.
* Hold slack is thin: 8.3 ps at FF, on scan-shift paths between flops.
* The `rtl` check rests 188 of its 70,795 compare points on 20,000 random
  cycles instead of a proof.

## Building and testing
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
