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
with TT and FF as the other corners. The plan allowed 2 to 4 lanes and set
``LANES`` after the first synthesis to the count whose size lies nearest
50,000 instances. That is 2 (run record "Lane count from the first
synthesis"). A lane came to about 42,800 cells and the shared part to about
25,100, so two lanes give 110,759 cells, three 158,277 and four 208,407.
No count comes near the estimate, the largest part of a lane being its
coefficient store, which keeps 256 positions of 16 bits in flops (about
15,300 cells a lane). The planned size is therefore corrected to the
two-lane count of that run, about 111,000 cells. The ceiling of the size check stays at 100,000 cells, of which it
allows 1.5 times. The lane count also sets the macros (three per lane and
two shared, so 8) and the throughput.

::

    s_axis ──> dispatcher ──> input FIFO (one region per lane)
                                   │
                        ┌──────────┴──────────┐
                        v                     v
                     lane 0                lane 1
      parser ─> neighbor unit ─> binarizer ─> arithmetic coder ─> output buffer
                        │                     │
                        └────> rewriter <─────┘ ──> m_axis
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

An SPS that ends before frame_mbs_only_flag, or a PPS that ends after
pic_parameter_set_id and before redundant_pic_cnt_present_flag, is out of
scope. A PPS whose id cannot be read is copied like one with an id above 5.

An SPS always leaves unchanged and is stored with an in-scope bit. An
in-scope PPS leaves with entropy_coding_mode_flag set to 1, which is the only
bit that changes, and its slot is marked patched. Any other PPS leaves
unchanged and, if its id is at most 5, its slot is marked not patched. A slice follows its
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
   * - slice other than B, SP or SI under a held, patched PPS, whose
       slice_type is above 9 or whose first_mb_in_slice lies beyond the
       picture
     - dropped, no packet (see `Slice header errors`_)
     - CNT_SLICE_DATA_ERROR
     - SLICE_DATA_ERROR
   * - transcoded slice whose header is damaged after
       pic_parameter_set_id
     - cut short after the header bits read so far and sent (see
       `Slice header errors`_)
     - CNT_SLICE_DATA_ERROR
     - SLICE_DATA_ERROR
   * - slice whose first_mb_in_slice, slice_type or pic_parameter_set_id
       cannot be read
     - copied unchanged
     - CNT_PASS_THROUGH
     - none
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
   * - packet without a valid start code, or with no byte after it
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
     - accepts the input link through a skid buffer, routes each beat to the
       lane that ``s_axis_tdest`` names, strips start codes and emulation
       prevention, packs RBSP words for that lane's FIFO region, gives each
       packet its ticket, counts the link errors and drives the lane credit
   * - input FIFO
     - ``etx_in_fifo``
     - 1
     - the 256x64 macro split into ``LANES`` circular regions of 256/``LANES``
       words, rounded down (128 with two lanes), behind a write queue of
       ``LANES`` + 6 words, with a queue of up to 24 NAL descriptors and a
       two-word read buffer per lane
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
     - holds 256 coefficient positions between parser and binarizer, as
       sixteen slots of sixteen positions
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
     - keeps the parameter memory and the tickets, and per lane a framer that
       adds the start code and restores emulation prevention, then sends the
       lanes' NAL units round robin through a registered skid buffer to the
       output link
   * - event counters
     - ``etx_event_counters``
     - 1
     - counts the lanes' slice events, and holds the error flags and the
       flagged channels, under the register block's gate
   * - register block
     - ``etx_regs``
     - 1
     - control and status registers on ``clk``, and the read path to the
       counters and flags, which sit in the units that count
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

1. The bit reader keeps up to eight of the NAL unit's words in a circular
   buffer ahead of the read position and shows the parser a 64-bit window.
   While the parser reads ahead, no word is freed, so up to 448 bits can be
   read and then read again from the NAL unit's first bit. The
   rbsp_stop_one_bit is the last 1 bit of the NAL unit, so the bit reader
   keeps the place of the last 1 bit of the words stored so far, and every
   zero byte after it is outside the data. Until the NAL unit's end has
   arrived, the window opens only on bits before a 1 bit that lies at least
   64 bits ahead, or once all eight words are held.
2. The header parser waits for its channel's ticket turn (see `Link and
   ordering`_), reads the channel's parameter word and then the NAL header.
   An SPS is read once, checked for scope and stored. A PPS up to
   transform_8x8_mode_flag, and a slice header up to pic_parameter_set_id,
   are first read ahead without output while the bit reader holds their
   words, so that the decision (patch, copy, drop or transcode) is known
   before the NAL unit's first element leaves. Both parts are short (a
   slice's three fields take at most 8 + 3 x 63 bits). The reader then
   rewinds and the header is read again, now whole and whatever its length,
   with every bit copied out as RAW elements and patched where CABAC needs
   it (entropy_coding_mode_flag of a PPS, cabac_init_idc of a P slice).
   Words are freed as they are read, so a slice header of any length
   streams through. Other NAL units are copied, so the lane writes every
   RBSP byte of the output and the rewriter only frames it.
3. The parser decodes slice_data at one element per cycle, and in residual
   blocks one level or one run_before per cycle, using nC from the neighbor
   unit. The trailing ones' signs are read with coeff_token, and no
   run_before is read once the zeros are used up. Levels go into the
   coefficient store as they are decoded, their positions follow as bitmap
   bits, and block headers go into the element stream. The four
   interleaved 4x4 CAVLC blocks of an 8x8 transform block are merged into
   one 64-coefficient block (position 4i + k for coefficient i of 4x4
   block k).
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

The parameter word of a channel is 256 bits, a 64-bit group for the SPS and
a 32-bit group for each of PPS ids 0 to 5. The groups hold only the fields
that a later slice header or the scope checks need, and unused bits are 0. A
word never written since reset reads as zeros, that is no SPS and no PPS
held.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - SPS bits
     - Field
   * - [0]
     - SPS held
   * - [1]
     - SPS in scope
   * - [6:2]
     - seq_parameter_set_id
   * - [10:7]
     - log2_max_frame_num_minus4
   * - [12:11]
     - pic_order_cnt_type
   * - [16:13]
     - log2_max_pic_order_cnt_lsb_minus4
   * - [17]
     - delta_pic_order_always_zero_flag
   * - [25:18]
     - pic_width_in_mbs_minus1
   * - [46:26]
     - PicSizeInMbs

The group of PPS id k starts at bit 64 + 32k, and its fields lie at these
offsets within the group:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Offset
     - Field
   * - [0]
     - PPS held
   * - [1]
     - PPS patched
   * - [6:2]
     - the PPS's seq_parameter_set_id
   * - [7]
     - bottom_field_pic_order_in_frame_present_flag
   * - [12:8]
     - num_ref_idx_l0_default_active_minus1
   * - [13]
     - weighted_pred_flag
   * - [19:14]
     - pic_init_qp_minus26
   * - [20]
     - deblocking_filter_control_present_flag
   * - [21]
     - redundant_pic_cnt_present_flag
   * - [22]
     - transform_8x8_mode_flag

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

The store holds 256 coefficient positions, that is four 8x8 blocks or
sixteen 4x4 blocks in any mix. That size comes from the CBP rule for the 8x8
transform (see `What the output contains`_). The front must know the whole
luma residual of an 8x8-transform macroblock before it can send that
macroblock's CBP, and the luma residual is 4 x 64 = 256 positions.

The store has sixteen slots of sixteen entries, each a 16-bit level per
entry and a bitmap of sixteen positions, all in flops. A block takes slots
in ring order as its writes need them and gives them back when the binarizer
releases it. A 4x4 block takes one slot. An 8x8 block keeps each of its four
CAVLC 4x4 parts, the positions 4i+k, in the block's slot k (bit i of the
bitmap), so it takes up to four slots and the parser writes a part as soon
as one slot is free. Within a part, levels are kept by rank, rank 0 being
the part's highest nonzero position as in CAVLC's level order. The parser
writes each level at its rank in the cycle after it reads the level's code
(the trailing ones in cycles that write no other level) and the positions
as bitmap bits: every position left at once in the cycle that finds no zero
left (total_zeros of 0, the last run_before, or a run that uses up the
zeros), one a cycle before that. The binarizer reads a block's levels from
the highest position down, which is each part's rank order, so the store
counts the reads of each part to find the entry, and it gives the bitmap in
the block's own position order. A block is closed only after its last
write, and its block header follows the close, so a slice data error leaves
at most an unclosed block in the store, which the slice's flush clears.

In an 8x8-transform macroblock with luma residual, the parser holds back the
CBP and every element after it. It parses the luma blocks into the store
first, then sends the CBP that CABAC codes (the bits of empty blocks
cleared),
transform_size_8x8_flag of an inter macroblock, mb_qp_delta and the luma
block headers, one a cycle, and goes on with chroma. A 16-entry element
queue lies between the parser and the binarizer, and each parser state
waits only for room in the queue that it writes, so a held luma parse never
waits for element room. The intra prediction modes of a macroblock take
one queue entry for every four modes, which leave the queue one by one, so
that a macroblock's chroma block headers and the next macroblock's elements
before its CBP fit in the queue together. A slice data error inside a group
of four modes therefore sends none of that group.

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
carry on, and the reference model produces the same bytes.

Every whole macroblock before the fault but the picture's last is coded with
its end_of_slice_flag 0. Which elements of the cut macroblock are coded is
free, from none to all of those read before the fault, and each I_PCM sample
counts as an element, zero samples after the NAL unit's last 1 bit included.
An mb_skip_run that reaches beyond the picture codes none of its macroblocks.
Slice data that goes on after the picture's last macroblock is a slice data
error, and that macroblock ends the slice with end_of_slice_flag 1.

The lane does not wait for the rest of the NAL unit before it sends the cut
packet. Once 72 bytes of the RBSP beyond the faulty code have arrived (up to
108 bytes of the packet where zero bytes carry emulation prevention), the
packet leaves even if the input then stops, because the input FIFO holds
back only a NAL unit's newest word and the bit reader opens its window over
trailing zero bytes once its eight words are held.

Slice header errors
-------------------

The decision on a slice is taken from its first three fields and the stored
parameter sets. If first_mb_in_slice, slice_type or pic_parameter_set_id
cannot be read, the slice is copied unchanged and counted in
CNT_PASS_THROUGH, like any slice whose PPS is not held. If the slice would be
transcoded and its slice_type is above 9 or its first_mb_in_slice lies
beyond the picture, it is dropped without a packet, counted in
CNT_SLICE_DATA_ERROR and flagged as SLICE_DATA_ERROR.

The rest of a transcoded header is read while its packet is already being
written, so a fault found there cuts the packet short. A fault is a field
that cannot be read (an Exp-Golomb code with more than 31 leading zeros, or
a field that would reach the rbsp_stop_one_bit) or a value out of range
(num_ref_idx_l0_active_minus1 above 31, modification_of_pic_nums_idc above
3, memory_management_control_operation above 6, SliceQPY outside 0 to 51,
disable_deblocking_filter_idc above 2). Every field before the fault is
sent. A field whose value is out of range is sent too, and one that cannot
be read is not. The cabac_init_idc bit of a P slice is sent once the header
has reached slice_qp_delta. A bit 1 and then 1 bits up to the next byte
boundary end the packet, so that it never ends in a zero byte, and no slice
data follows. CNT_SLICE_DATA_ERROR counts it, SLICE_DATA_ERROR is flagged,
the ticket is released and the rest of the NAL unit is discarded up to its
TLAST. A decoder sees a slice whose header ends early and discards it, as
it would have discarded the input slice. The reference model produces the
same bytes.

For example, a P slice whose dec_ref_pic_marking holds
memory_management_control_operation 7 leaves as its header up to and
including that code, followed by the bits 1 and the ones to the byte
boundary, with no cabac_init_idc.


Lane throughput
===============

Each lane codes at most one bin per cycle and must sustain 0.9 bins per busy
cycle on dense I slices. A lane is busy from the first cycle of context
initialization to the cycle that writes the slice's last byte. The coder does
not stall itself, since the context loop closes in one cycle even for two
bins on one context, so the rate depends on how well the front keeps the
binarizer fed.

On residual data the front is the faster side. A coefficient costs the parser
one cycle for its level (a trailing one none), and a 4x4 block adds
coeff_token, total_zeros and one cycle for each run_before read before the
zeros are used up; a trailing one left unwritten then takes a cycle. CABAC
spends about four bins on a coefficient (its significance flag, last flag,
at least one level bin and the bypass sign), plus one significance bin per
zero before the last coefficient. A dense 8x8 block with 46 nonzero
coefficients takes about 60 parse cycles and 200 to 300 bins. The
binarizer waits only in three places:

* At slice start, for the 58 cycles of context initialization.
* At the CBP of an 8x8-transform macroblock, which waits for the luma residual.
  The store frees space block by block as the binarizer finishes the previous
  macroblock, and the front fills it behind, so when the binarizer reaches the
  held CBP only the parts that got their slots last remain to be parsed. Four
  dense 8x8 blocks fill the sixteen slots, so in dense macroblocks the last
  luma block's parts wait for the previous macroblock's chroma blocks to be
  released one by one, and the parse of the last parts falls into the hold.
  Thin chroma and small levels overlap that parse least. The element queue holds the previous macroblock's chroma block
  headers and the next macroblock's elements before its CBP (18 elements,
  15 entries with the modes four to an entry), so the front reaches the held
  residual before the binarizer has finished the previous macroblock's luma.
* In sparse stretches, where a block can take more parse cycles than bins (an
  8x8 block with one coefficient costs about 6 cycles for 4 bins). The store
  and the element queue let the front run on into such blocks while the
  binarizer still works on dense ones behind it, so only the average over a
  macroblock or more counts.

A dense I macroblock gives about 1,000 bins. The table gives the rate of the
lowest lane and the cycles lost per macroblock beyond the 58 of each slice's
initialization, from RTL bench runs at commit eb786e8 (``make
check-throughput-8x8``, and ``THROUGHPUT_CASE=workload``) at two lanes. The
three-lane derivative's lanes give the same figures within 0.002 (its
lowest 0.9669 on ``dense_8x8_empty_ac``, lane 1). Scratch variants of
``dense_8x8_thin_chroma``, built outside the tree for the run record and
not in the committed bench, gave 0.9596 with the same positions and smaller
levels (about 1,020 bins a macroblock), 0.9600 with nearly full luma blocks
(61 levels, about 1,470 bins) and 0.9669 to 0.9768 with 47 to 52 levels or
more chroma (RTL bench, same commit).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - Bins per macroblock
     - Bins per busy cycle
     - Cycles lost per macroblock
   * - ``workload`` (three quarters 8x8)
     - 1,007
     - 0.9929
     - 5.8 and 5.4
   * - ``dense_8x8``
     - 1,210 and 1,203
     - 0.9856
     - 14.4 and 13.0
   * - ``dense_8x8_light``
     - 1,006 and 999
     - 0.9917
     - 7.7 and 7.7
   * - ``dense_mixed_light`` (three quarters 8x8)
     - 1,016 and 1,017
     - 0.9927
     - 6.8 and 5.3
   * - ``dense_8x8_empty_ac`` (chroma AC coded and empty)
     - 851 and 841
     - 0.9669
     - 28.2 and 28.1
   * - ``dense_8x8_heavy_luma`` (37 levels a luma block)
     - 1,113 and 1,102
     - 0.9798
     - 21.4 and 22.0
   * - ``dense_8x8_thin_chroma`` (46 levels a luma block, thin chroma)
     - 1,220 and 1,224
     - 0.9696
     - 36.7 and 37.6

The measured figure is ``lane_bin_rate`` from the ``workload`` run (the lowest
lane's LANE_BINS over LANE_BUSY), which sign-off holds to at least 0.9 as the
goal ``bench_lane_bin_rate``. ``make check-throughput-8x8`` holds the other
six cases of the table to the same 0.9.
The README gives the current values. The output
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
the lane holds no NAL unit. RTL assertions check this in every run. The
lane's own covers the line SRAM, and the coder's covers the context register
file and the output buffer, whose enables may be high only while the coder
has work. Two
more at the top level keep the FIFO macro quiet while the link and all lanes
are idle, and the parameter memory unused while no lane holds a NAL unit.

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
stable while they are sampled. The core's reset flag and the bridge's echo
of it also cross, each through its own synchronizer. The crossing paths get
a maximum delay of 1,250 ps with clock latency ignored, and no hold check.
1.25 ns is shorter than the two ``clk`` cycles that the request needs through
its synchronizer, so the bus has settled before the request that announces
it. The reset pins get the same 1,250 ps bound, which keeps each reset
synchronizer near its pin.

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
it. The register block therefore raises a reset flag with every core reset
and holds it until the bridge has echoed it back through a synchronizer, so
the bridge sees a core reset however short it is. While the register port
is itself in reset the bridge echoes nothing, and the flag stays up until
the bridge is out of reset and has seen it.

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
cycle after each reset, are in "willamette-etx interface", section
"Register access and resets".

After its reset, the register block answers only a request that it has first
seen low, and its read-data register has no reset and loads only while its
acknowledge is low. A request that was already high when a core reset began
is answered after the reset as aborted and is not executed, while one raised
during the reset runs normally. After its own reset, the bridge raises a new request to
the core only once it sees the core's acknowledge low. These two rules keep a
reset of either side from answering one access twice or mixing two read
values.


Modes
=====

The block has two modes. In func, ``scan_en`` is 0 and the clocks run at their
functional periods. In shift, ``scan_en`` is 1 and both clocks run at 100 MHz.
The clock gates are ICGx1 cells whose SE pin takes ``scan_en``, so in shift
all registers are clocked and shift. The func constraints leave ``scan_en``
free, so that its port budget is timed through its buffer tree to the SE pin
of every scan flop and clock gate (``make check-scan-enable`` reports the
tree and its slack).


Link and ordering
=================

The DMA names the lane in ``s_axis_tdest`` and sends to lane L only while the
lane credit allows. The credit promises room for a burst of beats, so a slow
lane cannot hold the link and the DMA can feed each lane at its rate.
``s_axis_tready`` falls only in reset or when a DMA breaks the credit rule.
The exact rule, the interleaving rules and the link errors are in
"willamette-etx interface", section "Input link".

A channel's NAL units can sit in several lanes at once, so per-channel tickets
keep their order. The dispatcher gives each packet the ticket ``opened[ch]``,
counting per channel, one pipeline stage after its byte walk has found the
packet's first NAL unit byte. Opens pass that stage in link order, so the
next packet of a channel always sees the count that the one before it left.
A packet discarded for its start code takes no ticket. The rewriter keeps
``hdr_done[ch]`` and ``sent[ch]``. A lane parses a NAL unit's
header only in its turn, when all earlier NAL units of its channel have had
their headers parsed, so parameter set updates reach the parameter memory in
order. The turn reads the channel's word (a word never written since reset
reads as zeros) and may write it once. The lane releases the turn as soon as
its header work is done, after the write for an SPS or PPS (or at once for a
PPS whose id is above 5 or cannot be read), and after the read for a slice or
any other NAL unit. The rewriter sends a NAL unit only when all earlier ones
of its channel have been sent. A dropped slice passes the rewriter's framer
as a drop marker without beats, so it still advances ``sent[ch]``.

Tickets follow the order in which packets open, and each lane takes its
packets in that order, so the oldest unfinished NAL unit can always proceed
and the tickets cannot wait on each other in a cycle. Eight-bit tickets do not
alias, because a channel never has 256 NAL units in the block at once. Each
lane holds one NAL unit in work, and its FIFO region holds at most 24 more
(its descriptor queue), so with two lanes at most about 50 NAL units of all
channels together are in the block, and with four about 100.


Registers
=========

The register port is a four-phase request and acknowledge port with a 16-bit
byte address and 32-bit data. The map holds an ID, a configuration word
(``LANES``, 64 channels, 256 macroblocks of width), the counter clears, status,
six sticky error flags, six event counters, per-channel out-of-scope flags,
four counters per lane, and the bridge's status. All of it, with access
types, reset values and the counter rules, is in "willamette-etx interface",
section "Register port".

ID and revision
---------------

The ID register (0x0000) holds two fields. ID_NAME, bits [31:8], is 0x455458,
the letters "ETX" in ASCII. REVISION, bits [7:0], tells software which masks
the part was made from. Its high nibble counts the sets of base layers and its
low nibble the metal revisions on that set, starting at 1. Release 1.1 brings
the second set of base layers and reads 0x11, so ID reads 0x4554_5811.
Release 1.2 is the first metal revision on that set and reads 0x12 (section
"Metal revisions"). Releases 1.0 and 1.0.1 share the first set and read
0x01.

REVISION can be changed in metal alone. Each bit has a tie-high cell
(``u_bitN_hi``) and a tie-low cell (``u_bitN_lo``) side by side in
``etx_revision`` (``u_regs.u_revision``). The bit's net is on one of them and
the other's output is left open. A metal revision moves the net of every bit
that changes to the other cell of its pair, and no base layer changes. For
example, the first metal revision of release 1.1 reads 0x12, which moves bit 0
to its tie-low cell and bit 1 to its tie-high cell. A new set of base layers
starts the next high nibble (0x21). Synthesis and layout keep all sixteen
cells under these names, the open ones included.


Floorplan
=========

The outline is an L. Its bounding box is W wide and H high with W = 1.5 H, and
its northeast corner, 0.45 W by 0.5 H, belongs to the video decoder and is
blocked for cells, pins and metal on all layers. The L's area is
W H - 0.225 W H = 0.775 W H = 1.1625 H².

The outline is sized for a starting utilization of 53% over the core inside
the L, counting standard cells and macros:

.. math::

   H = \sqrt{\frac{A_{cells} + A_{macros}}{0.53 \times 1.1625}}, \qquad W = 1.5 H

The floorplan script (flow/floorplan.tcl) starts from that box, keeps a core
margin of 1.08 um, rounds the core to whole sites and rows, and widens the
box one site at a time until the core inside the L holds the cells and
macros at 53%. The plan estimated 7,600 um² of cells and 9,281 um² for the 11
macros of three lanes, which gave a 250 x 166 um box. With two lanes the
macros are two 256x128 line SRAMs (16.72 x 84 um), three 256x64 macros for
the two output buffers and the input FIFO (16.72 x 42 um), two 64x64 register
files (8.36 x 28 um) and the 64x256 parameter memory (33.25 x 46.8 um),
6,940 um² in all. Synthesis of the RTL at freeze gives 15,744 um² of cells,
so the box grew by about 16% each way. The outline is frozen at these
figures (run record "Whole sign-off run"):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Frozen outline
   * - bounding box (die)
     - 290.574 x 194.670 um (1.493 : 1), 56,566 um²
   * - core (1.08 um margin)
     - 288.414 x 192.510 um
   * - notch (northeast)
     - 130.734 x 97.200 um
   * - die inside the L
     - 43,859 um²
   * - core inside the L
     - 42,815 um²
   * - starting utilization
     - 53.0% (15,744 um² of cells and 6,940 um² of macros)
   * - placed utilization (scan flops, buffers, taps and spares)
     - 58.6% in release 1.1 (58.2% without the spare cells)

The outline followed the synthesized area until RTL freeze. At freeze the
derived die width, 290.574 um, was written into flow/settings.tcl
(``frozen_die_width``), and the outline no longer moves with synthesis.

The L has two arms. The north arm is the upper half of the west part,
159.8 x 97.2 um, and the east arm is the lower half of the east part,
130.7 x 97.5 um. The corner where they meet is the inside corner.
The macros are found by their paths and placed from the data flow. All stand
upright, so their pins stay on one vertical M4 edge (R0 puts it west, MY
east).

* The input FIFO sits in the middle of the west edge behind a strip of 0.1 W
  for the dispatcher, its pins facing the dispatcher and the input pins.
* The parameter memory and lane 0's output buffer stand on the south edge
  west of W/3 facing east, and lane 1's output buffer east of 2 W/3 facing
  west, so the rewriter lies between them behind the output pins.
* The line SRAMs stand upright along the north edge of the north arm. Lane
  1's stands against the notch and faces east into a channel that leads south
  to the inside corner and the east arm. Lane 0's stands back to back with it
  and faces west into the north arm.
* Lane 0's context register file sits in the northwest corner of the north
  arm and lane 1's on the east edge of the east arm, halfway up the arm, so
  lane 0 fills the north arm and lane 1 the east arm and the inside corner.
  The placer puts each lane's coder beside its register file.
* A ring of 2.16 um round every macro stays free of rows. The pin edge also
  gets room for five hold buffers per input pin at half density, and never
  less than a 10 um channel, since the SRAM input pins want 50 ps of hold at
  every corner.

.. list-table::
   :header-rows: 1
   :widths: 30 12 34 24

   * - Interface
     - Pins
     - Edge
     - Length (first placement)
   * - input stream
     - 83 + ``LANES``
     - west, middle third
     - 65 um
   * - output stream
     - 81
     - south, middle third
     - 97 um
   * - register port, ``reg_clk``, ``reg_rst_n``
     - 85
     - west, from the southwest corner up to 0.2 H
     - 38 um
   * - scan
     - 17
     - west, from 0.2 H to H/3
     - 24 um
   * - ``clk``, ``rst_n``
     - 2
     - west, ``clk`` at H/2 and ``rst_n`` just above it
     -

Pins sit on M4 on the west edge and on M5 on the south edge, at a 48 nm track
pitch, so the register port, the most crowded, gets about nine tracks per pin.
Signals route on M2 to M7, and the clock tree on M4 to M7.



Spare cells
===========

A fix found after the masks are made should cost metal masks only, so the
core carries islands of spare cells that a metal change can wire into the
logic. The islands are placed by flow/spares.tcl after the first global
placement and before the clock tree, and they stay where they are through
every later stage.

Every standard cell lies within 30 um (Manhattan) of an island's centre, so
a fix's new wires stay about as long as a local net of the design. The
islands stand on a staggered lattice, 52 um apart along a row of islands and
26 um between rows, with alternate rows offset by 26 um, which puts every
point within 26 um of a lattice point. The 4 um left over covers an island
that has to move off a macro's 2.16 um halo, the notch or the 8 um square
round each pin (where the port buffers sit). An island moves at most 10 um;
a lattice point with no room that near is dropped, and islands are then
added where some row point is still more than 29 um from every island. The
lattice is tried at nine offsets and the one with the fewest islands is
kept. On release 1.1's layout that gives 46 islands, 35 of them on the
lattice, with every placed cell within 28.9 um of one.

Each island holds the cells of a fix of a few gates and one or two
registers, twice over for the registers, at the drive and thresholds of the
design's own cells. Most of the logic is RVT at x1 and every register an LVT
``SDFHx1`` scan flop, so the spares are too.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 54

   * - Kind
     - Cell
     - Count
     - Use
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 6
     - polarity, and the select of a mux
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - a split load or a hold delay
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1`` (RVT)
     - 4 each
     - any small function
   * - XOR2, XNOR2
     - ``XOR2x2``, ``XNOR2x2`` (RVT)
     - 2 each
     - compares and counter bits (x2 is the library's smallest)
   * - AO22
     - ``AO22x1_ASAP7_75t_R``
     - 3
     - a 2:1 mux with an inverter, since the library has no mux cell
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1`` (RVT)
     - 3 each
     - enable and clear terms ahead of a register
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 4
     - the design's own register
   * - tie cells
     - ``TIEHIx1``, ``TIELOx1`` (RVT)
     - 1 each
     - the tie-low holds every spare input, the tie-high gives a one

An island is 35 cells in four rows, 4.10 um wide and 1.08 um tall. Every
input is on the island's tie-low net (``spare_NN_low``) and every output is
open. The cells are fixed and kept from repair. The spare flops take the
gated clock of the unit nearest them, so they draw no clock power while that
unit is idle and the tree builder balances them with its registers. A flop
kept from change stops the tree builder, so the flops are kept only once the
tree is built. A fix that needs a flop on another clock moves its ``CLK`` pin
by metal and then has an unbalanced branch of one flop. The spare flops are
scan flops but are not on the chains. Their ``D``, ``SE`` and ``SI`` are tied
low, so a chain through them would shift a constant and test nothing, and
leaving them off keeps the chains, the stitch and the shift constraints as
they are. A fix that uses one can put it on a chain by metal, ``SI`` from a
flop of its band and ``SE`` on ``scan_en``, for one more shift cycle.

The revision field's sixteen tie cells (section "ID and revision") stand as
eight pairs in two rows at the register block's centroid, placed by the same
script, fixed and kept from repair.

Metal revisions
===============

Once the base layers are made, a change of function is made on the last
released layout with signal metal and vias only. Release 1.2 is the first:
CONTROL[1] (ERROR_COUNTER_CLEAR) clears the six error counters and leaves the
lane counters and the flags alone ("willamette-etx interface", section
"Register map"), and REVISION reads 0x12.

How 0x12 is built
-----------------

In the RTL the change is one flop beside ``clear_start`` in the register
block, ``error_clear_start``, which takes a CONTROL write's data bit 1 as
``clear_start`` takes bit 0. Its one-cycle pulse is ORed with the old
two-cycle ``counter_clear`` once, in the register block, and that OR clears
the dispatcher's three error counters and the event counters' three. The
lane counters and the lane gates keep ``counter_clear``. The event counters
run on the register block's gated clock, whose gate is open in the pulse's
cycle because ``core_ack`` is high then, so the change needs no enable term
(an assertion in the patch holds this).

In release 1.1's netlist the same change is cut at nets, not at registers.
The old clear's tree (the flop's QN, a buffer and an inverter, eight pins in
all) reaches the error counters through a single NOR2 that merges the clear
with the core reset, and everything behind that gate feeds error counters
alone. Only that gate's clear input moves to the new clear, so none of the
192 counter bits' logic changes. The new logic takes nine spares:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Spares
     - Island
     - Function
   * - 1 ``SDFHx1`` flop
     - spare_07
     - ``error_clear_start``, moved by its ``CLK`` pin from lane 0's gated
       clock to the leaf net of ``clear_start`` under the register block's
       gate
   * - 3 NAND2, 2 NOR2, 1 AOI21, 1 inverter
     - spare_07
     - its D input: the AND of the six terms of ``clear_start``'s input
       (write, address decode, answer, armed, upper address bits zero, not in
       reset) with data bit 1. The AOI21 serves as a NAND2 with its B input
       left on the tie-low net.
   * - 1 NAND2
     - spare_21
     - the OR of the two clears, from the two flops' QN outputs, beside the
       NOR2 that it feeds

No tie-high cell is used: a spare whose only pin is open counts as an added
cell at sign-off once it is connected. The new flop joins a core-clock scan
chain between two neighbours on the same leaf clock (``core_ack`` and
``error_clear[5]``), with its scan enable on the neighbour's scan enable
net, so it is in full scan and no crossing appears in shift mode. Revision
bits 0 and 1 move to their other tie cells.

How a metal revision is made
----------------------------

These steps work on release 1.1's final layout, which ``make`` builds at
commit 448aa80 (tag v1.4). Later commits build the repaired layouts
instead, so a metal revision of one of those would start from its own
final layout.

#. Write the change as a patch in eco/ against release 1.1's RTL and benches,
   including every bench run whose expectation the change moves, and a bench
   case of the new behaviour that fails on the released RTL (run in CI).
   ``make eco-src`` applies it to a copy under build/eco/src, and
   ``make eco-synth`` synthesizes the copy by the same script; that netlist
   is the reference for equivalence.
#. Extend flow/metal_eco.tcl, the stage that starts from the released final
   database. It finds the nets to cut by query in the released netlist,
   takes each spare nearest the cell that it drives, edits connections only,
   moves the revision bits, and routes the touched nets incrementally to no
   router violation. It stops if any cell was added, removed, moved or
   resized, or if the revision does not read back.
#. ``make eco`` streams the GDS and writes the hand-off views from the
   revision's layout; ``make eco-timing`` times both layouts in both modes
   at every corner, one session each; ``make eco-drc`` runs the router's
   design-rule check on a box round every touched net and compares it with
   the same boxes on the released layout.
#. signoff/willamette_etx_eco.toml includes the block's limits unchanged
   and holds a ``[frozen]`` table: ports, pins, pin order, outline and base
   layers kept, and the layers above M7 held, so the change may use M1 to
   M7 only. Its goals keep ``cells_added``, ``cells_removed``,
   ``cells_resized`` and ``cells_moved`` at 0. ``make signoff`` builds the
   released layout first, then the revision, and runs sign-off and the own
   checks on both.

A later revision on the same base layers starts from the last metal
revision's database in the same way, and reads 0x13.

Speed grade 900 MHz
===================

Release 1.3 is a second grade of the block for a recorder SoC that wants
more cameras per chip in the same slot of its floorplan. It has release
1.2's function and registers on base layers of its own, closed at 900 MHz
at SS (0.63 V, 100 C). The outline (the L in the 290.574 x 194.670 um box),
the notch, every pin with its edge, layer, place and order, the bump grid
and the supply pins are release 1.2's, so the SoC's top level can take
either layout. So are the eight macros, full scan with eight chains, the
clock gates, the spare islands and the revision's tie-cell pairs, and every
other target of this specification holds for the grade unchanged.

The grade is a new set of base layers, so by the rule of `ID and
revision`_ its REVISION reads 0x21 (ID 0x4554_5821). A later metal fix on
the grade counts 0x22, 0x23 and so on, apart from release 1.2's 0x13.

``clk`` has a period of 1.111 ns in func mode, with the same 35 ps of setup
and 8 ps of hold uncertainty, since jitter and margin do not shrink with the
period. ``reg_clk`` stays at 10 ns and scan shift at 100 MHz. The port
budgets are the SoC's wires and the DMA's own paths, so they stay the same
in picoseconds and still count from the mean clock arrival at the
registers. The reset pins' bound and the register port's crossing bound
become one core period of the grade, 1.111 ns. The SRAM power estimates
scale with the clock, to 1.35 mW for each 256-word macro and 0.675 mW for
the others.

Coder pipeline of the grade
---------------------------

In the grade a bin spends one cycle in a fetch stage ahead of the context
stage. The fetch stage reads the bin's context word at the edge that takes
the bin, and reads it again at every edge while it waits. At the edge where
the bin moves into the context stage, its 7-bit state is registered from
the first of these that applies:

#. the next state of the regular bin that commits at that edge, if it is on
   the same ctxIdx (two bins in a row on one context),
#. the bypass register, if it holds the state written one edge earlier on
   the same ctxIdx (a bin that reuses the context written two cycles
   before, whose read met that write and is unknown in the register file),
#. the bin's own slot of the read data.

A bin on another slot of the same word takes its slot from the read data,
because the masked write leaves it alone. The context stage then computes
the new state, range and low-stage operation from the state register, range
and the tables alone, and writes the state back through the mask as before.
The macro's clock-to-output so leaves the loop. Initialization takes four
steps a word (ROM, multiply, add and clip, write), one cycle more per slice
than release 1.2, and no bin is fetched while a slice start or its
initialization is in the pipe. Throughput stays one bin a cycle.

Timing budget of the grade
--------------------------

At SS with the flow's extraction on the grade's final layout (``make
g900-timing-groups``, run record "900 MHz grade and release 1.3"):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Release 1.1's layout at 1.111 ns (ps)
     - Grade, routed (ps)
     - Logic in the grade's worst path (ps)
   * - context read (macro to the state register in the grade, to range
       in release 1.1)
     - -76.8
     - more than +100
     - (macro 240 as planned)
   * - context loop (state and range registers to range, state and write
       data)
     - -100.1
     - +66.6
     - 969
   * - context initialization (``init_qp`` to the products in the grade,
       to ``init_pre_states`` in release 1.1)
     - -102.2
     - +64.5
     - 989
   * - slice-data parser
     - -90.3
     - +61.1
     -
   * - input stream, into the block
     - +4.4
     - +135.3
     -
   * - output stream, out of the block
     - +179.5
     - +195.2
     -

The port figures count from the mean clock arrival, as sign-off counts
them: the plan's estimates of about +126 ps at the input stream and +220 ps
at the output stream hold. Release 1.1's layout was built for 1.25 ns, so
its first column shows where the time had to come from, not a layout of the
grade.


Three-lane derivative
=====================

Release 1.4 is the block at the lane count that the plan first named. A
larger recorder SoC brings more cameras to one engine than two lanes can
take, so it gets release 1.2's function and registers built with
``LANES`` = 3, on new base layers, closed at 800 MHz at SS in a larger
outline that takes a slot of its own in that SoC. Releases 1.1 to 1.3
are not touched, and ``make`` still builds each of them to its released
final DEF.

What this specification sets for the 800 MHz block holds for the
derivative unless this section says otherwise. That covers the clocks and
their uncertainties, the two modes, the port budgets with their drivers
and loads, the pin edge rules, full scan with eight chains through the
same scan ports, the clock gating rules (18 gates with three lanes), the
spare rule, the revision field on tie-cell pairs, the 50 um bump pitch and
the layers (signals on M1 to M7, power on M8 and M9, no bump over the
notch). The targets hold as well, with the three-lane figure of 55% of
full load for one busy lane, and at least 0.9 bins per busy cycle on each
of the three lanes.

At the ports, ``s_axis_lane_ready`` is three bits wide, a ``tdest`` of 3
is the one bad lane, and CONFIG and REVISION read as in `Revision and
CONFIG of the derivative`_. Inside, the input FIFO's one macro is split
into three circular regions of 85 words, which leaves its top word
unused, and each lane's credit still promises 16 beats.

The derivative's sources are release 1.2's copy of the RTL and benches
with one more patch applied (lane3/three_lanes.patch), in a copy under
build/lane3/src. That patch sets ``LANES`` = 3 and the revision, and makes
the bench changes that three lanes need. The same stage scripts lay it out
with flow/settings_3lane.tcl (``make lane3``), the project's checks take
scripts/checks/targets_3lane.toml, and it is signed off under
signoff/willamette_etx_3lane.toml with the limits in
signoff/willamette_etx_3lane.limits.toml. The layout figures below come
from the flow's own reports of the derivative's layout at commit 69d3d55
(build/lane3), not from sign-off. The derivative's whole sign-off run on
that layout gave SIGNOFF PASS, with setup +49.2 ps at SS and hold +9.3 ps at
FF (run record "Three-lane derivative and release 1.4").

Size and macros
---------------

The plan took the first synthesis at three lanes (158,277 cells, run
record "Lane count from the first synthesis") and the 3.6% by which the
two-lane netlist has grown since, which gives about 165,000 cells. The
limits put the size ceiling at twice that, 330,000 cells, as the
block's ceiling is twice its estimate. Synthesis of the derivative
gives these figures (``make lane3-unit-cells`` for the count by unit):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Three lanes
     - Release 1.2, two lanes
   * - standard cells
     - 165,962
     - 114,300
   * - cells of each lane
     - 44,823
     -
   * - cells of the shared units
     - 31,493
     -
   * - against the plan of 165,000
     - +0.6%
     -
   * - registers
     - 33,263
     -
   * - standard-cell area
     - 22,628.6 um²
     -
   * - macros
     - 11
     - 8

Each lane has a line SRAM, a context register file and an output buffer,
and the input FIFO and the parameter memory are shared:

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - Macro
     - Instances
     - Size (um)
     - Area (um²)
   * - fakeram_256x128
     - three line SRAMs
     - 16.72 x 84
     - 4,213.4
   * - fakeram_256x64
     - three output buffers and the input FIFO
     - 16.72 x 42
     - 2,809.0
   * - fakeregfile_64x64
     - three context register files
     - 8.36 x 28
     - 702.2
   * - fakeram7_64x256
     - parameter memory
     - 33.25 x 46.8
     - 1,556.1
   * - all
     - 11
     -
     - 9,280.7

Outline of the derivative
-------------------------

The outline follows the rule of `Floorplan`_. With 22,628.6 um² of cells
and 9,280.7 um² of macros the formula gives

.. math::

   H = \sqrt{\frac{22628.6 + 9280.7}{0.53 \times 1.1625}} = 227.6\ \mathrm{um}, \qquad W = 1.5 H = 341.4\ \mathrm{um}

That box puts 53% over the whole L. The floorplan script counts only the
core inside the L, after the 1.08 um margin and with the core and the
notch edges rounded to whole sites (0.054 um) and rows (0.27 um). It
therefore widens the box a site at a time until the core inside the L
holds 31,909.3 / 0.53 = 60,206 um². That happens at a die width of
344.142 um, 0.8% wider than the formula's box and 2.0% larger in area.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Frozen outline of the derivative
   * - bounding box (die)
     - 344.142 x 230.310 um (1.494 : 1), 79,259 um²
   * - core (1.08 um margin)
     - 341.982 x 228.150 um
   * - notch (northeast)
     - from x = 189.324 um and y = 115.290 um, 154.818 x 115.020 um
       (45.0% of the width, 49.9% of the height)
   * - north arm, east arm
     - 115.020 um tall, 115.290 um tall
   * - die inside the L
     - 61,452 um²
   * - core inside the L
     - 60,216 um²
   * - starting utilization
     - 53.0%
   * - placed utilization (scan flops, buffers, taps and spares)
     - 58.8% (58.4% without the spare cells)

Each arm is about 115 um tall, so an upright line SRAM (84 um) fits in
either arm with its halo and a row of cells beside it. The outline
followed synthesis through the placement trial and was frozen at the
derivative's RTL freeze, when the width was written into
flow/settings_3lane.tcl (``frozen_die_width``). No register stage was
needed before the freeze (see `Timing of the derivative`_). The
derivative's limits hold the die to at most 90,000 um² (sign-off goal
``die_area_um2``), and ``make lane3-check-floorplan`` holds the frozen
width and the starting utilization within two points of 53%.

Floorplan of the derivative
---------------------------

We split the core inside the L at the inside corner into three regions,
and give each owner a region before placing any macro.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Region
     - Extent of the core (um)
     - Core area (um²)
   * - north arm
     - x from 1.080 to 188.244, y from 114.210 to 229.230
     - 21,528
   * - lower west part
     - x from 1.080 to 188.244, y from 1.080 to 114.210
     - 21,174
   * - east arm
     - x from 188.244 to 343.062, y from 1.080 to 114.210
     - 17,515

At synthesis a lane has 6,076.9 um² of cells and 2,340.8 um² of macros, so
at 53% it needs 15,882 um² of core. The shared units have 4,398.1 um² of
cells and, with the input FIFO and the parameter memory (2,258.3 um²),
need 12,559 um². If lane 0 takes the north arm, lane 2 the east arm and
the shared units the lower west part, what is left over in those regions
is 5,646, 1,633 and 8,615 um², 15,894 um² in all, which matches lane 1's
need. So lane 1 sits on the inside corner and reaches into all three
regions, and each region starts near 53%. The first proposal put lane 1,
the shared units and two output buffers in the lower west part, which
would have started it near 69% (design review, row L4).

The macros then go where the data flow and these regions want them. Each
stands upright, with its pins on the M4 edge that R0 puts west and MY
east, and each pin edge faces a channel of at least 10 um.

* Lane 0's line SRAM stands on the north edge back to back with lane 1's,
  which stands 10 um short of the notch and faces east into the channel
  that leads down to the inside corner. Lane 0's faces west into the north
  arm, and lane 0's context register file sits in the northwest corner.
* Lane 2's line SRAM stands on the east edge of the east arm, halfway up
  the arm, facing west into its lane. Its context register file sits under
  the notch halfway along the east arm, and lane 1's under the inside
  corner, both facing west.
* The input FIFO sits in the middle of the west edge behind the input pins,
  facing the dispatcher's strip of 0.1 W.
* The parameter memory and lane 0's output buffer stand on the south edge
  west of the output pins and face east. Lanes 1 and 2's output buffers
  stand east of the pins and face west. The parameter memory's pin edge
  was the block's most congested spot at its first route and now carries
  three lanes' parameter words, so the channel in front of it holds no
  other macro up to lane 1's output buffer. The rewriter sits in that
  channel right behind the output pins.

.. list-table::
   :header-rows: 1
   :widths: 42 28 12 18

   * - Macro
     - Lower left corner (um)
     - Orientation
     - Pins face
   * - lane 0 context register file
     - (3.024, 199.056)
     - MY
     - east
   * - lane 0 line SRAM
     - (144.288, 145.200)
     - R0
     - west
   * - lane 1 line SRAM
     - (161.136, 145.200)
     - MY
     - east
   * - lane 1 context register file
     - (197.856, 84.048)
     - R0
     - west
   * - lane 2 context register file
     - (265.248, 84.048)
     - R0
     - west
   * - lane 2 line SRAM
     - (324.000, 15.072)
     - R0
     - west
   * - input FIFO
     - (45.360, 94.128)
     - R0
     - west
   * - lane 0 output buffer
     - (44.496, 3.216)
     - MY
     - east
   * - parameter memory
     - (71.280, 3.216)
     - MY
     - east
   * - lane 1 output buffer
     - (239.760, 3.216)
     - R0
     - west
   * - lane 2 output buffer
     - (266.544, 3.216)
     - R0
     - west

The placer spreads the owners across the region lines more than the
budget does, but the density comes out even. scripts/region_use.py on
the placed DEF gives the cell area in each region's rows, which exclude
the macros and their halos:

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 10 40

   * - Region
     - Rows (um²)
     - Cells at placement (um²)
     - Share
     - Owners (um² of cells)
   * - north arm
     - 17,336
     - 9,465
     - 54.6%
     - lane 0 4,774, lane 1 3,981, shared 710
   * - lower west part
     - 17,796
     - 9,686
     - 54.4%
     - lane 0 1,933, lane 1 2,059, lane 2 1,218, shared 4,476
   * - east arm
     - 12,857
     - 6,989
     - 54.4%
     - lane 1 669, lane 2 5,494, shared 826

The first global route ran 5,824 tracks over, and rerouting left no
overflow on any layer. The tightest spot is 107% of what detailed routing
can fill, at (188.1, 50.2) um on the line between the lower west part and
the east arm, and 0.0% of the die is above 100%. Detailed routing ends
with no violation. The placement density and the routing congestion are
drawn in doc/placement_density_3lane.png and
doc/routing_congestion_3lane.png (``make lane3-doc-pictures``).

Bumps, spares and scan of the derivative
----------------------------------------

The power grid keeps the block's layers and pitches over the new outline,
and the dense M5 straps stand over all three context register files. The
bump rule of `Power grid`_ gives 26 bumps in 5 rows and 7 columns, the
rows 50 um apart from y = 15.155 um and centred in the die height. The
middle row lies on the line between the arms, so it loses the pads east
of the notch's west edge, as do the two rows of the north arm. The two
south rows hold seven bumps each and the other three rows four each. The
power grid stage writes 208 feed points, eight a bump, for the
derivative's sign-off configuration.

The spare rule stays, with one change. Releases 1.1 to 1.3 keep
islands off the bump pads (the M9 supply pins) as off the signal pins. At
this outline the pads' keep-outs closed the southwest corner and the
channels between the south macros to islands, and the pads hold no port
buffers under them, so the derivative lets islands stand under them
(``spare_keepout_supply_pins`` in flow/settings_3lane.tcl). That gives
61 islands of 35 cells, 46 of them on the lattice and 15 added for reach,
2,135 cells and 267.7 um² in all (1.03% of the standard-cell area). The
farthest placed cell lies 28.6 um from an island, within the 30 um reach.

Scan keeps eight chains, split by clock domain:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``reg_clk``
     - 65
   * - 1 to 7
     - ``clk``
     - 4,742 or 4,743 each

The 33,263 scan flops are the design's registers. The longest chain takes
4,743 shift cycles, 47.4 us at 100 MHz.

Timing of the derivative
------------------------

The RTL is release 1.2's with three lanes, so the known limits are the
same (context loop, context initialization, parser). The bigger die adds
wire to the paths that cross it: the input FIFO's read data into each
lane's bit reader and the lane's ready back, the rewriter's reads of each
lane's output buffer, and the register block's counter reads. The
dispatcher, the FIFO and the credit sit at the west edge. The plan's rule
was to place the derivative first and give a register stage, in the
patch, to any path that stayed more than about 5% of the
period (62.5 ps) short after placement and sizing. A register stage in
the credit path would break the 16-beat promise unless the pending count
included it.

At placement every group had positive slack, the least being +63.7 ps in
the parser, and every FIFO, rewriter and register crossing had at least
+206.0 ps. No register stage was added, so the lanes keep one bin per
cycle and the 5-cycle bound as in release 1.2, and the credit path is
unchanged. ``make lane3-timing-groups`` reports the worst slack by group
at SS:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Placed (ps)
     - Routed (ps)
   * - context read
     - +64.2
     - +59.4
   * - context loop
     - above +100
     - +27.6
   * - context initialization
     - above +100
     - +43.1
   * - slice-data parser
     - +63.7
     - +33.8
   * - others
     - +95.3
     - +67.7
   * - input stream, in and out
     - +225.8, +257.4
     - +148.1, +213.9
   * - output stream, in and out
     - +227.6, +227.8
     - +175.0, +216.2
   * - register block's reads
     - +266.8
     - +252.2

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Crossing, routed (placed) in ps
     - Lane 0
     - Lane 1
     - Lane 2
   * - input FIFO's read data into the lane
     - +163.0 (+255.9)
     - +165.9 (+243.6)
     - +164.3 (+214.9)
   * - lane's ready back into the FIFO
     - +262.5 (+320.5)
     - +336.5 (+386.3)
     - +298.1 (+347.9)
   * - rewriter's reads of the lane
     - +130.4 (+206.0)
     - +153.7 (+210.1)
     - +153.1 (+225.6)

Lane 2, the farthest from the FIFO and the rewriter, is not the worst lane
on any crossing. The final layout holds 189,890 cells (27,211 um², SLVT
2.7% of cells), with setup at +27.6 ps (context loop, lane 1) and hold at
+8.7 ps in the flow's report at the slow corner.

Revision and CONFIG of the derivative
-------------------------------------

The derivative is a new set of base layers, so by the rule of `ID and
revision`_ it starts the next high nibble. REVISION reads 0x31 (ID
0x4554_5831) through the same tie-cell pairs, and a metal fix on it
counts 0x32 and up. CONFIG reads 0x0100_4003 (256 macroblocks, 64
channels, three lanes), where the two-lane parts read 0x0100_4002.
Software tells the parts apart by CONFIG's lane count and REVISION's high
nibble, which is 1 for the 800 MHz two-lane parts, 2 for the 900 MHz grade
and 3 for the derivative ("willamette-etx interface", section "Register
map").

Power of the derivative
-----------------------

Scaled from release 1.2, the plan estimates about 89 mW at full load.
That is about 47 mW of standard cells and about 42 mW of macros, the
kit's placeholder power plus 10.8 mW of flat SRAM estimates for the
eleven macros. The die is about 1.4 times as large, so the density and
the static drop stay near release 1.2's, about 1.8% at a context register
file against the 2.4% bar. At
three lanes the shared part is about 17% of full load and a busy lane
about 28%, so one busy lane comes to about 45% against the 55% target.
These are the plan's estimates. As built, the power check
(``make lane3-checks``) measures 48.2 mW of standard cells at full load at
TT, one busy lane at 45.0% and idle at 4.3% of full load. Sign-off reads
90.6 mW at full load with the SRAM placeholder and estimates, and a static
drop of 1.60% on VDD (lane 2's context register file) and 1.77% on VSS
(lane 0's), so the grid keeps the block's pitch unchanged.


Timing budgets
==============

Context loop budget
-------------------

The loop budget at SS, for the path from the context macro's read at edge t
to the state write and range register at edge t+1, as planned and as built:

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Item
     - Plan (ps)
     - As built (ps)
   * - macro clock-to-output, 218 ps in the kit's typical-only view, plus the
       10% derate for such a view
     - 240
     - 240
   * - slot select, bypass multiplexer, rangeTabLPS lookup, range
       subtraction, renormalization shift
     - about 650
     - 840 to 865, about 30 cells (run record "First placement")
   * - setup and uncertainty (35 ps of it uncertainty)
     - about 85
     - about 85
   * - left of the 1,250 ps period
     - 275
     - 60 to 85
   * - slack after routing, with the clock tree, the SRAM clock buffers and
       5% OCV
     -
     - +61.0 (run record "SRAM clock buffers")

The logic came out about 200 ps slower than planned, which used up most of
the spare. The loop still meets timing because the context macro's clock is
taken from a leaf buffer of its own (see `Clock tree`_), and synthesis works
with a late derate of 1.10, 5% over the constraints' own. After routing the
block's worst setup path is in a lane's slice-data parser, no longer in the
loop. The 240 ps is an estimate until a real SS view of the macro exists, and
every figure that rests on it is marked so.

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
On the first routed layout sign-off read 7.7 ps of port-register skew
against the 62.5 ps allowed (run record "First route to GDS").


Clock gating and power
======================

Each lane has one lane gate at the root of its branch, and behind it one gate
per unit (parser, neighbor unit, binarizer, coder). The FIFO, the rewriter and
the register block have one gate each, which makes 13 gates with two lanes.
The dispatcher's port stage, the bridge, the gate enable flops and the event
capture flops run ungated. The register block's gate opens during reset,
during an access, and while an event arrives or a clear is pending. Counters
sit in the units that count and run under those units' gates. A counter
clear holds the lane gates open for its two cycles.

Each enable comes straight from a flop beside its gate, on an ungated branch,
and is computed one cycle ahead. The gates sit near the root and get their
clock early, while a unit's own flops get theirs late, so an enable computed
inside the unit would lose the whole insertion delay from its cycle. A unit
whose gate is closed keeps its ready outputs at 0.

A gate is open only while its domain has work. A lane's gate and its four
unit gates are open only while the lane is busy (its LANE_BUSY count moves),
or in the cycle after a reset or counter-clear cycle. The FIFO's gate is open
only in the cycle after one in which a beat was offered, the link stage was
busy, the FIFO held data or a lane was busy; the rewriter's only while a lane
is busy or the output is not idle, in that cycle or the one before; the
register block's only in the cycle after an access, an arriving event or a
pending clear. Assertions in the RTL hold every gate enable to these rules in
every bench run.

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
0.6 mW for each other macro, at 800 MHz) times the share of cycles in which
its enable is high in that run (a register file counts its read and write
enables for half each), and the figures are marked as estimates. The flat
per-macro figures, 7.8 mW for the 8 macros, serve only the full-load IR check.
The three figures come from ``make check-power``, which simulates the bench
runs on the layout's netlist, takes each net's activity over the run's power
window and reports power with the layout's parasitics at TT. The README gives
the current figures.

Full load means every lane busy. The ``workload`` run's power window is the
stretch in which all lanes are busy, so start-up and the tail of the last
slice are left out: while the stream flows, the bench reads each lane's
LANE_BUSY counter every 1,000 cycles, and the window runs from the first
read in which every lane's count has moved to the last read after which every
lane's count still moves. The run fails if a lane is busy in less than 95% of
the window's cycles, or if the window spans less than 95% of the stretch from
the first lane's start to the last lane's end. ``one_lane`` takes its window
the same way for lane 0, and ``idle`` takes the 4,000 quiet cycles. Sign-off's
power and IR checks read the ``workload`` run over the same window.


Clock tree
==========

The tree of ``clk`` uses LVT buffers only (``BUFx4``, ``BUFx8`` and
``BUFx12f``, with a ``BUFx16f`` at the root), the flops' own threshold, and
no inverters, so every net of a branch has the polarity of its root. It is
built for a skew of 30 ps, under half the 62.5 ps that sign-off allows the
port registers round the mean arrival, and for 60 ps of slew. Each clock gate
stays where the placer put it, beside its enable flop on the ungated root
net, so each gated branch starts where its enable is made. The run record
"First route to GDS" gives these figures at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``clk``
     - ``reg_clk``
   * - sinks
     - 23,136
     -
   * - buffers and levels
     - 914, ten levels
     -
   * - insertion delay by the tree builder
     - 316.4 to 325.2 ps
     - 74.8 to 75.5 ps
   * - skew by the tree builder, without derates
     - 8.8 ps
     - 0.7 ps
   * - spread of the register clocks by the timer, OCV derates included
     - 58.9 ps
     -
   * - clock gate enable paths, worst gating slack
     - 767 ps
     -

The SRAM clock pins are taken off before the tree is built, because the tree
builder would otherwise give the eight macros a tree of their own and clock
them well before the registers that feed them. Each SRAM clock pin is about
25 fF, as much as fifty register clock pins, and the context macro has two
(``rclk`` and ``wclk``). Hung directly on a leaf net, they slowed that leaf
and clocked the macro about 80 ps late, which the context loop pays in full.
Each macro therefore gets a leaf buffer of its own (``BUFx8``, named
``clkbuf_sram_N``), placed 4 um outside its clock pin edge and fed by the net
that feeds the nearest leaf buffer of the macro's own branch. The run record
"SRAM clock buffers" gives the effect:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (slow corner)
     - On leaf nets
     - Own leaf buffers
   * - latest SRAM clock pin, routed
     - 362.9 ps
     - 342.6 ps
   * - worst register clock slew
     - 134.8 ps
     - 47.3 ps
   * - context macro clock slew
     - 115.3 ps
     - 68.7 ps
   * - context loop worst slack, routed
     - +34.5 ps
     - +61.0 ps
   * - hold buffers after the tree
     - 6,896
     - 5,185

The context macro is still the latest sink, about 40 ps after the mean
register arrival, since its feed net runs to it from the middle of its
branch. A feed from a level nearer the root has not been tried.


Power grid
==========

M1 and M2 carry the rails, straps run up through M7, and M8 and M9 carry power
from bumps on a 50 um grid, VDD and VSS alternating, with none over the notch.
The macros' supply pins are M4 bars, which connect to the M5 straps above
them. Over the two context register files, which draw the most current of
the eight macros (the coder reads and writes a context for almost every
bin), M5 straps stand every 1.8 um instead of 5.4 um, on the core grid's
positions, and join the bars to the M6 straps. With the core grid alone,
the full-load drop at lane 0's context register file was 2.30% on VDD
against the 2.4% bar (run record "Full load and release 1.0.1").

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Layer
     - Width and pitch
     - Use
   * - M1, M2
     - 0.018 um, on the rows
     - cell rails
   * - M5
     - 0.12 um, 5.4 um
     - straps, and the connection to the macros' M4 supply pins
   * - M6
     - 0.288 um, 5.4 um
     - straps
   * - M7
     - 0.544 um, 10.8 um
     - straps
   * - M8, M9
     - 1.96 um, 6.25 um
     - straps under the bumps

The M8 and M9 pitch of 6.25 um divides the bump pitch by eight, so every bump
pad sees its straps in the same place. M8 and M9 carry no signals, so their
straps are nearly as wide as the layers allow (2 um at most, with 1 um of
space beside a wire wider than 1 um). With 1.6 um straps, the drop on VDD at
sign-off was 2.48% against the 2.4% bar, at the northwest corner, 50 um from
the nearest VDD bump (run record "First sign-off runs"). The notch obstructions trim every
strap and rail at the notch edge.

The bump grid is aligned so that each arm holds two rows. The rows lie 50 um
apart, centred in the die height, and the columns 50 um apart, each pad
centred between a VDD and a VSS strap so that it covers two M9 straps of its
own net. VDD and VSS alternate along rows and columns, and a bump whose pad
would reach over the notch is left out. On the outline of the first placement
that gives 18 bumps in 4 rows and 6 columns, the southwest one a VDD bump
at about (20.3, 22.5) um. Each of the two south rows holds six and each of the
two rows of the north arm three (run record "First placement"). The plan's
250 x 166 um box had 16. Sign-off reads each bump as points every 4 um along
each M9 strap of its net under its 16 um pad, eight points a bump and 144 in
all, which the power grid stage writes for the sign-off configuration
(``power.sources``).

The static IR drop must stay within 3% per rail at 1.25 times full-load
power. Static drop scales with current, so the bar at the full-load workload
is 3% / 1.25 = 2.4%, which is the figure in signoff/willamette_etx.limits.toml.
The drop counts from the feed points under the bump pads, so the drop in the
bumps and the package comes on top of it at chip level.


Scan
====

All registers are scan flops (``SDFH``, rising edge). Flops are swapped for
their scan twins after the floorplan, and the chains are stitched by location
after global placement. There are 8 chains, split by clock domain. Chain 0
holds the ``reg_clk`` flops and chains 1 to 7 share the ``clk`` flops
equally. Within its domain a chain walks the placement in bands 10 um tall,
west to east and back. A synchronizer's two flops are stitched next to each
other, first stage then second, so the first stage drives nothing but the
second and no chain ends on a first stage. Each flop's ``QN`` drives the next
flop's ``SI``, so a bit is inverted at every flop it passes. The RTL ties
``scan_out`` low, and the stitch connects each bit to the last flop of its
chain. The stage writes the chains in shift order, one flop a line, to
``scan_chains.txt`` beside the placed database.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flops (run record "First placement")
   * - 0
     - ``reg_clk``
     - 65
   * - 1 to 7
     - ``clk``
     - 3,305 or 3,306 each

The longest chain takes 3,306 shift cycles, 33.1 us at 100 MHz.


Verification
============

The specification and a Python reference model (model/) came before the RTL.
The model reads the input beats and writes the expected output packets and
counter values. Each figure that a run gives is recorded in runs/ or in the
README, which also holds the current results of the runs below.

Test streams
------------

The test streams come from two sources. An open H.264 encoder set to CAVLC
encodes synthetic pictures for the dense I slices and for P slices with
several references, weighted prediction and B pictures. The project's own
CAVLC writer (scripts/streams/) writes what an encoder does not: P_8x8ref0
on several references, empty coded 8x8 blocks, I_PCM, level escapes up to
level_prefix 19, pictures 256 and one macroblock wide, long slice headers,
truncated and corrupt slices, out-of-scope parameter sets and an SPS 272
macroblocks wide. An open decoder decodes both the CAVLC input and the
model's CABAC output of every channel that is compared, and the pictures must
be equal (``make model-tests``). Each case lives in tests/cases/ with a
manifest of its contents, written by scripts/streams/make_cases.py for
``LANES`` = 2:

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
   * - ``manifest.json``
     - what the case contains, channel by channel

Testbench runs
--------------

The self-checking top-level testbench is written from this specification and
"willamette-etx interface" by someone other than the RTL's author. It sends
each lane's beats in file order, keeps the lane credit, compares each output
packet with the model's byte for byte per channel, and reads every counter
and flag through the register port at the end. A monitor holds the ports to
the interface's rules in every run. A run is chosen with ``+test=NAME``.
Sign-off repeats the runs on netlists and for mutants, so all runs together
must finish within 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Run
     - Stimulus
     - Checks beyond the bytes and counters
   * - ``workload``
     - dense I slices, two channels a lane of one 112x96 picture each
       (x264 at QP 24), about 1,007 bins a macroblock with three quarters
       of the macroblocks on the 8x8 transform, about 84,560 bins a lane
     - ``FIGURE lane_bin_rate``, at least 0.9 by the sign-off goal, and the
       power window for full load: every lane busy in at least 95% of it,
       and the window at least 95% of the stretch in which any lane is loaded
   * - ``one_lane``
     - the same channels, all on lane 0
     - exactly one lane busy, and the power window for one lane, with lane 0
       busy in at least 95% of it
   * - ``idle``
     - parameter sets of two channels, then 4,000 quiet cycles
     - credit and ``s_axis_tready`` high, no output, LANE_BUSY still, and the
       power window for idle
   * - ``p_slices``
     - P slices on up to four references under two PPS on one channel,
       P_8x8ref0, a picture of small CBP-0 macroblocks on reference 1, empty
       coded 8x8 blocks (some with a nonzero mb_qp_delta and nothing else
       coded), I_PCM, level escapes, a channel alternating between the
       lanes, P slices with headers of 514 to 2,873 bits on both lanes (16
       references, list modifications, explicit weights over their whole
       range, adaptive marking), and inter 8x8-transform macroblocks with luma
       CBP bits 0 to 2 set and one of those blocks empty
     - the last channel's pictures are compared byte for byte with the model
       only, since the decoder of the picture comparison deblocks that form
       otherwise than the standard does
   * - ``wide``
     - a picture 256 macroblocks wide with I_PCM and level escapes, and one
       one macroblock wide
     -
   * - ``errors``
     - beats to lane 2, a ``tid`` change inside a packet, two bad start codes,
       B slices, PPS ids 0 to 5 and 7, a CABAC PPS beside a CAVLC one,
       out-of-scope SPS and PPS, an SPS 272 macroblocks wide, a picture two
       macroblocks wide, truncated and corrupt slices alternating between the
       lanes, slices on both lanes whose header breaks after
       pic_parameter_set_id in each of twelve ways, then on each lane an SPS
       with the longest Exp-Golomb codes, a PPS and a slice that ends as a
       data error
     -
   * - ``registers``
     - the short case, with register accesses during and after it
     - reset values, address bits [1:0], unmapped addresses and lanes not
       built, read-only writes, the bench's own link errors, COUNTER_CLEAR,
       ERROR_FLAGS cleared one bit at a time
   * - ``backpressure``, seeds 1 to 3
     - ``p_slices``, ``wide`` and ``errors`` with random input gaps, random
       and long ``m_axis_tready`` stalls, random lane order, random data on
       idle lines, and one stretch in which the source ignores the credit
     - ``s_axis_tready`` high while the credit is kept, low during the
       overrun and high again after it
   * - ``resets``, seeds 1 and 2
     - ``workload`` then ``p_slices``, and ``one_lane`` then ``errors``, with
       core resets swept over a register read, a core reset in mid-stream,
       and register resets at each phase of a read
     - the reset outcomes above and in "willamette-etx interface", section
       "Register access and resets"

Assertions
----------

RTL assertions, active in every run, check that the above record reaches
context selection within 5 cycles of a macroblock's start, that no SRAM
enable rises on an idle lane (see `Memories`_), that a bin on the context
coded in the cycle before takes the bypass register and every state read is
known, that output beats hold still while the sink stalls them, and that the
coefficient store is read only for a closed block.

Sign-off
--------

The block is signed off by ``signoff run signoff/willamette_etx.toml`` with
the limits in signoff/willamette_etx.limits.toml, which include the
``bench_lane_bin_rate`` goal. The project's own scripts cover what that
command does not, each under its make target: the four-state reset
simulation of the RTL and of the synthesized netlist (``check-reset-rtl``,
``check-reset-gates``), the scan shift simulation through all eight chains
(``check-scan``), the SLVT share of at most 28% of cells (``check-vt``), the
clock tree figures (``report-clock``), the idle and one-lane power ratios
(``check-power``) and the floorplan and scan settings (``check-floorplan``).
``checks-test`` runs each of them on a broken input and expects it to fail.
CI runs the lock, design and bench checks, the model and unit tests, the flow
through placement with the floorplan check, an equivalence proof of the
placed netlist and the early sign-off check on the placed layout. The full
sign-off run rebuilds everything from a clean checkout and runs outside CI.
