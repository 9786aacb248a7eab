============================
willamette-etx specification
============================

willamette-etx rewrites H.264 camera streams from CAVLC to CABAC so that the
recorder's archive shrinks while the decoded pictures stay the same.
NAL units from up to 64 cameras arrive as byte-stream packets on one 64-bit
AXI4-Stream link, each packet is transcoded in one of ``LANES`` parallel lanes,
and the rewritten NAL units leave on a second link in each camera's order.
A register port on its own clock gives control, status and counters.

The block is one flat ASAP7 level signed off at 800 MHz at SS (0.63 V, 100 C),
with TT and FF as the other corners. ``LANES`` is 3 in the plan, and 2 or 4 are
accepted. It is set once, after the first synthesis, to the value whose
instance count lies nearest 50,000. The lane count also sets the macro count
(three per lane and two shared, so 11 with three lanes) and the throughput.

::

    s_axis ──> dispatcher ──> input FIFO (one region per lane)
                                   │
              ┌────────────────────┼────────────────────┐
              v                    v                    v
           lane 0               lane 1               lane 2
      parser ─> neighbor unit ─> binarizer ─> arithmetic coder ─> output buffer
              │                    │                    │
              └──────────────> rewriter <───────────────┘ ──> m_axis
                          (parameter memory, tickets)

ITU-T H.264 (Advanced video coding for generic audiovisual services) rules
the bitstream. The three reference papers describe CAVLC from the encoder
side, and where they differ from the standard we follow the standard (see
`CAVLC parsing`_).


Scope and error policy
======================

We transcode progressive 8-bit 4:2:0 streams of the High profiles with I and P
slices, the 8x8 transform, I_PCM, several reference frames, reference list
modification and weighted prediction tables. The decision is taken per
parameter set, not per channel, because a decoder binds each slice to its
PPS. Each channel holds its latest SPS and the PPS ids 0 to 5.

An SPS is in scope when all of these hold:

* profile_idc is 100, 110, 122 or 244, so the SPS carries chroma_format_idc
  and the bit depths and the profile allows CABAC,
* chroma_format_idc is 1 and both bit depths are 8,
* qpprime_y_zero_transform_bypass_flag is 0,
* frame_mbs_only_flag is 1,
* pic_width_in_mbs_minus1 is at most 255, so a row fits the 256 words of the
  line SRAM.

A PPS is in scope when entropy_coding_mode_flag is 0, num_slice_groups_minus1
is 0, pic_parameter_set_id is at most 5, and the channel holds an in-scope SPS
whose id is the PPS's seq_parameter_set_id.

An SPS always leaves unchanged and is stored with an in-scope bit. An
in-scope PPS leaves with entropy_coding_mode_flag set to 1, which is the only
bit that changes, and its slot is marked patched. Any other PPS leaves unchanged and,
if its id is at most 5, its slot is marked not patched. A slice follows its
PPS. It is transcoded only if that PPS is held and patched and the held SPS is
still in scope with the same id. The table lists the outcomes.

.. list-table::
   :header-rows: 1
   :widths: 38 26 18 18

   * - Input
     - Output
     - Counter
     - Error flag
   * - I or P slice under a held, patched PPS
     - transcoded to CABAC
     - lane counters
     - none
   * - B, SP or SI slice under a held, patched PPS
     - dropped, no packet
     - CNT_SLICE_DROPPED
     - SLICE_DROPPED
   * - any other slice (nal_unit_type 1 or 5)
     - copied unchanged
     - CNT_PASS_THROUGH
     - none
   * - slice whose data ends early or holds an invalid code
     - cut short and sent (see `Slice data errors`_)
     - CNT_SLICE_DATA_ERROR
     - SLICE_DATA_ERROR
   * - SPS out of scope
     - copied unchanged
     - none
     - OUT_OF_SCOPE, channel flagged
   * - PPS out of scope with an id of 5 or less
     - copied unchanged, slot not patched
     - none
     - OUT_OF_SCOPE, channel flagged
   * - PPS with an id above 5
     - copied unchanged
     - none
     - none
   * - any other NAL unit type
     - copied unchanged
     - none
     - none
   * - beat with ``s_axis_tdest`` of ``LANES`` or more
     - beat discarded
     - CNT_BAD_LANE
     - BAD_LANE
   * - beat whose ``s_axis_tid`` differs from its packet's first beat
     - beat discarded
     - CNT_CHANNEL_SWITCH
     - CHANNEL_SWITCH
   * - packet without a valid start code
     - packet discarded
     - CNT_BAD_START_CODE
     - BAD_START_CODE

Deciding per PPS keeps a mixed channel decodable. A channel that sends PPS 0
in scope and PPS 1 with slice groups gets CABAC slices under PPS 0 and CAVLC
slices under PPS 1, each matching the PPS that the decoder holds.

