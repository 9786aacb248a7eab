=============
Design review
=============

The plan was reviewed before any design work, in three independent reviews
that had only the requirements and the plan. Each looked for one kind of
failure across the whole design: ordinary operation (O), limits, errors and
mode changes (E), and the budgets (B). Each finding below came with a failing
case, and the plan was changed as the fix says.

The last column names the testbench run, check or run record that now covers
the case, and the part of the test case that does it. Bench runs are chosen
with ``+test=NAME`` (see the specification, section "Testbench runs"), and
their cases are described in tests/cases/. The README gives the current
results of these runs and checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - Neighbor records followed the parser while the binarizer ran an
       element FIFO behind, so in a run of short P_L0_16x16 macroblocks
       (ref_idx 1, one MVD, CBP 0, 6 parse cycles for 24 bins) the binarizer
       saw the next macroblock as its left neighbor and coded mvd bin 0 with
       ctxIdx 42 instead of 40.
     - serious
     - The neighbor unit computes all neighbor-dependent context increments
       at parse time, and the increments travel with the elements. The 5-cycle
       bound is measured there.
     - ``p_slices``. Picture 7 of channel 0 holds twelve P_L0_16x16
       macroblocks on reference 1 with one MVD and CBP 0 each. The lane's
       assertion on the 5-cycle bound is active in every run.
   * - O2
     - The record could not tell I_NxN from I_16x16, had no DC coded-block
       flags, and lost the previous macroblock's mb_qp_delta at a row start,
       which mb_type bin 0 of an I slice, the Intra16x16 DC coded_block_flag
       and the mb_qp_delta context all need.
     - serious
     - The record gains I_NxN and I_16x16 bits and the luma, Cb and Cr DC
       flags. The previous macroblock's mb_qp_delta flag is kept at parse time.
     - ``workload``, whose encoder-made I pictures mix I_16x16 and I_NxN
       neighbors. ``p_slices``, ``wide`` and ``errors``, whose written
       pictures change the QP between macroblocks and contain rows that start
       after a nonzero mb_qp_delta (the encoder's pictures in ``workload`` keep
       one QP, so they have none).
   * - O3
     - CAVLC's P_8x8ref0, which an open encoder writes with several
       references, has no CABAC binarization, so passing elements one for one
       could not code it.
     - serious
     - The parser turns it into P_8x8 with ref_idx_l0 = 0 for each partition
       when num_ref_idx_l0_active_minus1 is above 0.
     - ``p_slices``. Channel 0 codes P_8x8ref0 in P pictures with up to four
       active references. ``errors`` has more on channels 0, 1 and 5.
   * - O4
     - A one-block ping-pong buffer between parser and binarizer gave 172 bins
       in 224 cycles (0.77 per cycle) on alternating dense and sparse 8x8
       blocks, below the 0.9 target.
     - serious
     - A store between parser and binarizer lets the parser run several blocks
       ahead. S1 later sized it at 256 positions.
     - ``workload``. The bench prints ``FIGURE lane_bin_rate``, the lowest
       lane's LANE_BINS over LANE_BUSY, and the sign-off goal
       ``bench_lane_bin_rate`` holds it to at least 0.9.
   * - O5
     - One shared ``s_axis_tready`` with fixed FIFO regions tied all lanes to
       the slowest. With channels at 0.7 and 0.5 input bits per bin and a
       round-robin DMA, lane 0 fell to 0.71 bins per cycle once its region
       drained.
     - serious
     - The DMA names the lane in ``s_axis_tdest`` and follows the per-lane
       credit ``s_axis_lane_ready``.
     - ``workload``. Each lane carries two dense channels (x264 at QP 24)
       whose beats the DMA interleaves, and the bench keeps the credit of
       each lane; ``lane_bin_rate`` is the slower lane's figure. The
       channels' input rates lie close together, so the 0.7 against 0.5
       bits per bin of the finding is not reproduced; the
       ``backpressure`` runs stall the sink with both lanes loaded.
   * - E1
     - A shared header engine waited for channel A's header bytes while
       channel B's beats filled lane 1's region, and ``s_axis_tready`` then
       fell on a B beat that AXI cannot withdraw, which deadlocked the link.
     - serious
     - Each lane parses and patches its own NAL and slice headers, and the
       rewriter only frames the output. With the credit, a waiting lane never
       holds the link.
     - ``backpressure`` with seeds 1 to 3 on ``p_slices``, ``wide`` and
       ``errors``. The two lanes' beats interleave in random order with gaps,
       so slice headers of up to 275 bits (five beats) on channel 0 of
       ``p_slices`` arrive split beside long traffic on the other lane. The
       monitor fails any fall of ``s_axis_tready`` while the credit is kept.
   * - E2
     - The register block's gate opened only during accesses, so the counters
       inside it stopped, ``lane_bin_rate`` read 0/0, errors went uncounted and
       its reset never acted.
     - serious
     - Counters sit in the units that count. The register block's gate opens
       during reset, during an access and while an event is pending.
     - Every run reads all counters and flags at the end and compares them
       with the case's ``counts.hex``. ``errors`` injects link errors in
       mid-stream (32 beats to lane 2, a ``tid`` change inside channel 1's
       longest packet, two packets with bad start codes). ``registers``
       checks COUNTER_CLEAR and the clearing of each error flag.
   * - E3
     - A core reset during a register read dropped the core's acknowledge after
       the bridge had half seen it. After the reset the core answered the same
       request again and reloaded its read data inside the bridge's capture
       window, so ``reg_rdata`` could mix two values and a write could land
       twice.
     - serious
     - The core's reset state crosses to the bridge. An unfinished access ends
       with 0xFFFF_FFFF and BRIDGE_STATUS.ABORTED once the core is out of
       reset, never during it. The register block answers only a request first
       seen low, and its read-data register loads only while its acknowledge
       is low.
     - ``resets`` with seeds 1 and 2. A STATUS read is swept against core
       resets that start 0.1 ns to 40 ns after the request and last 4 to 68
       cycles, and both outcomes must occur. Further steps reset the core
       while ``reg_ack`` is high, read in the first register cycle after each
       reset, and reset the register port at each phase of a read.
   * - E4
     - With one PPS per channel, a stream with PPS 0 (8x8 transform) for I
       slices and PPS 1 (weighted prediction) for P slices lost all slices
       naming the PPS not held.
     - serious
     - A channel holds one SPS and PPS ids 0 to 5.
     - ``p_slices``. Channel 0 holds PPS 0 (8x8 transform, three references)
       and PPS 1 (weighted prediction, no 8x8 transform) with slices on each.
       In ``errors``, channel 0 uses PPS ids 0 to 5 and 7 and resends PPS 3
       with other contents before using it.
   * - E5
     - A 4352-pixel-wide picture (272 macroblocks, legal at level 5.1) passed
       the scope checks, wrapped onto line SRAM word 0 at column 256 and was
       coded corrupt without a flag.
     - serious
     - A picture wider than 256 macroblocks puts its SPS out of scope, so the
       channel's slices pass through and the channel is flagged.
     - ``errors``. Channel 2 sends an SPS 272 macroblocks wide and one row of
       I_16x16 macroblocks, which must come out unchanged with the channel
       flagged.
   * - E6
     - The clock gates' enable flops reset to off, so gated flops missed the
       synchronous reset and ``m_axis_tvalid`` stayed unknown after reset in a
       four-state run.
     - minor
     - All clock gates are held open while their domain is in reset.
     - The four-state reset simulation, ``make check-reset-rtl`` on the RTL
       and ``make check-reset-gates`` on the synthesized netlist.
   * - B1
     - Counting each SRAM at its flat figure put one busy lane at about 63%
       of full load against the 55% target with three lanes.
     - serious
     - The one-lane and idle figures take each SRAM's power from its enable
       duty in simulation, marked as estimates. The flat figures serve the
       full-load IR check only.
     - ``make check-power`` on the ``workload``, ``one_lane`` and ``idle``
       runs of the routed netlist, against 72% for one lane with two lanes
       and 15% for idle.
   * - B2
     - With VDD and VSS bumps alternating on the 50 um grid and each bump fed
       at one point, the estimated drop at full load was about 3.9% against
       2.4%.
     - minor
     - The bump grid is aligned to give each arm two rows, and each bump is
       fed at several points under its 16 um pad.
     - Sign-off ``ir`` check, with the feed points that the power grid stage
       writes (eight per bump).
   * - B3
     - In a picture one macroblock wide the above record was prefetched before
       the current macroblock's record had been written.
     - minor
     - A read whose address matches a write in flight takes that write's
       record.
     - ``wide``, whose channel 1 is one macroblock wide and eight tall (I and
       P pictures). ``errors``, whose channel 4 is two macroblocks wide and
       two tall. A stale record shows in the output bytes.
   * - B4
     - The locked ceiling of 100,000 cells was read as relaxing the planned
       size of about 50,000.
     - minor
     - No change. The entry is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The lane count meets
       the size, and the count is reported against 50,000.
     - Run record "Lane count from the first synthesis" (cells for two, three
       and four lanes against 50,000), and the sign-off ``size`` check.
   * - B5
     - The draft lock held figures that the requirements do not state, a
       1.25 ns crossing bound, ``tready`` budgets, scan budgets, port drivers
       and loads.
     - minor
     - The crossing bound left the lock and stays a plan choice in the SDC.
       Each link's figure covers all its signals, since ``tready`` meets the
       same DMA. Scan budgets (half the shift cycle), drivers and loads stay
       locked, because sign-off needs them for each port with a delay.
     - Sign-off ``sdc`` check in func and shift.

