Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each row below gives a case that
broke the plan, its severity, what the specification does about it, and the
test or run that covers it. A second reading of the plan added cases C1 to
C4. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A BEAM command stops LMS at once, so lanes 0 and 1 have taken one
       more gradient step than lanes 2 to 5 and the written-back set depends
       on the command's phase in the pass.
     - high
     - The pass in flight finishes its update, later passes are frozen, row
       j is written back as soon as it is final and its reload read follows
       its write (specification, Beam switch).
     - bench ``+test=phase``: command in each of the 16 phases of a pass,
       cache readback; Murphi switch model
   * - R2
     - Two commands one cycle apart: the second waited for a whole switch
       and missed its 36-cycle bound by 14 to 24 cycles; a third was
       dropped.
     - high
     - Replace the running target while its reload has not started,
       otherwise queue a reload-only switch that swaps 10 edges after the
       previous one; no command is dropped. Longest wait 34 edges.
     - bench ``+test=spacing``: pairs 1, 10, 11, 12, 16, 20, 24, 30, 33 and
       34 apart, bursts of three and four (0/11/12, 0/1/2, 0/12/32,
       0/31/41, 0/12/44, 0/11/32/50 with a cache write, 0/11/32/60); Murphi
       switch model
   * - R3
     - At minimum spacing the error of pass n reached the lanes after pass
       n+2 had begun, and one error register served two passes.
     - medium-high
     - Each stream's error is formed as soon as its estimate is rounded;
       e8 of a whole pass is published at its end and captured by each lane
       with the token of pass n+2.
     - bench ``+test=workload``: rx every 16 cycles, LMS on, 256 samples
   * - R4
     - A flood of COEF_READ requests filled the status queue, and an error
       event then had no entry.
     - medium-high
     - Sticky bits and counters in a status register, events in reserved
       registers, a reply queue of two with counted drops and a stated
       read-rate rule.
     - bench ``+test=config``: floods during a switch
   * - R5
     - Macros cannot face the lane columns, and the word layout sent buses
       across the row.
     - high
     - Lane-major cache layout, full-height lane columns with the even macro
       on top (R0) and the odd one below (MX) at the column's east side.
     - floorplan checker in CI; first placement's congestion map in runs/
   * - R6
     - The stage budget is about 530 ps, not 600; the LMS second stage and
       the interpolator's last stage did not fit.
     - high
     - Three-stage LMS, interpolator rounding in its own stage, about 20%
       SLVT.
     - placed timing at SS in runs/
   * - R7
     - The outline was sized from the wrong area.
     - medium
     - 62% utilization measured on the placed design with scan flops, taps
       and macros; outline fixed from the scan-inserted synthesis.
     - floorplan checker in CI, on every placement
   * - R8
     - A synchronous reset cannot reach flops behind closed gates, so state
       behind them stays unknown.
     - high
     - The synchronised reset opens every gate; minimum reset of eight
       edges.
     - bench ``+test=reset``; four-state simulation from all-X
   * - R9
     - The tx history froze when tx stopped, and the LMS drifted on stale
       samples.
     - high
     - The rx beat is the time base; see C1 for the queue that replaced the
       plan's newest-beat rule.
     - bench ``+test=tx_gaps``: tx silent, beats missing and doubled
   * - R10
     - A packet cut by reset was decoded as commands.
     - medium-high
     - Header check field and beat count per opcode; the first beat after
       the release is a header; release edge stated.
     - bench ``+test=packet_reset``: reset in each beat of a LUT_WRITE and
       of a COEF_WRITE packet
   * - C1
     - Two streams at 61.44 Msps with 21/22-cycle jitter: pairing each rx
       beat with the newest tx beat slips the history by a sample now and
       then, although no beat is missing.
     - high
     - A four-entry tx queue with Fill and Run states: one entry per pass,
       refilled to two after an underflow or overflow.
     - bench ``+test=workload`` (tx lagging rx), ``+test=tx_gaps``
   * - C2
     - Writing back an interpolated set drags the neighbour beam towards
       the other one on every visit.
     - high
     - LUT_WRITE rejects write-back unless the weight selects the
       write-back beam exactly.
     - bench ``+test=config``, ``+test=cases`` (a rejected interpolated
       write-back word, then visits that change nothing)
   * - C3
     - COEF_WRITE packets sent during a switch were lost without notice.
     - medium
     - One cache access may wait; a second is dropped and counted, and the
       interface limits the host to one access per switch. Accesses and
       switches take the bank macros in packet order (found by the Murphi
       bank model).
     - bench ``+test=config``, ``+test=cases``, ``+test=spacing``; Murphi
       bank model
   * - C4
     - A BEAM command to an invalid lookup word had no defined result, and
       the reset state could write back undefined banks.
     - medium
     - The switch still writes back, then the set becomes not valid: zero
       estimate, no LMS, no write-back; the set is not valid after reset.
     - bench ``+test=cases`` (an invalid lookup word), ``+test=reset``

Minor findings taken into the specification without a test of their own:
hold cells at the SRAM inputs and a flop count of about 13,500 in the
budget, port buffers and hold cells at the port registers, port registers
gated only at the leaf, SRAM clocks gated and on the register tree, ``ce``
held low in shift, ``scan_en`` free in the flow's SDC, configuration
changes at pass boundaries, stream enables carried by the pass token,
passes that skip disabled streams, an rx beat closer than 16 cycles passed
through uncancelled, estimate and gradient scales defined, lookup access
arbitrated, and SRAM figures marked as estimates.

Shorter passes
--------------

The change that ends a pass after the last slot of its highest enabled
stream (specification, Clocks and gating) was reviewed in the same way,
against the specification and the RTL, with stress runs of random stream
enables, invalid lookups and spacings of 16 to 44 edges in a scratch copy,
and the bench at 4, 5 and 7 lanes before and after the change. No
difference at the ports was found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Two streams that include stream 3 at 30.72 Msps: every pass still
       runs all 16 slots, so the lanes' clocks stay on as long as before
       the change, while the power check took only streams 0 and 1.
     - medium
     - Fixed in the RTL after this review: each lane's datapath now has a
       gate of its own that opens only in the slots of enabled streams and
       while its pipeline drains (specification, Clocks and gating; review
       case Lane clock gating below).
     - power check runs of every stream pair on the routed layout R6:
       31.7% to 35.1% of full load (integration notes, Power)
   * - P2
     - A pass whose set is not valid: the text took the last slot from the
       enabled streams, the RTL from the streams of a valid set.
     - low
     - The specification now says that such a pass runs slot 0 only.
     - bench ``+test=reset`` (the set is not valid after reset)

Lane clock gating
-----------------