One gap remains. A channel that replaces its SPS by one that is out of scope,
or by one with another id, and does not resend its PPS, gets CAVLC slices
under a PPS that the decoder holds as CABAC. The encoders we target send SPS
and PPS together, and the test streams do the same.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - Unit
     - Module
     - Instances
     - Function
   * - dispatcher
     - ``etx_dispatcher``
     - 1
     - accepts the input link, routes each beat to the lane that
       ``s_axis_tdest`` names, strips start codes and emulation prevention,
       writes RBSP words into that lane's FIFO region, gives each packet its
       ticket and drives the lane credit
   * - input FIFO
     - ``etx_in_fifo``
     - 1
     - the 256x64 macro split into ``LANES`` circular regions of 256/``LANES``
       words, rounded down (85 with three lanes)
   * - CAVLC parser
     - ``etx_cavlc_parser``
     - per lane
     - parses the NAL header, SPS and PPS fields and the slice header, then
       slice_data at one syntax element or one coefficient level per cycle
   * - neighbor unit
     - ``etx_neighbor``
     - per lane
     - keeps the left macroblock in flops and the above row in the line SRAM,
       gives the parser nC and selects the neighbor-dependent context
       increments at parse time
   * - coefficient store
     - ``etx_coef_store``
     - per lane
     - holds at least 256 coefficient positions between parser and binarizer
   * - binarizer
     - ``etx_binarizer``
     - per lane
     - turns elements into bins with their ctxIdx and coding mode
   * - arithmetic coder
     - ``etx_arith_coder``
     - per lane
     - context states in the 64x64 register file, range and low update, bytes
       into the lane's 256x64 output buffer
   * - rewriter
     - ``etx_rewriter``
     - 1
     - keeps the parameter memory and the tickets, patches PPS and slice
       headers at the offsets that lanes report, restores emulation prevention,
       adds start codes and drives the output link
   * - register block
     - ``etx_regs``
     - 1
     - control, status and error registers on ``clk``, and the read path to the
       counters, which sit in the units that count
   * - register bridge
     - ``etx_reg_bridge``
     - 1
     - the register port on ``reg_clk`` and its handshake with the register
       block

A lane (``etx_lane``) holds the parser, neighbor unit, coefficient store,
binarizer and coder. SRAMs, clock gates and synchronizers sit behind the
wrappers ``etx_ram_256x128``, ``etx_ram_256x64``, ``etx_ram_64x256``,
``etx_regfile_64x64``, ``etx_clock_gate``, ``etx_sync`` and
``etx_reset_sync``.


Lane pipeline
=============

A lane takes one NAL unit at a time from its FIFO region and works through it
in these steps.

1. The bit reader keeps two prefetched FIFO words and shows the parser a 64-bit
   window.
2. The parser reads the NAL header and waits for its channel's ticket turn
   (see `Link and ordering`_). For an SPS or PPS it checks the scope and writes
   the fields into the channel's parameter word. For a slice it reads the
   parameter word, parses the slice header, copies the header bits into the
   output buffer, and reports to the rewriter the bit offset where
   cabac_init_idc goes (P slices, just before slice_qp_delta) and the offset
   where slice_data starts. Other NAL units are copied.
3. The parser decodes slice_data at one element per cycle, and one coefficient
   level per cycle in residual blocks, using nC from the neighbor unit.
   Coefficients go into the coefficient store and block headers into the
   element stream. The four interleaved 4x4 CAVLC blocks of an 8x8 transform
   block are merged into one 64-coefficient block (position 4i + k for
   coefficient i of 4x4 block k).
4. The neighbor unit works at the parser's macroblock and computes all
   neighbor-dependent context increments there (mb_skip_flag, mb_type, the CBP
   bins, intra_chroma_pred_mode, ref_idx, mvd, coded_block_flag,
   transform_size_8x8_flag, and mb_qp_delta from the previous macroblock in
   decoding order). The increments travel with the elements, so the binarizer
   needs no neighbor data.
5. The binarizer emits one bin per cycle with its ctxIdx and mode (regular,
   bypass or terminate), and end_of_slice_flag after each macroblock.
6. The coder codes one bin per cycle and writes bytes into the output buffer,
   from which the rewriter sends the NAL unit.

The parameter word of a channel is 256 bits. An SPS takes about 40 bits of
fields and each PPS about 32, so one SPS and six PPS use about 232 bits, and
the valid, in-scope and patched bits fit in the rest.

Neighbor unit
-------------

The neighbor unit keeps a 128-bit record per macroblock. It holds the
total_coeff of the bottom and right 4x4 blocks (luma and chroma), the
coded-block flags (luma DC, Cb DC and Cr DC included), the absolute MVD
components clipped to 127, reference-index flags, and the type bits (skip,
I_NxN, I_16x16, I_PCM, 8x8 transform, CBP, chroma prediction mode not zero).
The records hold the values as coded in the output, so a CBP bit that the
empty-block rule clears is clear in the record too.