A second review of the plan, made by reading the plan and the requirements
with nothing run, found three more cases (S1 to S3). All three held for the
plan, and the specification, the reference model and the RTL carry their
fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - CAVLC may set the CBP bit of an 8x8 transform block whose four 4x4
       blocks are all empty. CABAC has no coded_block_flag for that block and
       cannot code it empty, and the plan had already sent the CBP before the
       residual.
     - serious
     - The front holds the CBP of an 8x8-transform macroblock until its luma
       residual is known, in a coefficient store of 256 positions, clears the
       bits of empty blocks, and sets the chroma CBP to 1 where needed to keep
       a nonzero mb_qp_delta.
     - ``p_slices``. In channel 0, an I and a P picture each hold one
       macroblock for every form of an empty coded 8x8 block (alone, beside
       coded 8x8 blocks, with and without chroma), two of them with a nonzero
       mb_qp_delta and nothing else coded. More such blocks appear at random
       in ``p_slices``, ``wide`` and ``errors``. Not covered: an inter
       macroblock whose luma CBP bits 0 to 2 are all set with one of those
       blocks empty. The stream generator leaves that form out, because the
       decoder of the picture comparison deblocks it otherwise than the
       standard does.
   * - S2
     - Passing a whole channel through once any of its parameter sets was out
       of scope left CAVLC slices under a PPS that had already gone out
       patched to CABAC.
     - serious
     - Scope is decided per PPS. A slice is transcoded only under a held,
       patched PPS and an unchanged in-scope SPS, and copied otherwise.
     - ``errors``. Channel 0 sends PPS 0 to 5 and a seventh, PPS 7, whose
       slices are copied unchanged. Channel 1 sends PPS 0 in CAVLC and PPS 1
       already in CABAC, with slices naming each. Channel 6 sends out-of-scope SPS of four
       kinds, then PPS 0 in scope and PPS 1 with two slice groups.
   * - S3
     - A truncated or corrupt slice had no defined end, so its lane never
       released the channel's ticket, and the lanes holding that channel's
       later NAL units stopped too.
     - serious
     - The lane ends the slice with end_of_slice_flag 1, flushes, sends the
       packet, counts the error, releases the ticket and discards the rest of
       the NAL unit up to TLAST.
     - ``errors``. Channel 5 sends its NAL units to lanes 0 and 1 in turn,
       with picture 1 cut inside a macroblock, invalid codes in pictures 3
       and 5 (mb_type 40, coded_block_pattern 48) and a level of 40,000 in
       picture 7. After the case, one slice on each lane claims sixteen
       coefficients in a luma AC block.

