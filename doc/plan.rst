Natore-SIC specification
========================

Natore-SIC cancels the downlink leakage of four transmit layers in four
receive streams of a subband full-duplex radio unit. It keeps the leakage
channel of 64 cached beams in twelve single-port SRAMs, builds the working
coefficients of the scheduled beam by interpolating two cached neighbour
beams, subtracts the estimate of a 4x4 matrix FIR with six complex taps per
stream pair (96 taps), and refines every tap with an LMS update once per
sample. The block is one flat level, ``natore_sic``, on ASAP7, clocked by
``clk`` at 1,350 MHz (740.7 ps) at the slow corner.

This document fixes every rule that the RTL, the reference model
(``model/sic_model.py``) and the testbench share. Ports, packets and
registers are in the interface specification (Natore-SIC interface). The
layout, clocking and power plan follow the function.

Conventions
-----------

- Edges are rising edges of ``clk``, numbered in order. A beat *is taken at
  edge t* when its TVALID is high at edge t and the port is out of reset.
- RNE(v / 2^s) is v divided by 2^s and rounded to the nearest integer, ties
  to the even integer. RNE(v / 2^0) is v.
- sat16, sat8 clamp a value to the signed 16-bit or 8-bit range.
- A complex value is written (I, Q). A coefficient is 32 bits, {Q, I}, each
  half a signed Q1.15 number.

Sizing
------

The lane count ``LANES`` (L) sets the size. It is 6 in this design, and
only L = 6 passes the bench. Elaboration stops with a message at any other
value, because the RTL elaborated for 3 to 7 and computed wrong results
there. At L = 4 stream 3's estimate comes too late for L_CX, at L = 5 and 7
the workload, cases and spacing runs fail (the 16-edge pass spacing of this
specification holds for L = 6 only), and at L = 3 the switch engine's step
counter is too narrow. Another lane count is a derivative, with its own
bench runs. ``make lanes`` elaborates the design at L = 3 to 7 and passes
only when L = 6 elaborates and every other count stops with its message.

Taps are numbered t = 24r + 6l + d for receive stream
r (0 to 3), transmit layer l (0 to 3) and delay d (0 to 5). Lane i owns the
taps t = cL + i (slot c) and handles one complex tap per cycle, so a pass
over all taps takes C = ceil(96 / L) cycles.

=====  ==========  ===================  ==============================
L      C (cycles)  rate per stream      note
=====  ==========  ===================  ==============================
3      32          42.2 Msps            20 MHz subbands only
5      20          67.5 Msps            needs reload selects
6      16          84.4 Msps            chosen; lane i = delay i
7      14          96.4 Msps            needs reload selects
=====  ==========  ===================  ==============================

Full load is 61.44 Msps, one rx beat every 21.97 cycles, so L must be at
least 5. At L = 6 lane i holds exactly the taps of delay i, and its slot
c = 4r + l. The choice of L after the first synthesis is recorded in the
runs table.

Samples and passes
------------------

Every rx beat is answered by exactly one cx beat, in order, L_CX = 36 edges
later (an rx beat taken at edge t gives a cx beat at edge t + 36). The rest
of this section defines its data.

An rx beat taken at edge t *starts a pass* when no pass started at edges
t-15 to t-1. A closer beat is an *overrun*: its cx data equals its rx data,
it starts no pass, it leaves the tx queue and history alone, and it is
counted (``rx_overrun``). The receive buffer holds four beats in flight; a
beat that finds it full is answered with cx data zero, starts no pass and
is counted (``rx_lost``). At the rx spacing of this specification the buffer
never fills. A beat that is kept holds its place for the 34 edges after the
one at which it is taken: a beat taken at edge t finds the buffer full when
four kept beats were taken at edges t - 34 to t - 1. A beat that finds it
full counts ``rx_lost`` only, not ``rx_overrun``.

Passes are numbered n = 0, 1, 2 ... from reset. Pass n carries:

- the configuration in force at its rx edge t (see Configuration timing),
- the coefficient set in force at t (see Beam switch) and its valid bit,
- the transmit history X_n[l][d], complex 12-bit, for l = 0..3 and d = 0..5.

Transmit queue and history
--------------------------

tx beats enter a queue of four entries. The rx beat that starts a pass takes
at most one entry; a tx beat taken at the same edge as that rx beat is in
the queue before the rx beat looks at it. The queue has two states.

- Fill (after reset, after an underflow and after an overflow): a pass that
  finds at least two entries drops all but the newest two, takes the older
  of those and moves to Run. A pass that finds fewer takes nothing.
- Run: a pass takes the oldest entry. A pass that finds the queue empty
  takes nothing, counts ``tx_underflow`` and moves to Fill.

A tx beat that finds four entries overwrites the oldest one, counts
``tx_overflow`` and moves the queue to Fill. An overrun rx beat takes
nothing.

The history shifts once per pass: X_n[l][0] is the sample taken by pass n,
or zero when it took none, and X_n[l][d] = X_{n-1}[l][d-1] for d >= 1. The
history is zero after reset.

The queue keeps the tx and rx beats one pass apart in spite of the 21/22
cycle jitter of two streams at 61.44 Msps, because its level in Run moves
between one and two. A tx stream that stops (an uplink-only symbol) shifts
zeros in after one underflow, and when it starts again the queue refills
to two entries before it is used.

Estimate and cancellation
-------------------------

For a stream r that is enabled in pass n whose set is valid:

- S_r = sum over l = 0..3 and d = 0..5 of W[24r + 6l + d] * X_n[l][d], complex
  and exact (products of 16 by 12 bits, 34-bit sums),