While one macroblock is parsed, the unit reads the above record of the next.
This is how the above record reaches context selection at most 5 cycles after
the parser starts a macroblock. The line SRAM has one port, and each
macroblock needs one read and one write, so the front spends at least two
cycles on each macroblock, skipped ones included. A skipped macroblock codes
two bins, so this does not slow the binarizer. A read whose address matches a
write still in flight takes that write's record. This matters for pictures one
or two macroblocks wide, where the above macroblock was parsed only a cycle or
two earlier.

CAVLC parsing
-------------

The parser follows ITU-T H.264, clauses 7.3.5 and 9.2. Two points where the
reference papers read differently:

* suffixLength starts at 1 only when TotalCoeff is above 10 and TrailingOnes
  is below 3 (ITU-T H.264, clause 7.3.5.3.2), where "FPGA-Based Research on
  The Hardware Design of CAVLC Encoder", section 2, has an "or".
* After each level, suffixLength first goes from 0 to 1, and then grows by one
  when the level's magnitude exceeds 3 << (suffixLength - 1). A first level of
  magnitude 4 or more therefore takes suffixLength from 0 to 2. The threshold
  table in the same paper's section 2 gives 1.

nC is the rounded mean of the left and above counts when both are available,
as "A design of Context-Based Adaptive Variable Length Coder For H.264",
section III, also states, with the standard's special cases (I_PCM neighbors
count 16, skipped ones 0, chroma DC uses nC = -1).

Element stream and coefficient store
------------------------------------

The front hands the binarizer a stream of elements (mb_type, CBP, a block
header with its coefficient count, and so on) and writes the coefficients of
each residual block into the coefficient store. A block header with a nonzero
count takes the oldest closed block of the store. An empty block takes no
place in the store.

The store holds at least 256 coefficient positions, that is four 8x8 blocks or
sixteen 4x4 blocks in any mix. That size comes from the CBP rule for the 8x8
transform (see `What the output contains`_). The front must know the whole
luma residual of an 8x8-transform macroblock before it can send that
macroblock's CBP, and the luma residual is 4 x 64 = 256 positions.

Context loop
------------

This is the block's hardest path. The context states sit in the 64x64
register file, eight 7-bit states per word at word ctxIdx[8:3] and slot
ctxIdx[2:0], slot s at bits [8s+6:8s] as {valMPS, pStateIdx}. ctxIdx runs from
0 to 459 (frame coding only), and slice start initializes one word per cycle,
58 cycles in all.

In cycle t the binarizer has already presented bin t's word address, and the
macro reads it at edge t. After the macro's clock-to-output, the slot select,
the bypass multiplexer, the rangeTabLPS lookup, the range subtraction and the
renormalization shift must settle before edge t+1, where the new state is
written through the bit mask and range is registered. Two bins in a row on the
same ctxIdx take the new state from a register instead of the macro. A read of
another slot of the word being written is safe, because the mask leaves the
other bits alone. The low register, the outstanding-bit count and the byte
output run one and two stages later, outside the loop. The budget is in
`Timing budgets`_.


What the output contains
========================

These rules define the output bytes. The reference model implements them, and
the testbench compares the RTL with the model byte for byte.

Packets and copied NAL units
   Each NAL unit leaves as one packet that starts with 00 00 00 01. The
   rewriter restores emulation prevention by the rule of ITU-T H.264,
   clause 7.4.1, including the final 0x03 after an RBSP that ends in a zero
   byte. A legal NAL unit that is copied therefore leaves byte for byte as it
   came, apart from its start code.

PPS
   An in-scope PPS changes only entropy_coding_mode_flag, from 0 to 1. The
   flag has one bit, so nothing after it moves.

Slice header
   A transcoded slice keeps its header bit for bit, except that a P slice gets
   cabac_init_idc = 0 (the single bit 1) just before slice_qp_delta. Then come
   cabac_alignment_one_bit bits to the next byte, the CABAC slice_data, the
   flush of ITU-T H.264, clause 9.3.4.5 (its last bit is the
   rbsp_stop_one_bit), and zero bits to the next byte. We add no
   cabac_zero_words, since a decoder discards them.

Skipped macroblocks
   Each macroblock of an mb_skip_run becomes an mb_skip_flag of 1 followed by
   its end_of_slice_flag.

P_8x8ref0
   CAVLC's P_8x8ref0 (P mb_type 4) has no CABAC binarization. It becomes
   P_8x8 with ref_idx_l0 = 0 coded for each 8x8 partition when
   num_ref_idx_l0_active_minus1 is above 0, and with no ref_idx otherwise.