The two gates of each lane (specification, Clocks and gating) were reviewed
against the requirements and the specification only. The RTL, the
testbench, the model and the runs were not read, and nothing was simulated.
We worked each case edge by edge at L = 6 for an rx beat taken at edge t
that starts a pass. Slot c is fetched in lane i at edge t + 2 + c + i
(specification, Beam switch), and a lane drains for p edges after its last
fetch. The text gives no drain depth. p is at least 3, because an update
lands three cycles after its read. The passes worked were these:

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 40 20

   * - Streams
     - c_last
     - Token gates close
     - Fetch edges of lane i that clock its datapath
     - Datapath edges per pass
   * - none, or set not valid
     - 0
     - t + 10
     - t + 2 + i (slot 0)
     - 1
   * - 0
     - 3
     - t + 13
     - t + 2 + i to t + 5 + i
     - 4 + p
   * - 3
     - 15
     - t + 25
     - t + 2 + i, t + 14 + i to t + 17 + i
     - 5 + p
   * - 0 and 1
     - 7
     - t + 17
     - t + 2 + i to t + 9 + i
     - 8 + p
   * - 2 and 3
     - 15
     - t + 25
     - t + 2 + i, t + 10 + i to t + 17 + i
     - 9 + p
   * - 1 and 3
     - 15
     - t + 25
     - t + 2 + i, t + 6 + i to t + 9 + i, t + 14 + i to t + 17 + i
     - 9 + p + min(p, 4)
   * - all four
     - 15
     - t + 25
     - t + 2 + i to t + 17 + i
     - 16 + p

For the beam switch we followed the full switch of the specification's
table in an idle block and at the 16-edge pass spacing, a reload-only
switch queued 11 edges after it, and cache accesses that run after the last
reload read or during a pass. For reset we took ``rst_n`` low at exactly
eight edges s to s + 7, so that r = s + 8. The synchronised reset is then
seen at edges s + 2 to r + 1, the datapath gates pass edges s + 2 to r + 1
and the gates with registered enables pass edges s + 3 to r + 2. The first
beat accepted is at r + 3. For scan shift every ICG is open through its test
enable and ``ce`` is low, and we followed the return to mode ``func`` from
the state left by the shift.