- est_r = (RNE(Re S_r / 2^11), RNE(Im S_r / 2^11)),
- cx_r = (sat16(rx_I - est_I), sat16(rx_Q - est_Q)).

A tap of 1.0 (32767) thus maps a full-scale tx sample to a full-scale rx
sample. For a disabled stream, or in a pass whose set is not valid, cx_r
equals rx_r and no multiplier of that stream switches.

W is the set's coefficient before the update of this pass (the estimate
reads each tap ahead of its update).

LMS update
----------

The error of stream r in pass n is e_r(n) = cx_r(n), and

- e8_r(n) = (sat8(RNE(e_I / 2^8)), sat8(RNE(e_Q / 2^8))),
- x8_n[l][d] = (sat8(RNE(X_I / 2^4)), sat8(RNE(X_Q / 2^4))).

The update is delayed by D = 2 passes. In pass m every tap t = 24r + 6l + d
of stream r is updated, after the estimate has read it, when all of these
hold:

- LMS is enabled in pass m, and stream r is enabled in passes m and m-2,
- the set of pass m is valid and no swap came between passes m-2 and m,
- pass m is not frozen by a beam switch (see Beam switch).

The update is

- P = e8_r(m-2) * conj(x8_{m-2}[l][d]), that is
  P_I = e_I x_I + e_Q x_Q and P_Q = e_Q x_I - e_I x_Q,
- dw = (RNE(P_I / 2^k), RNE(P_Q / 2^k)) in Q1.15 LSBs, with k the step of
  pass m,
- W[t] = (sat16(W_I + dw_I), sat16(W_Q + dw_Q)).

A stream that is disabled keeps its taps. Passes 0 and 1 take no update.

In the lanes the update of a tap lands three cycles after the tap is read,
so it is written long before the next pass reads it (16 cycles later at
minimum spacing). e8 and x8 of pass m-2 are loaded into per-lane registers
as the pass token of pass m reaches the lane, so passes in flight never
share a register (this closes the review case of one error register serving
two passes).

Configuration timing
--------------------

A configuration packet (STEP, ENABLE, BEAM) whose last beat is taken at edge
c applies to the passes of rx beats taken at edge c + 2 and later. Passes of
earlier beats use the old value. The pass keeps the values it started with.

Beam lookup and interpolation
-----------------------------

The lookup SRAM holds one 32-bit word per beam ID (0 to 255):

=======  ===============  ==================================================
Bits     Field            Meaning
=======  ===============  ==================================================
4:0      even slot se     even cached beam 2 se
9:5      odd slot so      odd cached beam 2 so + 1
25:10    weight a         unsigned Q1.15, 0 to 0x8000 (1.0)
26       wb_en            write the set back to the cache at the next switch
27       wb_parity P      0: write to even beam 2 se; 1: to odd beam 2 so + 1
28       valid            the word describes a beam
31:29    check            {^bits[28:26], ^bits[25:10], ^bits[9:0]}
=======  ===============  ==================================================

A word is *good* when valid is 1, its check field matches and a <= 0x8000.
The working set is, for every tap and for I and Q separately,

  w = sat16(w_e + RNE(a * (w_o - w_e) / 2^15))

where w_e and w_o are the tap in the even and the odd cached beam. A weight
of 0 gives the even beam exactly and 0x8000 the odd beam exactly.

Write-back belongs only to a set that equals one cached beam: a LUT_WRITE
with wb_en = 1 is rejected (not written, ``lut_reject`` counted) unless
a = 0 with P = 0, or a = 0x8000 with P = 1. Without this rule an
interpolated set written back into one neighbour would drag that beam
towards the other on every visit.

Cache layout
------------

Cached beam b (0 to 63) lives in the even macros (b even) or the odd macros
(b odd), in slot b / 2 (integer division). Word j (0 to 7) of bank macro m
(0 to 5) at address 8 (b / 2) + j holds the taps 12j + m in bits 31:0 and
12j + m + 6 in bits 63:32. At L = 6 these are slots 2j and 2j + 1 of lane m,
so each lane reloads from, and writes back to, its own two macros, and all
six macros of a parity share one address in every cycle.

Beam switch
-----------

A BEAM command names a beam ID. A *switch* writes back the outgoing set when
that is due, reloads and interpolates the new set into the pending bank of
every lane, and *swaps* at a fixed edge T: passes of rx beats taken at edge
T or later use the new set, earlier ones the old set. The hardware keeps
no set number: each pass carries a flag that no swap came since the pass
before it, and the update needs that flag in both passes m-1 and m.

Freeze. Passes of rx beats taken from edge c + 2 of a BEAM command (edge c)
until the swap that serves it take no LMS update. The pass in flight when
the command arrives completes its update, so the outgoing set never depends
on the command's phase within a pass.

Full switch. A BEAM command at edge c when no switch is in progress starts a
full switch with S = c and T = S + 34. At L = 6 it runs as follows (cycles
after S):

=============  ==============================================================
Cycle          Step
=============  ==============================================================
1 to 6         decode, lookup read, lookup word registered and checked
up to 26       the pass in flight (rx beat at S + 1 at the latest) makes its
               last updates; row j is final by S + 2j + 14
15 + 2j        write-back of row j (slots 2j, 2j + 1 of every lane) to
               parity P, address 8 s_P + j, if due
16 + 2j        reload read of row j from both parities (addresses 8 se + j
               and 8 so + j)
22 + 2j        interpolated row j written into the pending banks
34             swap: passes of rx beats taken at S + 34 or later use the set
=============  ==============================================================