Empty 8x8 transform blocks
   CAVLC may set a CBP bit for an 8x8 block whose four 4x4 blocks all have
   TotalCoeff 0. CABAC cannot code that block, because a 4:2:0 luma 8x8 block
   has no coded_block_flag and its significance map needs at least one
   coefficient (ITU-T H.264, clause 7.3.5.3.3). We clear such CBP bits. If
   CodedBlockPatternLuma and CodedBlockPatternChroma are then both 0 and
   mb_qp_delta is not 0, CodedBlockPatternChroma is set to 1 and both chroma DC
   blocks are coded with coded_block_flag = 0, so that mb_qp_delta is still
   sent. In an inter macroblock whose luma CBP becomes 0,
   transform_size_8x8_flag is no longer sent and is inferred 0. Context
   selection for later macroblocks uses the CBP and transform_size_8x8_flag as
   coded. The decoded pictures do not change. The cleared blocks had no
   coefficients, the QP is kept, and since the 8x8 transform allows no
   partition below 8x8, the inner edges get the same deblocking strength
   either way.

I_PCM
   The mb_type bins end with the terminate bin 1. The engine is flushed,
   pcm_alignment_zero_bit bits pad to a byte, the 384 samples are copied, and
   the engine is initialized again with the contexts kept (ITU-T H.264,
   clause 9.3.1.2).

Everything else
   All other syntax elements keep their values and are binarized and given
   their contexts as ITU-T H.264, clause 9.3 specifies.

Slice data errors
-----------------

A slice data error is a code missing from its table, a value outside the
range that the standard allows for it, or a NAL unit that ends inside a
macroblock or before more_rbsp_data becomes false. The lane then ends the
slice at once. The elements already sent are coded, the macroblock in progress
is cut off there, end_of_slice_flag 1 follows, and the engine is flushed. The
packet is sent, CNT_SLICE_DATA_ERROR counts it, the ticket is released, and
the rest of the NAL unit is discarded up to its TLAST. Other lanes and channels
carry on, and the reference model produces the same bytes. The outcome for a
slice whose header itself is damaged is not specified, and the test streams
contain none.


Lane throughput
===============

Each lane codes at most one bin per cycle and must sustain 0.9 bins per busy
cycle on dense I slices. A lane is busy from the first cycle of context
initialization to the cycle that writes the slice's last byte. The coder does
not stall itself, since the context loop closes in one cycle even for two
bins on one context, so the rate depends on how well the front keeps the binarizer
fed.

On residual data the front is the faster side. A coefficient costs the parser
about one cycle, while CABAC spends about four bins on it (its significance
flag, last flag, at least one level bin and the bypass sign), plus one
significance bin per zero before the last coefficient. A dense 8x8 block with
48 nonzero coefficients takes about 60 parse cycles and well over 200 bins. The
binarizer waits only in three places:

* At slice start, for the 58 cycles of context initialization.
* At the CBP of an 8x8-transform macroblock, which waits for the luma residual.
  The store frees space block by block as the binarizer finishes the previous
  macroblock, and the front fills it behind, so when the binarizer reaches the
  held CBP only the positions of the last freed block remain to be parsed.
  That costs about 20 cycles per macroblock.
* In sparse stretches, where a block can take more parse cycles than bins (an
  8x8 block with one coefficient costs about 6 cycles for 4 bins). The store
  and the element FIFO let the front run on into such blocks while the
  binarizer still works on dense ones behind it, so only the average over a
  macroblock or more counts.

The element FIFO must take, without stalling the parser, the burst that
follows a held CBP (CBP, mb_qp_delta and four luma block headers). Its depth
is otherwise the lane front's choice.

As an estimate, a dense I macroblock gives about 1,000 bins and loses about 20
cycles to the CBP hold, and an 80-macroblock slice adds 58 cycles of
initialization, which gives about 0.98 bins per busy cycle. The measured
figure is ``lane_bin_rate`` from the ``workload`` run (the lowest lane's
LANE_BINS over LANE_BUSY), recorded in runs/ once that run exists. The output
link moves 64 bits a cycle against well under one bit per bin from each lane,
so it limits nothing unless the receiver holds ``m_axis_tready`` low.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - Instance
     - Macro
     - Use
     - Enabled only
   * - ``gen_lane[i].u_lane.u_neighbor.u_line_ram``
     - fakeram_256x128
     - one above-row record per macroblock column
     - while lane i transcodes a slice
   * - ``gen_lane[i].u_lane.u_coder.u_ctx_ram``
     - fakeregfile_64x64
     - context states
     - while lane i transcodes a slice
   * - ``gen_lane[i].u_lane.u_coder.u_out_ram``
     - fakeram_256x64
     - lane output buffer, header bits as parsed and then CABAC bytes
     - while lane i holds a NAL unit
   * - ``u_in_fifo.u_ram``
     - fakeram_256x64
     - input FIFO
     - while the link writes or a lane reads
   * - ``u_rewriter.u_param_ram``
     - fakeram7_64x256
     - one parameter word per channel
     - on a ticket turn's read or write

