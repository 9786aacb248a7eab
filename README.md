# willamette-etx

willamette-etx rewrites H.264 camera streams from CAVLC to CABAC without
changing a decoded picture, so that the recorder's archive shrinks. NAL units
of up to 64 cameras arrive on a 64-bit AXI4-Stream link, two transcode lanes
parse each slice and code it again with the arithmetic coder, and the
rewritten NAL units leave on a second link in each camera's order. A
register port on its own 100 MHz clock gives control, status and counters.
The block is one flat ASAP7 level at 800 MHz (SS, 0.63 V, 100 C), with
eight SRAM macros in an L-shaped outline. Two derivatives are built from the
same sources: a 900 MHz grade in the block's outline and pins, and a
three-lane part with eleven macros in a larger outline of its own.

| the block (800 MHz, two lanes) | 900 MHz grade | three lanes |
|---|---|---|
| ![Routed layout of the block: macros by lane and unit, pin edges and the notch](doc/layout.png) | ![Routed layout of the 900 MHz grade](doc/layout_900.png) | ![Routed layout of the three-lane derivative](doc/layout_3lane.png) |

## Status

The sources now carry the repairs of three faults that every release up to
1.4 has (design review, rows F1 to F4; run record "Repairs: 8x8-transform
throughput, stop bit and scan_en budget"):

* A lane coded 0.78 bins per busy cycle on dense I slices with every
  macroblock on the 8x8 transform. The parser's element queue now has 16
  entries and each parser state waits only for room in the queue it writes.
* A NAL unit whose RBSP ends in zero bytes, as one cut by a channel-switch
  beat can, was read past its rbsp_stop_one_bit. The bit reader now keeps
  the place of the last 1 bit over every word.
* ``scan_en`` was held at 0 in the func constraints, so its 500 ps port
  budget was timed in no mode. It is free in func now, and `make
  check-scan-enable` times it to every SE pin.

The full-load case that measures the throughput goal was made again as
dense I slices (x264 at QP 24, about 1,007 bins a macroblock, 75% of them on
the 8x8 transform), since the old one had about 3,500 bins a macroblock and
5 of 48 on the 8x8 transform.

The block's layout built by `make` at commit 294056a (RTL of commit
2870131) gave **SIGNOFF PASS** in its whole run, `signoff run
signoff/willamette_etx.toml -j 8 --record` (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record not applicable), with setup
+54.7 ps at SS, hold +9.3 ps at FF, IR 1.80% and 1.41%, 65.7 mW at full
load and `lane_bin_rate` 0.9091 on the new full-load case. Its own checks
(`make checks check-views`) passed on the same build. The block's RTL is
release 1.1's function, which the locked testbench holds: REVISION 0x11,
and CONTROL[1] is ignored.

The 900 MHz grade and the three-lane derivative were built from the same
sources by the same `make all` and gave **SIGNOFF PASS** in their whole
runs on the layouts of that commit: the grade (`signoff run
signoff/willamette_etx_900.toml -j 8 --record`, 29 checks passed, with
`frozen` finding its ports, pins, pin order and outline equal to the
block's) with setup +74.2 ps at 1.111 ns, hold +6.1 ps, IR 2.03% and
1.59% and 74.5 mW, and the derivative (`signoff run
signoff/willamette_etx_3lane.toml -j 8 --record`, 28 passed) with setup
+44.9 ps, hold +8.1 ps, IR 1.62% and 1.83%, 93.9 mW and `lane_bin_rate`
0.9067. The own checks of both passed on the same build. No release run
and no clean-checkout `make signoff` was made of the repaired layouts.

Releases 1.1 to 1.4 (tags v1.1 to v1.4) carry all three faults and measured
the throughput goal on the old full-load case. Their layouts are not built
from this commit: the metal revision 0x12 of release 1.2 was a metal-only
change on release 1.1's layout, and its stage (flow/metal_eco.tcl, the
eco-* targets of eco/eco.mk and signoff/willamette_etx_eco.toml) stays in
the tree, outside the build and CI. At commit 448aa80 (tag v1.4), `make all
release-defs` rebuilds releases 1.1 to 1.4 and checks their final DEFs
against runs/release_defs.sha256, and `make signoff` signs them off; every
one of them passed its release run from a clean checkout there (run record
"Three-lane derivative and release 1.4", section "Clean checkout"). The
repaired layouts keep REVISION 0x11, 0x21 and 0x31 (Known weaknesses).