The faults found are listed below. The Fix column proposes a change to the
specification. The Test column says what a bench run must check to catch the
fault. The resolution table after it gives the change made and the test
that now checks each case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test
   * - G1
     - Every register but the port registers and the synchroniser sits
       behind a clock gate, and a unit gate's enable is registered in its
       unit. The enable register then sits behind the gate it controls and
       cannot open it again. After the release the token gates are closed
       from edge r + 3, so the rx beat at r + 3 that starts pass 0 never
       reaches lane 0 and the history never shifts. The registered switch
       window of an idle lane fails in the same way after a BEAM command.
     - high
     - Clock the enable registers of the unit gates from the ungated clock
       and list them with the port registers and the synchroniser.
     - Reset, 100 idle edges, BEAM to a good beam, then traffic. Every cx
       beat from the first pass matches the model.
   * - G2
     - The first paragraph of Clocks and gating registers every unit gate's
       enable one cycle early, but the datapath gate is a unit gate whose
       enable is not registered. That enable is an OR of token decodes and
       of the valid bits of every stage in a full-height lane column. It is
       launched at leaf flops and checked at the root ICG, so the
       clock-gating check at SS loses the insertion delay of the lane's
       tree. Requirement 5 lists gating enables as a known risk.
     - medium
     - State the exception and its timing budget, or register the enable
       from the next state of the token and the valid bits.
     - No bench check. Placed timing at SS with propagated clocks reports
       the clock-gating setup check of each lane's datapath ICG.
   * - G3
     - Leaf gates exist per bank slot and pipeline stage. The history, e8
       and x8 registers are neither, and the slot 0 term ("history and
       error") implies that the unit gate alone loads them. That gate is
       open in every slot of an enabled stream and in the drain, so with
       all streams enabled the history would shift on about 16 + p edges of
       a pass. At the 16-edge spacing e8 would also reload the e8 of pass
       m - 1, published about its cx edge t + 20, while lanes 3 to 5 still
       update slots 12 to 15 of pass m.
     - high
     - Give the history, e8 and x8 registers leaf gates of their own, open
       only in the edge at which slot 0 of a pass reaches the lane.
     - Minimum spacing, LMS on, each enable pattern of the table above.
       Every cx beat, and every tap read by WORK_READ after 50 passes,
       matches the model.
   * - G4
     - "A slot of disabled streams therefore clocks none of a lane's
       datapath" is false. Slot 0 opens the gate when stream 0 is disabled
       (stream 3 alone, 2 and 3, 1 and 3), and with streams 1 and 3 the
       drain of slot 7 clocks the lane in slots 8 to 7 + p of disabled
       stream 2.
     - low
     - Say which loads a disabled slot may clock (history, e8 and x8 at
       slot 0, the later stages in the drain) and that no multiplier
       operand moves in it.
     - Stream 3 alone. The estimate operand registers of each lane do not
       toggle from t + 2 + i to t + 13 + i.
   * - G5
     - The unit gate opens on the union of its loads, and the leaf enables
       below it are not given, so nothing in the text keeps an operand
       register from loading without work. With streams 1 and 3 the drain
       of slot 7 lets the tap operand take the taps of disabled stream 2.
       In an idle switch the swap flips the active bank and the operand
       takes a tap of the new set with no pass. After a COEF_READ during a
       pass, the interpolator's input stage takes the read word at the next
       open edge.
     - medium-high
     - Each operand register (tap, transmit sample, interpolator inputs)
       loads only with an item of its own multiplier and holds in drain,
       window and reset-release edges. The unit gate's enable is the OR of
       the leaf enables, not a substitute for them.
     - Streams 1 and 3, an idle switch and a COEF_READ during a pass. Each
       multiplier operand register toggles only in edges of its own work.
   * - G6
     - "A slot that holds a tap of the lane in an enabled stream" does not
       say whose enables, while a pass keeps the values it started with
       (specification, Configuration timing). An ENABLE that clears stream
       3 with its last beat at t + 3, during a pass taken at t with all
       streams, applies from t + 5. If the term decodes the ENABLE
       register, lane i gets no edges at t + 14 + i to t + 17 + i and cx_3
       of that pass is wrong. The reverse order clocks stream 3 in a pass
       that has it disabled.
     - high
     - The slot term and the update flags decode the enables carried by
       the pass token.
     - ENABLE packets ending at each edge from t - 2 to t + 20 of a pass,
       clearing and setting streams. Every cx beat matches the model.
   * - G7
     - The token gates close L + c_last + 4 edges after the pass start, but
       the text says neither whether that edge is the last one passed or
       the first one blocked, nor that the token registers are empty by
       then. The datapath enable is decoded from the token, so a token
       stage left marking a slot of an enabled stream holds the datapath
       gate open in idle. Case: one pass with stream 0 alone (close at
       t + 13, lane 5 fetches slot 3 at t + 10 and writes its update at
       t + 13), then idle.
     - low
     - Give the closing edge per lane and state that every token register
       is empty at the last edge its gate passes.
     - One pass of each c_last, then 200 idle edges. No lane's token or
       datapath clock pulses after t + L + c_last + 4 + p.
   * - G8
     - The switch window has no stated extent. A switch is in progress
       until its swap edge and owns the bank macros from S + 1 to S + 30,
       but row j enters the pending bank at S + 22 + 2j, so rows 6 and 7
       land at S + 34 and S + 36. A reload-only switch reads from
       R = T_B - 7 at the same cadence and, with the full switch's six
       edges from read to row write, lands row j at T_B - 1 + 2j, up to
       T_B + 13. With a window that ends at the swap, those rows get no
       edge in an idle block, unless the interpolator and row port carry
       valid bits for the drain term, which the text does not say. Case:
       BEAM at S and at S + 11 with rx stopped until S + 100, then a pass
       with all streams: slots 2 to 15 hold stale taps.
     - high
     - Define the window in each lane from its first edge of the switch to
       its last row write (S + 36, or T_B + 13), including the swap edge
       of the active-bank select, or give the interpolator and row port
       stages valid bits.
     - Full and queued switches with rx stopped, then WORK_READ of every
       tap and a pass with stream 3 alone. All match the model.
   * - G9
     - The cache access window is not said to cover the edge after the
       access, at which the macro's read data is captured, nor which lanes
       it opens. WORK_READ is not a term of the datapath gate at all. In an
       idle block a COEF_READ or WORK_READ whose data passes a register in
       the lane (the row port) returns that register's previous content.
     - medium
     - The access window includes the capture edge and opens the lane of
       macro m. WORK_READ gets a term, or its capture register sits outside
       the lanes.
     - With rx stopped, COEF_READ of each macro and WORK_READ of taps in
       each lane, each after a write of a new value. Replies match the
       model.
   * - G10
     - The update has the conditions of the specification's LMS update
       section, but the only terms that clock the LMS stages are the slot
       term and the drain. With LMS off and all streams enabled the gate
       opens in every slot, and LMS stages that load under it form
       e8 * conj(x8) with no update to make. e8 and x8 also load at slot 0
       of every pass, LMS on or off. The same holds in frozen passes, in
       passes 0 and 1 and in the two passes after each swap.
     - medium
     - The LMS stages load only with an item whose update flag is set, and
       e8 and x8 load only in a pass that updates some stream.
     - LMS off, then LMS on across a BEAM command and the two passes after
       its swap. Taps read by WORK_READ are unchanged and the LMS
       multiplier operands do not toggle.
   * - G11
     - The slot term does not exclude a pass whose set is not valid, and
       such a pass runs slot 0, which holds a tap of stream 0 in every lane.
       The first pass after reset has the set not valid and all streams
       enabled, so slot 0 opens the gate for the estimate and stream 0's
       multipliers load taps that are not reset (unknown in four-state
       simulation), against "no multiplier of that stream switches". A
       swap to a lookup word that is not good does the same.
     - medium
     - The slot term counts only streams enabled in a pass whose set is
       valid. Slot 0 of any other pass clocks the history, e8 and x8 only.
     - The first two passes after reset and after a swap to an invalid
       lookup word. cx equals rx and no multiplier operand toggles.
   * - G12
     - Found with the LMS cases, not a gating fault. The set number has no
       stated width. Passes m - 2 and m can be far apart, because passes
       follow rx beats and BEAM commands go on while rx stops. With w bits,
       2^w swaps between them give equal set numbers, and pass m updates
       the new set with e8 and x8 of a pass on another set.
     - low
     - Carry in the pass token a flag that no swap came between passes
       m - 2 and m, instead of comparing a wrapping number.
     - LMS on, rx stopped across 2^w swaps (16 for a 4-bit number), then
       two passes. Taps read by WORK_READ are unchanged.
   * - G13
     - The datapath pipelines are not reset, yet their valid bits drive the
       datapath enable. In a reset of eight edges the datapath gate passes
       edges s + 2 to r + 1, and the valid bits clear only if no pipeline
       is deeper than that. The text gives no depth, so its claim that the
       minimum length covers the reset of every pipeline cannot be checked.
       An unknown valid bit leaves the lane's gate enable unknown after the
       release. Case: reset mid-pass and mid-switch, with items in the LMS
       and interpolator stages.
     - medium
     - Reset the valid bits with the control state, or give each
       pipeline's depth against the eight edges.
     - Four-state simulation from all-X with an eight-edge reset, alone
       and mid-pass. Each lane's gate enables are known and low from r + 3
       until the first pass.
   * - G14
     - SRAM clocks are gated with their unit and every gate is open during
       reset, so each macro sees at least eight clock edges in a minimum
       reset. The text holds ``ce`` low only while ``scan_en`` is high. The
       cache is not reset and must survive a reset, except a beam under
       write-back, so a ``ce`` or write enable driven from a stage that is
       not reset can write a cached word during reset. Case: reset in the
       edge at which a COEF_WRITE runs, and in each row of a write-back.
     - medium
     - Hold ``ce`` of every macro low while the synchronised reset is
       asserted, from control state that is reset.
     - Reset at each edge of a write-back and of a COEF_WRITE. After the
       release COEF_READ of every word of two other beams returns its
       value from before the reset.
   * - G15
     - When ``scan_en`` falls, every flop holds shifted data, the enable
       registers, tokens, valid bits, switch sequencer and set valid bit
       included. The text neither requires a reset after a shift nor says
       how a reset during the shift counts. Without one, the first
       functional edges can write a tap or a cache word, and a set valid
       bit of 1 puts taps that were never loaded into cx.
     - medium
     - State that a reset of at least eight edges with ``scan_en`` low
       follows every shift, and that the cache keeps its contents through
       a shift because ``ce`` is low.
     - Load a beam, shift random data through the 16 chains, lower
       ``scan_en`` and reset for eight edges. COEF_READ of the beam and the
       first passes match the model.
   * - G16
     - A port register gated at the leaf by its own TVALID keeps the last
       beat's data in the edges after it, but ``cx_tdata``, ``sts_tdata``
       and ``sts_tlast`` must be zero whenever their TVALID is low
       (interface specification, Ports). Case: one rx beat at t. cx_tdata
       at edge t + 37 must be zero.
     - low
     - The leaf enable of an output port register includes the edge after
       its last beat, or its data is cleared there.
     - Single and back-to-back beats on cx and sts. Data and TLAST are zero
       at every edge with TVALID low.
   * - G17
     - The integration notes (Power) and row P1 above say that streams 0
       and 1 keep the lanes' clocks on about two thirds as long as a pair
       with stream 3, which misses the partial-load target. With the
       datapath gate the datapath edges per pass are 8 + p for streams 0
       and 1 and 9 + p for streams 2 and 3. Only the token gates keep the
       17 to 25 edge ratio. The statement and the advice to the SoC rest on
       figures from before the change.
     - low
     - Rerun the partial-load power checks on the routed netlist and
       restate the notes and P1 from that run.
     - Power check runs on the routed netlist for streams 0 and 1, 2 and 3,
       and 1 and 3 at 30.72 Msps.

Resolution
~~~~~~~~~~

The specification changes are those of Clocks and gating, Reset, LMS
update and Beam switch. The runs named below are those of ``make sim``.
The runs ``gating`` and ``gating_reset`` are generated by the model for
these cases and run in the simulator bench only, because the sign-off bench
holds its maximum of twelve runs. The operand-hold and idle-clock checks
reach inside the design, so they run in the simulator bench only. Every
run and check named below passes on the RTL, and the reset and scan checks
on a routed netlist of the two-gate lanes. G2 and G17 were rerun on the
routed layout R6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Case
     - Specification change
     - Test
   * - G1
     - The enable registers of the unit gates run on the free clock.
     - Run ``gating``, first part: a reset, 100 edges without input, a BEAM
       command and 30 rx beats from the next edge. Every cx beat matches
       the model.
   * - G2
     - The datapath enable is the one unit enable that is not registered,
       and it is timed as a clock-gating setup check at the gate.
     - No bench check. Static timing with the flow's libraries,
       parasitics and constraints, at SS with propagated clocks, reports
       the enable pin of every lane's datapath ICG as a clock-gating check
       endpoint, so the flow's timing step and the sign-off setup check
       include it. On layout R6 at SS the six enables have 57.4 ps
       (lane 5) to 127.8 ps (lane 2) of slack in the flow's timing
       session, and the sign-off setup check passes.
   * - G3
     - History and error load when slot 0 arrives, e8 and x8 only with an
       update (table of loads).
     - Run ``gating``, second part: each enable pattern of the table above
       for 50 passes at the 16-edge spacing with LMS on, then WORK_READ of
       all 96 taps. Every cx beat and reply matches the model, and the
       operand-hold check passes.
   * - G4
     - The false sentence is replaced by the definition of a slot with
       work and the table of loads.
     - Operand-hold check in the stream 3 pattern of ``gating`` and in
       ``partial_high`` and ``partial_odd``. The estimate operands of each
       lane change only in edges with work.
   * - G5
     - Each operand register loads only with an item of its own, and every
       other stage register holds while its stage has no item.
     - Operand-hold check in every run, among them ``partial_odd``
       (streams 1 and 3), ``idle`` (a switch in an idle block) and
       ``flood`` (COEF_READ during passes). The estimate and LMS operands
       and the interpolator's capture and difference registers change only
       in edges of their own work.
   * - G6
     - Enabled means enabled in the pass token's copy, taken at the pass
       start.
     - Run ``gating``, third part: ENABLE packets that clear or set stream
       3, ending at each edge from t - 2 to t + 20 of a pass. Every cx beat
       matches the model. Lanes fed the live enables fail it.
   * - G7
     - The token of a pass has left every lane when the token gates close.
     - Idle-clock check in every run, and in ``gating`` one pass of each
       c_last followed by 200 idle edges. No token clock pulses after
       t + L + c_last + 4 + p with p = 3, and no datapath clock after the
       lane's drain, outside a switch, WORK_READ or reset window. The token
       clocks run to t + L + c_last + 7, the last edge allowed: the
       specification counted L + c_last + 4 from the rx edge instead of
       the pass start, and left out the registered enable. It now gives
       the last edge passed.
   * - G8
     - The switch window ends seven edges after the sequencer's last step,
       and the interpolator's stages carry valid bits.
     - Run ``gating``, fifth part: a full switch and a queued one 11 edges
       later with rx stopped, WORK_READ of every tap and passes with stream
       3 alone, then a full switch alone. All match the model. The RTL
       still passes every run with the interpolator's valid bits and the
       window's tail both taken out of the enable, so the bench cannot show
       that the drain term is needed.
   * - G9
     - The access window covers a WORK_READ while it waits or is served.
     - Run ``gating``, sixth part: with rx stopped, a COEF_WRITE of a new
       word and its COEF_READ in each of the six macros, twice, and
       WORK_READ of two taps of each lane after each of two switches.
       Replies match the model.
   * - G10
     - The LMS stages load only with an item whose update flag is set.
     - Run ``gating``, seventh part: LMS off through a switch, then LMS on
       across a switch and the two passes after its swap, with WORK_READ
       after each. Replies match the model, and e8 and x8 move only in
       updates. Lanes whose e8 and x8 load with every fetch fail it.
   * - G11
     - The token's copy of the enables is empty when the set is not valid.
     - Runs ``reset`` (the first passes after each reset) and ``cases``
       (passes after a swap to a lookup word that is not good), with the
       operand-hold check. Every cx beat matches the model and no
       multiplier operand moves.
   * - G12
     - The hardware keeps no set number. Each pass carries a flag that no
       swap came since the pass before it.
     - Swaps between passes with LMS on run in ``spacing`` and ``phase``.
       Run ``gating``, last part, adds 16 swaps with rx stopped between two
       passes, then WORK_READ of every tap, which matches the model.
   * - G13
     - Every valid bit is reset with the control state.
     - Reset check, RTL and netlist: after an eight-edge reset from all-X,
       both gate enables of every lane are known from r + 3 and low once
       the first pass has drained, and known and low from r + 3 after a
       second eight-edge reset in the middle of a pass. A lane whose fetch
       valid bit holds itself without reset fails it. Resets in each edge
       of a pass and of a switch run in ``reset`` and ``gating_reset``,
       where the idle-clock check finds no lane clock without work after
       the release.
   * - G14
     - ``ce`` decodes the switch sequencer and the host access state, which
       the synchronised reset clears.
     - Run ``gating_reset``: a reset at each edge from two before the BEAM
       command of a write-back switch to three after its swap, and at each
       edge of a COEF_WRITE and the four after it, then COEF_READ of all 48
       words of the switch's source and target beams and of two beams that
       nothing wrote. All match the model. An RTL copy whose SRAMs are
       enabled and written while the reset is asserted fails it, where
       ``reset`` and ``packet_reset`` pass.
   * - G15
     - A reset of at least eight edges with ``scan_en`` low follows every
       shift, and the SRAMs keep their contents through it.
     - Scan check: a beam is written, the chains are measured, every flop
       takes random data, ``scan_en`` falls and an eight-edge reset
       follows. The outputs are low from the third reset edge, four rx
       beats from r + 3 pass through, and a status reply and a COEF_READ
       of each of the beam's 48 words come back. A netlist whose reset
       synchroniser is tied inactive fails it.
   * - G16
     - Output port registers load zero in every edge without a beat.
     - Both benches check ``cx_tdata``, ``sts_tdata`` and ``sts_tlast``
       zero at every edge with TVALID low, in every run, with single and
       back-to-back beats on both ports (``cases``, and every reply of more
       than one beat).
   * - G17
     - The integration notes (Power) and row P1 give the figures of the
       power check on layout R6.
     - The power check runs the partial load on each of the six stream
       pairs on the routed netlist of R6 with its extraction: 31.7% to
       35.1% of full load, against 40%.

Requirement 6 and partial-load power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requirement 6 does not follow from the text. The specification states the
result for the estimate (no multiplier of a disabled stream, or of a set
that is not valid, switches), but the gating gives only the unit gate's
union and no leaf enables, and G3, G5, G10 and G11 show edges in which an
operand register would load without work. At L = 6 each slot holds a tap in
every lane, so a lane is never idle in a slot of an enabled stream and the
requirement reduces to idle cycles. It follows once the fixes of G3, G5,
G10 and G11 are in the text.

The partial-load target does not follow either, because the text gives no
split of power between the lanes and the rest of the block. Counting edges
from the table above with p from 3 to 5:

- Full load (all streams, an rx beat every 21.97 edges): a lane's datapath
  clock runs 19 to 21 edges per pass, 86 to 96% of the time. Its token
  clock runs all the time, since the 25-edge window is longer than the
  spacing.
- Partial load (two streams at 30.72 Msps, an rx beat every 43.95 edges):
  the datapath clock runs 11 to 14 edges per pass for any pair, 25 to 32%
  of the time. The token clock runs 17 edges (39%) for streams 0 and 1 and
  25 edges (57%) for a pair with stream 3.
- Multiplies scale as 8 slots at 30.72 Msps against 16 at 61.44 Msps, a
  quarter.

The lanes thus draw about 0.29 to 0.33 of their full-load power. The 40%
target then holds only if the parts that do not scale with load
(free-running port registers, the clock tree above the gates, the SRAM
clocks and leakage) stay below roughly 10 to 15% of full-load power, which
is about the idle target. The idle target in turn needs every lane gate to
close after its drain (G1, G7, G13).

Left unstated
~~~~~~~~~~~~~

An implementer also needs the following, which the text does not give:

- The leaf enable of each register below the datapath gate, and what holds
  during a drain. We expect the fetch stage, the operand registers, the
  history, e8 and x8 to hold, the chain and LMS stages to move only with
  their own items, and the bank slots to change only by an update or a row
  write.
- The drain depth of each lane pipeline (estimate, LMS, interpolator, row
  port), on which the drain term, the minimum reset and the power figures
  depend.
- The extent of the switch and cache access windows in each lane, and which
  lanes an access opens.
- Where the active-bank select sits and which gate passes its swap edge.
- The clock of the enable registers (G1) and each lane's closing edge of
  the token gate (G7).
- That an enabled stream is one enabled in the copy carried by the pass
  token (G6).
- The state of ``ce`` on every macro in reset and after a shift (G14, G15).
- The slot term at L other than 6. At L = 5 slot 4 holds taps 20 to 24, so
  lanes 0 to 3 work for stream 0 and lane 4 for stream 1, and the c_last of
  the Clocks and gating section does not apply.

Late lookup fix
---------------

The fix of ECO 1 for the known defect (specification, Beam switch) was
reviewed against the specification, the interface specification and the
patch, reading the switch sequencer only as far as the patch needed. With
the patch, a reload engine that starts in the edge in which a replacing
lookup word arrives for its own entry takes that word instead of the entry's
old one. We worked the cases below edge by edge, turned each into bench runs
generated by the model, and ran every run on the frozen and on the patched
RTL with ``make sim-open``. The patched RTL passes every run except
``review_reset_event``, which failed on both RTLs because of the bench
(E1). With the bench of ECO 1, which mends that fault, the patched RTL
passes it too.

- A full switch at S starts its reload engine at S + 13, and a replacing
  command at c has its word at c + 5. Only c = S + 8 lands in the start
  edge. Commands at S + 9 and S + 10 land after it and were already served
  by the running engine.
- A replacement of a reload-only switch is allowed up to c + 6 = R, so its
  word lands at R - 1 at the latest, one edge before the engine starts at
  R. The collision of the full switch therefore cannot happen there. The
  word of a new queued switch can land in the start edge of the one ahead
  of it (commands at S + 11 and S + 32), but it belongs to the other entry
  and the patch leaves that engine alone.
- The patch adds no flop. The new term is a combinational input to the
  engine's lookup registers, which take scan data while ``scan_en`` is
  high, so the chains and their order are unchanged. In the reset that
  follows a shift, the lookup pipeline is cleared from the first reset edge
  and the engines are held inactive, so a word taken from shifted state is
  never used. This was reasoned from the RTL and not simulated.

On the frozen RTL every scenario with a last replacement at S + 8 fails,
and those with a later replacement at S + 9 or S + 10 pass. Two further
forms of the defect were found there, and the patch removes both. A good
word at S + 8 that replaces one that is not good leaves the engine without
reads, so the set becomes valid with stale pending taps. A word that is not
good at S + 8 reloads the first command's beam for a set that is then not
valid. That is seen only by the operand-hold check of the simulator bench,
because the ports show the same pass-through. The sign-off bench does not
contain that check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Bench fault, not of the RTL. A reset 1 to 4 edges after a replacing
       command whose ``beam_replaced`` raise is the first since a status
       clear. The reset cuts the raise, and the model marks its event
       optional without a latest edge. The RTL sends that event by edge
       s + 2 or never, and the event of the next raise after the release,
       as specified. The frozen bench took an optional raise as merged into
       any earlier event with the same bits, even one sent before a clear
       and a reset, and kept a cut event past the reset. The events after
       the release were then matched to the wrong lines (event at edge
       1987, s + 2, reported before its cause at edge 2004). A cut event
       made mandatory passed, so a missing event could go unseen.
     - low
     - None in the RTL. The ECO's bench patch, not the model, because the
       rule follows from the reset and the edge at which an event is seen,
       and no case file changes. At edge s + 3 the outputs are low and the
       event registers reset, so every event raised before the reset that
       has not gone out is passed over there, and a mandatory one is
       reported. A raise is taken as merged only into an event sent at or
       after its edge. The frozen bench is unchanged.
     - ``review_reset_event`` in ``make sim-eco``, which passes on the
       patched RTL. On the frozen RTL it fails through cx beats and
       replies only. ``make sim-eco-bad`` needs the bench to fail on
       ``bench_bad_event`` (the event after a release removed) and
       ``bench_bad_cut_event`` (the cut event made mandatory).

The runs are these. Each scenario gives the edges of its commands after the
first, and runs once for every swap that serves one of them, probed at the
edge before the swap and at the swap. WORK_READ of three taps follows each
scenario.

.. list-table::
   :header-rows: 1
   :widths: 20 56 12 12

   * - Run
     - Scenarios
     - Frozen
     - Patched
   * - ``review_spacing``
     - second command at 6 to 11 with words that differ in slots and
       weight; at 7, 8 and 9 with other words; at 8 with the weight alone
       changed; at 8 reloading the beam that the switch writes back
     - fail
     - pass
   * - ``review_third``
     - 8 and 9, 8 and 10, 7 and 8, 8 and 11, 8 and 12, 8/11/12, 8/11/31,
       8/11/32, 8 and 32, 8 and 33, 8 and 34, 8/34/42
     - fail
     - pass
   * - ``review_queued``
     - 11 and 17, 11 and 30, 11 and 31, 11 and 32, 20 and 31, 11/31/32,
       11/32/47, 11/32/48, 12/32/47/48, 8/11/31/32/48
     - fail
     - pass
   * - ``review_invalid``
     - a word that is not valid, has a wrong check field or a weight above
       1.0 at 8; good words at 7, 8 and 9 replacing one that is not good;
       good, bad, good at 0, 8, 9; bad, good, bad at 0, 8, 10; bad at 8
       and good at 11; in a queued switch bad at 11 and good at 31, and
       the reverse
     - fail
     - pass
   * - ``review_reset``
     - commands at 0 and 8, and a reset from each edge S - 2 to S + 37;
       after the release a command in the first edge that takes a beat, or
       a COEF_READ there and the command one edge later, then a
       replacement 8 edges after it
     - fail
     - pass
   * - ``review_reset_event``
     - commands at 0 and 8 after a status clear, a reset at S + 8 to
       S + 12, then the same pair from the first edge after the release
     - fail
     - pass with the bench of ECO 1 (E1)

The frozen RTL fails every run through the late lookup, since each run
contains at least one replacement at 8 edges whose set is used. The six
runs that pass on the patched RTL run in the simulator bench of ECO 1
(``make sim-eco``). Its sign-off bench, full at twelve runs, holds the
spacing cases in its run ``switch``.

Command after a queued swap
---------------------------

The second fix of ECO 1 (specification, Beam switch, "Command after a
queued swap") was reviewed against the specification, the interface
specification and the patch. We read the switch sequencer and the access
logic of the cache unit only as far as the patch needed, worked the cases
below edge by edge, and turned each into bench runs generated by the model.
Every run was made on the frozen and on the patched RTL with ``make
sim-open``. The patched RTL passes all five runs, and no fault of the
patched RTL was found. T_B is the swap of a reload-only switch, T_A that of
a full switch.

- A command at T_B - 1 is acted on at T_B + 1. In that edge no entry is
  valid, ``ev_swap`` is high and the entry that has just swapped, now the
  one opposite the head, is marked reload-only, so the count is 14 and the
  new switch swaps at T_B + 16. Its engine starts at T_B + 9, when the
  engine ahead is at step 15, and reads from T_B + 13 to T_B + 27. The
  last read ahead is at T_B + 11, which leaves T_B + 12 free for a waiting
  access. These edges were read from the RTL and seen in a trace of
  ``review2_swap`` in a scratch build of the patched RTL.
- Commands at T_B - 3 and T_B - 2 are acted on while the entry ahead is
  still valid and take T_B + 16 from the normal count. A command at T_B
  starts a full switch whose engine starts at T_B + 13, one edge after the
  engine ahead has gone idle. Around a full switch's swap the entry
  that swapped is full, so a command at T_A - 1 keeps the count of 10 and
  swaps at T_A + 12.
- A fourth command replaces the new switch up to T_B + 3. Its lookup
  lands at T_B + 8, one edge before the engine starts, so the late-lookup
  collision cannot occur there. From T_B + 4 it is queued with its swap at
  T_B + 32. A lookup that is not good, in the new switch or in the one
  ahead, leaves the engine stepping without reads and changes no count.
- The count of open reload reads reaches three (the switch ahead, the new
  one and one queued behind it) from T_B + 6 to T_B + 11, which its two
  bits hold. No further switch can be created before T_B + 11, because
  both entries are taken. An access sent before the new command runs at
  T_B + 12, and one sent after it runs after the new switch's last read.
- The new term reads ``entry_full``, which has no reset, but only together
  with ``ev_swap``. That flop is reset and is high only in the edge after
  the swap of an entry created since the reset, so the term is low from
  the first reset edge and in four-state simulation.
- The patch adds no flop. The term is a combinational input to the count
  of the entry registers, which take scan data while ``scan_en`` is high,
  so the chains and their order are unchanged. In the reset after a shift
  the entries are cleared, so a count taken from shifted state is never
  used. This was reasoned from the RTL and not simulated.

On the frozen RTL, ``review2_swap`` fails in exactly the scenarios that
hold a command at T_B - 1 (behind a full switch, behind a reload-only one,
and behind one queued with the minimum count) and in the chains built on
them. Every command at T_B - 3, T_B - 2, T_B, T_B + 1 and T_B + 2, and at
T_A - 3 to T_A + 2, passes there. The mismatches were placed by scenario
from a run with ``+max_reports`` raised, and the few that fall after a
failing scenario belong to its last rx beats. The other four runs contain the
command at T_B - 1 in every scenario and fail throughout.

To see that the runs can separate a wrong fix, four altered copies of the
patched RTL were built in a scratch folder: a count of 13 (swap at
T_B + 15), a count of 15 (T_B + 17), the reload-only check left out, and
the check made on the new head's entry. ``review2_swap`` fails all four.
``review2_fourth`` and ``review2_reset`` fail all but the copy without the
check, which differs only after a full swap. ``review2_access`` fails the
copies with 15 and with the check on the new head. Of the earlier runs,
``sweep_queued`` misses the copy without the check and ``review_queued``
misses all four. ``review2_access_four`` and ``sweep_full`` were not run on
the copies.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2
     - Specification text, not the RTL. The defect paragraph says that the
       new switch's reads start at T_B + 9, after the last read ahead at
       T_B + 11. T_B + 9 is the start of its engine, which the rule above
       calls R. Its first read is at T_B + 13.
     - low
     - The paragraph now gives the engine start at T_B + 9 and the first
       read at T_B + 13, two edges after the last read ahead.
     - ``review2_swap``, whose swap edges the model checks. The read
       edges were seen only in the scratch trace.

The runs are these. Offsets count from the command of a full switch, which
swaps at 34. A command at 11 is queued to swap at 44 and one at 32 behind
it to swap at 60. Each scenario of ``review2_swap``, ``review2_fourth`` and
``review2_reset`` is probed at the edge before and at each swap that
serves a command, and WORK_READ follows.

.. list-table::
   :header-rows: 1
   :widths: 20 56 12 12

   * - Run
     - Scenarios
     - Frozen
     - Patched
   * - ``review2_swap``
     - a command at 31 to 36; behind 11 at 41 to 46; behind 11 and 32 at
       57 to 62; behind a command at 33 (swap at 46) at 43 to 48; 11/43/59
       and 11/43/59/75
     - fail
     - pass
   * - ``review2_fourth``
     - 11 and 43 with a fourth at 44 to 49; 11/32/59 with a fifth at 60,
       62, 63 and 64; lookups that are not good at 0, 11, 43, 47 or 59,
       replaced at 47 or followed at 48
     - fail
     - pass
   * - ``review2_access``
     - 11 and 43 with a COEF_WRITE or a COEF_READ ending at 16 to 36 in
       steps of four and at each edge from 38 to 65, to the written-back
       beam, the beam of each switch and an unused one, then a read-back
     - fail
     - pass
   * - ``review2_access_four``
     - 11, 43 and 48 with a COEF_WRITE or a COEF_READ ending at each edge
       from 49 to 60, to the beams of the last two switches
     - fail
     - pass
   * - ``review2_reset``
     - 11 and 43 with a reset from each edge 41 to 62, then the same three
       commands from the first edge after the release, or one edge later
       behind a COEF_READ in that first edge
     - fail
     - pass

The five runs are in ``make sim-open`` for the frozen RTL and in ``make
sim-eco``, which passed every run on the patched RTL. They were not added
to the sign-off bench of ECO 1, which is full, and no netlist of the ECO
was simulated with them.

From release 2.0 the fix of ECO 1 is in the RTL and the bench is that of
release 1.2, with E1 mended. The review runs of both fixes, the switch
sweeps and ``spacing`` run in ``make sim``, and the faulty cases of E1 in
``make sim-bad``. The RTL of releases 1.0 and 1.1 is no longer built on
main, so the failing column above stands on the runs of release 1.2.

Release 2.0 power respin
------------------------

The respin plan (full-load standard-cell power at most 37.0 mW with every
target held) was reviewed twice. The first review, before the ECO fold,
gave P1 to P5. The second tried to break the chosen lever, the merge of the
synthesized clock gates (specification, Clock tree), on its first full
layout run, which merged by the names of the enable, test enable and clock
nets and allowed 32 registers within 40 um (``power_recovery`` run A). Its
findings are R1 to R14.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The locked bench names eleven operand and interpolator registers of
       every lane and the lane clocks ``token_clk`` and ``gclk``, so an RTL
       change that is exact at the ports can still fail ``make sim``.
     - high
     - The respin keeps those names, hierarchy and load edges. It makes no
       RTL change: the merge works on the layout's netlist, and the RTL
       gates of ``gclk`` and ``token_clk`` are not merged.
     - ``make sim`` with the operand-hold checks, unchanged RTL
   * - P2
     - Power recovery takes hold cells on SRAM input paths first and can
       leave 2.5 ps less setup at sign-off than in the flow.
     - high
     - Recovery keeps out of hold buffers, port buffers and SRAM inputs and
       stops at a flow margin. Neither recovery attempt changed a cell
       (``power_recovery`` attempts 2 and 3), so the release has no
       recovery stage.
     - sign-off slack at FF and SS on the release layout, and the 5 ps
       setup margin in the layout judge
   * - P3
     - The layout judge and the Makefile read signoff/pending once tb/ is
       locked.
     - medium
     - Every script reads tb/pending.
     - CI's lock check, ``make flow-judge-bad`` (a listed miss passes and
       fails under the locked row alone)
   * - P4
     - The utilization band was read as about 40 um2 left, from the placed
       62.9%. The band is the floorplan check's figure after scan
       stitching, 61.75% in release 2.0, which left 506 um2.
     - medium
     - The band is a hard limit, taken as the floorplan check measures it.
       The merge removes gates only after placement, so placement is
       unchanged.
     - ``make check-floorplan`` and the design figures on the release build
   * - P5
     - Old releases cannot pass sign-off beside the new lock.
     - medium
     - They rebuild to layout, views and DEF hash from their commits.
     - ``make release-build RELEASE=1.2`` (both DEF hashes as recorded)
   * - R1
     - Run A merged the gates on ``rx_tvalid``. The merged gate stood
       nearer the root and its enable missed by 27.6 ps through the tree
       repair, which turned about 18,700 cells to SLVT (28.0% of 105,052,
       over the limit).
     - blocks
     - Gates whose enable comes from an input port are not merged. The
       layout judge also holds the SLVT count to release 1.2's 26,575.
     - layout judge (``slvt_share``, ``slvt_count``), ``make
       flow-judge-bad``
   * - R2
     - The estimate stood on release 1.2's breakdown, not on the folded
       RTL's layout (39.54 mW), and most gates sit behind the RTL's unit
       gates, so they switch at the unit's rate, not at every edge. Run A
       gave 37.69 mW, short of the target.
     - blocks
     - The breakdown of the folded RTL's layout is the baseline, and each
       run is judged by the power check on its own netlist and activity.
     - power check and ``make power-breakdown`` on the release layout
   * - R3
     - The merge key held the test enable's net, and ``scan_en`` reaches the
       gates through 543 buffered nets, so 826 keys held a single gate.
     - should fix
     - The test enable counts by its source through buffers and inverters.
     - ``CLOCK GATES merged`` line of the tree stage's log, shift-mode
       timing
   * - R4
     - Clusters over what a gate drives got a branch behind the gate,
       rooted in the tree's BUFx24 (2.45 fF, more than the gate pin that
       the merge saves): 237 of them in run A.
     - should fix
     - Clusters of at most 20 registers within 25 um, which a gate drives
       directly.
     - buffer count behind gates after the tree stage (``power_recovery``)
   * - R5
     - Routed setup at SS fell from 18.4 to 8.0 ps in run A, with the
       worst path on a receive port.
     - should fix
     - Port gates out of the merge (R1). The release layout has 8.2 ps in
       the flow and 8.8 ps at sign-off.
     - layout judge with ``--setup-margin 5``, sign-off slack
   * - R6
     - The SRAMs were clocked 15 to 19 ps later at SS in run A, which takes
       hold margin from their inputs.
     - should fix
     - No change to the tap search. With smaller clusters the release
       layout clocks the SRAMs +20.3 to +106.0 ps from the mean at SS and
       +10.0 to +61.8 ps at FF, 8 to 10 ps later than the start layout,
       and hold at the SRAM inputs is judged at sign-off.
     - design figures (SRAM offsets), sign-off hold at FF
   * - R7
     - Skew at SS rose from 37.9 to 46.3 ps in run A.
     - should fix
     - Smaller clusters keep the tree's shape (R4). The release layout
       has 42.9 ps at SS and 32.3 ps at FF.
     - design figures at SS and FF on the release layout
   * - R8
     - Hold at FF and scan shift through merged gates.
     - note
     - None needed. Merged gates share the test enable's source.
     - scan shift check, sign-off slack in both modes
   * - R9
     - The utilization at placement could move.
     - note
     - None needed: placement is not touched.
     - ``make check-floorplan``
   * - R10
     - A trial build folder started as a copy of another build, so its
       GDS and pictures were from another layout.
     - should fix
     - Trials are judged only on the stages they rebuild; the release is
       built from a clean checkout with an empty build folder.
     - ``make signoff`` from a clean checkout
   * - R11
     - The bench's clock probes run on the RTL only, so a register hung on
       a gate of another enable would pass ``make sim``.
     - should fix
     - Sign-off's gate-level simulation, equivalence and RTL checks run on
       the release layout. The project proves the routed netlist against
       the synthesized netlist, which it proves against the RTL; a direct
       proof against the RTL stays undecided.
     - sign-off ``gatesim``, ``equiv`` and ``rtl``; ``make equivalence``
   * - R12
     - The partial-load ratio could bind as full load falls.
     - note
     - None needed: streams 0 and 3 give 33.7% of the new full load.
     - power check
   * - R13
     - IR drop where clock buffers move.
     - note
     - None needed. The grid is unchanged and the tree has fewer cells.
     - sign-off ``ir``
   * - R14
     - The breakdown's sum check failed on a leakage difference of 0.24 uW
       in the idle run, as the timer sums in single precision.
     - note
     - Each column may now differ by 5e-4 of the total.
     - ``make power-breakdown`` (the partial run failed the old bound by
       0.15 uW and passes the new one)