The write-back of row j goes first and the read of the same row follows, so
a reload that names the beam just written back reads the refined data. Row
j is final before its write, since the last updating pass loads the
operands of slot 2j + 1 in lane 5 at S + 2j + 11 at the latest and writes
its update three edges later, one edge ahead of the write-back. Rows 6 and 7 land in the pending bank after the swap edge but ahead of
the first fetch of slots 12 to 15 by the new set (the operands of slot c
load in lane i at edge t + 4 + c + i for an rx beat at t), which the bench checks through the
cancellation of the first new pass. A WORK_READ does not read the new set
until the reload has written all of its rows (see the interface, Replies
and events). The switch owns the bank macros from S + 1 to S + 30. Only the swap edges, the freeze and the rule below are
seen at the ports; the cycles inside a switch are the implementation's, and
a reply may come some cycles earlier or later than this table implies.

The write-back is due when the outgoing set is valid, the write-back enable
(ENABLE) in force for an rx beat taken at the command edge is set, and the
lookup word read by the command that built the outgoing set has
wb_en = 1.

Commands closer than a switch. No command is dropped, and every rx beat
taken 36 or more edges after a BEAM command uses that command's set or a
newer one's. A command at edge c_B while a switch is in progress:

- replaces the target of the running full switch when c_B <= S + 10, so that
  its lookup is ready before the first reload read; the swap stays at
  T = S + 34 and a write-back already started stays;
- otherwise, when no switch is queued, is *queued*: it becomes a
  reload-only switch with its swap at T_B = max(T + 10, c_B + 13), whose
  engine starts at R = T_B - 7 and reads row j at T_B - 3 + 2j, the last
  at T_B + 11. It does no write-back, since the set it
  replaces is frozen from its start and takes no update;
- replaces the target of a queued switch when its own lookup is ready
  before that switch's engine starts (c_B + 6 <= R), without moving R or
  T_B;
- else waits behind the reload-only switch in progress, as a new queued
  switch with T = max(T_prev + 16, c_B + 13), so that its reads follow the
  last read of the previous one with one edge free for a waiting cache
  access.

A switch is in progress from its command to its swap edge T; a command at
edge T starts a new switch. A queued switch starts no earlier than T_prev + 3 because it reloads into the
bank that the previous set used: row j is written only after the last pass
of the previous set has read slots 2j and 2j + 1 in every lane. Each
replacement counts ``beam_replaced``.

Worst case. A full switch starts at S. The latest command that can still
replace its target is at S + 10, and is served at S + 34, 24 edges after it.
A command at S + 11 is queued with T_B = max(S + 44, S + 24) = S + 44, which
is 33 edges after it. A third command at S + 12 replaces the queued target
(its lookup is ready at S + 18, before R = S + 37) and is served at S + 44,
32 edges after it. A command too late to replace the queued target
(c = R - 5 = S + 32) waits for T = max(S + 60, S + 45) = S + 60, 28
edges after it. The longest wait from a command to its set is therefore 34
edges, met by the full switch itself. The Murphi model of the sequencer
checks the bound for every spacing of up to three commands and every pass
phase (see Verification).

Lookup and reload start. A command is acted on two edges after it is
taken, and its lookup word arrives three edges after that, at c_B + 5. A
full switch's reload engine starts at S + 13 and copies the head entry's
slot numbers, weight and good flag. A word that lands after the start goes
to both the entry and the engine that serves it. A word that lands in the
start edge itself (c_B = S + 8) is taken by the starting engine straight
from the lookup, since the entry holds it only from that edge on.

Command after a queued swap. A command at T_B - 1, where T_B is the swap
of a reload-only switch, is acted on at T_B + 1, when no entry is valid any
more. Its gap still counts from that swap, 14 edges from the edge after it,
so T = T_B + 16 as the rule above states. Its engine then starts at
T_B + 9 and reads from T_B + 13, after the last read of the engine ahead at
T_B + 11, with T_B + 12 free for a waiting cache access.

History. The RTL of releases 1.0 and 1.1 broke both rules: at c_B = S + 8
the engine copied the entry's old word, so the set swapped in valid with
the first command's rows and the second command's beam ID, and a command at
T_B - 1 got the gap of a full switch (T = T_B + 12), so its set swapped in
with nothing reloaded. Release 1.2 mended both by a metal ECO on spare
gates of release 1.1's layout. From release 2.0 the RTL holds the fix. The
bench runs ``late_lookup``, ``sweep_full`` and ``sweep_queued`` fail on the
RTL of releases 1.0 and 1.1 at these spacings alone (see the switch sweep
record).

Invalid lookup. A BEAM command whose lookup word is not good still writes
back the outgoing set when that is due. At its swap the set becomes not
valid: the estimate is zero (cx equals rx), LMS and a later write-back are
blocked, and ``invalid_lookup`` is counted. A command whose target is
replaced before its swap counts nothing. The set is also not valid after
reset, so the first switch after reset writes nothing back.

Every swap sends a switch-done event once the switch's last reload read has
passed and the cache access that waited for it has run. The interface
(Replies and events) gives the edges at which the event is taken.

Configuration access to the cache
---------------------------------

