Integration notes
=================

These notes are for the SoC floorplan. The block is one flat level,
``natore_sic``, with one clock and one asynchronous reset. Its own timing is
therefore flat already, and the SoC times it through the Liberty views
below. Every figure here is of the layout of release 2.0, from
the whole sign-off run and the own checks of that release
(runs/release_2_0.rst), unless its row names another run.

Release 2.0
-----------

Release 2.0 is an all-layer respin of release 1.2 for lower power
(specification, Power). The function is release 1.2's, with the fix of
ECO 1 in the RTL, and the clock tree is built anew with fewer, merged
clock gates. The outline, macro places and orientations, pins, pin order
and supply straps are those of release 1.2. For the SoC this means:

==============================  ==============================================
Item                            Release 2.0 against release 1.2
==============================  ==============================================
Masks that change               all layers
GDS                             take again
LEF                             unchanged, byte for byte against the LEF
                                of release 1.2's rebuild
Netlist                         take again (synthesized and laid out anew)
SPEF                            take again
Liberty at SS and FF            take again
SDC of both modes               take again
Power                           take the figures below: 34.75 mW of standard
                                cells at full load against 41.21 mW
==============================  ==============================================

The SoC floorplan takes the block unchanged. Every view but the LEF is
new, and the timing views give a mean clock arrival 2.9 ps earlier at SS
than release 1.2's (see Port budgets).

Views
-----

``make handoff`` writes the views into ``build/handoff/``:

=================  ============================================================
View               Contents
=================  ============================================================
GDS                the routed block merged with the kit's cells and the SRAMs
LEF                abstract with pins on M4 (east and west) and M5 (north and
                   south) and supply pins on M9, M1 to M7 obstructed but for
                   the pins' openings, and the M8 straps as drawn
Liberty            timing models of mode func (``natore_sic_ss.lib``,
                   ``natore_sic_ff.lib``) and of mode shift
                   (``natore_sic_shift_ss.lib``, ``natore_sic_shift_ff.lib``),
                   each written in its own session
Netlist            the final netlist, scan included
SPEF               the extracted parasitics
SDC                ``natore_sic_func.sdc`` and ``natore_sic_shift.sdc``, each
                   written in its own session
=================  ============================================================

``make check-handoff`` reads the LEF, the Liberty models and the netlist
under a small wrapper top. It checks that the pins agree in name, direction,
side and layer, that the abstract's obstructions leave only the pins'
openings (see Obstructions), and that each functional model's setup and
hold at the rx, cx, tx and cfg/sts ports and its clock latency, and each
shift model's setup and hold at ``scan_en``, match the flat block in the
same mode at the same corner within 5 ps. When the SoC times the block
through the models:

- Load one corner's model per timing session. With both loaded, the fast
  corner was seen to take the slow model's internal clock latency.
- Propagate the clock. With an ideal clock the timer drops the model's
  internal latency, and a clock-to-output reads hundreds of picoseconds
  short.
- Apply the SoC's own 5% derates. The models' delays are nominal, and
  without the derates the output slacks read 22 to 30 ps optimistic.
- ``rst_n`` is not in the models' arcs as the block constrains it (a
  maximum delay without clock latency), so the SoC times it against the
  synchroniser from the netlist or keeps the block's bound.

