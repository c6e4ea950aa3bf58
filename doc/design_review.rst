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
     - bench ``+test=switch``: command in each of the 16 phases of a pass,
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
     - bench ``+test=minspace``: rx every 16 cycles, LMS on, 200 samples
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
     - bench ``+test=txgap``: tx silent, beats missing and doubled
   * - R10
     - A packet cut by reset was decoded as commands.
     - medium-high
     - Header check field and beat count per opcode; the first beat after
       the release is a header; release edge stated.
     - bench ``+test=reset``: reset in each beat of each packet type
   * - C1
     - Two streams at 61.44 Msps with 21/22-cycle jitter: pairing each rx
       beat with the newest tx beat slips the history by a sample now and
       then, although no beat is missing.
     - high
     - A four-entry tx queue with Fill and Run states: one entry per pass,
       refilled to two after an underflow or overflow.
     - bench ``+test=workload`` (tx lagging rx), ``+test=txgap``
   * - C2
     - Writing back an interpolated set drags the neighbour beam towards
       the other one on every visit.
     - high
     - LUT_WRITE rejects write-back unless the weight selects the
       write-back beam exactly.
     - bench ``+test=config``, ``+test=switch``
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
     - bench ``+test=switch``, ``+test=reset``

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
     - None in the RTL yet: the target is met on streams 0 and 1 only, the
       integration notes ask the SoC to use them at partial load, and the
       miss on streams 2 and 3 is listed (signoff/pending). Clocking each
       lane's datapath only in the slots of enabled streams is the fix.
     - power check runs ``partial`` and ``partial_high`` (streams 2 and 3)
   * - P2
     - A pass whose set is not valid: the text took the last slot from the
       enabled streams, the RTL from the streams of a valid set.
     - low
     - The specification now says that such a pass runs slot 0 only.
     - bench ``+test=reset`` (the set is not valid after reset)