COEF_WRITE and COEF_READ run on the bank macros of one parity through a
one-deep waiting register, in packet order with the switches: an access
runs after the last reload read of every switch started by an earlier BEAM
command and before the first write-back or reload read of every switch
started by a later one. A full or queued switch starts at its own command;
a command that replaces a target starts no switch, so a reload reads the
cache as left by the packets before the command that started its switch. A
cache access that finds the waiting register full is dropped, gets no
reply and is counted (``access_drop``). The host therefore sends at most
one cache access between a BEAM command and its switch-done event. Such a
host never finds the register full, after full and reload-only switches
alike, because the event comes only after the switch's last reload read
and after the access that waited for that read has run. An
access with no switch ahead of it runs at once, so the next access finds
the waiting register free, even in the next edge. A read
after a write of the same word returns the written value, and a word
written before a write-back that targets it is overwritten by the
write-back. LUT_WRITE and LUT_READ run in the edge after their packet, which
is never taken by a switch, because every switch reads the lookup macro
once in the edge after its own packet.

Reset
-----

``rst_n`` is asynchronous. Two flops synchronise it and the result resets
the control state synchronously. The synchronised reset is ORed into every
clock-gate enable, so every gate is open during reset.

- Minimum length: ``rst_n`` low at eight consecutive edges. This covers the
  synchroniser (two edges), the enable register and the gate latch (two
  edges) and the reset of every pipeline with margin.
- Release: if ``rst_n`` is first sampled high at edge r, beats taken at edge
  r + 3 and later are accepted, and beats at edges up to r + 2 are ignored on
  every input port.
- Outputs: from the third edge after ``rst_n`` is first sampled low (edge
  s + 3, the first edge after the synchronised reset has reached the output
  registers) until the first reply, event or cx beat after the release,
  every output is low. Outputs at edges s to s + 2 are those of normal
  operation, so a reset can cut a reply.
- Reset state: every queue and counter empty, tx queue in Fill, history,
  e8 and x8 registers zero, no switch in progress, set not valid, active
  beam ID 0, streams all enabled, LMS and write-back disabled,
  step k = 0.
- Not reset: coefficient banks, the SRAMs and the datapath pipelines. The
  valid bit of the set keeps them out of every output.
- Beats taken at edges s and s + 1, where s is the first edge that samples
  ``rst_n`` low, are ignored.
- After a scan shift every register holds shifted data, so a reset of at
  least eight edges with ``scan_en`` low must follow before mode ``func``.
  The SRAMs keep their contents through the shift and this reset.
- Every macro's ``ce`` is low while ``scan_en`` is high, and after a shift
  while the SRAM hold flop is set. Every edge with ``scan_en`` high sets
  the flop, and the first edge with the synchronised reset asserted clears
  it. That edge also clears every register from which a macro enable is
  decoded (the host access state, the lookup requests and the switch
  engines). The flop is on no scan chain, so a shift cannot clear it. The
  macros stay off from the shift until the reset, whether ``scan_en`` falls
  before ``rst_n`` or in the same edge.
- ``ce`` is also low while the synchronised reset is asserted, at edges
  s + 2 to r + 1, so no macro is read or written in reset. An access that
  would reach its macro at s + 2 or later is not carried out. This covers a
  COEF_WRITE whose last beat is taken at s - 1 and an access that waits
  behind a switch. A LUT_WRITE whose last beat is taken at s - 1 writes at
  s + 1.
- A reset during a write-back leaves that beam partly written. A reset cuts
  a configuration packet: the first beat after the release starts a new
  packet. A remainder of the old one fails its check or its beat count
  unless its first data word happens to form a good header with the right
  count, so the host resends a cut packet whole and never relies on this.

Clocks and gating
-----------------

There is one clock, ``clk``. Mode ``func`` runs it at 1,350 MHz; mode
``shift`` runs scan shift at 200 MHz with ``scan_en`` high. Every register
sits behind a clock gate (an ICG with its test enable on ``scan_en``) except
the port registers, the synchroniser, the SRAM hold flop and the enable
registers of the unit gates, which run on the free clock. Each unit has a
gate whose enable is registered one cycle early, and below it leaf gates
whose enable is a bank
slot's or a pipeline stage's own load condition, one gate for each cluster
of up to 20 registers of that enable (Clock tree). The transmit and
configuration input registers are gated at the leaf by their own TVALID.
The receive data register loads in every edge, because it is read only
beside ``rx_valid`` in the edge after a beat (Speed grade). Output port registers
load zero in every edge without a beat, so their data is zero while TVALID
is low. SRAM clocks are gated with their unit. ``ce`` decodes the switch
sequencer and the host access state, which the synchronised reset clears,
and is held low while ``scan_en`` is high, while the SRAM hold flop is set
and while the synchronised reset is asserted (Reset).

Each lane has two unit gates side by side:

- The token gate clocks the lane's token registers only. Its enable is the
  pass window (pass start or pass busy), registered one cycle early.
- The datapath gate clocks the rest of the lane. Its enable is high in
  reset, in a switch or cache access window (registered one cycle early),
  when slot 0 of a pass arrives at the lane, in a slot with work for the
  lane, and while any stage of the lane's pipelines holds a valid item.

The datapath gate's enable is the one unit enable that is not registered.
It is decoded from the lane's token registers and valid bits in the cycle
before the edge it passes, and it is timed as a clock-gating setup check at
the gate, whose clock arrives earlier than that of the registers that
launch the enable.

