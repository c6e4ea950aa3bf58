Power recovery for release 2.0
==============================

Release 2.0 must bring full-load standard-cell power from release 1.2's
41.21 mW to at most 37.0 mW at TT with the function, clock, outline and
pins of release 1.2 (specification, Power). This record holds the
breakdown that chose the measure, the attempts that missed, and the
layout that met the target.

Every figure is from the power check's runs at TT on a routed netlist with
its extracted parasitics, and every breakdown from ``make
power-breakdown`` (scripts/power_breakdown.tcl) on the same activity and
windows. The groups of each breakdown add up to report_power's total
within 5e-4 of it. Activity comes from zero-delay simulation, so glitch
power is not in any figure.

Where the power goes
--------------------

Three layouts were broken down. Release 1.2 is its signed-off ECO layout
(16_spare_eco). The start is the folded RTL laid out by release 1.2's
scripts unchanged (15_eco of the development build at commit ad81624).
Release 2.0 is the layout of the clean-checkout build of commit 8daf62d,
whose final DEF equals that of the trial layout C below (SHA-256
``0ada247f...``).

==========================  ===========  ===========  ===========
Workload (mW)               Release 1.2  Start        Release 2.0
==========================  ===========  ===========  ===========
clock: trunk buffers        0.537        0.413        0.340
clock: leaf gates           6.332        6.355        2.883
clock: leaf buffers         4.422        3.712        3.031
clock: register clock pins  8.222        8.213        8.209
clock: clock wire           1.697        1.613        1.298
clock network               21.211       20.306       15.762
registers, data part        5.622        5.570        5.465
logic, lanes: multiply      8.192        7.740        7.660
logic, lanes: LMS           2.436        2.333        2.304
logic, lanes: tap banks     2.783        2.671        2.668
logic, other units          0.974        0.925        0.895
of which leakage            0.323        0.266        0.259
total                       41.217       39.545       34.754
==========================  ===========  ===========  ===========

The clock network here includes the registers' internal power on their
clock arcs (register clock pins), which the timer books as sequential, so
it is larger than report_power's Clock row (13.48 mW at the start, 8.94 mW
in release 2.0).

The clock tree of each layout, by level from the clock pin (a gate is a
level), with the routed length of its nets:

=======================  ===========  ===========  ===========
Clock tree               Release 1.2  Start        Release 2.0
=======================  ===========  ===========  ===========
buffers, levels 1 to 5   148          172          408
buffers, levels 6 to 10  1,107        848          706
gates                    3,162        3,162        1,388
clock nets               4,418        4,183        2,503
clock wire               48,064 um    46,961 um    49,303 um
=======================  ===========  ===========  ===========

With fewer gates to drive, the tree of release 2.0 reaches them at level 5
and 6 rather than 7, and its leaf nets run longer between fewer gates.
The buffers count every buffer and inverter on a clock net, the SRAMs'
repeater chains and the port registers' clock buffers included.

The runs at lower load, by the same method:

==========================  ========  ========  ========  ========  ========  ========
Run (mW)                    idle 1.2  idle 2.0  0+1 1.2   0+1 2.0   0+3 1.2   0+3 2.0
==========================  ========  ========  ========  ========  ========  ========
clock: trunk buffers        0.537     0.340     0.537     0.340     0.537     0.340
clock: leaf gates           0.364     0.248     2.372     1.156     2.807     1.340
clock: leaf buffers         0.005     0.007     1.517     0.995     1.848     1.213
clock: register clock pins  0.154     0.154     2.475     2.471     2.709     2.705
clock: clock wire           0.246     0.194     0.702     0.534     0.788     0.594
registers, data part        0.053     0.047     1.576     1.531     1.627     1.582
logic                       0.402     0.292     3.950     3.676     4.205     3.923
total                       1.760     1.282     13.128    10.703    14.522    11.697
==========================  ========  ========  ========  ========  ========  ========

The twenty nets with the most switching power are all clock nets, each
under 0.04 mW: the lane clocks' roots (``clknet_0_g_lane_1__u_lane__02708_``
at 1.82 toggles a cycle, 23.7 fF of wire and 32.9 fF of pins in release
1.2), the free clock's leaf nets (2.00 toggles a cycle) and the transmit
history's. The data nets with the most are the lanes' multiplier nets at
about 0.005 mW each. No single net is worth a measure.

The finding
-----------

