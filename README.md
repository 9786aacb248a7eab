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

The design is **not signed off**: no whole sign-off run has finished yet,
and IR drop on VDD misses its limit. RTL freeze has not been declared. Each
figure below names the run it comes from; the runs are recorded in
[runs/](runs/README.rst), and rtl_fixes is the layout of commit 8ea0d1e.

| target | limit | measured | run |
|---|---|---|---|
| setup at 800 MHz, SS, func | slack >= 0 | +27.0 ps routed by the flow's timing; +38.5 ps by sign-off on the previous route | rtl_fixes; signoff_first (back end) |
| hold, every corner | slack >= 0 | +8.0 ps routed by the flow; +7.3 ps by sign-off on the previous route | rtl_fixes; signoff_first (back end) |
| clock slew, skew, port skew | sign-off limits | 38.2 ps, 20.1 ps, 6.9 ps, all passed | signoff_first (back end) |
| SLVT share of cells | <= 28% | 2.7% | rtl_fixes |
| lane throughput on dense I slices | >= 0.9 bins per busy cycle | 0.9549 (`FIGURE lane_bin_rate`) | bench `workload`, commit 8ea0d1e |
| idle standard-cell power | <= 15% of full load | 6.7% (estimate) | `make check-power` on first_route |
| one lane busy (two lanes) | <= 72% of full load | 70.2% (estimate) | `make check-power` on first_route |
| no SRAM enable on an idle lane | none in simulation | 0% duty in `idle`; RTL assertions in every run | bench, `make check-power` |
| static IR drop per rail | <= 2.4% at full load (3% at 1.25x) | **VDD 2.48%**, VSS 1.79% (open) | signoff_first (layout and logic) |
| starting utilization over the L | 53% | 53.0% | first_placement |
| above-row record at context selection | <= 5 cycles after a macroblock starts | RTL assertion, never fired in the bench | bench |
| planned size | about 50,000 instances | 115,276 synthesized cells at two lanes, 23,201 of them registers (sign-off `size` allows 1.5 times the locked 100,000) | synthesis at commit 8ea0d1e |
| router violations, LVS | none | 0; LVS passed | signoff_first |

What is closed: the full-size RTL passes all twelve bench runs against the
reference model in the sign-off harness, the placed netlist is proved equal
to the RTL, placed and routed timing at the slow corner is met, and the
layout routes without router violations and passes LVS. What
is open is listed in [signoff/pending](signoff/pending), each row with its
figure. Power figures rest on the SRAM estimates (1.2 mW for each 256-word
macro and 0.6 mW for the others at 800 MHz, times their enable duty in the
run) and are marked as estimates.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off checks of the function group (lock, design, bench,
mutants), the reference-model and stream tests, the unit benches, the flow
through placement with the floorplan check, equivalence of the placed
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