A slot has work for a lane when it holds a tap of the lane, or carries a
chain sum, of a stream that is enabled in the pass. Enabled always means
enabled in the copy of the stream enables that the pass token carries,
which is taken at the pass start and is empty when the pass's set is not
valid. The loads below the datapath gate are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Load in an edge when
   * - history and error
     - slot 0 of a pass arrives at the lane
   * - tap and sample operands of the estimate multiplier
     - the slot holds a tap of the lane in an enabled stream
   * - error and sample operands of the LMS multiplier (e8, x8)
     - as above, and the pass updates that stream
   * - partial products, complex sum, gradient, step
     - the stage before holds a valid item
   * - chain sums
     - the slot carries a chain sum of an enabled stream
   * - bank slot
     - an update or a row write reaches that slot
   * - interpolator input
     - the cache sends a reload row to the lane
   * - row port
     - a write-back or WORK_READ reads a row of the lane

Every valid bit is reset with the control state, and every other stage
register holds while its stage has no item, so no multiplier operand moves
in a cycle without work, in reset or in an idle lane. In a slot without
work the datapath gate is open only when slot 0 arrives (history and
error) or while earlier items drain. The switch window runs from the BEAM
command's acceptance to seven edges after the sequencer's last step, and
the access window while a WORK_READ waits or is served. The interpolator's
stages carry valid bits, so its last row writes after the window are
clocked by the drain term.

A pass runs over slots 0 to c_last only, where c_last is the last slot that
holds a tap of the highest stream enabled in the pass (at L = 6, 4r + 3 for
stream r; slot 0 when no stream is enabled or the pass's set is not valid,
since slot 0 moves the transmit history). Later slots hold no work, so the
pass window ends L + c_last + 4 edges after the pass start instead of
L + C + 3. The pass start is two edges after the rx beat at t, and the
token gates' enable is registered, so the last edge that a token gate
passes is t + L + c_last + 7. By then the token of the pass has left every
lane. Nothing of this is seen at the ports.

Clock tree
~~~~~~~~~~

The clock pin is on the north edge. A trunk of root buffers takes the clock
to the unit gates, each of which stands in its own unit. A unit gate drives
the leaf gates of its unit through two or three levels of buffers, and each
leaf gate drives its registers directly. The SRAM clock pins hang on the
branch of their unit's gate through a chain of repeaters. Port registers are
gated at the leaf or not at all.

Synthesis gives each enable one leaf gate for every five or six registers,
3,144 gates on 415 pairs of enable and clock. A gate's clock pin is 2.19 fF
against 0.47 fF for a flop's, and it switches at every edge of its unit gate whatever its
own enable, so in release 1.2 the leaf gates drew 6.33 mW of the 41.21 mW
at full load. The tree stage therefore merges, before the tree is built,
the gates that share an enable, a clock and the source of their test
enable. Their registers are split into clusters of at most 20 within a
25 um square, by halving along the longer side, and each cluster keeps one
gate, placed at its centre. A gate drives 20 flops without a buffer of its
own, so the shape of the tree stays as above. Gates whose enable comes from
an input port keep their synthesized form, because a merged one stands
nearer the root and its enable missed the port budget by 27.6 ps. Gates
that the RTL instantiates (the lane clocks ``gclk`` and ``token_clk``) and
those that clock an SRAM are not merged either. In release 2.0 the merge
leaves 1,370 of the 3,144 gates.

The latency at SS of a register behind two gates splits as follows (layout
C3 after the tree stage, parasitics estimated from the placement, nominal
delays, mean over the 16,672 such registers):

=====================================  ===========
Part                                   Latency
=====================================  ===========
trunk, clock pin to unit gate          137 ps
unit gate                              32 ps
buffers from unit gate to leaf gates   103 ps
leaf gate and its wire                 39 ps
total at the register                  311 ps
=====================================  ===========

The timer derates every cell and wire of the tree by 5%, late on the launch
side and early on the capture side, and gives back only the part of the
tree that launch and capture share. That sets the targets:

- A port budget counts from the mean clock arrival through a reference
  register that shares no credited clock path with the port register, so a
  port path loses 10% of the insertion delay. We allow it 5% of the period
  (37 ps), so the insertion delay at every register stays within half the
  period, 370 ps, at SS and at FF.
- A register pair loses its skew and 10% of the latency below the point
  where its branches part. Pairs in different units part at the end of the
  trunk, about 130 ps at SS and 80 ps at FF. We give the clock a tenth of
  the period (74 ps) for both, so the skew stays within
  74 - 0.1 x (370 - 130) = 50 ps at SS and 74 - 0.1 x (370 - 80) = 45 ps
  at FF.
- Port registers stay within 30 ps of the mean arrival at every corner, the
  band that the port budgets assume.

An arrival is taken midway between its early and its late value, as the
port budgets take it, so that the derates add no spread of their own. The
design figures (``make check-figures``) report the insertion delay (least,
greatest and mean), the skew over the flops and the port registers' band at
SS and FF, with the SRAMs' offsets from the mean beside them, and fail when
a target is missed.

The tree stage builds the tree with the lane regions lifted, so that every
lane's branch stands in its own column, and with the builder's skew bounded
by the SS target, so that no branch is skewed on purpose for the data
paths. Gates whose enable comes from an input port take SLVT cells before
the tree is built. The SRAMs then join their unit's branch at the net whose
arrival, with the repeater chain, lands nearest the mean. The chain's last
repeater stands beside the driver of that net, so that the branch carries
no long wire to the SRAMs. Port registers that land more than 22 ps from
the mean are moved along their own branch.

Power
-----

Release 2.0 is a respin of release 1.2's function whose one aim is lower
power. Its target is full-load standard-cell power at most 37.0 mW at TT,
10% below release 1.2's 41.21 mW, as the power check measures it (the
workload run's window on the routed netlist with extracted parasitics).
The idle run stays within 15% and every pair of streams within 40% of full
load. Leakage and the SLVT count stay at or below release 1.2's (0.32 mW,
26,575 cells), and setup at SS keeps 5 ps at sign-off for later metal ECOs.
The sign-off configuration holds power, leakage and setup as goals, the
power check the 37.0 mW bound, and the layout judge the SLVT count.
From the speed grade on, the layout judge holds SLVT to the specification's
28% share alone, and the count bound of release 2.0 is dropped (Speed
grade).

