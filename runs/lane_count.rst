Lane count from the first synthesis
===================================

The plan sizes the block by ``LANES``: 2 to 4 lanes are accepted, and the
count is the one whose synthesized size lies nearest 50,000 instances. The
first RTL that elaborated was synthesized at each lane count with
``make lane-counts`` (the flow's synthesis script, slow corner, 1250 ps
clock, registers kept), and the cells of each netlist were counted by their
paths. A cell under ``gen_lane[i]`` belongs to lane i, every other cell is
shared.

.. include:: lane_count_table.rst

Two lanes lie nearest the estimate, so ``LANES = 2`` is the block's lane
count from here on, and the bench cases are made for two lanes.

No lane count comes near 50,000, though. One lane is about 42,800 cells,
and two lanes already pass the specification's ceiling of 100,000 cells
by about a tenth. The largest part of a lane is the coefficient store
(``u_coef_store``), about 15,300 cells and 4,400 flops, since it keeps 256
coefficient positions of 16 bits in flops. The lane's element decode
(about 6,200 cells), the neighbor unit (3,500) and the coder (3,500)
follow. The shared part is mostly the input FIFO's control and the
rewriter, about 12,000 cells together at three lanes.

Not counted here: what layout adds, that is the scan flops' larger cells,
port and repair buffers and taps (about 9,000 cells at three lanes).
