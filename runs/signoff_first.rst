First sign-off runs
===================

The routed layout was judged by the sign-off command in three pieces,
because a whole run at this size takes longer than one layout iteration.
None of them is a whole run on one layout, so none gives a verdict for the
block.

==========================  ==================================  ============================================
run                         layout                              checks
==========================  ==================================  ============================================
back end                    route of the 09:08 placement        slack, electrical, clocks, placement, routing
layout and logic            route of the 09:57 placement        macros, grid, antenna, power, ir, lvs,
                                                                crossings, structure (drc cut off)
whole run                   route of commit 8ea0d1e             every check, started at 11:16
==========================  ==================================  ============================================

Back end
--------

All five checks passed on the second layout (the first failed clock slew at
the typical corner, 92.8 ps against 60, which the SRAM clock buffer run
mended)::

  setup_slack_ns 0.038   hold_slack_ns 0.0073   clock_skew_ns 0.020
  clock_slew_ps 38.2     port_skew_ns 0.0069    router_violations 0
  die_area_um2 56,729    macro_area_um2 6,940   wire_length_um 683,016

Layout and logic
----------------

grid, macros, lvs and power passed. The crossing and structure checks
failed only for want of entries: the register-port crossings had no
``[[crossing]]`` scheme and 28 register-port input bits that no register
reads had no ``[[allow]]`` row. Both were added to the configuration, and
both checks pass in the whole run. The DRC check was cut off to free memory
for CI. Power at the typical corner, with the flat SRAM figures, was::

  Total power      : 5.45e-02 W

IR drop failed on VDD::

  drop/VDD: 2.4811 % (at most 2.4), 17.4 mV at gen_lane[0].u_lane.u_coder.u_ctx_ram.u_macro (7.204, 177.312)
  VSS: Percentage drop : 1.79 %

The worst point is lane 0's context macro in the northwest corner of the
west arm. ``flow/pdn.tcl`` put 18 bumps in 6 columns and 4 rows from
(20.27, 22.33) um, and the checkerboard gives the corner bump at (20, 172)
to VSS, so the nearest VDD bumps stand 50 um away at (70, 172) and
(20, 122). VSS, whose corner bump sits on top of the spot, drops 1.79%.
Two changes are open: start the checkerboard with VDD in that corner (VSS
then needs a check of its own worst point), or widen the M8 and M9 straps,
which carry the current sideways from the bumps. Neither was tried yet, and
the miss stands in ``signoff/pending``.

Whole run
---------

Started on the layout of commit 8ea0d1e with ``-j 3``. The checks that had
finished when this record was written all passed: lock, size, design,
structure, placement, crossings, equiv and lvs. The rest (bench, coverage,
mutants, gatesim, rtl, routing, power, ir, drc, and the timing group) had
not finished when the machine stopped, which ended the run, so their
results on this layout are not known. The whole runs that finished are in
``signoff_whole.rst``.