The breakdown (``make power-breakdown``) splits the workload run by the
timer's own figures. Each clock net's switching is shared out by
capacitance to its wire and to the pins it drives, and a register's
internal power on its clock arcs counts as clock network.

=============================  ===========  ===========  ===========
Workload, TT (mW)              Release 1.2  Start        Release 2.0
=============================  ===========  ===========  ===========
trunk buffers                  0.54         0.41         0.34
leaf gates                     6.33         6.36         2.88
leaf buffers                   4.42         3.71         3.03
register clock pins            8.22         8.21         8.21
clock wire                     1.70         1.61         1.30
registers, data part           5.62         5.57         5.47
logic                          14.39        13.67        13.53
total                          41.21        39.54        34.75
=============================  ===========  ===========  ===========

The start is the folded RTL laid out by release 1.2's scripts. It needs
2.54 mW. The leaf gates are the largest part that switches without doing
work. There are 3,162 of them at about 2.0 uW each (0.70 uW of internal
power and 1.31 uW on their 2.19 fF clock pins), and the leaf buffers that
drive them carry 6.9 pF of gate pins. Merging the gates of an enable into
clusters of 20 registers removes 1,774 of them, about 3.5 mW at that rate,
and less load for the leaf buffers. Against that stand larger gates and
longer gated nets, which switch at their enable's rate, so the estimate is
3 to 4 mW. The layout gave 4.79 mW, of which 3.47 mW in the gates. The
partial runs fall with full load (streams 0 and 3 draw 11.70 mW, 33.7%),
so the 40% bound binds only below 29.2 mW of full load.

The other levers were tried or sized and not taken:

- Power recovery after closure resized no cell, at global route or on the
  routed layout, and its hold repair added 551 and 116 buffers.
- Clock nets at double spacing with a looser slew aim left no setup slack
  at SS.
- RTL enables for registers clocked without new data (the lanes'
  interpolator capture registers, the row port and the rounded transmit
  history) hold up to about 2 mW of clock-pin power at full load. No RTL
  change was needed, so the RTL and the locked bench's probes are those of
  release 1.2.

Speed grade
-----------

The block is built for 1,500 MHz (666.6 ps at SS) and signed off from the
same layout at two grades, ``natore_sic`` at 1,350 MHz and
``natore_sic_1500`` at 1,500 MHz. Every port keeps its cycle behaviour,
so the locked bench and its cases serve both. The outside paths close at
the SoC's clock too, so each port budget keeps its share of the period:

==============  ============  ============  ======
Ports           1,350 MHz     1,500 MHz     Share
==============  ============  ============  ======
rx, cx          480 ps        433.3 ps      65%
tx              370 ps        333.0 ps      49.95%
cfg, sts        300 ps        270.0 ps      40.5%
scan            296.3 ps      266.6 ps      40%
==============  ============  ============  ======

Uncertainty (22 ps setup, 8 ps hold), the 5% derates, hold at SS and FF,
scan shift at 200 MHz, the die (250.992 x 168.480 um), macro places, pins
and pin order stay as they are. A beam switch still takes at most 36
cycles, 24.0 ns at 1,500 MHz. The functional constraints take the grade
from ``GRADE`` (1500 unless set), and the layout is built and repaired at
1,500 MHz.

What each lever had to buy was read from release 2.0's own layouts timed at
666.6 ps (``make speed-gate``). Its routed layout missed setup at SS by
56.4 ps on 1,610 endpoints, 86% of them in the lanes. Placed with ideal
clocks, the lanes missed by up to 64.2 ps, almost all of it in cells, at
15 to 23 cells a path. The cache's SRAM inputs missed through their hold
cells. With the hold cells taken out, every receive data bit still had a
window, the least 4.9 ps of setup at SS and hold at FF together, while the
gates on ``rx_tvalid`` missed because their clock arrives ahead of the
registers'. From that reading:

- Lanes. They keep their stage count and every edge that the bench
  watches. Synthesis at 666.6 ps builds every product with radix-4
  recoding and each stage's sum as one adder tree with one fast adder,
  about 700 to 900 cells more a lane. One lane synthesized and placed alone
  (``make lane-trial``) met 666.6 ps with +13.2 ps at SS on ideal clocks,
  and the whole block placed with +12.6 ps.
- Receive port. The enable from ``rx_tvalid`` to the 128 data registers
  missed by 38.6 ps through clock gates and by 48.3 ps through
  multiplexers, with 433.3 ps of the period outside the block. The
  register now loads in every edge, which the ports cannot see, and
  ``rx_tvalid`` reaches only ``rx_valid``.
