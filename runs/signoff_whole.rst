Whole sign-off runs
===================

The first whole ``signoff run`` on one routed layout, in ``func`` and
``shift`` at SS, TT and FF, and what it asked for.

Layout
------

``make all`` at commit af587f1 (the outline frozen, the M8 and M9 straps
widened to 1.96 um) rebuilt every stage from synthesis to GDS and views on
six threads in about eight minutes. The outline froze at the width that the
synthesized area gives, and the rebuilt placed DEF, final DEF and GDS were
byte for byte those of the build before the freeze.

=========================  ==============  ==============
figure                     rtl_fixes       frozen outline
=========================  ==============  ==============
cells (fill, taps aside)   127,754         127,471
cell area                  18,553 um2      18,537 um2
setup worst, global route  +22.7 ps        +45.2 ps
setup worst, routed        +27.0 ps        +56.3 ps
hold worst, routed         +8.0 ps         +5.7 ps
global route overflow      0               1 (M2)
router violations          0               0
SLVT share of cells        2.7%            3.2%
=========================  ==============  ==============

The router left 15 markers uncounted (DRT-9916): the ends of the VDD M8
straps at the notch stand 0.888 um from the notch obstruction, where wide
metal wants 1 um. The obstruction is a keep-out, not metal, and sign-off's
routing and drc checks found nothing there.

First whole run
---------------

``signoff run signoff/willamette_etx.toml -j 8 --record`` on the layout of
commit af587f1 with the tree of commit c9be3d6, 13:01 to 14:33 (an earlier
start at ``-j 3`` was stopped after 35 minutes, since its DRC windows ran
three at a time). Verdict::

  SIGNOFF FAIL willamette_etx (not signed off): 24 passed; failed: gatesim,
  rtl, ir; open: mutants; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

The main figures, from the run's report::

  setup_slack_ns 0.069108   hold_slack_ns 0.006341   clock_skew_ns 0.0234
  port_skew_ns 0.00733      clock_slew_ps 38.9       clock_latency_ns 0.289
  power_mw 54.41 (TT)       ir_drop VDD 2.226 %, VSS 1.701 % (at most 2.4)
  drc_violations 0          drc_stock_markers 114245 (120 of 600 windows)
  router_violations 0       wire_length_um 682,118
  die_area_um2 56,566       cell_area_um2 18,537      utilisation_pct 46.2
  synth_cells 115,268       bench_lane_bin_rate 0.9549

Worst slack by mode and corner (ns):

=====  ==========  ==========  ==========  ==========  ==========  ==========
mode   setup SS    hold SS     setup TT    hold TT     setup FF    hold FF
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   0.069       0.0093      0.328       0.0073      0.399       0.0063
shift  0.288       0.0093      0.611       0.0073      0.789       0.0063
=====  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path at SS runs from lane 0's context register file
(``rdata_out[1]``) to the coder's range register; the worst hold paths are
scan shifts between counter flops (``SI`` pins).

What failed, and what was done:

* **gatesim** failed all 24 gate-level runs at 1.875 ns: from a random or
  all-ones start ``m_axis_tvalid`` was 1 before the reset had acted, and
  the bench judged that beat. The bench now judges no output beat before
  the first core reset has acted (commit 49c2192), and
  ``signoff run --only bench,gatesim`` then passed 24 of 24.
* **ir** passed on both rails (VDD 2.23%, VSS 1.70%, both at lane 0's
  context macro in the northwest corner), and failed only because the
  pending row for the VDD miss was still listed. The row is gone (commit
  127686a).
* **rtl** failed two items: 685 of 23,091 registers' next states and 10
  SRAM inputs, all in the input FIFO and the FIFO SRAM. 132 flip-flops of
  the FIFO had no partner in the RTL: synthesis named the unpacked
  descriptor arrays ``desc_words[lane][slot][bit]`` and the reading of the
  RTL ``desc_words[lane][N]``, and everything whose next state depends on
  them read as different. The arrays are packed since commit 42ee5cc, and
  synthesis now names them ``desc_words[N]``. The project's own
  equivalence proof of the RTL against the placed netlist, and all 24
  gate-level runs, had passed on the layout before the change.
* **mutants** stays open at 25 of 30 (bar 26); control logic passes at
  16 of 20 (bar 14). The survivors are listed in ``signoff/pending``.

The DRC window files also hold markers of rules outside the stock list
(GCUT.AUX.1, M4.S.2, M4.W.5, M2.A.1, V1.M2.EN.2, M5.W.5 and three more,
575 in all). The check counted none of them: it counts only markers that
touch a window and lie outside the SRAM pins. Where they lie was not
examined further, and the check ran on 120 of the die's 600 windows.

The run wrote ``runs/signoff.csv`` (``--record``).

Second whole run
----------------

``make all`` at commit 42ee5cc (descriptor arrays packed) rebuilt the layout
from synthesis; the netlist kept its 115,276 cells, and the layout came out
at +21.5 ps setup and +6.7 ps hold by the flow's timing, with no global
route overflow and no router violation (row fifo_packed in the run table).
``signoff run signoff/willamette_etx.toml -j 8 --record`` ran on it from
14:45 to 16:17, beside a CI run in a clean clone and the project's own
checks. Verdict::

  SIGNOFF FAIL willamette_etx (not signed off): 26 passed; failed: rtl;
  open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults,
  record