A lane holds a NAL unit from its first FIFO word until the rewriter has read
the last word of its output. No enable of a lane's three macros is high while
the lane holds no NAL unit, and an assertion checks this in all runs.

The wrappers have one port (``clk``, ``ce``, ``we``, ``addr``, ``wdata``,
``rdata``), with read data valid in the cycle after a read. The register file
wrapper has separate read and write ports and a write mask. Our macro models
replace the kit's, whose fakeregfile_64x64 has the wrong ports and whose
fakeram7_64x256 is an empty stub. They return X for bits read in the cycle
they are written and for any read with the enable low, and a write replaces
the word, so a missing bypass or a stray read shows in simulation.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Drives
   * - ``clk``
     - 1.25 ns in func, 10 ns in shift
     - 35 ps and 8 ps
     - everything but the bridge
   * - ``reg_clk``
     - 10 ns
     - 300 ps and 8 ps
     - the register bridge

The two clocks are asynchronous. The only data crossing is between the
register bridge and the register block, a four-phase request and acknowledge
through two-flop synchronizers, with address, write data and read data held
stable while they are sampled. The core's reset state also crosses to the
bridge. The crossing paths get ``set_max_delay 1.25`` with
``-ignore_clock_latency`` and a false hold path. 1.25 ns is shorter than the
two ``clk`` cycles that the request needs through its synchronizer, so the
bus has settled before the request that announces it.

``rst_n`` resets the core domain and ``reg_rst_n`` the register port. Each
passes a two-flop synchronizer (``etx_reset_sync``) and then acts as a
synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Assertion and release each take effect two edges after the pin changes. Clocks
run during reset, and all clock gates are held open while their domain is in
reset, so gated registers see the reset too.

The minimum reset pulse is 4 cycles of the domain's clock. A pulse that short
still gives the synchronized reset at least three clean edges, and two are
needed, one to open the clock gates (their enables are registered) and one for
the gated registers to take the reset. A 4-cycle core reset lasts only 5 ns,
half a ``reg_clk`` period, so a plain synchronizer into ``reg_clk`` could miss
it. The register block therefore holds its reset indication high until the
bridge has echoed it back, and the bridge sees a core reset however short it is.

What a reset of one domain alone does at the ports:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - Core reset (``rst_n``) alone
     - Register reset (``reg_rst_n``) alone
   * - input stream
     - ``s_axis_tready`` and ``s_axis_lane_ready`` are 0, so no beat is
       accepted. A packet partly received is lost. If the DMA goes on with its
       remainder, that arrives as a packet without a start code and is
       discarded and counted.
     - no effect
   * - output stream
     - ``m_axis_tvalid`` is 0. A packet partly sent is cut without TLAST, and
       the NAL units held in the block are lost.
     - no effect
   * - register port
     - The bridge answers BRIDGE_STATUS but acknowledges no core register. An
       access that the core had not finished is ended once the core is out of
       reset, with read data 0xFFFF_FFFF and BRIDGE_STATUS.ABORTED set. An
       access started during the reset waits and then runs normally.
     - ``reg_ack`` is 0 and the bridge returns to idle. A read in flight is
       lost, and a write in flight may or may not take effect.
   * - core state
     - Lanes, FIFO, tickets, parameter-set valid bits, counters and flags are
       cleared. All channels then hold no SPS or PPS, so their slices are
       copied and counted as pass-through until they send their parameter
       sets again.
     - no effect, apart from the handshake

The block may raise ``s_axis_tready`` in the first cycle after the core reset
ends. The exact register-port outcomes, including an access in the first
cycle after each reset, are in doc/interface.rst.

After its reset, the register block answers only a request that it has first
seen low, and its read-data register has no reset and loads only while its
acknowledge is low. After its own reset, the bridge raises a new request to
the core only once it sees the core's acknowledge low. These two rules keep a
reset of either side from answering one access twice or mixing two read
values.


Modes
=====

The block has two modes. In func, ``scan_en`` is 0 and the clocks run at their
functional periods. In shift, ``scan_en`` is 1 and both clocks run at 100 MHz.
The clock gates are ICGx1 cells whose SE pin takes ``scan_en``, so in shift
all registers are clocked and shift.


Link and ordering
=================

The DMA names the lane in ``s_axis_tdest`` and sends to lane L only while the
lane credit allows. The credit promises room for a burst of beats, so a slow
lane cannot hold the link and the DMA can feed each lane at its rate.
``s_axis_tready`` falls only in reset or when a DMA breaks the credit rule.
The exact rule, the interleaving rules and the link errors are in
doc/interface.rst.