1,500 MHz speed grade
---------------------

The plan of the speed grade (one layout closed at 1,500 MHz and signed off
at 1,350 and 1,500 MHz, with the same function at every port) was read
against both limits files and release 2.0's records before any change.
Its findings are S1 to S3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 666.6 ps with 433.3 ps outside the block, release 2.0's rx ports
       missed setup at SS by up to 19.2 ps through their hold cells, and
       the gates on ``rx_tvalid`` missed their enable because their clock
       arrives ahead of the registers'.
     - high
     - The receive data register loads in every edge, so ``rx_tvalid``
       reaches only ``rx_valid``. Hold at FF on the rx data bits is bought
       in the ECO stage with the fastest buffer that meets it, at the
       driver's end of the net, only where setup at SS keeps its target.
       Hold from wire and the receive registers' clock offset are not yet
       used.
     - ``make speed-gate`` (every rx and cx bit with and without its hold
       cells); every layout run of the speed grade; sign-off ``slack`` at
       both grades
   * - S2
     - The lanes have no free edge for a fourth multiply or LMS stage, and
       at 666.6 ps release 2.0's lanes missed by up to 64.2 ps with ideal
       clocks.
     - high
     - The lanes keep their stages and every edge that the bench watches.
       Synthesis at 666.6 ps builds each product with radix-4 recoding and
       one adder tree a stage; no RTL change in the lanes.
     - ``make lane-trial`` (+13.2 ps placed, one lane), ``make sim`` with
       the operand-hold checks, ``make lockstep``
   * - S3
     - Both limits files cap the die at 42,288 um2, so a larger outline
       fails at both grades, and the band was read from the placed figure.
     - high
     - Outline, die, macros, pins and pin order stay release 2.0's. The
       faster synthesis is paid for within the band as the floorplan check
       measures it.
     - ``make check-floorplan`` on every placement (62.79% after stitching
       on the first pass at 666.6 ps), sign-off's die-area goal

