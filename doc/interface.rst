========================
willamette-etx interface
========================

The block meets the SoC at two AXI4-Stream links on ``clk``, one from the
stream DMA and one to the storage DMA, and at a request and acknowledge
register port on ``reg_clk``. This document gives what is seen at those ports,
fully enough to verify the block, a DMA or a register master against it. The
content of the output NAL units is given in "willamette-etx specification",
section "What the output contains".


Ports
=====

``LANES`` is the top-level parameter. It is 2 in the block as built, chosen
from the first synthesis (run record "Lane count from the first synthesis"),
and the RTL also builds with 3 or 4. Release 1.4, the three-lane
derivative, is built with 3, so its ``s_axis_lane_ready`` is
``s_axis_lane_ready[2:0]``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 10 10 17 34

   * - Port
     - Dir
     - Width
     - Clock
     - Pin side
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.25 ns (10 ns in shift)
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - core reset, active low, asynchronous at the pin
   * - ``reg_clk``
     - in
     - 1
     -
     - southwest
     - register clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - southwest
     - register port reset, active low, asynchronous at the pin
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - beat accepted, registered
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - west
     - packet bytes, byte 0 in [7:0]
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``clk``
     - west
     - valid bytes
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a packet
   * - ``s_axis_tid``
     - in
     - 6
     - ``clk``
     - west
     - camera channel
   * - ``s_axis_tdest``
     - in
     - 2
     - ``clk``
     - west
     - lane, 0 to ``LANES`` - 1 (values 2 and 3 are bad lanes with two
       lanes, and 3 with three)
   * - ``s_axis_lane_ready``
     - out
     - ``LANES``
     - ``clk``
     - west
     - lane credit, registered
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - south
     - beat valid, registered
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - south
     - beat accepted
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - south
     - packet bytes, byte 0 in [7:0]
   * - ``m_axis_tkeep``
     - out
     - 8
     - ``clk``
     - south
     - valid bytes
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - south
     - last beat of a packet
   * - ``m_axis_tid``
     - out
     - 6
     - ``clk``
     - south
     - camera channel
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - southwest
     - access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - southwest
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - southwest
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - southwest
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - southwest
     - access done, registered
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - southwest
     - read data, registered, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - 1 in shift mode, 0 in func mode
   * - ``scan_in``
     - in
     - 8
     -
     - west
     - chain inputs, chain 0 on ``reg_clk``, chains 1 to 7 on ``clk``
   * - ``scan_out``
     - out
     - 8
     -
     - west
     - chain outputs, chain 0 on ``reg_clk``, chains 1 to 7 on ``clk``

Each stream port is registered at the boundary, and no input reaches an
output through logic alone. The port budgets are in "willamette-etx
specification", section "Port budgets". In func mode ``scan_in`` is ignored
and ``scan_out`` has no function. The RTL ties ``scan_out`` low, and the
layout's scan stitch connects each bit to the last flop of its chain
("willamette-etx specification", section "Scan").

``s_axis_tready``, ``s_axis_lane_ready`` and ``m_axis_tvalid`` are 0 while
the core is in reset, and ``reg_ack`` is 0 while the register port is in
reset. The other outputs carry meaning only while ``m_axis_tvalid`` or
``reg_ack`` is high.


Input link
==========

Packets
-------

One packet, ended by TLAST, carries one NAL unit in byte-stream form. It holds
zero or more 0x00 bytes, then the start code 00 00 01, then the NAL unit with
its emulation prevention bytes up to TLAST, and no trailing zero bytes.
``s_axis_tkeep`` is contiguous from byte 0, all ones except on the last
beat, and never 0. ``s_axis_tid`` gives the camera channel and
``s_axis_tdest`` the lane, which the DMA chooses.

A NAL unit other than a CABAC slice carries no zero byte after its
rbsp_stop_one_bit, as ITU-T H.264 requires. For one that does, its own output
packet and counts are free.

A packet whose bytes before the first 00 00 01 are not all zero, that has no
00 00 01, or that ends right after its 00 00 01 with no NAL unit byte, is
discarded and counted once in CNT_BAD_START_CODE. It gives no output, takes
no ticket and does not hold back later packets of its channel.