A channel's NAL units can sit in several lanes at once, so per-channel tickets
keep their order. The dispatcher gives each packet the ticket
``opened[ch]`` when it finds the packet's start code, counting per channel. The
rewriter keeps ``hdr_done[ch]`` and ``sent[ch]``. A lane parses a NAL unit's
header only in its turn, when all earlier NAL units of its channel have had
their headers parsed, so parameter set updates reach the parameter memory in
order. The turn reads the channel's word (a word never written since reset
reads as zeros) and may write it once. The lane releases the turn as soon as
its header work is done, after the write for an SPS or PPS, after the read for
a slice, and at once for other NAL units. The rewriter sends a NAL unit only
when all earlier ones of its channel have been sent. A dropped slice passes as
a drop marker, so it still advances ``sent[ch]``.

Tickets follow the order in which packets open, and each lane takes its
packets in that order, so the oldest unfinished NAL unit can always proceed
and the tickets cannot wait on each other in a cycle. Eight-bit tickets do not
alias. Take a channel's oldest unsent NAL unit and a later one of the same
channel in lane B. Each NAL unit of the channel between the two is unsent, so
it sits in a third lane or in a FIFO region other than lane B's, at least one
word each. With any lane count that is fewer than 200.


Registers
=========

The register port is a four-phase request and acknowledge port with a 16-bit
byte address and 32-bit data. The map holds an ID, a configuration word
(``LANES``, 64 channels, 256 macroblocks of width), a counter clear, status,
six sticky error flags, six event counters, per-channel out-of-scope flags,
four counters per lane, and the bridge's status. All of it, with access
types, reset values and the counter rules, is in doc/interface.rst.


Floorplan
=========

The outline is an L. Its bounding box is W wide and H high with W = 1.5 H, and
its northeast corner, 0.45 W by 0.5 H, belongs to the video decoder and is
blocked for cells, pins and metal on all layers. The L's area is
W H - 0.225 W H = 0.775 W H = 1.1625 H².

The outline is sized for a starting utilization of 53% over the L, counting
standard cells and macros:

.. math::

   H = \sqrt{\frac{A_{cells} + A_{macros}}{0.53 \times 1.1625}}, \qquad W = 1.5 H

The macros with three lanes are three 256x128 line SRAMs (16.72 x 84 um), four
256x64 buffers (16.72 x 42 um), three 64x64 register files (8.36 x 28 um) and
one 64x256 parameter memory (33.25 x 46.8 um), 9,281 um² in all. The plan's
estimate of the cells is 7,600 um². That gives an L of 31,850 um², H =
165.5 um and W = 248.3 um, rounded to a 250 x 166 um box. At RTL freeze the
synthesized cell area replaces the estimate in the formula and fixes the
outline. Until then the figures in this section rest on the estimate.

With that box the L has two arms, each 83 um deep. The north arm is the
upper half of the west part, 137 x 83 um, and the east arm is the lower half
of the east part, 112 x 83 um. The corner where they meet is the inside
corner.

* The dispatcher and the input FIFO sit behind the input pins in the middle of
  the west edge.
* The rewriter, the parameter memory and the three output buffers sit behind
  the output pins along the south edge. Side by side the four macros take
  about 83 um, the middle third of the edge.
* The register bridge and register block take the southwest corner.
* A line SRAM is 84 um tall, more than either arm's depth, so it cannot stand
  in the east arm. The three line SRAMs stand in a row along the north edge
  of the west part, 50 um wide together, pins toward their lanes, mirrored
  where needed and placed on track.
* Lane 0 fills the north arm, lane 1 the inside corner and lane 2 the east
  arm. Each lane's register file sits beside its coder. The above-row path of
  lane 2, which runs from the north edge to the east arm, is pipelined, and
  its stages count against the 5-cycle bound.
* Each macro keeps a halo with room for about five hold buffers per input
  pin, since fakeram input pins want 50 ps of hold at every corner.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - Interface
     - Pins
     - Edge
     - Edge length
   * - input stream
     - 83 + ``LANES``
     - west, middle third
     - 55 um
   * - output stream
     - 81
     - south, middle third
     - 83 um
   * - register port, ``reg_clk``, ``reg_rst_n``
     - 85
     - southwest corner
     - foot of the west edge and west third of the south edge
   * - ``clk``, ``rst_n``
     - 2
     - west
     -
   * - scan
     - 17
     - west, lower third
     - 55 um

Pins sit on M4 (west) and M5 (south) at a 48 nm track pitch, so even the input
stream gets more than ten tracks per pin. Signals route on M1 to M7.


Timing budgets
==============

Context loop budget
-------------------

The loop budget at SS, for the path from the context macro's read at edge t
to the state write and range register at edge t+1:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - macro clock-to-output, 218 ps in the kit's typical-only view, plus the
       10% derate for such a view
     - 240
   * - slot select, bypass multiplexer, rangeTabLPS lookup, range
       subtraction, renormalization shift
     - about 650
   * - setup and uncertainty (35 ps of it uncertainty)
     - about 85
   * - sum
     - 975
   * - left of the 1,250 ps period
     - 275
   * - OCV at 5% on the 890 ps of data path and on the clock branches below
       their common point
     - about 75
   * - spare
     - about 200

