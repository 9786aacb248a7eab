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

The block, the 900 MHz grade and the three-lane derivative are built by
`make` from the RTL of commit eb786e8 and the flow of commit 0a8ddb4
(whose ECO stage repairs hold below 5 ps), which carry the repairs of six
faults that every release up to 1.4 has (design review, rows F1 to F6; run
records "Repairs: 8x8-transform throughput, stop bit and scan_en budget",
"Repair: lane throughput on dense I slices with little chroma" and "Repair:
lane throughput with heavy luma and thin chroma"):

* Dense I slices on the 8x8 transform fell below 0.9 bins per busy cycle,
  down to 0.78 with dense chroma, 0.85 with little chroma and 0.89 with
  heavy luma and thin chroma. The parser now has a 16-entry element queue
  in which each state waits only for the room it needs, reads the trailing
  ones' signs with coeff_token, queues intra prediction modes four to an
  entry, and writes each level to the coefficient store as it is decoded,
  with the positions following as bitmap bits, so a dense block costs about
  a cycle a coefficient. The store keeps each 4x4 part of an 8x8 block in
  a slot of its own, so a part is written as soon as a slot is free.
* A NAL unit whose RBSP ends in zero bytes, as one cut by a channel-switch
  beat can, was read past its rbsp_stop_one_bit. The bit reader now keeps
  the place of the last 1 bit over every word.
* ``scan_en`` was held at 0 in the func constraints, so its 500 ps port
  budget was timed in no mode. It is free in func now, and `make
  check-scan-enable` times it to every SE pin.
* The full-load case that measures the throughput goal is dense I slices
  (x264 at QP 24, about 1,007 bins a macroblock, 75% of them on the 8x8
  transform), and `make check-throughput-8x8` holds six crafted dense cases
  to the same 0.9, among them slices with little, thin or empty chroma.

The block's layout of commit eb786e8 gave **SIGNOFF PASS** in its whole
run, `signoff run signoff/willamette_etx.toml -j 8 --record` (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not
applicable), with setup +54.5 ps at SS, hold +11.1 ps at FF, IR 1.80% and
1.42%, 65.4 mW at full load and `lane_bin_rate` 0.9929. Its own checks
(`make checks check-views`) passed on the same build. The block's RTL is
release 1.1's function, which the locked testbench holds: REVISION 0x11,
and CONTROL[1] is ignored.

The 900 MHz grade and the three-lane derivative were built from the same
sources by the same `make` and gave **SIGNOFF PASS** in their whole runs:
the grade (`signoff run signoff/willamette_etx_900.toml -j 8 --record`, 29
checks passed, with `frozen` finding its ports, pins, pin order and outline
equal to the block's) with setup +81.4 ps at 1.111 ns, hold +10.7 ps, IR
2.04% and 1.60% and 73.9 mW, and the derivative (`signoff run
signoff/willamette_etx_3lane.toml -j 10 --record`, 28 passed) with setup
+43.1 ps, hold +9.2 ps, IR 1.61% and 1.82%, 93.9 mW and `lane_bin_rate`
0.9927. The own checks of both passed on the same build. No release run
and no clean-checkout `make signoff` was made of these layouts. `.ci/run`
in a clean clone of commit 821e8b3 with HOME unset passed 30 of 30 steps;
the later commits are records, documents and pictures.

Releases 1.1 to 1.4 (tags v1.1 to v1.4) carry the faults of rows F1 and
F3 to F6, and measured the throughput goal on the old full-load case.
Their layouts are not built
from this commit: the metal revision 0x12 of release 1.2 was a metal-only
change on release 1.1's layout, and its stage (flow/metal_eco.tcl, the
eco-* targets of eco/eco.mk and signoff/willamette_etx_eco.toml) stays in
the tree, outside the build and CI. At commit 448aa80 (tag v1.4), `make all
release-defs` rebuilds releases 1.1 to 1.4 and checks their final DEFs
against runs/release_defs.sha256, and `make signoff` signs them off; every
one of them passed its release run from a clean checkout there (run record
"Three-lane derivative and release 1.4", section "Clean checkout"). The
layouts of commit eb786e8 keep REVISION 0x11, 0x21 and 0x31 (Known
weaknesses).

Each figure below names the run it comes from; the runs are recorded in
[runs/](runs/README.rst). "Whole run" is the sign-off run of each layout
named above. Figures that rest on the SRAM estimates (1.2 mW for each
256-word macro and 0.6 mW for the others at 800 MHz, times their enable duty
in the run; in sign-off's power and IR checks the kit's placeholder power
plus those flat figures) are estimates.

| target | limit | the block | 900 MHz grade | three lanes | run |
|---|---|---|---|---|---|
| setup at 800 MHz (900 MHz for the grade), SS | slack >= 0 | func +0.0545 ns, shift +0.3211 ns | func +0.0814 ns at 1.111 ns, shift +0.4538 ns | func +0.0431 ns, shift +0.3390 ns | whole run |
| hold, SS, TT and FF | slack >= 0 | +0.0111 ns worst (FF); +0.0319 ns SS, +0.0191 ns TT | +0.0107 ns worst (FF); +0.0253 ns SS, +0.0170 ns TT | +0.0092 ns worst (FF); +0.0250 ns SS, +0.0169 ns TT | whole run |
| clock slew, skew, port skew | 60 ps, sign-off limits | 37.6 ps, 22.0 ps, 11.4 ps; all passed | 39.0 ps, 18.1 ps, 9.9 ps (limit 55.6 ps); all passed | 40.0 ps, 19.5 ps, 11.1 ps; all passed | whole run |
| router violations, DRC, LVS | none | 0 router violations; DRC 0 judged markers on 120 of 600 windows; LVS passed | 0 router violations; DRC 0 judged markers on 120 of 600 windows; LVS passed | 0 router violations; DRC 0 judged markers on 168 of 840 windows; LVS passed | whole run |
| static IR drop per rail | <= 2.4% at full load (3% at 1.25x) | VDD 1.80%, VSS 1.42% (estimate) | VDD 2.04%, VSS 1.60% (estimate) | VDD 1.61%, VSS 1.82% (estimate) | whole run |
| RTL against the final netlist | proved | all seven items passed; 781 of 72,774 compare points by random cycles | all seven items passed; 606 of 73,828 compare points by random cycles | all seven items passed; 819 of 104,271 compare points by random cycles | whole run |
| lane throughput on dense I slices | >= 0.9 bins per busy cycle | 0.9929 on `workload`; 0.9856, 0.9917, 0.9927, 0.9669, 0.9798 and 0.9696 on `dense_8x8`, `dense_8x8_light`, `dense_mixed_light`, `dense_8x8_empty_ac`, `dense_8x8_heavy_luma` and `dense_8x8_thin_chroma` | 0.9929 on `workload` (the same RTL front as the block) | 0.9927 on `workload`; the six dense cases pass at three lanes, lowest 0.9669 (`dense_8x8_empty_ac`) | whole run (bench `workload`), `make check-throughput-8x8` at commit eb786e8 |
| every lane busy at full load | >= 95% of the power window | 99.99% on each lane | 99.90% on each lane | 99.99%, 99.59% and 99.87% on lanes 0 to 2 | whole run, bench `workload` |
| gate-level bench runs | all pass | 24 of 24 | 24 of 24 | 24 of 24 | whole run |
| coverage (lines, branches) | >= 90% | 98.2%, 96.4% | 98.2%, 96.4% | 98.2%, 96.4% | whole run |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 27 of 30, 17 of 20 | whole run |
| `scan_en` through its tree to every SE pin, func, SS | slack >= 0 (715 ps inside at 800 MHz) | 23,846 pins, tree 432.3 ps, slack +169.7 ps | 24,225 pins, tree 316.6 ps, slack +121.2 ps at 1.111 ns | 34,220 pins, tree 400.4 ps, slack +182.4 ps | `make check-scan-enable` |
| NAL unit ending in zero bytes after its stop bit | as the model | `stop_bit` passes | the same RTL | `stop_bit` passes at three lanes | CI |
| SLVT share of cells | <= 28% | 3.3% | 3.9% | 3.4% | `make check-vt` |
| idle standard-cell power | <= 15% of full load | 5.7% | 5.5% | 4.2% | `make check-power` |
| one lane busy | <= 72% of full load (55% at three lanes) | 59.9% (estimate) | 60.0% (estimate) | 45.5% (estimate) | `make check-power` |
| total power at full load, TT | recorded | 65.4 mW, SRAMs at the kit's placeholder power plus their flat estimates (estimate) | 73.9 mW (estimate) | 93.9 mW (estimate) | whole run |
| no SRAM enable on an idle lane | none in simulation | 0% duty in `idle`; RTL assertions in every run | 0% duty in `idle` | 0% duty in `idle` on all three lanes | bench, `make check-power` |
| starting utilization over the L | 53% (two points) | 53.9% at the floorplan, 59.7% placed | 54.6%, 60.5% placed | 54.0%, 60.0% placed | `make check-floorplan` |
| die area | <= 56,570 um² (frozen outline) | 56,566 um² | 56,566 um², the block's pins and outline | 79,259 um² (limit 90,000 um²) | whole run, `goals` |
| above-row record at context selection | <= 5 cycles after a macroblock starts | RTL assertion, never fired in the bench | the same | the same | bench |
| planned size | about 111,000 cells (ceiling 100,000, size check 1.5 times) | 118,484 synthesized cells, 23,833 of them registers | 120,437 synthesized cells | 171,082 synthesized cells (plan 165,000, ceiling 330,000) | whole run, `size` |
| spare cells | every cell within about 30 um of an island | 47 islands of 35, farthest cell 28.9 um | 47 islands, 28.9 um | 61 islands, 28.6 um | `make check-floorplan` |
| revision field | changeable by metal alone | ID 0x4554_5811 | ID 0x4554_5821 | ID 0x4554_5831 | bench `registers` |
| error counter clear (CONTROL[1]) | as the interface specifies | bit ignored (release 1.1's function) | `registers +then=error_clear` passes | `registers +then=error_clear` passes | CI |

Power, IR drop and the hand-off views are described in
[doc/power.rst](doc/power.rst) and [doc/integration.rst](doc/integration.rst).

### Known weaknesses

* The layouts of commit eb786e8 read the same REVISION as the faulty
  releases they replace (0x11, 0x21 and 0x31), so software cannot tell a
  repaired part from a faulty one by ID. The locked testbench holds REVISION 0x11 and
  ignores CONTROL[1] for the block, so the block is release 1.1's function
  without release 1.2's error counter clear; a two-lane part with the clear
  would be a build of the patched copy, which was not made here.
* The lane rate keeps about 3% of margin on the slowest committed dense
  case, `dense_8x8_empty_ac` (0.9669 at two and three lanes), and about
  4% on scratch slices built for the run record with small levels or
  nearly full luma blocks (0.9596 and 0.9600, not in the committed bench).
  In dense 8x8 macroblocks the last luma block's parts still wait for the
  chroma before them to leave the sixteen-slot store, and a larger store
  would not fit the frozen outline (starting utilization 54.6% on the grade
  against 55%).
* The parser reads its trailing-one signs past their end (index 3 of three)
  in cycles that write no level, so the value is never used, but synthesis
  warns of the read (SV-276) and may pick any value there. The equivalence
  job therefore lets an x of the RTL stand for any value (tools/README.rst).
  A four-entry register would remove the read at the next RTL change.
* The parser's element queue works only at a power-of-two depth: a copy
  at 12 entries overran (run record of the lane-front repair). The design
  uses 16.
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
* The layouts of commit eb786e8 are not drop-ins for the releases: the
  stream pins of the block moved along their edges from release 1.1's and
  1.2's places, and the derivative's from release 1.4's, because the pins follow the new
  placement (integration notes). The grade keeps the block's pins.
* Hold slack is 11.1 ps at FF on the block, 10.7 ps on the grade and
  9.2 ps on the derivative, on scan paths between neighbouring flops.
  The block left routing at +0.2 ps and reached that figure only by the
  ECO stage's hold repair, which now runs below a 5 ps margin. A chip's
  flat timing may read hold inside a block a few picoseconds worse.
* The `rtl` check rests 781 of 72,774 compare points on 20,000 random
  cycles instead of a proof (606 of 73,828 on the grade, 819 of 104,271 on the
  derivative), most of them the coder's context initialization.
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
case and the throughput check on the six dense cases with their bad
inputs, the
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