The SRAM views of the kit are typical only. Every figure that rests on them
(the macros' timing, their power and the IR drop) is an estimate, and the
SDC carries a 10% derate on them.

Outline
-------

The block is a rectangle with its origin at the south-west corner of the
die. Rows and cells stay inside the core, and the ring of eight rows around
it holds only the pins and their wires into the core.

==========================  ====================================================
Item                        Value
==========================  ====================================================
die                         250.992 x 168.480 um (42,287 um2)
core                        246.672 x 164.160 um, from (2.160, 2.160) to
                            (248.832, 166.320)
core offset in the die      2.160 um (eight rows) on every side
signal routing              M1 to M7 (the router uses M2 to M7, M1 holds the
                            cells' pins and rails)
power only                  M8 and M9
macro halo                  1.08 um on every side, no rows inside it
==========================  ====================================================

The 13 SRAMs are inside the block and need nothing from the SoC. Their
places matter only for the SoC's own power and thermal maps. Each lane's
even macro tops its column and its odd macro closes it at the bottom. The
lookup macro stands on the north edge in the centre column:

========================  ==================  ======  ====================
Macro                     Size (um)           Orient  Lower left (um)
========================  ==================  ======  ====================
lane 0 even, odd          16.720 x 42.000     R0, MX  24.408, 124.320 and
                                                      24.408, 2.184
lane 1 even, odd          16.720 x 42.000     R0, MX  61.074, same y
lane 2 even, odd          16.720 x 42.000     R0, MX  97.740, same y
lane 3 even, odd          16.720 x 42.000     R0, MX  143.748, same y
lane 4 even, odd          16.720 x 42.000     R0, MX  180.414, same y
lane 5 even, odd          16.720 x 42.000     R0, MX  216.972, same y
lookup                    8.360 x 42.000      MY      114.460, 124.320
========================  ==================  ======  ====================

The lane macros are 256 x 64 bit and the lookup macro 256 x 32 bit.

Obstructions
~~~~~~~~~~~~

The abstract closes M1 to M7 over the whole block, so the SoC's router
cannot take its own wires over the lanes or the SRAMs. The only openings
are at the signal pins. Each opening is the pin shape grown by 0.120 um on
every side, which is the 0.072 um that the technology LEF's spacing table
asks between a wire and a wide shape on M4 and M5, plus one 0.048 um
track. A wire can therefore reach every pin on its own track from outside
the block. Between the ``cfg_`` and ``sts_`` pins, which stand 0.24 to
0.29 um apart, the openings leave only slivers of obstruction.

M8 and M9 keep the drawn shapes of the supply grid, so that the SoC's
straps can land on the M9 pins. On M8 each pair of straps is obstructed as
one band of 4.8 um. The M9 straps are the supply pins themselves, and no
obstruction may come within 1.0 um of them, the spacing that the
technology LEF asks beside a wide strap, so M9 carries none. The implant
layers are covered whole.

``make check-handoff`` measures each layer of the abstract:

=====================  ===================================  =====================
Layer                  Obstruction                          Open area
=====================  ===================================  =====================
M1 to M3, M6, M7       the whole block                      none
M4                     the whole block but 355 openings     19.119 um2, at pins
M5                     the whole block but 103 openings     5.405 um2, at pins
M8                     the drawn straps                     78% of the block
M9                     none                                 all of the block
=====================  ===================================  =====================

The check fails when more than 0.0001 um2 of any layer from M1 to M7 is
open outside the pins' openings, when an obstruction comes within a pin's
clearance (the spacing alone, without the track), when M8 or M9 is
obstructed over the whole block, or when KLayout cannot read the abstract.
The figures are those of the abstract that this revision writes, on
layout R6 and again on releases 1.1, 1.2 and 2.0. Release 1.0's abstract followed the
drawn shapes instead and left 2,792 to 20,402 um2 open on each of M1 to
M7, and its obstructions reached every pin. That abstract is written again from the layout as one of the
faulty cases of ``make check-handoff-bad``.

Pins
----

Every signal pin is a 0.084 x 0.024 um stub on the die edge, on M4 on the
west and east edges and on M5 on the north and south edges. The counts and
spans are read from the abstract LEF that ``make handoff`` writes. A span
gives the centres of the first and last pin, as y on the west and east
edges and as x on the north and south edges.

==================  =====  ======  =====  ====================  ============
Group               Pins   Side    Layer  Span (um)             Pitch (um)
==================  =====  ======  =====  ====================  ============
``tx_``             97     west    M4     2.988 to 165.468      1.68 to 1.73
``rx_``, ``cx_``    258    east    M4     2.460 to 165.996      0.62 to 0.67
``cfg_``            34     north   M5     124.044 to 132.876    0.24 to 0.29
``rst_n``           1      north   M5     133.164
``clk``             1      north   M5     133.404
``sts_``            34     north   M5     133.692 to 142.524    0.24 to 0.29
``scan_``           33     south   M5     9.612 to 241.356      see below
==================  =====  ======  =====  ====================  ============

That is 97 pins on the west edge, 258 on the east edge (129 of ``rx_`` and
129 of ``cx_``), 70 on the north edge and 33 on the south edge, 458 signal
pins in all, besides ``VDD`` and ``VSS``. The order along each edge is the
following:

- West, from the north end: ``tx_tvalid``, then the four transmit layers
  in order (layer 0 first), each as one group of 24 pins.
- East, from the north end: ``rx_tvalid``, ``cx_tvalid``, then for each
  stream in order (stream 0 first) its 32 receive pins followed by its 32
  cancelled pins.
- North, from west to east: ``cfg_tvalid``, ``cfg_tlast``,
  ``cfg_tdata[31]`` down to ``cfg_tdata[0]``, ``rst_n``, ``clk``,
  ``sts_tdata[0]`` up to ``sts_tdata[31]``, ``sts_tlast``, ``sts_tvalid``.
  This stretch lies over the cells between the lookup macro and lane 3's
  even macro.
- South: ``scan_in[k]`` and ``scan_out[k]`` of chain k stand 0.48 um apart
  at the foot of the k-th sixteenth of the core from the west, the pairs
  15.4 um apart (chain 0 at 9.612 um, chain 15 at 240.876 um).
  ``scan_en`` is at 125.484 um, in the middle.

Sample bit order
~~~~~~~~~~~~~~~~

Within each sample bus the pins are ordered by switching activity. In a
two's-complement sample the sign and high bits switch least and the low
bits most, so the sign and high bits stand at the two ends of each group
and the low bits in the middle. This follows the optimal wire order of "An
interconnecting bus power optimization method combining interconnect wire
spacing with wire ordering", section 3.1, in which the switching factor
rises from both ends of the bus to its middle. The paper alternates the
bits of one field between the two sides. A sample has two fields of the
same profile, so I takes one side and Q the other, which gives the same
rise from the ends to the middle. Neighbouring groups meet at their sign
bits, the quietest wires. The order is meant for the SoC's wires to and
from the block, which should keep it.

Receive stream 0 (``rx_tdata[31:0]``) on the east edge shows the pattern.
Every tx layer, rx and cx stream has the same order within its group:

=========================  ===============================  ===================
Position from north end    Pins                             y (um)
=========================  ===============================  ===================
1                          ``rx_tdata[15]`` (I sign)         164.748
2 to 16                    ``rx_tdata[14]`` down to          164.076 to 155.196
                           ``rx_tdata[0]`` (I LSB)
17 to 31                   ``rx_tdata[16]`` (Q LSB) up to    154.572 to 145.644
                           ``rx_tdata[30]``
32                         ``rx_tdata[31]`` (Q sign)         145.020
=========================  ===============================  ===================

``cx_tvalid`` (165.372 um) stands north of this group and
``cx_tdata[15]`` (144.348 um), the sign of cancelled stream 0, south of it.
On the west edge each 24-pin layer group runs the same way, I sign at its
north end (``tx_tdata[11]`` for layer 0) and Q sign at its south end
(``tx_tdata[23]``).

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers,
not from the ``clk`` pin. On release 2.0 that mean is 298.5 ps at SS and
173.6 ps at FF (design figures of the sign-off run), and the Liberty
models carry it. Every minimum delay is 0. Inputs are timed as driven by a
BUFx4_ASAP7_75t_R and outputs into 5 fF, as the specification's limits
give them.

==============================  ===========  ===========  ===================================
Ports                           Func         Shift        Reason
==============================  ===========  ===========  ===================================
``rx_`` inputs                  480 ps       2,000 ps     the decimator is across the die
                                                          without retiming, so the block's
                                                          side takes only 35% of the period
``cx_`` outputs                 480 ps       2,000 ps     the uplink receiver is across the
                                                          die without retiming
``tx_`` inputs                  370 ps       2,000 ps     the specification's budget for the
                                                          transmit reference, half the period
``cfg_`` inputs                 300 ps       2,000 ps     the specification's budget for the
                                                          configuration stream
``sts_`` outputs                300 ps       2,000 ps     as ``cfg_``
``scan_in``                     296.3 ps     2,000 ps     40% of the period
``scan_en``                     held at 0    2,000 ps     40% of the shift period; func
                                                          holds it low, so it is timed in
                                                          shift only (see Scan)
``scan_out``                    296.3 ps     2,000 ps     40% of the period
``rst_n``                       at most      at most      asynchronous; it reaches only the
                                1,481.4 ps   10,000 ps    synchroniser's first stage, so it
                                                          is bounded to two periods without
                                                          clock latency and has no hold check
==============================  ===========  ===========  ===================================

Func runs ``clk`` at 1,350 MHz (740.7 ps) and shift at 200 MHz (5 ns), where
every port has 40% of the period. The SDC of both modes sets 22 ps of
setup and 8 ps of hold uncertainty, 5% derates on cells and wires and 10%
on the SRAMs.

Clock and reset
---------------

- ``clk`` is 1,350 MHz in mode func and 200 MHz in mode shift.
- ``rst_n`` is asynchronous and active low. Two flops synchronise it.
- ``scan_en`` must be low in functional operation. It opens every clock
  gate, switches every scan flop to its scan input and holds every SRAM
  off.
- ``scan_en`` falls with the timing of mode shift, and the next clock edge
  comes at least one shift period (5 ns) after the last shift edge. The
  functional clock may start from that edge. Mode shift times the fall
  only against 5 ns edges, and mode func holds ``scan_en`` at 0, so no
  mode times a fall that faster edges follow. At such edges the scan
  flops, the clock gates, the SRAM ``ce`` gates and the SRAM hold flop
  could see the fall at different edges.

The reset sequence is given by the specification (specification, Reset).
Edge s is the first edge that samples ``rst_n`` low, and edge r the first
that samples it high again:

==========================  ==================================================
Edge                        Behaviour
==========================  ==================================================
s to s + 7                  ``rst_n`` must stay low for at least these eight
                            consecutive edges
s and s + 1                 beats taken at these edges are ignored
s to s + 2                  outputs as in normal operation, so a reset can
                            cut a reply
s + 2 to r + 1              no SRAM is read or written
s + 3 onwards               every output is low, until the first reply, event
                            or cx beat after the release
up to r + 2                 beats on every input port are ignored
r + 3                       first edge at which a beat is accepted
==========================  ==================================================

A reset cuts a configuration packet, so the host resends a cut packet
whole. The coefficient banks and the SRAMs are not reset, and the SRAMs
keep their contents through every reset.

Scan
----

The netlist has 16 scan chains of SDFH flops. Every flop of the layout is
in a chain except the SRAM hold flop (``u_scan_hold.shifted``), a plain
DFFHQN on the free clock. Chain k runs from ``scan_in[k]`` to
``scan_out[k]`` within the k-th sixteenth of the core from the west.
Shift runs at 200 MHz with ``scan_en`` high (SDC ``natore_sic_shift.sdc``).
The scan shift check of the sign-off run changes the inputs and reads the
outputs at the falling edge.

The SDFH cell has only an inverted output, so every stage inverts. A chain
of odd length gives the shifted stream inverted at ``scan_out``, and a
chain of even length gives it true. On run P1 of the port repairs the scan shift check
measured every chain's length and inversion:

=============================  ===========  ==============
Chains                         Flops        At ``scan_out``
=============================  ===========  ==============
5, 10, 15                      1,213        inverted
0 to 4, 6 to 9, 11 to 14       1,212        true
=============================  ===========  ==============

After a scan shift every register holds shifted data, so the SoC resets the
block (``rst_n`` low for at least eight edges with ``scan_en`` low) before
functional use. The SRAMs keep their contents through the shift and this
reset:

- Their enables are low while ``scan_en`` is high.
- The SRAM hold flop is set in every edge with ``scan_en`` high and keeps
  the enables low until the first edge at which the synchronised reset is
  asserted. That edge clears every register from which an SRAM enable is
  decoded. The flop is kept off the chains, because shifted data could
  otherwise clear it and let the SRAMs act on shifted requests.
- The enables stay low for as long as the synchronised reset is asserted.

The SRAMs therefore never act on a shifted request, whether ``scan_en``
falls before ``rst_n`` or in the same edge, and a capture edge after a
shift never reaches them. The two synchroniser flops are on the chains,
so the shift can leave them asserting the synchronised reset while
``rst_n`` is still high. One or both of the first two edges with
``scan_en`` low are then reset edges, which clear the hold flop and the
enable registers, and the block runs out of reset after them until the
reset on ``rst_n`` reaches it. A packet taken in that gap is carried out
(a COEF_WRITE writes its word), so the host sends no packet from the shift
until r + 3 of the reset that follows it.

The scan shift check fills every word of the 13 SRAMs, ends each of 64
random shifts with ``scan_en`` low and an eight-edge reset, and then reads every word back.

Timing of ``scan_en``
~~~~~~~~~~~~~~~~~~~~~

Mode shift times ``scan_en`` as an input with 0 to 2,000 ps of delay from
the mean clock arrival, 40% of the 5 ns period. Setup and hold are checked
at SS and at FF from the port through its buffer tree to every load:

- the scan enable (SE) of every scan flop,
- the test enable of every clock gate,
- the gate on each SRAM's ``ce`` that holds the macro off while ``scan_en``
  is high,
- the input of the SRAM hold flop.

Mode func holds ``scan_en`` at 0 by case analysis and times none of these
paths. The hand-off views follow the modes:

===========================  ==================================================
View                         ``scan_en``
===========================  ==================================================
``natore_sic_shift.sdc``     input delay 0 to 2,000 ps, timed to every load
``natore_sic_shift_ss.lib``  setup and hold arcs to ``clk``
and ``_ff.lib``
``natore_sic_func.sdc``      case analysis 0, no path
``natore_sic_ss.lib`` and    no arc
``natore_sic_ff.lib``
===========================  ==================================================

The SoC therefore times ``scan_en`` in its own shift mode, with the shift
models. ``make check-scan-enable`` fails unless every SE pin, every test
enable and every SRAM ``ce`` gate of the netlist is reached from
``scan_en`` by a constrained path with non-negative setup and hold slack
at both corners. On the layout of the port repairs (run P1, built by ``make
signoff`` from a clean checkout) it gave these slacks in ps, setup over
hold:

======  ================  ================  ================
Corner  SE                Test enables      SRAM ``ce``
======  ================  ================  ================
SS      +1,039.0/+68.9    +975.4/+164.1     +1,531.7/+838.6
FF      +2,028.0/+28.3    +2,009.0/+66.1    +2,245.4/+406.3
======  ================  ================  ================

On that layout the shift models ask ``scan_en`` for 1,515 to 1,752 ps of
setup and 84 to 220 ps of hold at SS (763 to 828 ps and 76 to 139 ps at
FF) over their slew and load range, and ``make check-handoff`` passed on
those views. Most of the setup is the buffer tree of ``scan_en``.

Supply grid
-----------

The block's supply pins are straps on M9, 12 for ``VDD`` and 12 for
``VSS``. Each is 1.6 um wide and runs north to south from y = 2.151 to
166.329 um. They stand in pairs, ``VSS`` to the west and ``VDD`` to the
east with 1.6 um between them, and the pairs repeat every 21.6 um:

==========  ======  ==========  =====  ===========  ==============================
Net         Layer   Direction   Count  Width (um)   Centres (um)
==========  ======  ==========  =====  ===========  ==============================
``VSS``     M9      vertical    12     1.6          x = 4.16 + 21.6 k, to 241.76
``VDD``     M9      vertical    12     1.6          x = 7.36 + 21.6 k, to 244.96
``VSS``     M8      horizontal  8      1.6          y = 4.16 + 21.6 k, to 155.36
``VDD``     M8      horizontal  8      1.6          y = 7.36 + 21.6 k, to 158.56
==========  ======  ==========  =====  ===========  ==============================

Only the M9 straps are pins. The M8 straps lie under them and are joined to
them at every crossing. Below M8 the grid has straps on M7 (10.8 um pitch),
M6 and M5 (5.4 um pitch) and the M1 and M2 rails of the rows. The SRAMs'
M4 supply bars take vias from the M5 straps.

The SoC must feed every one of the 24 M9 pin shapes along its length, from
its own M9 straps at the same x positions or from above. The block's
static IR drop was computed with each rail fed over its 12 M9 pin shapes as
ideal supplies, SRAMs at 3 mW each (an estimate). Its drop adds to the
SoC's own, so the SoC keeps the rest of the 3% per rail:

======  ========================  ====================
Rail    Block (sign-off run)      Left to the SoC
======  ========================  ====================
VDD     0.76% (5.33 mV)           2.24%
VSS     0.66% (4.65 mV)           2.34%
======  ========================  ====================

The worst VDD point is in lane 3 at (142.4, 43.5) um, the worst VSS point
at a buffer of the transmit reference unit near (23.1, 37.8) um. A pin
shape that the SoC leaves unfed raises the block's drop above these
figures.

Power
-----

Standard-cell power is reported at TT from testbench runs on the routed
netlist of release 2.0 with its extracted parasitics, over the window of each
run in which the stimulus is steady. Full load is the workload run. The
share is that of the standard cells, as the specification's targets count
it. The last column adds the 13 SRAMs at 3 mW each (39 mW), the
specification's assumption for them, so it is an estimate:

=============  ============  =====================  ==========  =====  ====================
Run            Streams       Window (ns)            Cells (mW)  Share  With SRAMs (mW)
=============  ============  =====================  ==========  =====  ====================
idle           none          271.5 to 3,234.3       1.28        3.7%   40.28 (estimate)
partial        0 and 1       272.9 to 19,802.2      10.70       30.8%  49.70 (estimate)
partial_02     0 and 2       272.9 to 19,802.2      11.52       33.2%  50.52 (estimate)
partial_03     0 and 3       272.9 to 19,802.2      11.70       33.7%  50.70 (estimate)
partial_12     1 and 2       272.9 to 19,802.2      10.90       31.4%  49.90 (estimate)
partial_odd    1 and 3       272.9 to 19,802.2      11.68       33.6%  50.68 (estimate)
partial_high   2 and 3       272.9 to 19,802.2      11.10       31.9%  50.10 (estimate)
workload       0 to 3        473.7 to 107,498.9     34.75       100%   73.75 (estimate)
=============  ============  =====================  ==========  =====  ====================

Every row is from the power check of ``make signoff`` on release 2.0.
Every pair is within the specification's 40% of full load, the highest at
33.7% (streams 0 and 3). Each lane clocks its
datapath only in the slots of enabled streams and while its pipeline
drains (specification, Clocks and gating), so the partial-load power depends little on which two
streams the SoC enables. The SRAM clocks are gated with their units, so an
idle block draws little clock power.

The sign-off run reports the whole block on the workload run at TT:

==========================  ==========  ==========================================
Figure                      Value       Note
==========================  ==========  ==========================================
total                       75.47 mW    estimate, includes the SRAMs below
SRAMs                       40.71 mW    estimate: 13 x 3 mW = 39 mW taken from the
                                        specification's assumption, plus 1.71 mW
                                        from the typical-only views
clock network               8.94 mW
leakage                     1.93 mW     estimate: 1.68 mW of it is the SRAM
                                        views' leakage, 0.26 mW the cells'
==========================  ==========  ==========================================

The leakage split is read from the workload report of the sign-off run's
power check. The activity comes from a simulation without cell delays, so
glitch power is left out. The SRAM figures rest on the 3 mW assumption
and the kit's typical-only views, so the SoC should replace them with the figures of the
memories it uses.

Threshold-voltage mix
---------------------

SLVT cells are 19.5% of the 104,417 functional cells of release 2.0,
without the 1,080 spare cells (design figures of ``make signoff``),
against the specification's limit of 28% for the radio unit's leakage
budget. Release 1.2 had 25.4%.

Spare cells
-----------

The block carries 30 groups of spare gates (1,080 cells, 105.9 um2) for a
logic fix after tape-out in metal only. Their places, mix and ties are in
the specification (Floorplan, Spare cells). The SoC needs to do nothing for
them. A metal-only ECO of the block changes its GDS, netlist, SPEF and
timing views, but not its LEF pins or obstructions, so the SoC floorplan
stays valid, as release 1.2 showed with ECO 1. In release 2.0 no spare is
in use, and every point of the core is within 41.4 um of a group. The
block has no spare flops.