Lane credit
-----------

The DMA may send a beat to lane L only while the credit allows it. The rule
can be checked by a monitor per lane that keeps a count of beats, updated at
each rising edge of ``clk``:

1. If ``s_axis_lane_ready[L]`` is sampled 1 at this edge, the count is set
   to 0.
2. If a beat with ``s_axis_tdest`` = L is transferred at this edge
   (``s_axis_tvalid`` and ``s_axis_tready`` both 1), the count goes up by one.
3. The count must never exceed 16.

So a DMA that sees ``s_axis_lane_ready[1]`` high at edge 100 and low from edge
101 on may send at most 16 beats to lane 1 at edges 100 and later, the one at
edge 100 included, until it sees the credit high again. The block in turn
guarantees room for all beats sent within the rule, and it raises
``s_axis_lane_ready[L]`` only when it can keep that promise. After a core
reset all regions are empty, so a count carried across the reset is always
within the rule.

``s_axis_tready`` is 1 except during a core reset and except when a DMA has
broken the credit rule and a word for a full region holds up the FIFO's
write queue. It then stays 0, for beats to every lane, until that region
has room. A slow lane cannot hold the link while the DMA keeps the rule.

Interleaving and order
----------------------

Packets to different lanes may interleave beat by beat. Packets to one lane do
not, so a packet to lane L ends with its TLAST beat before the next packet to
lane L begins. A channel opens its next packet only after it has closed its
last one, so its packets never overlap and its NAL order is the order in
which it sends them. The output keeps that order.

The block takes a channel's order from its packets' first NAL unit bytes (the
byte after 00 00 01), in the order in which they are accepted. A DMA that
breaks the rule above and overlaps two packets of one channel on two lanes
therefore gets them out in the order of their first NAL unit bytes.

Link errors
-----------

A beat with ``s_axis_tdest`` of ``LANES`` or more is accepted, discarded and
counted in CNT_BAD_LANE, and sets ERROR_FLAGS.BAD_LANE. It opens and closes
no packet and uses no credit. With four lanes no such beat exists.

A beat whose ``s_axis_tid`` differs from the first beat of its packet is
discarded and counted in CNT_CHANNEL_SWITCH, and sets
ERROR_FLAGS.CHANNEL_SWITCH. The packet goes on under its first ``tid``. If
that beat carries TLAST, the packet still ends there, without the beat's
bytes. A packet so ended before its start code was complete is also counted
in CNT_BAD_START_CODE, so that one beat then counts in both.


Output link
===========

Each NAL unit leaves as one packet, 00 00 00 01 followed by the NAL unit with
emulation prevention restored. ``m_axis_tkeep`` is contiguous from byte 0 and
all ones except on the last beat, and ``m_axis_tid`` is the channel.
Packets of different channels may interleave beat by beat, and each channel's
packets leave in its input order. A dropped slice and a discarded input packet
give no output packet.