At RTL freeze the design was reviewed again against the requirements, the
specification and the results of the third whole sign-off run (C1 to C5).
C1 and C3 changed the RTL or the bench; C4 and C5 changed the flow and the
pictures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A legal in-scope slice header longer than the bit reader's 448 bits of
       read-ahead was dropped as damaged while the reference model
       transcoded it. A P slice with 16 active references, list
       modifications and chroma weights is well over 1,000 bits.
     - serious
     - The lane reads ahead only up to pic_parameter_set_id and decides from
       those fields and the stored parameter sets. The rest of the header is
       read once, with output, whatever its length. A fault found there cuts
       the packet after the header bits read so far ("willamette-etx
       specification", section "Slice header errors"). The model does the
       same.
     - ``p_slices``, channel 3: P slices with headers of 514, 982, 1,603 and
       2,873 bits on both lanes (the bound for its SPS and PPS is 3,288),
       byte comparison with the model and the decode comparison. ``errors``,
       channel 7: twelve kinds of late header fault, each on both lanes. The
       model's tests build the expected cut packets themselves.
   * - C2
     - No case held an inter macroblock with luma CBP bits 0 to 2 set and
       one of those 8x8 blocks empty, the one form of S1 left out.
     - serious
     - A channel of its own carries that form, compared byte for byte with
       the model. It stays out of the decode comparison only, because the
       decoder there deblocks that CAVLC form otherwise than the standard
       (input and output decode alike with the loop filter off).
     - ``p_slices``, channel 4: nine such macroblocks, each of the three
       positions, with and without mb_qp_delta and chroma.
   * - C3
     - Five mutants survived the bench (25 of 30 against 26).
     - serious
     - The errors run holds back the tail of slices that fail at their
       first coeff_token and requires the packet to leave within 2,000
       cycles, as the specification now bounds it. That catches
       slice_data_parser:508. Four survivors change nothing at the ports
       that a test can reach: out_buffer:292 (a NAL unit that is not sent
       never holds data), coder_low:218 (needs 16,385 outstanding bytes),
       lane:87 (only opens the lane's clock gate while idle) and
       header_parser's cycle_count range (the SPS is out of scope either
       way, and only the parse length moves).
     - Sign-off ``mutants``: 26 of 30, 17 of 20 in control logic.
   * - C4
     - The DRC window reports held about 575 markers of rules outside the
       stock list whose places were never examined, and the router left the
       north arm's VDD M8 straps 0.888 um from the notch, where metal over
       1 um wide needs 1 um.
     - minor
     - scripts/drc_classes.py sorts every marker by place. None of the
       non-stock ones lies on the block's own wires, vias or cells: they sit
       on the SRAM abstracts' pins (M4.S.2, some M4.W.5) or where the check
       cuts its window, and they vanish when the deck runs on a wider cut.
       The power grid keeps M8 a micron clear of the notch while it is
       generated and stops on any strap that ends closer.
     - Run record "Closing run", section "DRC markers by place"; the power
       grid stage's own check.
   * - C5
     - The README's picture did not show where the macros or the pin edges
       are.
     - minor
     - The picture outlines and labels each macro by lane and unit, marks
       the pin edges and the notch, and has a larger copy with the placement
       density and routing congestion maps in doc/.
     - ``make doc-pictures``.
   * - R1
     - The full-load runs did not keep the block at full load: the
       ``workload`` case put two channels on lane 0 and one on lane 1, so
       lane 1 was busy in 64% of the power window, and sign-off's power and
       IR checks read the whole run, start-up and tail included. Full-load
       power read 54.5 mW instead of about 63.5 mW, and the shares and the
       IR drop were taken against it.
     - serious
     - ``workload`` gives each lane two dense I slices of about equal bin
       counts, and the bench prints the window in which every lane is busy,
       fails a run with a lane busy in less than 95% of it or a window under
       95% of the loaded stretch, and sign-off reads the same window. The
       full-load drop then reached 2.30% on VDD against 2.4%, at lane 0's
       context register file; denser M5 straps over both context register
       files brought it to 1.78%.
     - ``workload`` and ``one_lane`` (busy shares printed and judged),
       ``make check-power`` (shares against full load), sign-off ``power``
       and ``ir``; the check case ``power_window_unbalanced`` runs release
       1.0's workload and fails. Run record "Full load and release 1.0.1".
   * - R2
     - The mutant at lane:87 opens a lane's clock gate while the lane is
       idle, which no port shows, and no check held the gate enables to the
       specification's rule.
     - minor
     - Assertions beside every gate hold its enable to the rule of the
       specification, section "Clock gating and power", in every bench run.
       Sign-off's mutant runs simulate the design without its assertions, so
       lane:87 stays a survivor in that count (26 of 30).
     - Every bench run (the assertions fail a run); the check cases
       ``gate_lane_open_idle`` (that mutant's change), ``gate_coder_open_idle``,
       ``gate_fifo_open_idle``, ``gate_rewriter_open_idle`` and
       ``gate_regs_open_idle``, each failing with its assertion, in CI.
   * - R3
     - The layout held no spare cells, and synthesis folded the ID
       register's value into the read mux, so any fix after tape-out, one
       gate or a revision bump, needed every base layer again, and software
       could not tell a metal revision from the original.
     - serious
     - 46 islands of 35 spare cells (gates, a mux, four flops on a unit's
       gated clock, tie cells) stand over the whole core, every cell within
       30 um of one, fixed and kept through every stage. ID bits [7:0] come
       from eight tie-high and tie-low pairs that a metal change can flip
       (specification, sections "Spare cells" and "ID and revision").
     - The floorplan check's spare and revision rules with their three broken
       copies, the stage check on the spare list at every later stage, the
       registers bench run and the check case ``revision_wrong``, and the
       trial metal-only change checked by sign-off's ``frozen`` (run record
       "Spare cells and release 1.1").
   * - R4
     - The read-backs of the hand-off views in doc/integration.rst were made
       on release 1.0's layout, and release 1.0.1 changed the grid and the
       timing.
     - minor
     - The read-backs are a script now, ``make check-views``, and were
       repeated on release 1.1's layout.
     - ``make check-views`` and its broken copies; doc/integration.rst
       names the run.

The plan of the metal revision 0x12 (CONTROL[1] clears the error counters,
made in metal on release 1.1's base layers) was reviewed before the change
was made, in the same way. Its four findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Release 1.1's ``registers`` run writes 0xFFFF_FFFE to CONTROL and
       expects the error counts unchanged, and several runs expect revision
       0x11, so on 0x12 they fail. A release 1.1 driver that writes ones to
       CONTROL[31:1] loses its error counts on 0x12.
     - serious
     - The patch in eco/ changes the runs that 1.1's behaviour fixed:
       ``registers``, ``resets`` and the ``tb_registers`` unit bench expect
       revision 0x12, and the write that shows CONTROL's other bits doing
       nothing is 0xFFFF_FFFC. The interface marks CONTROL[31:2] write-0 and
       says what a 1.1 driver sees (interface, section "Register map").
     - The patched ``registers`` and ``resets`` runs and ``tb_registers``,
       in CI and in the revision's sign-off bench and gate-level runs.
   * - M2
     - Rebuilding the cones of every register whose next state changes
       touches all 192 error counter bits, whose incrementers need more XOR
       cells than the die's spares hold.
     - serious
     - The change is cut at nets. The old clear's tree reaches one gate that
       feeds the error counters alone (the NOR of the clear and the core
       reset), and only that gate's clear input moves to the new clear, so
       no counter bit's logic changes.
     - ``make metal-eco`` (the stage finds the pin by query and stops if a
       gate mixes error counters with other loads), sign-off ``equiv``
       against the patched netlist, and the run record's count of moved
       loads (run record "Metal revision 0x12 and release 1.2").
   * - M3
     - A spare flop with its scan enable tied low takes its D input during
       shift from register-port flops that shift too: a crossing without a
       synchronizer in shift mode, and a register outside full scan.
     - serious
     - The spare flop is spliced by the same metal change into a core-clock
       chain between two neighbours on the register block's gated clock,
       with its scan enable on the scan enable net, never into the register
       clock's chain.
     - Sign-off ``crossings`` in both modes and the scan shift simulation
       on the revision's netlist (``make eco-checks``), with the revision's
       scan description.
   * - M4
     - A gate-enable term and a second pulse flop would serve no function:
       the register block's gate is already open while ``core_ack`` is high.
     - minor
     - One flop and no enable term. An assertion in the patch holds the
       register block's gate open in every cycle in which the error clear
       pulse is high.
     - Sign-off ``equiv``, the assertion ``error_clear_gate_open`` in every
       bench run, and the ``error_clear`` run's write with the units idle.

The plan of the 900 MHz grade (release 1.2's function on new base layers,
closed at 1.111 ns at SS in the same outline and pins) was reviewed before
the work began, in the same way. Its four findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The plan compared the Liberty arc from ``clk`` to ``m_axis_tvalid``
       (554 ps, insertion delay included) with the 516 ps that the output
       budget leaves, and proposed an early clock branch for the output
       registers. The budgets count from the mean clock arrival, so the
       output stream keeps its margin, and the early branch would cost the
       rewriter's paths and the pins' hold. The limits that had no budget
       are inside: the context loop (about -80 ps) and context
       initialization (about -90 ps).
     - serious
     - The port registers stay on the balanced tree. The grade started with
       a trial at placement and route at the grade's clock, with the paths
       reported by group. Release 1.1's layout timed at 1.111 ns misses by
       77 to 102 ps in the context read, the context loop, initialization,
       the parser and the input FIFO, and synthesis, SLVT flops and repair
       at the grade's clock closed every group with no RTL change (+23.4 ps
       routed). The plan's two coder changes were still made, because the
       two coder groups were the routed limit: the fetch stage takes the
       context macro's read out of the loop, with a forward and a bypass,
       and initialization gains a register after its multiply.
     - ``make g900-timing-groups`` on the grade's placed and final layouts
       and on release 1.1's at the grade's clock, the trial table in the
       run record "900 MHz grade and release 1.3", sign-off ``slack`` of
       the grade, and the locked bench on the grade's RTL (sign-off
       ``bench``) and netlists (``gatesim``); the bypass by the coder's
       unit bench ``tb_coder_bypass`` on four hazard cases and by the
       check cases ``coder_forward_off`` and ``coder_bypass_off``.
   * - G2
     - Run with ``+period_ns=1.111`` only, the grade's bench, gate-level
       runs, power and IR would run at 800 MHz activity (sign-off applies
       the design description's period last), and the own checks hold
       1.25 ns, a 1,250 ps power period and the 800 MHz SRAM figures. IR
       would read about 12% low.
     - serious
     - The grade's patch gives its design description ``clk`` at 1.111 ns.
       The own checks take the bench period and the power period from the
       design description they are given, and the SRAM estimates from
       scripts/checks/targets_900.toml, so releases 1.1 and 1.2 keep
       theirs.
     - Sign-off ``design``, ``power`` and ``ir`` of the grade, the grade's
       ``make g900-checks``, and ``make release-defs`` at commit 448aa80
       (tag v1.4) with releases 1.1's and 1.2's final DEFs unchanged.
   * - G3
     - Keeping ID 0x4554_5812 on new base layers breaks the specification's
       rule that a new set of base layers starts the next high nibble: two
       mask sets would read one ID, and the first metal fix on either would
       read 0x13.
     - serious
     - The grade reads 0x21 through the same tie-cell pairs. Its patch
       changes the benches only where the revision is expected.
     - Sign-off ``bench`` (``registers`` and ``resets`` on the grade), the
       CI run ``grade_revision_bench``, ``tb_registers`` on the grade's
       copy, and the bench diff in the run record.
   * - G4
     - The kit's SRAM placeholder power is clock-pin energy and scales with
       the clock, so the macros draw about 34 mW at 900 MHz, not 31 mW,
       and full load is about 72 mW. The worst point's drop is about 2.0%.
     - minor
     - Estimates corrected in the plan and in the grade's limits and check
       targets (1.35 mW for each 256-word macro, 0.675 mW for the others).
       The bar is unchanged.
     - Sign-off ``ir`` and ``power`` of the grade's whole run: 72.03 mW at
       full load, VDD 2.01% at lane 0's context register file and VSS
       1.58%, under the 2.4% bar with the grid unchanged.

The plan of the three-lane derivative (release 1.2's function with three
lanes on new base layers, closed at 800 MHz in an outline of its own) was
reviewed before the work began, in the same way. Its seven findings
follow. The plan was fixed as the rows say, except for L1. Layout figures
in the last column come from the flow's own reports and the own checks of
the derivative's layout at commit 69d3d55. Its whole sign-off run on that
layout gave SIGNOFF PASS (run record of the derivative).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The derivative's limits allow 330,000 cells, twice its corrected
       plan of 165,000, and the size check takes 1.5 times that, so a
       netlist of twice the plan would still pass. The block is held to
       150,000 against its 111,000.
     - serious
     - Not taken. The ceiling is twice the level's planned size, by the
       block's rule (row B4). The requirements' estimate is corrected to
       165,000 from the first synthesis at three lanes, as the block's
       was, because the lane count is set by the job. The count is
       reported by unit against 165,000, and a count more than 10% above
       it would be explained unit by unit.
     - Sign-off ``size``, and ``make lane3-unit-cells``: 165,962
       standard cells against 165,000 (+0.6%), 44,823 in each lane and
       31,493 in the shared units.
   * - L2
     - ``make release-defs`` held only releases 1.1 and 1.2, so a shared
       floorplan, grid or tree script changed for three lanes could move
       release 1.3's layout unnoticed. Sign-off's ``record`` allows 2%,
       and ``frozen`` holds only pins and outline.
     - serious
     - Release 1.3's final DEF and its hash joined ``make release-defs``
       (commit 2c5ab50) before any shared script changed for three lanes.
     - ``make release-defs`` at commit 448aa80 (tag v1.4), with the hashes
       of releases 1.1 to 1.3 in runs/release_defs.sha256. The repaired
       sources of rows F1 to F6 change every layout, so later commits
       rebuild the releases only at their tags.
   * - L3
     - The bench's directed error units loop over lanes 0 and 1, the
       held-tail runs use lanes 0 and 1 only (the other lane is
       ``1 - held_lane``), and the reset check before CONFIG is read looks
       at two credit bits. At three lanes, lane 2 never sees a slice-data
       error end its slice or a full descriptor queue.
     - serious
     - The derivative's copy of the bench takes each of these to every
       lane (the other lane is the next one, modulo the lane count),
       checks every credit bit, expects revision 0x31 and changes nothing
       else, so no check is weakened. The bench of releases 1.1 to 1.3
       stays as it is.
     - The derivative's ``errors``, ``resets`` and held-tail runs, with
       lane 2 named in their logs ("directed units on lanes 0 to 2",
       "held tails: lane 2 held, lane 0 closes packets"), all twelve bench
       runs passing at RTL and in the derivative's sign-off. The new credit
       check fails a dispatcher copy that raises lane 2's credit in reset,
       which the two-bit check passes (run record of the derivative).
   * - L4
     - The first floorplan proposal put lane 1, the shared units, the
       input FIFO, the parameter memory and two output buffers in the
       lower west part, about 15,100 um² in 21,900 um² (69% at start),
       while the north arm held lane 0 alone near 36%. The parameter
       memory's pin edge, at 106% in the block's first route, takes three
       lanes' parameter words.
     - serious
     - Budgets by region: lane 0 in the north arm, lane 2 in the east arm,
       the shared units in the lower west part and lane 1 on the inside
       corner, reaching into all three, so that each region starts near
       53%. The channel at the parameter memory's pin edge holds no other
       macro up to lane 1's output buffer (specification, section
       "Three-lane derivative").
     - scripts/region_use.py on the placed DEF: cells fill 54.6%, 54.4%
       and 54.4% of the rows of the north arm, the lower west part and
       the east arm. The maps doc/placement_density_3lane.png and
       doc/routing_congestion_3lane.png (``make lane3-doc-pictures``).
       Global route: 5,824 tracks over at first, no overflow on any layer
       after rerouting, the tightest spot 107% at (188.1, 50.2) um and
       0.0% of the die above 100%.
   * - L5
     - The derivative's limits held no outline, and the plan froze the
       outline at the first synthesis, before any register stage that
       placement might ask for. A widened outline would still sign off.
     - serious
     - The outline is frozen at the derivative's RTL freeze, after a
       placement that needed no register stage, at a die width of
       344.142 um (``frozen_die_width`` in flow/settings_3lane.tcl). The
       limits hold the die to at most 90,000 um² against about 82,000 um²
       expected (79,259 um² as built), and the floorplan check holds the
       53%.
     - Sign-off ``goals`` (``die_area_um2`` at most 90,000), and
       ``make lane3-check-floorplan``: the frozen width, and 53.0% at the
       start against 53% within two points.
   * - L6
     - The plan's one-lane breakdown used the two-lane shares. At three
       lanes the shared part is about 17% of full load and a busy lane
       about 28%. The estimate of 45% holds.
     - minor
     - Breakdown corrected in the plan and the specification.
     - The derivative's power check (``make lane3-checks`` with
       scripts/checks/targets_3lane.toml), which holds one busy lane to
       at most 55% of full load at three lanes: one lane 45.0% and idle
       4.3% on the derivative's routed layout.
   * - L7
     - The plan named the dispatcher and the credit as far paths, but
       they sit at the west edge. The path that crosses the die is the
       input FIFO's read data to lane 2's bit reader and its ready back.
       A register stage in the credit path breaks the 16-beat promise
       unless the pending count includes it.
     - minor
     - Timing paragraph corrected, with the credit rule. Timing is
       reported by group, with the FIFO's reads and the ready back for
       each lane and the rewriter's reads of each lane. No register stage
       was needed, because every group kept at least +63.7 ps and every
       crossing at least +206.0 ps at placement, so the credit path is
       release 1.2's.
     - ``make lane3-timing-groups`` on the placed and routed layouts.
       Routed, the FIFO's reads into lanes 0, 1 and 2 keep +163.0, +165.9
       and +164.3 ps, the ready back +262.5, +336.5 and +298.1 ps and the
       rewriter's reads +130.4, +153.7 and +153.1 ps. The derivative's
       bench runs with the link sending at every credit (run record of
       the derivative).