Main figures::

  setup_slack_ns 0.036546   hold_slack_ns 0.008629   clock_skew_ns 0.0198
  port_skew_ns 0.00700      clock_slew_ps 36.2       clock_latency_ns 0.277
  power_mw 54.39 (TT)       ir_drop VDD 2.233 %, VSS 1.702 % (at most 2.4)
  drc_violations 0          drc_stock_markers 114391 (120 of 600 windows)
  router_violations 0       wire_length_um 682,546
  die_area_um2 56,566       cell_area_um2 18,542      utilisation_pct 46.2
  synth_cells 115,268       bench_lane_bin_rate 0.9549
  lines 97.8 %, branches 96.0 %   mutants 25 of 30, control 16 of 20

=====  ==========  ==========  ==========  ==========  ==========  ==========
mode   setup SS    hold SS     setup TT    hold TT     setup FF    hold FF
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   0.037       0.0194      0.336       0.0138      0.411       0.0086
shift  0.341       0.0194      0.646       0.0138      0.812       0.0086
=====  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path at SS now runs inside lane 0's parser, from the bit
reader's word register to the slice-data parser's hold register.

gatesim passed 24 of 24 and ir passed on both rails. The rtl check now
paired every flip-flop of the final netlist, and its macros item passed;
it failed only on 528 registers of the input FIFO's write queue
(``queue_data`` and ``queue_lane``, eight entries behind a 4-bit tail).
From a state whose tail lies past the queue's end the RTL writes nothing,
while the synthesized netlist wrote the entry that the low bits of the
tail name. That state is not reachable from reset, so the bench and the
gate-level runs could not see it. Commit a5cd347 decodes the writes entry
by entry, as the descriptor arrays already were. 169 points stay
undecided and rest on the check's random runs, as in the first run.

The project's own checks ran on the same layout (``make checks``): the
four-state reset check on the RTL and the synthesized netlist, the scan
shift through all 8 chains (6,676 shift cycles), SLVT 3.0% of cells,
power with bench activity (idle 6.7% and one lane 70.5% of full load,
SRAMs by estimate), and the clock report (``clk``: 23,144 sinks, insertion
246.6 to 330.7 ps, mean 299.6 ps; ``reg_clk``: 65 sinks, 79.2 to 93.5 ps).
All passed.

Third whole run
---------------

``make all`` at commit a5cd347 (write queue decoded entry by entry, RTL
freeze) rebuilt the layout from synthesis: 115,329 cells, +20.9 ps setup
and +8.8 ps hold by the flow's timing, one global-route overflow edge on
M2 and no router violation. ``signoff run signoff/willamette_etx.toml -j 8
--record`` ran on it from 16:32 to 17:52, beside a CI run in a clean clone
and the project's own checks. Verdict::

  SIGNOFF OPEN willamette_etx (not signed off): 27 passed; open: mutants;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures::

  setup_slack_ns 0.030062   hold_slack_ns 0.008286   clock_skew_ns 0.0198
  port_skew_ns 0.00703      clock_slew_ps 37.9       clock_latency_ns 0.294
  power_mw 54.80 (TT)       ir_drop VDD 2.193 %, VSS 1.702 % (at most 2.4)
  drc_violations 0          drc_stock_markers 113917 (120 of 600 windows)
  router_violations 0       wire_length_um 702,461
  die_area_um2 56,566       cell_area_um2 18,605      utilisation_pct 46.3
  synth_cells 115,321       bench_lane_bin_rate 0.9549
  lines 97.8 %, branches 96.0 %   mutants 25 of 30, control 16 of 20

=====  ==========  ==========  ==========  ==========  ==========  ==========
mode   setup SS    hold SS     setup TT    hold TT     setup FF    hold FF
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   0.030       0.0185      0.340       0.0144      0.417       0.0083
shift  0.257       0.0185      0.584       0.0144      0.763       0.0083
=====  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path at SS runs inside lane 1's parser, from the bit
reader to the slice-data parser; the worst hold path (FF) is a scan shift
into the input FIFO's descriptor flops.

The rtl check passed all seven items: every register, output, clock,
reset and SRAM input of the final netlist agrees with the RTL, 188 of
70,795 compare points by 20,000 random cycles rather than by proof (the
coder's context initialization registers among them). The only open item
is mutants at 25 of 30, listed in ``signoff/pending``. The run rewrote
``runs/signoff.csv``.

The project's own checks on the same layout (``make checks``) all passed:
reset (RTL and synthesized netlist), scan shift through 8 chains, SLVT
2.7% of cells, power (idle 6.5% and one lane 70.6% of full load, SRAMs by
estimate) and the clock report (``clk``: 23,144 sinks, insertion 263.0 to
350.1 ps, mean 315.8 ps; ``reg_clk``: 65 sinks, 91.2 to 115.4 ps).
``make check-floorplan``: starting utilization 53.0%, placed 58.3%.