The block holds ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast`` and
``m_axis_tid`` stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` is
low. The one exception is a core reset, in which ``m_axis_tvalid`` falls at
once and a packet partly sent is cut without TLAST. The next beat after the
reset opens a new packet.


Register port
=============

Handshake
---------

An access is a four-phase handshake on ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Master
     - Block
   * - 1
     - raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
       valid
     -
   * - 2
     -
     - raises ``reg_ack``, with ``reg_rdata`` valid for a read
   * - 3
     - drops ``reg_req``
     -
   * - 4
     -
     - drops ``reg_ack``
   * - 5
     - may raise ``reg_req`` again once it sees ``reg_ack`` low
     -

``reg_write``, ``reg_addr`` and ``reg_wdata`` stay stable while ``reg_req``
is high, and ``reg_rdata`` stays stable while ``reg_ack`` is high. The number
of cycles between steps 1 and 2 is not fixed, since the access crosses into
``clk`` and back. For a write, ``reg_rdata`` is not specified, except for an
aborted access (see `Register access and resets`_).

Reads of unmapped addresses return 0, and writes to read-only or unmapped
addresses are ignored. The core registers are reset by the core reset only, and
BRIDGE_STATUS by the register reset only.

Register map
------------

The map below is that of release 1.2, of the 900 MHz grade (release 1.3)
and of the three-lane derivative (release 1.4), which have release 1.2's
function. Release 1.1 differs from it only in REVISION and CONTROL[1].

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 16 34

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x4554_5812 (release 1.2), 0x4554_5821 (release 1.3),
       0x4554_5831 (release 1.4)
     - [31:8] ID_NAME, 0x455458 ("ETX"), and [7:0] REVISION, 0x31 in
       release 1.4, 0x21 in release 1.3, 0x12 in release 1.2 and 0x11 in
       release 1.1
       ("willamette-etx specification", section "ID and revision")
   * - 0x0004
     - CONFIG
     - RO
     - 0x0100_4002 with two lanes, 0x0100_4003 with three
     - see below
   * - 0x0008
     - CONTROL
     - WO, reads 0
     - 0
     - see below
   * - 0x000C
     - STATUS
     - RO
     - 0x0000_0300
     - see below
   * - 0x0010
     - ERROR_FLAGS
     - RW1C
     - 0
     - see below
   * - 0x0020
     - FLAGGED_LO
     - RO
     - 0
     - bit c set when channel c (0 to 31) has had an out-of-scope parameter
       set since the core reset
   * - 0x0024
     - FLAGGED_HI
     - RO
     - 0
     - the same for channels 32 to 63
   * - 0x0040
     - CNT_BAD_LANE
     - RO
     - 0
     - beats discarded for ``s_axis_tdest`` of ``LANES`` or more
   * - 0x0044
     - CNT_CHANNEL_SWITCH
     - RO
     - 0
     - beats discarded for a ``tid`` change inside a packet
   * - 0x0048
     - CNT_BAD_START_CODE
     - RO
     - 0
     - packets discarded for their start code
   * - 0x004C
     - CNT_SLICE_DROPPED
     - RO
     - 0
     - B, SP and SI slices dropped under a patched PPS
   * - 0x0050
     - CNT_SLICE_DATA_ERROR
     - RO
     - 0
     - slices ended early for an invalid code or an early end of the NAL
       unit, slices whose header was cut short by a fault after
       pic_parameter_set_id, and slices dropped for a slice_type above 9 or a
       first_mb_in_slice beyond the picture ("willamette-etx specification",
       sections "Slice data errors" and "Slice header errors")
   * - 0x0054
     - CNT_PASS_THROUGH
     - RO
     - 0
     - slices copied unchanged because their PPS or SPS is not held, not
       patched or out of scope, or because their first header fields cannot
       be read
   * - 0x0100 + 0x20 L
     - LANE_BINS
     - RO
     - 0
     - bins coded by lane L, regular, bypass and terminate
   * - 0x0104 + 0x20 L
     - LANE_BUSY
     - RO
     - 0
     - busy cycles of lane L
   * - 0x0108 + 0x20 L
     - LANE_NALS
     - RO
     - 0
     - NAL units finished by lane L
   * - 0x010C + 0x20 L
     - LANE_MBS
     - RO
     - 0
     - macroblocks coded by lane L
   * - 0xFFFC
     - BRIDGE_STATUS
     - RW1C [0], RO [1]
     - 0, and [1] as the core's reset state
     - see below, answered by the bridge itself

The lane registers exist for L from 0 to ``LANES`` - 1. Their addresses for
higher L, and the unused offsets 0x10 to 0x1C within each lane's 0x20 block,
are unmapped.

CONFIG fields:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Value
   * - [3:0]
     - ``LANES``
   * - [7:4]
     - 0
   * - [15:8]
     - number of channels, 64
   * - [31:16]
     - largest picture width in macroblocks, 256

CONTROL fields. Writing 1 to a bit starts its clear, and writing 0 does
nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Bit
     - Name
     - Writing 1
   * - [0]
     - COUNTER_CLEAR
     - clears every error counter and lane counter
   * - [1]
     - ERROR_COUNTER_CLEAR
     - clears the six error counters, CNT_BAD_LANE to CNT_PASS_THROUGH, and
       no lane counter
   * - [31:2]
     -
     - must be written as 0. The block ignores them.

Release 1.1 ignores CONTROL[1]. On a part whose REVISION (ID[7:0]) reads
0x11, a write of 2 therefore does nothing, and the only clear is
COUNTER_CLEAR, which also clears the lane counters. Software reads REVISION
before it uses ERROR_COUNTER_CLEAR.

The 900 MHz grade (release 1.3) is a new set of base layers with release
1.2's function, so it reads 0x21 and has ERROR_COUNTER_CLEAR. The high
nibble of REVISION tells the parts apart: 1 for the 800 MHz parts (0x11,
0x12 and later metal revisions 0x13 and up) and 2 for the 900 MHz grade
(0x21, and 0x22 and up for its metal revisions). ERROR_COUNTER_CLEAR is
present on every part whose REVISION is 0x12 or more. The driver is the
same for both grades, and only the core clock that the SoC gives the block
differs.

The three-lane derivative (release 1.4) has release 1.2's function with
three lanes on new base layers, so REVISION starts the next
high nibble at 0x31 and its metal revisions would count 0x32 and up.
CONFIG[3:0] reads 3. Software tells the parts apart by CONFIG's lane
count and REVISION's high nibble, which is 1 for the 800 MHz two-lane
parts, 2 for the 900 MHz grade and 3 for the 800 MHz three-lane part:

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 26 26

   * - Release
     - ``clk``
     - Lanes
     - CONFIG
     - ID
   * - 1.1
     - 800 MHz
     - 2
     - 0x0100_4002
     - 0x4554_5811
   * - 1.2
     - 800 MHz
     - 2
     - 0x0100_4002
     - 0x4554_5812
   * - 1.3
     - 900 MHz
     - 2
     - 0x0100_4002
     - 0x4554_5821
   * - 1.4
     - 800 MHz
     - 3
     - 0x0100_4003
     - 0x4554_5831

A driver that takes the lane count from CONFIG[3:0] serves all four. On
release 1.4 it finds lane 2's counters at 0x0140 to 0x014C, lane 2's busy
bit in STATUS[2] and lane 2's credit in ``s_axis_lane_ready[2]``, and a
beat with ``s_axis_tdest`` of 3 is counted in CNT_BAD_LANE. The credit
rule of `Lane credit`_ holds for each of the three lanes unchanged, with
16 beats per lane.

A driver written for release 1.1 may have written ones to CONTROL[31:1]
without effect. On release 1.2 such a write clears the error counters
whenever bit 1 is set. For example, 0xFFFF_FFFE does nothing on release 1.1
but clears the six error counters on release 1.2, while 0xFFFF_FFFC does
nothing on either.

STATUS fields:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Value
   * - [``LANES`` - 1:0]
     - bit L set while lane L holds a NAL unit, from its first FIFO word until
       the rewriter has read the last word of its output
   * - [8]
     - input FIFO empty
   * - [9]
     - output idle, with no NAL unit pending or being sent
   * - other bits
     - 0

ERROR_FLAGS fields. Each flag is sticky. Writing 1 to a bit clears it, and
writing 0 leaves it alone.

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Bit
     - Name
     - Set by
   * - [0]
     - BAD_LANE
     - a beat with ``s_axis_tdest`` of ``LANES`` or more
   * - [1]
     - CHANNEL_SWITCH
     - a ``tid`` change inside a packet
   * - [2]
     - BAD_START_CODE
     - a packet discarded for its start code
   * - [3]
     - SLICE_DROPPED
     - a B, SP or SI slice dropped under a patched PPS
   * - [4]
     - SLICE_DATA_ERROR
     - a slice ended early or cut short in its header, or dropped for a
       damaged first header field
   * - [5]
     - OUT_OF_SCOPE
     - an out-of-scope SPS, or an out-of-scope PPS with an id of 5 or less

BRIDGE_STATUS fields:

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Bit
     - Name
     - Meaning
   * - [0]
     - ABORTED
     - sticky, set when the bridge ended an access that a core reset
       interrupted, cleared by writing 1
   * - [1]
     - CORE_IN_RESET
     - the core's reset flag as the bridge sees it through its synchronizer.
       The core raises the flag with its reset and keeps it up until the
       bridge has echoed it back, so even a 4-cycle core reset reads as 1 for
       a few ``reg_clk`` cycles. After a core reset that fell within a
       register reset it reads as 1 for a few ``reg_clk`` cycles after the
       register port leaves reset. Accesses to core registers wait while it
       is 1.

The bridge answers BRIDGE_STATUS itself in ``reg_clk``, also while the core is
in reset.


Counters
========

All counters are 32 bits wide and wrap. The error counters count the events
listed in the register map, one per beat, packet or slice as named there. The
lane counters are defined here.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Counts
   * - LANE_BINS
     - bins that lane L codes, regular, bypass and terminate
   * - LANE_BUSY
     - cycles in which lane L's coder has a slice open, from the first
       cycle of context initialization to the cycle that writes the slice's
       last byte
   * - LANE_NALS
     - NAL units that lane L finishes, dropped slices included. A packet
       discarded for its start code is not counted.
   * - LANE_MBS
     - macroblocks that lane L codes, skipped ones included. A macroblock
       counts when its mb_type, or its mb_skip_flag of 1, is coded, so one
       cut short by a slice data error counts if its mb_type was coded.

Writing 1 to CONTROL.COUNTER_CLEAR clears all error counters and lane
counters. Writing 1 to CONTROL.ERROR_COUNTER_CLEAR clears only the six error
counters, so a performance monitor can keep LANE_BINS and LANE_BUSY running
while the error handler clears its counts. Neither bit clears a flag. The
clear takes two ``clk`` cycles for COUNTER_CLEAR and one for
ERROR_COUNTER_CLEAR, and it ends before the write's ``reg_ack`` rises. A read
that starts after the write's ``reg_ack`` has risen therefore returns the
cleared value plus whatever was counted since. The core reset also clears all
counters, and the register reset clears none.

The testbench's figure ``lane_bin_rate`` is the lowest over the lanes of
LANE_BINS divided by LANE_BUSY, printed as ``FIGURE lane_bin_rate`` in the
``workload`` run.


Where requests meet
===================

Input FIFO between link and lanes
---------------------------------

The input FIFO is one single-port macro shared by the dispatcher's writes and
the lanes' reads. Words from the dispatcher wait in a short write queue. When
the queue and a lane's read both want the port, they take turns, and the queue
goes first whenever it holds two words or more. Reads are granted round robin
among the lanes that have one pending. A lane reads a word only after the
cycle in which it was written, so a word is not written and read at once.
Since the queue goes first once it holds two words, it does not fill while
the DMA keeps the credit, and ``s_axis_tready`` stays high. A lane's read can
wait while the link writes in every cycle, which ends when the DMA pauses or
the credited regions fill.

Parameter memory between lanes
------------------------------

The parameter memory serves one ticket turn at a time. A lane qualifies for a
turn when all earlier NAL units of its channel have had their headers parsed
and no other turn is open. When several lanes qualify in one cycle, the rewriter
grants them round robin. Their order is free as far as the output goes,
because only one NAL unit of a channel can qualify, so the lanes belong to
different channels and each touches only its channel's word. A turn's read
and its one write belong to that lane alone, so no other access comes between
them.

Counters and flags
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - a counter read and an increment of that counter
     - the read returns the value at one ``clk`` edge, old or new, and the
       order is free
   * - a clear by either CONTROL bit and an increment of a counter that it
       clears
     - the clear wins, and that increment is lost
   * - a clear by either CONTROL bit and an event that sets a flag
     - the flag is set, also when the event's increment is lost to the clear
   * - a clear by ERROR_COUNTER_CLEAR and an increment of a lane counter
     - the lane counter counts it, since the clear does not touch it
   * - a write of 3 to CONTROL
     - the same outcome as a write of 1 on both revisions, every counter
       cleared and no flag. On release 1.2 the error counters are held at 0
       for three ``clk`` cycles, the one of ERROR_COUNTER_CLEAR followed by
       the two of COUNTER_CLEAR, and an error counter increment in any of
       them is lost.
   * - a counter read or an ERROR_FLAGS write and a clear by either CONTROL
       bit
     - cannot meet, since the port carries one access at a time and a clear
       ends before the write's ``reg_ack`` rises
   * - access that starts in the first ``reg_clk`` cycle after a CONTROL
       write's ``reg_ack`` falls
     - runs normally. A counter read returns the cleared value plus whatever
       was counted since, and another CONTROL write clears again.
   * - a read of LANE_BINS and of LANE_BUSY
     - two accesses, not taken at one edge, so a pair read for a ratio should
       be taken while the lane is idle
   * - a read of ERROR_FLAGS, FLAGGED_LO or FLAGGED_HI and an event that
       sets one of its bits
     - the read returns the value at one ``clk`` edge, old or new, and the
       order is free
   * - events of several lanes, or of a lane and the link, in one cycle
     - every one is counted and sets its flag, and each lane's
       out-of-scope event flags its own channel
   * - a write of 1 to an ERROR_FLAGS bit and the event that sets it
     - the set wins, so no event is lost
   * - a write of 1 to BRIDGE_STATUS.ABORTED and an abort
     - cannot meet, since an abort ends another access

Output link between lanes
-------------------------

Among the lanes whose current NAL unit may be sent, because all earlier NAL
units of its channel have been sent, the rewriter takes one beat at a time,
round robin. Two lanes cannot both hold a sendable NAL unit of the same
channel. The interleave across channels is free, so a receiver or a checker
must compare per channel. Within a channel the order is the input order, and
no two packets of a channel interleave.

Register access and resets
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - access to a core register while the core is in reset
     - the bridge does not acknowledge it while CORE_IN_RESET is 1, and it
       runs normally once the core is out of reset
   * - access to BRIDGE_STATUS while the core is in reset
     - answered at once by the bridge
   * - core reset while the core is working on an access
     - if the core's answer had already reached the bridge, the access ends
       normally. Otherwise the bridge waits until the core is out of reset,
       then raises ``reg_ack`` with ``reg_rdata`` = 0xFFFF_FFFF and sets
       BRIDGE_STATUS.ABORTED. Which of the two happens when the reset and the
       answer reach the bridge together is free. The register block does not
       execute an aborted access after the reset. If it had executed a write
       before the reset, the reset has cleared what it changed, so an aborted
       write leaves no effect.
   * - core reset during a CONTROL write
     - the access ends as in the row above. The reset clears every counter
       and flag, so the outcome is the same whether or not the core had
       executed the write. An aborted write is not executed later, so events
       counted after the reset are kept.
   * - any access while the register port is in reset
     - ``reg_ack`` stays 0 and the bridge returns to idle. A read in flight is
       lost, and a write in flight may or may not take effect. The register
       reset itself changes no core register, counter or flag.
   * - register reset during a CONTROL write
     - the clear may or may not take place, as for any write in flight. A
       write of 2 leaves the lane counters and the flags unchanged either
       way. Software that needs the clear writes CONTROL again once the port
       is out of reset, which loses only the counts made in between. A
       master that holds ``reg_req`` through the reset has its write run
       again, so the clear then takes place, possibly twice.
   * - access that starts in the first ``reg_clk`` cycle after ``reg_rst_n``
       rises
     - ``reg_ack`` stays 0 for the two edges that the reset synchronizer
       takes. A request that is high when the bridge leaves reset is served as
       a new access, once the bridge sees the core's acknowledge low. A
       master that held ``reg_req`` through the reset therefore has its access
       run again.
   * - access that starts in the first cycle after ``rst_n`` rises
     - the bridge sees the core out of reset a few ``reg_clk`` cycles later,
       and the access waits until then and runs normally. The register block
       answers only a request that it has first seen low, so no access is
       answered twice.
   * - beat offered in the first cycle after the core reset ends
     - ``s_axis_tready`` may already be 1, and the beat is then taken as the
       first beat of a new packet