Six faults were found in the delivered releases after their sign-off, each
with a case worked through the specification and the testbench (F1 to F6).
They lay in sources that every configuration shares, so the block, the
three-lane derivative and the 900 MHz grade are built again from the
repaired sources. Releases 1.1 to 1.4 carry them (README).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - Dense I slices with every macroblock on the 8x8 transform (CBP 47,
       about 1,200 bins a macroblock) gave 0.78 bins per busy cycle. The
       parser stepped only with room for two more elements in a
       four-entry queue, so it waited among the next macroblock's
       elements before its CBP and began that macroblock's luma residual
       only when the binarizer had nearly finished, and the whole luma
       parse fell into the CBP hold.
     - serious
     - A 16-entry element queue, and each parser state waits only for
       room in the queue it writes. The loss per macroblock is stated as
       measured (specification, section "Lane throughput"). A 32-entry
       queue gained more but would fill the frozen outline beyond its
       starting utilization.
     - ``make check-throughput-8x8`` (``dense_8x8`` held to 0.9) and
       sign-off's ``bench_lane_bin_rate`` on ``workload``, figures in the
       specification, section "Lane throughput". Check case
       ``throughput_queue_4`` (four entries) fails below 0.9.
   * - F2
     - The ``workload`` case measured the throughput goal on macroblocks
       of about 3,500 bins, 5 of 48 on the 8x8 transform, so the goal
       held while dense High-profile I slices missed it.
     - serious
     - ``workload`` and ``one_lane`` are dense I slices as the
       specification defines them: x264 at QP 24 on detailed pictures,
       about 1,007 bins a macroblock, 75% of them on the 8x8 transform.
       The generator stops on a lane outside 800 to 1,500 bins a
       macroblock or under half on the 8x8 transform. The three-lane
       cases follow the same rule.
     - tests/cases/README.rst (bins per macroblock and 8x8 share of every
       case), and the full-load power, shares and IR of the repaired
       layouts (README).
   * - F3
     - A NAL unit cut by a channel-switch beat right after zero bytes
       (61 b4 00 00 03) was read past its rbsp_stop_one_bit, because
       the bit reader took the stop bit from the last byte alone.
       pic_parameter_set_id was read through the stop bit and the slice
       was transcoded from zero bytes. A cut I_PCM macroblock coded the
       stop bit's byte as a sample.
     - serious
     - The bit reader keeps the place of the last 1 bit of every word
       stored, and until the NAL unit's end arrives opens its window only
       on bits before a 1 bit 64 bits ahead, or with its eight words
       held. The reference model already followed the standard.
     - Bench case ``stop_bit`` (``+test=p_slices +case=stop_bit``, at two
       and three lanes in CI), unit bench ``tb_bit_reader``, model tests
       tests/model/test_zero_tails.py. Check case ``stop_bit_last_byte``
       fails at channel 41, packet 2, byte 6. Zero bytes after the stop
       bit beyond the bit reader's eight words are read as data, and the
       interface leaves that output free (interface notes, section
       "Packets").
   * - F4
     - The func constraints held ``scan_en`` at 0 by case analysis, so its
       500 ps port budget started no path and the 715 ps left for its
       buffer tree was never timed in any mode.
     - serious
     - ``scan_en`` is free in func (800 MHz and 900 MHz constraints), and
       the flow repairs its tree in that mode.
     - Sign-off ``timing`` in func, and ``make check-scan-enable``, which
       times ``scan_en`` to every SE pin but the tied-off spares'. Check
       cases ``scan_enable_held`` and ``scan_enable_late`` fail as
       required.
   * - F5
     - Dense I slices with little chroma (CBP 47, about 1,000 bins a
       macroblock, chroma AC blocks of about 2.5 coefficients) gave 0.85
       bins per busy cycle with every macroblock on the 8x8 transform and
       0.88 with three quarters. The queue filled with the chroma block
       headers and the next macroblock's modes, the store with the luma
       blocks, and the front parsed about three cycles a coefficient, so
       the next luma parse fell into the CBP hold.
     - serious
     - The parser writes each coefficient in the cycle that reads its
       run_before, reads the trailing ones' signs with coeff_token and
       skips the empty close of an 8x8 block's first three 4x4 parts.
       Intra prediction modes take one queue entry for four. No flops
       were added.
     - ``make check-throughput-8x8`` holds ``dense_8x8_light``,
       ``dense_mixed_light``, ``dense_8x8_empty_ac`` and
       ``dense_8x8_heavy_luma`` to 0.9 beside ``dense_8x8`` (figures in the
       specification, section "Lane throughput"; the first two gave 0.8490
       and 0.8832 on the RTL before the fix). Check case
       ``throughput_light_queue_8`` (eight entries) fails below 0.9.
   * - F6
     - Dense I slices with heavy luma and thin chroma (about 46 levels a
       luma 8x8 block, 0.25 a chroma DC and 0.75 a chroma AC block, about
       1,220 bins a macroblock) gave 0.892 bins per busy cycle. Four dense
       8x8 blocks filled the store's sixteen slots, an 8x8 block took all
       four with its first write, and the parser spent two cycles on a
       coefficient, so the next macroblock's last luma block was parsed
       after the binarizer had released all of the chroma, inside the CBP
       hold.
     - serious
     - The store keeps each CAVLC 4x4 part of an 8x8 block in a slot of
       its own, so a part is written as soon as one slot is free. The
       parser writes each level by rank as it is decoded and the
       positions as bitmap bits, all that are left in one cycle once no
       zero is left, so a dense part takes about a cycle a coefficient. The
       binarizer and the element stream are unchanged; the parser's
       sixteen-level buffer is gone.
     - ``make check-throughput-8x8`` holds ``dense_8x8_thin_chroma`` to
       0.9 beside the five other dense cases (figures in the
       specification, section "Lane throughput"; 0.8920 on the RTL before
       the fix). The lane front's unit bench rebuilds every block from the
       rank writes and bitmap bits against the model's trace and checks
       the 8x8 flag of every write; four damaged copies fail it or the
       back's bench (run record "Repair: lane throughput with heavy luma
       and thin chroma").