The 240 ps is an estimate until a real SS view of the macro exists, and the
reports say so wherever they rest on it.

Port budgets
------------

Sign-off counts port budgets from the mean clock arrival at the registers, so
clock insertion delay does not come out of them. Each stream port is
registered at the boundary, with a skid buffer on each side, so a port path is
one flop and a wire.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Interface
     - Outside
     - Inside
     - Notes
   * - input stream
     - 500 ps
     - 715 ps
     - 1,250 - 500 - 35 ps of uncertainty, for the wire from the west pins to
       the port flops and their setup
   * - output stream
     - 560 ps
     - 655 ps
     - for clock-to-output and the wire to the south pins
   * - register port
     - 5 ns
     - 4.7 ns
     - 10 ns - 5 ns - 300 ps of uncertainty
   * - scan, func mode
     - 500 ps
     - 715 ps
     - ``scan_en`` reaches all scan flops and clock gates, so its buffer tree
       must fit in this
   * - all ports, shift mode
     - 5 ns
     - 5 ns less uncertainty
     - half of the 10 ns shift cycle

Sign-off also holds the port registers close to that mean arrival, so the
port flops of each interface are balanced with each other in the clock tree.


Clock gating and power
======================

Each lane has one lane gate at the root of its branch, and behind it one gate
per unit (parser, neighbor unit, binarizer, coder). The FIFO, the rewriter and
the register block have one gate each, which makes 18 gates with three lanes.
The dispatcher's port stage and the bridge run ungated. The register block's
gate opens during reset, during an access, and while an event or error is
pending. Counters sit in the units that count and run under those units'
gates. A counter clear holds the lane gates open for its two cycles.

Each enable comes straight from a flop beside its gate, on an ungated branch,
and is computed one cycle ahead. The gates sit near the root and get their
clock early, while a unit's own flops get theirs late, so an enable computed
inside the unit would lose the whole insertion delay from its cycle. A unit
whose gate is closed keeps its ready outputs at 0.

The power targets compare runs of the routed design with simulation activity:
full load (``workload``, all lanes on dense I slices), one lane (``one_lane``)
and idle (``idle``, clocks running and streams quiet). If S is the power that
does not scale with busy lanes (shared units, clock trunk, idle lanes) and L
the power of one busy lane, the one-lane targets read as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - ``LANES``
     - One lane at most
     - Condition
   * - 2
     - 72% of full load
     - S + L ≤ 0.72 (S + 2 L), so S ≤ 1.57 L
   * - 3
     - 55% of full load
     - S + L ≤ 0.55 (S + 3 L), so S ≤ 1.44 L
   * - 4
     - 46% of full load
     - S + L ≤ 0.46 (S + 4 L), so S ≤ 1.56 L

Whatever the lane count, the shared part may cost no more than about one and a
half lanes, which is why the gating puts most of the tree behind lane and unit
enables. Idle standard-cell power must stay at or below 15% of full load.

In these figures each SRAM's power is its estimate (1.2 mW per 256-word macro,
0.6 mW for each other macro, at 800 MHz) times its enable duty in that run,
and the figures are marked as estimates. The flat per-macro figures, 10.8 mW
for the 11 macros, serve only the full-load IR check. The three figures come
from the project's power scripts on the routed design and are recorded in
runs/ once those runs exist.


Power grid
==========

M1 and M2 carry the rails, straps run up through M7, and M8 and M9 carry power
from bumps on a 50 um grid, VDD and VSS alternating, with none over the notch.
The macros' supply pins are on M4.

The grid is aligned so that each arm holds two bump rows. Four rows at 50 um
pitch span 150 um, so on the 166 um box they go at y = 8, 58, 108 and 158 um,
with half a 16 um pad of margin at the top and bottom, two rows in the south
band and two in the north arm. Columns at x = 25, 75, 125, 175 and 225 um give
ten bumps in the south band and three in each row of the north arm, 16 bumps
in all. Centered rows keep two per arm for any box height from 166 to 216 um.
Sign-off reads each bump as several points on the M9 straps under its 16 um
pad, given as ``power.sources``, not as a single point.

The static IR drop must stay within 3% per rail at 1.25 times full-load
power. Static drop scales with current, so the bar at the full-load workload
is 3% / 1.25 = 2.4%, which is the figure in signoff/willamette_etx.limits.toml.


Scan
====

All registers are scan flops. Flops are swapped after the floorplan, and the
chains are stitched by location after global placement. There are 8 chains,
split by clock domain. Chain 0 holds the ``reg_clk`` flops and chains 1 to 7
the ``clk`` flops. A synchronizer's two flops are stitched next to each other,
first stage then second, so the first stage drives nothing but the second and
no chain ends on a first stage. ``scan_out`` is tied low in the RTL until the
chains are stitched.