Switch-done events, WORK_READ waits and SRAM hold
-------------------------------------------------

Three recent changes were reviewed against the requirements, the
specification, the interface specification and the Scan and Clock and
reset sections of the integration notes. The RTL, the testbench and the
runs were not read, and nothing was simulated. Edges count from the
command of a full switch at 0 (S = 0, T = 34). A command at 11 is queued
with T_B = 44, and one at 32 waits behind it with its swap at 60.

We worked these cases edge by edge and found them consistent:

- one cache access before, between or after a full and a queued command,
  and after a replacing command, against the host rule of one access
  between a BEAM command and its switch-done event,
- a full switch's event at T + 8 at the latest against the earliest
  following swap at T + 10, and a command at T_B starting a full switch,
- COEF_READ behind full and reload-only switches, and its reply against
  the switch-done event,
- WORK_READ requested at T - 1, T + 2 and T + 3 of a full switch, and
  the host's read rule against a reply queue of two,
- resets whose synchronised reset starts at T_B + 12 and T_B + 14, a
  LUT_WRITE and a COEF_WRITE whose last beat is at s - 1, and a reply
  cut at s + 2,
- ``scan_en`` and ``rst_n`` falling in the same edge with every value of
  the synchroniser's shifted state, and capture edges between shifts.

The faults found are these. Each was then checked by directed simulation
of the RTL in the simulator, with the SRAM models of the testbench, on a
scratch testbench that drives the ports as the directed runs do. That
testbench was not kept. Edges in the last column count as above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Two switch-done events might merge at an allowed spacing. Commands
       at 0, 11 and 32 swap at 34, 44 and 60. A STATUS_READ at 54 has its
       header at 57 and words at 58 to 61, so B's event, due at 58, is
       taken at 62 (T_B + 18), after C's swap. The interface claimed that
       no event merges but gave no reason, and a merged event would either
       come before C's last read (an access sent after it finds the waiting
       register full) or 12 edges past B's bound.
     - low (document only)
     - The design does not merge. A swap changes the event word from the
       fourth edge after it, so B's event at 62 carries B alone and C's
       follows at 74. The interface (Replies and events) now gives this
       reason with the spacings and latest edges.
     - Directed simulation, not kept: the case above traced, then 14,907
       cases with the second command at 11 to 33, the third at every edge
       from T_B - 12 to T_B - 1 (swap T_B + 16), a STATUS_READ at T_B + 6
       to T_B + 22 or none, and no cache access, one after the third
       command with the next in the edge after C's event, or one before
       the third command with the next in the edge after B's event. No
       merge, no drop, every event in order, latest T_B + 18, every
       written word read back.
   * - V2
     - Contradiction in the Beam switch rule. A queued switch had "reads
       from R = T_B - 7", which puts its eight reads at 37 to 51 for
       T_B = 44. The event rule and the paragraph on a command after a
       queued swap put them at T_B - 3 to T_B + 11 (41 to 55).
     - low
     - The specification (Beam switch) now says that the engine starts at
       R = T_B - 7 and reads row j at T_B - 3 + 2j, and names the replace
       condition by the engine start.
     - Directed simulation, not kept: commands at 0, 11, 32 and 48 with
       the macro enables traced. The engines start at 13, 37, 53 and 69,
       and the reads are at 17 to 31, 41 to 55, 57 to 71 and 73 to 87,
       every second edge. It showed the case.
   * - V3
     - The status window no longer fits the events. A STATUS_READ at
       T_B + 4 is captured at T_B + 5 and holds B's swap (swap counter, new
       beam ID, no switch in progress), while B's event is taken at
       T_B + 14. The interface left only an event within four edges of the
       capture undefined. Bit 25 also falls at T_B, while the switch holds
       the bank macros until T_B + 12.
     - low
     - The interface (Status words) now gives the capture edges from the
       swap (beam ID and bit 25 from T + 1, swap counter from T + 3), what
       bit 25 covers, and the undefined window of an error from its
       event's edge.
     - Directed simulation, not kept: a STATUS_READ at every edge from
       T - 4 to T + 16 of a full and of a queued switch, and one with
       arg[0] = 1 at 0 to 8 edges after a bad packet. It showed the case.
       A read at T_B + 2 to T_B + 10 counts the swap 7 to 11 edges before
       its event is taken. The bad packet (event at e + 4) is in a capture
       from e + 3 and not in one at e + 2.
   * - V4
     - Back-to-back reload-only switches. Commands at 0, 11, 32 and 48
       swap at 34, 44, 60 and 76. A WORK_READ at 45 waits again at each
       later swap, so the stated bound of T_B + 25 holds only from the
       last swap, and with a BEAM command every 16 edges the read gets no
       header while they continue.
     - low
     - The interface (Replies and events) now bounds the header from the
       last swap before it, states that a swap during the wait starts it
       again, and that the read waits while commands come every 16 edges.
     - Directed simulation, not kept: two to six commands at 0, 11, 32,
       48, 64 and 80 and a WORK_READ at T_B + 1 to T_B + 3. Every header
       came 25 edges after the last swap (69, 85, 101, 117, 133) with the
       newest set. It showed the case.
   * - V5
     - Shifted data can leave the synchroniser asserting reset (second
       flop asserted, first released). With ``scan_en`` falling at k and
       ``rst_n`` at k + 10, the synchronised reset at k clears the hold
       flop, the block is out of reset from k + 1, and a COEF_WRITE at
       k + 2 to k + 4 is written before the reset at k + 12. The
       integration notes promised that the SRAMs stay off until the reset.
     - low (document only)
     - The integration notes (Scan) now promise only that the SRAMs never
       act on a shifted request, state that a shifted synchroniser gives
       a reset of one or two edges and then runs the block until the
       reset on ``rst_n``, and require the host to send no packet from the
       shift until r + 3. The write is the host's own request after a
       reset, not shifted state, so the RTL needs no change.
     - Directed simulation, not kept: the synchroniser set to each of its
       four states after a shift, ``scan_en`` low at k, a COEF_WRITE at
       k + 2 to k + 4 or none, ``rst_n`` low from k + 10 for eight edges,
       then a COEF_READ. In the reviewed state the write lands and with no
       write the word is unchanged. With both flops asserted or only the
       first, the header at k + 2 is not accepted (bad packet), and with
       both released the SRAMs stay held and the write is lost.
   * - V6
     - No mode times the fall of ``scan_en`` against functional edges.
       Mode shift takes up to 2,000 ps of input delay and the shift models
       ask 1,515 to 1,752 ps of setup at SS, while mode func holds the pin
       at 0. If the clock changes to 1,350 MHz at the last shift edge, the
       next edges fall inside the transition, and the hold flop and the
       synchroniser could see the fall before some enable registers' SE
       pins do.
     - low (document only)
     - The integration notes (Clock and reset) now require the next clock
       edge at least one shift period after the last shift edge, with
       ``scan_en`` falling in the timing of mode shift.
     - None. Not simulated, since the RTL has no scan chains and no delay
       on ``scan_en``; ``make check-scan-enable`` times only 5 ns edges.