Synthesis gives each enable one leaf gate for every five or six registers:
3,162 ICG cells, of which 3,144 are its own, for 19,386 flops. A gate's
clock pin is 2.19 fF at TT against 0.47 fF for a scan flop's, and it
switches with its unit gate whatever its own enable. At full load the leaf
gates drew 6.33 mW, 0.70 uW of internal power and 1.31 uW on their pins
each, and they were 6.9 pF of the load on the leaf buffers.

The other groups that look large are not waste. The register clock pins
(8.2 mW) switch when their gates are open, and the breakdown's count of
clock edges against data toggles puts what a perfect enable could save at
2.3 to 5.8 mW over 799 register groups. The largest named groups are the
lanes' rounded transmit history (up to 0.62 mW), row port (0.44 mW) and
interpolator capture registers (0.99 mW), each needing an RTL change, a
lockstep run against release 1.2 and more gates. Buses that toggle without
a reader cost 0.016 mW in the reload and history buses, 0.53 mW over all
groups. Leakage is 0.3 mW in every layout.

Estimate
--------

Merging the gates of one enable into one gate for every cluster of up to
20 registers removes 1,774 gates. At 2.0 uW a gate that is 3.5 mW, and the
leaf buffers drive 3.9 pF less. The kept gates are larger (x3 to x5) and
their nets longer, but those nets switch at the enable's rate, so the
estimate is 3 to 4 mW, enough for the 2.54 mW that the start needs. The
partial runs fall with full load, since the gates switch with their unit
gates, so the 40% bound does not bind.

An estimate from a placed or tree-stage database with the routed run's
activity came out 0.9 mW over the routed figure on release 1.2 (42.12
against 41.21 mW on its tree stage). A layout whose clock nets change
cannot be estimated so, because the new nets have no activity in the old
run, so each trial was judged by the power check on its own routed
netlist.

Attempts
--------

Every trial ran the whole flow (about 4 to 7 minutes on 8 threads) and
the power check on its own netlist. Trials 1 to 3 changed the flow of the
start and were judged at the stage they reached.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - clock nets at double spacing (create_ndr, assign_ndr), slew aim 66 and
       70 ps
     - 1,100 clock buffers, setup 0.0 ps at SS; power not measured, dropped
   * - 2
     - repair_timing -recover_power 100 after global route
     - no cell resized (WNS -1.95 ps on an SRAM input path at global route),
       551 hold buffers added; dropped
   * - 3
     - the same recovery on the routed layout, setup margin 7.5 ps
     - no cell resized, 116 hold buffers added; dropped
   * - A
     - gate merge keyed by the enable, test enable and clock nets, at most 32
       registers within 40 um
     - 1,696 gates left; 37.69 mW (clock row 10.81 mW); setup +7.95 ps at SS,
       hold +7.12 ps at FF; SLVT 28.0%, over the limit, because a merged
       ``rx_tvalid`` gate missed its enable by 27.6 ps and the tree repair
       turned about 18,700 cells to SLVT; 237 BUFx24 behind gates
   * - B
     - as A with at most 20 registers within 25 um
     - 1,971 gates left; 36.15 mW (clock row 10.62 mW); setup +6.95 ps,
       hold +5.93 ps at FF; SLVT 14.9%; layout judge passed
   * - C
     - as B, with the test enable keyed by its source, and the gates of
       input-port enables left out
     - 1,370 gates left; 34.75 mW (clock row 8.94 mW); setup +8.17 ps at SS,
       hold +2.96 ps at FF in the flow; sign-off slack +8.8 ps setup and
       +2.5 ps hold; SLVT 19.3%; layout judge passed

Trial C is the release layout. The review of trial A (design review,
Release 2.0 power respin, R1 to R14) gave the changes from A to C.

Result
------

Release 2.0 draws 34.75 mW at full load, 4.79 mW under the start and
6.46 mW under release 1.2. The leaf gates give 3.47 mW of it, the leaf
buffers 0.68 mW, the clock wire 0.32 mW and the trunk 0.07 mW. Idle is
3.7% of full load and every stream pair 30.8% to 33.7%. Leakage is
0.259 mW and the SLVT share 19.5% of the functional cells.

What it costs: hold at FF falls to +2.5 ps at sign-off (release 1.2:
+3.5 ps), skew at SS rises to 42.9 ps (start 37.9 ps), and the SRAMs are
clocked 8 to 10 ps later against the flops.

Not done: no RTL change was made, so the register groups above are left
for a later respin. Power recovery has no stage in the flow.