The flop count and the chain lengths are not known yet. They come from the
flow's stitching report after global placement and will be entered here. Chain
0 will be far shorter than the others, since the ``reg_clk`` domain holds
only the bridge. The longest chain times 10 ns gives the shift time.


Verification
============

The specification and a Python reference model (model/) come before the RTL.
The model reads the input beats and writes the expected output packets and
counter values. Nothing in this section has run yet. Each figure that a run
will give is named here with its run and recorded in runs/ when it exists.

Test streams
------------

The project makes its test streams from synthetic pictures with an open H.264
encoder set to CAVLC, and edits some with its own scripts for cases that an
encoder does not write (empty 8x8 blocks with their CBP bit set, truncated and
corrupt slices, out-of-scope parameter sets, a 272-macroblock-wide SPS). An
open decoder decodes both the CAVLC input and the model's CABAC output, and
the pictures must be equal. Each case lives in tests/cases/ with the script
that made it:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``input.hex``
     - one 96-bit word a line, one beat each, in sending order, with tdata in
       [63:0], tkeep in [71:64], tlast in [72], tid in [85:80], tdest in
       [89:88] and the other bits 0
   * - ``expected.hex``
     - one 12-bit word a line. 0x1CC opens a packet on channel CC, 0x0BB is a
       data byte (start code included), 0x200 ends the packet and 0x300 the
       file. Packets come in the order the model finishes them, and the bench
       compares per channel, in order.
   * - ``counts.hex``
     - 32-bit words. For each lane 0 to 3, LANE_BINS, LANE_NALS and LANE_MBS,
       then CNT_BAD_LANE, CNT_CHANNEL_SWITCH, CNT_BAD_START_CODE,
       CNT_SLICE_DROPPED, CNT_SLICE_DATA_ERROR and CNT_PASS_THROUGH, then
       ERROR_FLAGS, FLAGGED_LO and FLAGGED_HI

Testbench runs
--------------

The self-checking top-level testbench is written from this specification and
doc/interface.rst by someone other than the RTL's author. It sends each lane's
beats in file order, keeps the lane credit, compares each output packet with
the model's byte for byte, and reads the counters through the register port at
the end. A run is chosen with ``+test=NAME``. Sign-off repeats the runs on
netlists and for mutants, so all runs together must finish within 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Stimulus
     - Checks beyond the output bytes
   * - ``workload``
     - all lanes on dense I slices of unequal density, three channels
       interleaved, alternating dense and sparse blocks, I_16x16 and I_NxN
       neighbors, rows ending in a nonzero mb_qp_delta
     - counters, ``FIGURE lane_bin_rate`` at least 0.9, activity for full-load
       power
   * - ``one_lane``
     - one channel on lane 0, the other lanes idle
     - no SRAM enable on an idle lane, activity for one-lane power
   * - ``idle``
     - clocks running, streams quiet
     - activity for idle power, STATUS idle
   * - ``p_slices``
     - P slices with the 8x8 transform, three references, P_8x8ref0, runs of
       small CBP-0 macroblocks, two PPS per channel, empty 8x8 blocks with
       their CBP bit set (one with mb_qp_delta not 0)
     - counters
   * - ``wide``
     - a 256-macroblock-wide picture with I_PCM and level escapes, and
       pictures one and two macroblocks wide
     - above-row bound
   * - ``backpressure``
     - gaps on the input link, ``m_axis_tready`` low in bursts, a split header
       on one lane beside long traffic on another
     - ``s_axis_tready`` stays high
   * - ``resets``
     - each reset alone in mid-traffic, a core reset at each phase of a
       register access, an access in the first cycle after each reset
     - the reset outcomes above and in doc/interface.rst
   * - ``registers``
     - all registers, unmapped addresses, write-one-to-clear, counter clear
     - access types and reset values
   * - ``errors``
     - bad ``tdest``, a ``tid`` change inside a packet, bad start codes, B, SP
       and SI slices, truncated and corrupt slices of a channel whose next
       NAL unit sits in another lane, out-of-scope SPS and PPS, a PPS with id
       above 5, a channel with one PPS in scope and one out
     - counters and flags

Assertions
----------

RTL assertions check that no SRAM enable rises on an idle lane, that the above
record reaches context selection within 5 cycles of a macroblock's start, and
that a read of a context written in the previous cycle takes the bypass
register, never the macro's output.

Sign-off
--------

The block is signed off by ``signoff run signoff/willamette_etx.toml`` with
the limits in signoff/willamette_etx.limits.toml, which include the
``lane_bin_rate`` goal. The project's own scripts cover what that command does
not: a scan shift simulation through each chain, a short four-state
simulation in which no control output is unknown after reset, the idle and
one-lane power ratios, the SLVT share (at most 28% of cells), and the
floorplan and scan settings. CI
runs the lock, design and bench checks, the flow through global placement, the
early sign-off check on that database and an equivalence proof of its
netlist. The full sign-off run rebuilds everything from a clean checkout and
runs outside CI.
