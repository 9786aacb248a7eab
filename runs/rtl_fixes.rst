Layout after the RTL fixes
==========================

The RTL faults that the bench and sign-off's reading of the RTL found
(part-select writes at a variable offset, a channel-switch beat with TLAST,
a wrapping free count in the input FIFO, assertions on an unknown reset,
array reads past their end) changed the lanes' parsers, the output buffer,
the dispatcher, the FIFO and the rewriter. ``make all`` at commit 8ea0d1e
rebuilt every stage from synthesis to GDS and views with the scripts
unchanged, on six threads.

=========================  ==============  ==============
figure                     first route     after fixes
=========================  ==============  ==============
cells (fill, taps aside)   128,854         127,754
cell area                  18,609 um2      18,553 um2
setup worst, global route  +22.7 ps        +22.7 ps
setup worst, routed        +31.8 ps        +27.0 ps
hold worst, routed         +7.0 ps         +8.0 ps
SLVT share of cells        2.4%            2.7%
router violations          0               0
=========================  ==============  ==============

From ``build/pnr/reports/final_figures.rpt``::

  setup_worst_slack_ps 27.0
  hold_worst_slack_ps 8.0
  max_slew_violations 0
  cells 127754

The ECO stage found nothing to repair. The whole sign-off run on this
layout is recorded in ``signoff_first.rst``.
