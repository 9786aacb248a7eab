ECO stage on the routed layout
==============================

``flow/eco.tcl`` times the routed database on its extracted wires and
repairs only what is left: negative setup or hold slack, or a slew,
capacitance or fanout violation. Every cell that stands is locked before
the repair, so that only new and resized cells are legalized, and the
touched nets are routed again incrementally. On every routed layout so far
it found nothing and passed the database on unchanged::

  ECO: setup 31.8 ps, hold 7.0 ps, 0 limit violations

To see the repair path work at all, a scratch copy of the script ran on
the routed database of the SRAM clock buffer run with the condition forced
and the hold margin raised from 5 to 12 ps.

=============================  ===========  ===========
figure                         routed       after ECO
=============================  ===========  ===========
setup worst slack (SS)         +29.4 ps     +29.4 ps
hold worst slack (SS, FF)      +6.2 ps      +13.2 ps
hold buffers added             ..           2,566
resized cells                  ..           18
detailed route violations      0            0
run time                       ..           42 s
=============================  ===========  ===========

The router cleared the patched nets in four passes (63, 6, 1 and 0
violations). Lifting hold by 7 ps
everywhere costs about 2,600 buffers, so the stage keeps its margin of
5 ps and acts only on a real miss.

Not checked: a setup repair on routed wires, since no routed layout has
missed setup yet, and the frozen-design comparison that a functional ECO
needs.
