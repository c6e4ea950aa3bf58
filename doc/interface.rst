Natore-SIC interface
====================

The block has one clock, one asynchronous reset and four AXI4-Stream
interfaces without TREADY. A beat is taken in every edge at which TVALID is
high, from edge r + 3 after the reset release (see Reset in the
specification). The behaviour behind the ports is defined in the
specification (Natore-SIC specification); this document gives what is seen at the pins.

Ports
-----

===================  =====  =====  ======  ====================================
Port                 Dir    Width  Edge    Budget in mode func
===================  =====  =====  ======  ====================================
``clk``              in     1      north   740.7 ps; 5 ns in shift
``rst_n``            in     1      north   asynchronous, active low
``tx_tvalid``        in     1      west    370 ps input delay
``tx_tdata``         in     96     west    370 ps input delay
``rx_tvalid``        in     1      east    480 ps input delay
``rx_tdata``         in     128    east    480 ps input delay
``cx_tvalid``        out    1      east    480 ps output delay
``cx_tdata``         out    128    east    480 ps output delay
``cfg_tvalid``       in     1      north   300 ps input delay
``cfg_tlast``        in     1      north   300 ps input delay
``cfg_tdata``        in     32     north   300 ps input delay
``sts_tvalid``       out    1      north   300 ps output delay
``sts_tlast``        out    1      north   300 ps output delay
``sts_tdata``        out    32     north   300 ps output delay
``scan_en``          in     1      south   40% of the period
``scan_in``          in     16     south   40% of the period
``scan_out``         out    16     south   40% of the period
===================  =====  =====  ======  ====================================

- tx: layer l in bits 24l + 23 to 24l, I in the low 12 bits, Q in the high
  12 bits, two's complement.
- rx and cx: stream r in bits 32r + 31 to 32r, I in the low 16 bits.
- ``cx_tdata``, ``sts_tdata`` and ``sts_tlast`` are zero in every cycle in
  which their TVALID is low.
- ``scan_en`` must be low in functional operation. ``scan_out`` is low in
  the RTL; the chains exist in the netlist only.

Samples
-------

Each rx beat gives one cx beat 36 edges later. An rx beat must come at
least 16 edges after the last one that started a pass; a closer one is
passed through uncancelled and counted. The tx stream should run at the rx
rate. The transmit queue (specification, Transmit queue and history) absorbs
the jitter between the two streams.

Configuration packets
---------------------

A packet is one to three beats on ``cfg``, the last one with ``cfg_tlast``
high. The first beat is a header:

=======  ========  ==========================================================
Bits     Field     Meaning
=======  ========  ==========================================================
31:28    opcode    see the table below
27:24    check     opcode ^ arg[3:0] ^ arg[7:4] ^ arg[11:8] ^ arg[15:12] ^
                   arg[19:16] ^ arg[23:20] ^ 4'b0101
23:0     arg       by opcode
=======  ========  ==========================================================

A packet acts at its last beat only when the check matches and its beat
count equals that of its opcode. Any other packet is dropped and counted
(``bad_packet``). The first beat after a reset release, and the beat after
every ``cfg_tlast``, is a header.

======  ============  =====  ================================  ==============
Code    Name          Beats  Argument and data beats           Reply beats
======  ============  =====  ================================  ==============
0x0     NOP           1      none                              none
0x1     BEAM          1      arg[7:0] beam ID                  none
0x2     STEP          1      arg[3:0] LMS step k               none
0x3     ENABLE        1      arg[3:0] stream enables,          none
                             arg[4] LMS, arg[5] write-back
0x4     LUT_WRITE     2      arg[7:0] address; beat 2 word     none
0x5     LUT_READ      1      arg[7:0] address                  2
0x6     COEF_WRITE    3      arg[7:0] cached beam b,           none
                             arg[10:8] macro m (0 to 5),
                             arg[14:12] word j;
                             beat 2 tap 12j + m,
                             beat 3 tap 12j + m + 6