- Threshold voltage. Repair had chosen Vt freely, since it costs no area,
  and left 35.8% SLVT. No resize may now take a cell of over five times the
  leakage. Each step from RVT to LVT to SLVT costs about ten times the
  leakage, so no cell leaves the Vt that synthesis chose for a faster one.
  The first routed layout at 666.6 ps has 14.3% SLVT, against 28% allowed
  (run R3 of the speed grade's record).
- Die-wide nets. With the lanes synthesized for 666.6 ps no path from the
  switch or the cache to the lanes or the SRAMs misses, so no register is
  duplicated. The SRAM inputs that missed in release 2.0 did so through
  hold cells that its own repair added. For the same reason no register of
  the error path is retimed.
- SLVT. Release 2.0's bound on the SLVT count gives way to the 28% share,
  since the faster arithmetic adds cells of every Vt.

The clock tree's targets follow from the period by the rules of Clocks
and gating: a port path may lose 5% of the period (33.3 ps) to the 10% of
insertion delay outside its common path with the reference register, so
insertion stays within 333 ps. A register pair may lose a tenth of the
period (66.7 ps) to skew and the derates below its branch point, so skew
stays within 66.7 - 0.1 x (333 - 130) = 46 ps at SS and
66.7 - 0.1 x (333 - 80) = 41 ps at FF. Both are tighter than release 2.0's
370 ps, 50 ps and 45 ps. Port registers stay within 30 ps of the mean.

The receive window stays the tightest part of the grade. A delay cell
costs about 2.3 times at SS what it gives at FF, so hold at FF is bought
back with cells only on bits whose setup at SS has about twice the miss in
hand. The clock of the receive registers is the other lever: each
picosecond that they are clocked later than the mean at SS gains setup and
costs about half as much hold at FF.

Power is held at 1,350 MHz, where full-load standard-cell power stays at
most 37.0 mW at TT and idle and every pair of streams within 15% and 40%.
The locked cases are written in edges, so at 666.6 ps the workload runs at
68.3 Msps and the partial runs at 34.1 Msps, not full load as the
requirements define it. The 1,500 MHz figures are therefore reported with
their rates and carry no bound of their own, beside the same ratios.

Floorplan
---------

Each lane is a column of the full core height, west to east in lane order,
with its even macro at the top (R0) and its odd macro at the bottom (MX),
both at the column's east side so that the pins on their west edge face the
lane's own cells. The lookup macro sits on the north edge in a middle
column, beside the cfg pins. The tx queue is at the west edge, next to the
tx pins and lane 0; the accumulator, rx buffer and subtraction at the east
edge, next to the rx and cx pins and lane 5. Signals use M1 to M7, and M8
and M9 carry only power.

The outline is fixed: a core of 246.672 x 164.160 um in a die of
250.992 x 168.480 um (42,287 um2), with 2.16 um (eight rows) between the
die edge and the core on every side. It was sized at the floorplan of
layout R5, whose RTL is the frozen one:

- cells after the scan swap 16,131.5 um2, taps 184.7 um2 and macros
  8,778.0 um2, together 25,094.2 um2, need 40,474 um2 of core at 62%,
- at 3:2 that is a height of 164.3 um, rounded down to 76 steps of 2.16 um
  (eight rows, 45 M4 tracks), and a width of 246.6 um, rounded to 571 steps
  of 0.432 um (eight sites, nine M5 tracks),
- the core is then 40,493.7 um2 and the utilization 61.97%.

Later netlists keep this outline. The floorplan check holds the
utilization of the placed design, before the clock tree and repair, to 61
to 63%.

Spare cells
~~~~~~~~~~~

The block carries spare gates so that a logic fix after tape-out can be
made by wiring them up in metal, with the base layers unchanged. They
stand in groups spread over the core:

- three groups in every column (the west strip, the six lanes, the centre
  column and the east strip), centred at a sixth, a half and five sixths
  of the core height (y = 29.6, 84.2 and 138.9 um), in the widest stretch
  of the column that the macro halos leave free at that height. Where that
  stretch is too narrow, as beside the lookup macro in the centre column,
  the group moves towards the middle of the core until it fits,
- one group for each of the tx, rx and cx interfaces, at the median
  position of that interface's port registers, so that a fix on a port
  path finds gates within reach of its budget. These stand near the
  middle of the west and east edges, beside the strips' middle groups.

The groups are lettered from the south (``lane0a``, ``lane0b``,
``lane0c``) or named after their interface (``tx``, ``rx``, ``cx``), and
each cell is named ``spare_GROUP_N``. Every group holds the same mix, in
RVT, the threshold voltage that leaks least while a spare waits:

=============  =====  ============================================
Cell           Count  Use in an ECO
=============  =====  ============================================
INVx2          6      inversion, the select of a mux
BUFx4          4      a repeater on a stretched wire
NAND2x1        6      gating, and any function with the inverters
NOR2x1         6      gating
AOI21x1        2      gating with a term
OAI21x1        2      gating with a term
AOI22x1        2      a select of two terms, inverted
OAI22x1        2      a select of two terms, inverted
AO22x1         2      a mux with an inverter on the select
XOR2x2         2      a parity or polarity fix
TIEHIx1        1      tie-high cell of the group
TIELOx1        1      tie-low cell of the group
=============  =====  ============================================

The kit has no MUX2 cell, so an AO22 with one of the group's inverters on
the select serves as one. Every cell is one that the flow's dont_use list
allows, which bars the kit's xp sizes. INVx2 and BUFx4 give an ECO some
drive, and XOR2x2 is the smaller of the two XOR2 cells. The inputs of the
NOR and OAI gates are tied to the group's tie-high cell and all other
inputs to its tie-low cell. That turns off the series transistors
of each gate together, which leaks least. Outputs stay open until an ECO
uses them. The two tie cells also serve the ECO, which can tie an unused
input of a gate that it takes to either level without a new cell.

Count and area follow from the groups:

- 34 gates and 2 tie cells a group, 13.068 um of row, 3.528 um2,
- 30 groups, 1,080 cells (1,020 gates and 60 tie cells), 105.9 um2,
- 1.0% of the 105,752 placed cells of layout R6, and 0.26% of the core,
  which raises the utilization after scan stitching from 61.53% to 61.79%
  (layout S1), within the 61 to 63% of the floorplan check.

A point of a lane column lies at most half the column's 36.7 um across and
a sixth of the core height along it from the nearest of its groups, about
18 + 27 = 45 um in Manhattan distance. The limit is 50 um from every point
of the core outside the macros to the centre of the nearest group. Layout
S1 measured 41.5 um.

The scan stitching stage sets the groups in after global placement, and the
detailed placement legalises them with the rest (layout S1 moved no spare
more than 6.7 um). Every spare and the two tie nets of its group carry
dont_touch, so that repair, the clock tree stage and the ECO round never
resize, buffer or remove them.

There are no spare flops. The floorplan check requires every flop of the
layout on a scan chain except the SRAM hold flop (Reset), which it finds by
name, so a spare flop would either fail it or join a chain like a
functional one. A dont_touch flop also stops the tree builder, and a flop
left off the tree would fail the clock checks. A fix that needs a new register therefore
needs new base layers.

Two checks cover the spares. The design figures (``make check-figures``)
give their count, their area and the distance above, and fail when the
layout has no spare group or the distance exceeds 50 um. The SLVT share,
the gating figure and the cell counts of that check leave the spares out.
The spare check (``make check-spares``) holds the spares of the scan
stitching stage to the settings (every group with its whole mix, placed,
each input on its tie net) and compares each spare's master and nets with
those of the final layout. Only their places may differ. Both run in
``make own-checks``.

Release 1.2's functional ECO wired 21 spares of groups ``eastb`` and
``cx``. From release 2.0 the fix is in the RTL and every spare is unused
again, so the spare check holds every spare to its tie nets. A later metal
ECO names the spares it uses in a list that the check reads.

Verification
------------

- The reference model ``model/sic_model.py`` implements this document at
  edge level and writes stimulus and expected outputs to tests/cases/.
- The testbench replays them and checks every cx and sts beat.
- Built for the simulator alone (``make sim``, define ``OPERAND_HOLD``), the
  testbench also checks that every lane's multiplier operand registers (the
  complex multiply, the LMS gradient and the interpolator's scale stage)
  change only at edges at which the lane has work. It rebuilds that work from
  the ports by the rules above: the passes, their stream set and set valid,
  the LMS update conditions and the reloads of every switch with a good
  lookup word. For slot c in lane i of the pass of rx edge t the operand
  registers load at edge t + 4 + c + i, two edges after the earliest fetch
  that Beam switch allows, and the interpolator's between the first reload
  read and the last row write. These checks reach inside the design, so the
  sign-off bench and the netlist runs are built without them.
- The power check also counts the toggles of the operand registers' output
  nets in the idle window of the routed netlist, and takes the partial load
  on every pair of streams.
- The switch sweeps send a second BEAM command at every edge from 1 to 40
  after the command of a full switch (``sweep_full``), a third at every edge
  from 1 to 40 after a command queued 11 edges behind a full switch
  (``sweep_queued``), and one COEF_WRITE or COEF_READ of the outgoing, the
  incoming or an unrelated beam at every edge from just before a switch's
  command to just after its swap, with LUT_WRITE and LUT_READ of the
  commanded ID around the command (``sweep_access``). Each command spacing
  runs with an rx beat at every swap edge that serves one of its commands
  and again one edge earlier. Every cx beat, reply and event is compared
  with the model, and each repetition ends on a fresh set, so that a wrong
  set does not carry into the next one. The sweeps and the review runs run
  in ``make sim``. The sign-off bench holds at most twelve runs, so its run
  ``switch`` chains ``spacing``, ``late_lookup`` and the three sweeps, each
  from its own set-up, with the probe groups of its parts numbered afresh.
  It has 440 probes in 211 groups and 1,851 switch events. On the RTL of
  releases 1.0 and 1.1 the run fails with 368 mismatches.
- Two Murphi models (``make model``) check the bank-macro protocol and the
  switch sequencer.

Reset tests
~~~~~~~~~~~

The block has one clock and one reset, so no reset meets another or a
transfer between clocks. Every reset that the cases apply is of the minimum
length of eight edges. The runs below pass on the RTL in the sign-off bench
and ``make sim``; the checks run on the routed netlist in ``make
own-checks``.

=====================================  =========================================================
Case                                   Run or check
=====================================  =========================================================
reset alone                            every bench run opens with a reset (edges 1 to 8) and
                                       nothing else; the reset check (four states from all X,
                                       eight edges) on the RTL and the synthesized netlist
reset in mid-traffic                   ``reset``: a reset at each edge of a pass with rx and tx
                                       beats flowing, and at each edge from two before the
                                       BEAM packet of a write-back switch to three after its
                                       swap; ``gating_reset`` likewise, and at each edge of a
                                       COEF_WRITE; ``packet_reset``: at each beat of a cut
                                       LUT_WRITE and COEF_WRITE
access in the first edge after it      every bench run writes its first cfg beat at r + 3;
                                       ``reset`` sends ENABLE at r + 3 after every reset;
                                       ``packet_reset`` sends LUT_READ at r + 2, which must be
                                       ignored, and a status read at r + 3; the scan check sends
                                       four rx beats from r + 3
minimum length                         every reset above is eight edges long
from a random start state              the scan check shifts random data into every flop of the
                                       routed netlist, then resets; the power check's netlist
                                       runs start every flop from a random value and must match
                                       the model after the opening reset
=====================================  =========================================================