Each figure below names the run it comes from; the runs are recorded in
[runs/](runs/README.rst). "Whole run" is the sign-off run of each layout
named above. Figures that rest on the SRAM estimates (1.2 mW for each
256-word macro and 0.6 mW for the others at 800 MHz, times their enable duty
in the run; in sign-off's power and IR checks the kit's placeholder power
plus those flat figures) are estimates.

| target | limit | the block | 900 MHz grade | three lanes | run |
|---|---|---|---|---|---|
| setup at 800 MHz (900 MHz for the grade), SS | slack >= 0 | func +0.0547 ns, shift +0.4030 ns | func +0.0742 ns at 1.111 ns, shift +0.4527 ns | func +0.0449 ns, shift +0.3064 ns | whole run |
| hold, SS, TT and FF | slack >= 0 | +0.0093 ns worst (FF); +0.0265 ns SS, +0.0166 ns TT | +0.0061 ns worst (FF); +0.0260 ns SS, +0.0174 ns TT | +0.0081 ns worst (FF); +0.0225 ns SS, +0.0130 ns TT | whole run |
| clock slew, skew, port skew | 60 ps, sign-off limits | 40.9 ps, 18.9 ps, 10.8 ps; all passed | 34.6 ps, 20.4 ps, 10.6 ps (limit 55.6 ps); all passed | 40.7 ps, 25.1 ps, 13.5 ps; all passed | whole run |
| router violations, DRC, LVS | none | 0 router violations; DRC 0 judged markers on 120 of 600 windows; LVS passed | 0 router violations; DRC 0 judged markers on 120 of 600 windows; LVS passed | 0 router violations; DRC 0 judged markers on 168 of 840 windows; LVS passed | whole run |
| static IR drop per rail | <= 2.4% at full load (3% at 1.25x) | VDD 1.80%, VSS 1.41% (estimate) | VDD 2.03%, VSS 1.59% (estimate) | VDD 1.62%, VSS 1.83% (estimate) | whole run |
| RTL against the final netlist | proved | all seven items passed; 197 of 74,107 compare points by random cycles | all seven items passed; 55 of 75,327 compare points by random cycles | all seven items passed; 363 of 106,290 compare points by random cycles | whole run |
| lane throughput on dense I slices | >= 0.9 bins per busy cycle | 0.9091 on `workload`, 0.9465 on `dense_8x8` | 0.9091 on `workload` (the same RTL front as the block) | 0.9067 on `workload`, `dense_8x8` passes at three lanes (CI) | whole run (bench `workload`), `make check-throughput-8x8` |
| every lane busy at full load | >= 95% of the power window | 99.99% on each lane | 99.90% on each lane (gate level, own check) | 99.99%, 99.94% and 99.88% on lanes 0 to 2 (gate level, own check) | whole run, bench `workload` |
| gate-level bench runs | all pass | 24 of 24 | 24 of 24 | 24 of 24 | whole run |
| coverage (lines, branches) | >= 90% | 98.0%, 96.3% | 98.0%, 96.3% | 98.1%, 96.3% | whole run |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 27 of 30, 17 of 20 | whole run |
| `scan_en` through its tree to every SE pin, func, SS | slack >= 0 (715 ps inside at 800 MHz) | 24,318 pins, tree 436.5 ps, slack +143.1 ps | 24,697 pins, tree 335.9 ps, slack +101.6 ps at 1.111 ns | 34,928 pins, tree 488.5 ps, slack +132.7 ps | `make check-scan-enable` |
| NAL unit ending in zero bytes after its stop bit | as the model | `stop_bit` passes | the same RTL | `stop_bit` passes at three lanes | CI |
| SLVT share of cells | <= 28% | 3.3% | 3.4% | 3.2% | `make check-vt` |
| idle standard-cell power | <= 15% of full load | 5.6% | 5.3% | 4.1% | `make check-power` |
| one lane busy | <= 72% of full load (55% at three lanes) | 59.7% (estimate) | 59.8% (estimate) | 44.3% (estimate) | `make check-power` |
| total power at full load, TT | recorded | 65.7 mW, SRAMs at the kit's placeholder power plus their flat estimates (estimate) | 74.5 mW (estimate) | 93.9 mW (estimate) | whole run |
| no SRAM enable on an idle lane | none in simulation | 0% duty in `idle`; RTL assertions in every run | 0% duty in `idle` | 0% duty in `idle` on all three lanes | bench, `make check-power` |
| starting utilization over the L | 53% (two points) | 54.3% at the floorplan, 60.3% placed | 54.8%, 60.9% placed | 54.6%, 60.9% placed | `make check-floorplan` |
| die area | <= 56,570 um² (frozen outline) | 56,566 um² | 56,566 um², the block's pins and outline | 79,259 um² (limit 90,000 um²) | whole run, `goals` |
| above-row record at context selection | <= 5 cycles after a macroblock starts | RTL assertion, never fired in the bench | the same | the same | bench |
| planned size | about 111,000 cells (ceiling 100,000, size check 1.5 times) | 119,231 synthesized cells, 24,305 of them registers | 120,978 synthesized cells | 171,585 synthesized cells (plan 165,000, ceiling 330,000) | whole run, `size` |
| spare cells | every cell within about 30 um of an island | 45 islands of 35, farthest cell 28.9 um | 45 islands, 28.9 um | 61 islands, 28.5 um | `make check-floorplan` |
| revision field | changeable by metal alone | ID 0x4554_5811 | ID 0x4554_5821 | ID 0x4554_5831 | bench `registers` |
| error counter clear (CONTROL[1]) | as the interface specifies | bit ignored (release 1.1's function) | `registers +then=error_clear` passes | `registers +then=error_clear` passes | CI |

Power, IR drop and the hand-off views are described in
[doc/power.rst](doc/power.rst) and [doc/integration.rst](doc/integration.rst).

### Known weaknesses

* The repaired layouts read the same REVISION as the faulty releases they
  replace (0x11, 0x21 and 0x31), so software cannot tell a repaired part
  from a faulty one by ID. The locked testbench holds REVISION 0x11 and
  ignores CONTROL[1] for the block, so the block is release 1.1's function
  without release 1.2's error counter clear; a two-lane part with the clear
  would be a build of the patched copy, which was not made here.
* The lane rate on the full-load case is 0.9091 on the block and 0.9067
  on the derivative, within 1% of the goal. The
  lanes still lose 101 and 92 cycles a macroblock, 94 of lane 0's to the
  CBP hold of 8x8-transform macroblocks. A 32-entry element queue gave
  0.9662, but its flops raised the block's starting utilization to 56.1% in
  the frozen outline (run record of the repairs).
* Zero bytes after the rbsp_stop_one_bit of a NAL unit other than a CABAC
  slice are outside the standard, and their output is free (interface
  notes, section "Packets"). Where more than the bit reader's eight words of
  them arrive before the NAL unit's end, the block reads them as slice data
  and its output then differs from the model's. A cut packet may wait for 72
  bytes of the RBSP beyond its faulty code, up to 108 bytes of the packet.
* The `stop_bit` case compares the cut I_PCM slice byte for byte with the
  model, which codes every sample before the stop bit's byte, while the
  specification leaves free which elements of a cut macroblock are coded.
* Two faults were seen in private runs while the repairs were made and
  are not in the committed bench or traced: `+test=backpressure` with
  many small packets corrupted packets (seed 1) and hung (seed 3) on the
  RTL before and after the repairs, which may be the NAL descriptor queue
  filling when the DMA ignores the credit; and the model adds an
  emulation prevention byte after a single final zero byte that follows
  one (RBSP 00 00 00 becomes 00 00 03 00 03), which a decoder reads as
  data, for copies of NAL units that were already cut.
* The repaired layouts are not drop-ins for the releases: the stream pins
  of the block moved along their edges from release 1.1's and 1.2's places,
  and the derivative's from release 1.4's, because the pins follow the new
  placement (integration notes). The grade keeps the block's pins.
* Hold slack is 9.3 ps at FF on the block, on a scan path (coder counter
  into the input FIFO's descriptor ticket), with no hold ECO. The derivative's is 8.1 ps, also a scan path (lane 2), and the grade's 6.1 ps, into lane 1's line SRAM.
* The `rtl` check rests 197 of 74,107 compare points on 20,000 random
  cycles instead of a proof, most of them the coder's `init_pre_states`.
* Sign-off's DRC runs on 120 of the die's 600 windows (168 of 840 on the
  derivative); the other windows were not checked.
* Four mutants of the main draw survive (26 of 30 caught, the bar), three
  of them in control logic (17 of 20). One opens a lane's clock gate
  while the lane is idle, which the RTL's assertions catch in our own
  simulation (check case `gate_lane_open_idle`) but sign-off simulates
  mutants without them.
* The IR figures count each SRAM at the kit's placeholder power plus the
  flat estimate, so they err high, and all power figures with SRAMs in
  them are estimates.
* During the `workload` and `one_lane` windows the bench reads the busy
  counters over the register port every 1,000 cycles, which opens the
  register block's clock gate for part of the window, so the idle share
  may be slightly low.
* The derivative's `wide` case puts its 256-macroblock picture on lane 0
  only, and the bench's own link errors go to lanes 0 and 1, so lane 2
  meets neither. Its spare islands may stand under bump pads.
* The grade's coder unit bench sees the ports only, so its count of
  hazards next to an output stall is approximate.
* The spare flops are off the scan chains (their inputs are tied), so a
  fix that uses one leaves it untested by scan unless the same metal
  change hooks it onto a chain.
* Of the hand-off views, the netlist with supplies was not run through a
  chip-level LVS, and the Liberty models were not compared with flat
  timing of the block inside a chip.
* In a fresh clone, `signoff`'s `lock` item has no locked limits to
  compare and is not applicable; `signoff lock` passes in the project's
  checkout.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants, the
reference-model and stream tests, the unit benches, the `stop_bit` bench
case and the throughput check on `dense_8x8` with their bad inputs, the
metal revision's patch (a source step of both derivatives) with its
`error_clear` run and changed unit benches, the bad-input cases of the
bench's own checks (clock gates, power window, revision, and `error_clear`
on the block's RTL, which must fail), the flow through placement with the
floorplan check, the `scan_en` budget on the placed layout with its two bad
inputs, equivalence of the placed netlist with the RTL, and the early
sign-off on the placed DEF. For the 900 MHz grade it applies the grade's
patch, runs its unit benches (the coder's hazard cases among them), its
`registers` run with revision 0x21, the coder check cases that must fail,
the function sign-off checks on the grade's RTL, and its placement with the
floorplan check and early sign-off. For the three-lane derivative it
applies its patch, runs every unit bench on its copy, its `errors` run (the
directed units and held tails on lanes 0 to 2), `registers` run with
revision 0x31, `stop_bit` case and throughput check at three lanes, and its
placement with the floorplan check, its two broken copies and the early
sign-off, and prints one line `N passed, N failed`.

`make` rebuilds everything from the committed files to GDS and the hand-off
views: the block first, then the 900 MHz grade (`make g900`, into
build/g900/) and the three-lane derivative (`make lane3`, into
build/lane3/). `make signoff` runs the sign-off command and the project's
own checks on the three, one sign-off run at a time: `make checks` and
`signoff-run` for the block, `make lane3-checks`, `lane3-check-views`,
`lane3-check-floorplan-test`, `lane3-unit-tests` and `lane3-signoff-run`
for the derivative, and `make g900-checks`, `g900-check-views`,
`g900-compare-abstracts`, `g900-unit-tests` and `g900-signoff-run` for the
grade. Build outputs go to `build/`, which may be a link to a cache folder.

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off); the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst);
OpenROAD (pictures), KLayout (GDS merge), Verilator, Python 3 with pytest,
and Debian's `ffmpeg` and `x264` for the test streams. `.ci/run` installs the
packages.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, power |
| `eco/` | the metal revision's patch of the RTL and benches (a source step of both derivatives), and its make rules |
| `g900/` | the 900 MHz grade's patch of the RTL and benches, and its make rules |
| `lane3/` | the three-lane derivative's patch of the RTL and benches, and its make rules |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds our SRAM models |
| `model/` | Python reference model |
| `tb/` | top-level testbench, unit benches, benches of our own checks |
| `tests/` | model and stream tests; `tests/cases/` and `tests/cases_3lane/` hold generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes, and the grade's `func` (func_900.sdc) |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and GDS scripts |
| `scripts/` | stream generators, table generators, our own checks, CI steps |
| `signoff/` | sign-off configurations of the block, the 900 MHz grade, the three-lane derivative and the metal revision (at tag v1.4), locked limits, and the pending list |
| `tools/` | everything that names a tool, and their versions |
| `runs/` | run table and run records |