0x7     COEF_READ     1      as COEF_WRITE                     3
0x8     WORK_READ     1      arg[6:0] tap t (0 to 95)          2
0x9     STATUS_READ   1      arg[0] clear after reading        5
======  ============  =====  ================================  ==============

Other opcodes, a beam b over 63, a macro over 5 or a tap over 95 count as
``bad_packet``. Argument bits that an opcode does not use are ignored apart
from the check, and its reply header echoes them. Taps are 32 bits, {Q, I}.
STEP, ENABLE and BEAM take effect for rx beats from two edges after the
packet's last beat. LUT_WRITE of a word with wb_en = 1 is rejected unless
its weight equals its write-back parity (a = 0 for P = 0, a = 0x8000 for
P = 1), and counts ``lut_reject``.

Replies and events
------------------

Replies go out on ``sts`` in request order, each beat in consecutive edges,
``sts_tlast`` on the last. The header beat is {opcode, 4'hA, arg}, and the
data beats follow:

===========  ================================================================
Request      Data beats
===========  ================================================================
LUT_READ     the lookup word
COEF_READ    tap 12j + m, tap 12j + m + 6 of the cached beam
WORK_READ    the tap of the active set, or zero while the set is not valid
STATUS_READ  status words 0 to 3 (below)
===========  ================================================================

Events are single beats with ``sts_tlast`` high, sent at the end of a reply
or when ``sts`` is idle, ahead of a waiting reply:

=============  ==============================================================
Event          Beat
=============  ==============================================================
switch done    [31:28] 0xE, [15:12] swap count mod 16, [8] set valid,
               [7:0] beam ID of the new set
error          [31:28] 0xF, [15:0] sticky error bits when sent
=============  ==============================================================

Each event has a reserved register and needs no queue entry. The swap
count is a 4-bit count of swaps since reset that wraps and is never
cleared, so the first switch-done event after reset shows 1. Every swap
gets an event of its own. A swap changes the event word from the fourth
edge after it, so an event taken up to three edges after the next swap
still carries its own swap alone. The next swap comes at least 10 edges
after a full switch's swap and 16 edges after a reload-only switch's, and
the events are taken by T + 8 and T_B + 18 even with a reply ahead (below).
When both events are due, switch done goes first. Bits not listed in
an event word are zero. Sticky bits that rise while an error event waits go
out in that event. The swap count is apart
from the saturating swap counter of status word 3. An error event is raised when a sticky
bit goes from 0 to 1.

A switch-done event is due once its swap has been made, the switch's last
reload read has passed and the cache access that waited behind the switch
has run. An error event and a reply header go ahead of a switch-done event
that is not yet due. While ``sts`` is idle the events are taken at these
edges:

=====================================================  ======================
Cause, at edge e                                       Event taken at
=====================================================  ======================
swap of a full switch (e = T)                          e + 4 (switch done)
swap of a reload-only switch (e = T_B)                 e + 14 (switch done)
last beat of a bad packet, a rejected LUT_WRITE or a   e + 4
dropped read request
rx beat that is an overrun or finds the buffer full,   e + 5
tx beat that overflows the queue
rx beat whose pass finds the tx queue empty, last      e + 6
beat of a dropped cache access, BEAM command that
replaces a target
swap to a set that is not valid                        e + 4, or e + 5 after a
                                                       full switch
=====================================================  ======================

An event comes later while a reply is being sent, by at most four edges
(the beats of a STATUS_READ after its header), and an error event by one
more edge when a switch-done event is due in the same edge. So a
switch-done event is taken by T + 8 and T_B + 18 at the latest, and an
error event by e + 11.

The header of a reply is taken at these edges after the request's beat
(edge p) while ``sts`` is idle: STATUS_READ p + 3, LUT_READ p + 6,
COEF_READ p + 7 and WORK_READ p + 8. Replies and events ahead of it delay
it by their beats, and a dropped COEF_READ ahead of a STATUS_READ can delay
it by one edge (see the reply queue below). Two reads also wait in the
core:

- A COEF_READ runs after the last reload read of every switch started by
  an earlier BEAM command (specification, Configuration access to the
  cache). Its header is then taken by T + 2 of a full switch and by
  T_B + 16 of a reload-only switch.
- A WORK_READ waits while the reload of the active set still writes rows,
  from the swap until all eight rows have landed. A swap that comes while
  the read waits starts the wait again for the new set, so the header is
  taken by 11 edges after the last swap before it when that is a full
  switch's swap, and by 25 edges after it when that is a reload-only
  switch's. Under a BEAM command every 16 edges the read waits until the
  commands stop. A write-back row request in the edge of the read delays
  it by one edge.

The reply queue holds two replies, the one being sent and one waiting. An
entry is in use from its request until its last beat is driven, so a read
request taken at the edge before the one at which that beat is taken finds
the entry free. A read request (LUT_READ, COEF_READ, WORK_READ,
STATUS_READ) that finds both entries in use is dropped with no reply and
counted (``read_drop``). A dropped STATUS_READ captures and clears nothing.
A host that sends each read request only after the header beat of the
previous reply never loses one. A COEF_READ that finds both reply entries
in use is counted as ``read_drop`` only, whatever the waiting register
holds. A COEF_READ that the waiting register drops keeps its reply entry in
use for the two edges after its request, and a STATUS_READ taken in the
next edge has its header at p + 4. A COEF_READ that waits behind a
switch keeps its place in the order, so the replies behind it wait too.

Status words
------------

=======  ====================================================================
Word     Contents
=======  ====================================================================
0        [15:0] sticky error bits, [23:16] active beam ID, [24] set valid,
         [25] switch in progress, [26] tx queue in Run
1        [15:0] ``rx_overrun``, [31:16] ``tx_underflow``
2        [15:0] ``tx_overflow``, [31:16] ``bad_packet``
3        [7:0] ``read_drop``, [15:8] ``access_drop``, [23:16]
         ``beam_replaced``, [31:24] swaps
=======  ====================================================================

Sticky bits: 0 ``bad_packet``, 1 ``rx_overrun``, 2 ``tx_underflow``, 3
``tx_overflow``, 4 ``read_drop``, 5 ``access_drop``, 6 ``beam_replaced``, 7
``lut_reject``, 8 ``invalid_lookup``, 9 ``rx_lost``. Counters saturate at
their all-ones value. The status words are captured in the edge after the
request's last beat. A capture at T + 1 or later of a swap at edge T shows
the new beam ID and bit 25 low, and one at T + 3 or later also counts the
swap in word 3, while the swap's switch-done event comes up to 18 edges
after the swap. Bit 25 is high from a BEAM command to the swap of the last
switch in progress, so it does not show when a reload-only switch frees the
bank macros (T_B + 12). Whether an error is in a capture made within four
edges before its event's edge with ``sts`` idle is not defined. An earlier
capture does not hold it and a later one does. With arg[0] = 1 the sticky
bits and counters clear right after the capture. An error that the capture
does not hold stays counted after a clear.

Where requests meet
-------------------

===========================  ================================================
Resource and requests        Outcome
===========================  ================================================
cache word: COEF_WRITE then  the read returns the written value
COEF_READ
cache word: COEF_WRITE then  the write-back overwrites the word
write-back of that beam
cache word: write-back then  the reload reads the written-back value
reload of the same beam
bank macros: switch and      the access waits in a one-deep register and
cache access                 runs when the switch releases the macros; a
                             second access meanwhile is dropped
cache word: COEF_WRITE,      the reload of that switch does not see the
then a BEAM that replaces    write
the target of a running
switch
lookup word: LUT_WRITE then  the command reads the new word
BEAM
lookup word: BEAM then       the switch uses the word read at its command
LUT_WRITE before its swap
pending bank: two BEAM       replaced or queued as the specification's
commands                     Beam switch section states
status queue: read requests  two replies at most; one more is dropped
events and replies           events go out between replies, ahead of a
                             waiting reply
WORK_READ at a swap          returns the tap of the old or the new set,
                             never of a row that the reload has not yet
                             written; which of the two is free
WORK_READ during an update   returns the value that the tap held at one
                             edge from its request to its header beat
===========================  ================================================
