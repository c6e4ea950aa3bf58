Release 1.2
===========

Release 1.2 is commit 3c9363d. It is release 1.1's routed layout with one
functional ECO in metal, ECO 1, which mends two defects of the beam-switch
sequencer. The frozen RTL (rtl/) and the layout scripts of release 1.1 are
unchanged, so that make rebuilds release 1.1's routed database (DEF
``b8ccf6d7...``, the same file as release 1.1's). The fix is the patch
eco/eco1_switch.patch, which make applies to a copy of the RTL in
build/eco1/, and the layout stage ``flow/16_spare_eco.tcl`` makes it of
spare gates on that database. The ECO has its own sign-off configuration,
``natore_sic_eco1``, with the locked limits, a [frozen] table against
release 1.1's layout and its own goals.

We cloned 3c9363d next to the locked limits, with an empty build folder
and an empty HOME, and ran ``make signoff``, then ``make handoff``, the
hand-off checks and ``make release`` (signoff 1.6d). The development build
of the same inputs had run the own checks, the equivalence proofs, a whole
sign-off run without ``--record`` (29 checks passed, the record check
failing for want of a recorded row) and the comparison by register first.

Cause and patch
---------------

Both causes are written in the specification (Beam switch, Defects of
releases 1.0 and 1.1).

- *Late lookup.* A replacing command at S + 8 has its lookup word land in
  the edge S + 13 in which the full switch's reload engine starts. The
  entry register takes the word, but the engine copies the entry's old
  contents, so the set swaps in valid with the first command's rows. The
  patch has the engine take the lookup word when it lands in the start
  edge on the entry that starts (``lands_at_start`` in ``sic_switch``).
- *Command after a queued swap.* A command at T_B - 1, one edge before the
  swap of a reload-only switch, is acted on when no entry is valid any
  more, and the RTL gave it the minimum count to its swap (T_B + 12). The
  engine of the switch ahead still reads until T_B + 11, so the new
  switch's start window passed while it was busy, and its set swapped in
  with nothing reloaded. The patch counts 14 edges in that case
  (``after_queued_swap``), so the swap is at T_B + 16 as the specification
  states.

The bench patch eco/eco1_bench.patch gives the bench copy of ECO 1 larger
probe, event and group tables for its run ``switch``, and mends the
matching of events that a reset cuts (design review, E1).

Tests before the netlist work
-----------------------------

Three sweeps from the reference model (Beam switch sweep) and two sets of
review runs (design review, sections on ECO 1) ran on the frozen RTL and on
the patched RTL in the simulator (``make sim-open``, ``make sim-eco``):

==========================  =====================================  ===========
Run                         Frozen RTL                             ECO 1
==========================  =====================================  ===========
``late_lookup``             FAIL at S + 8, 4 cx beats              PASS
``sweep_full``              FAIL at S + 8 only, 7 cx beats         PASS
``sweep_queued``            FAIL at queued + 32 (S + 43) only,     PASS
                            14 cx beats
``sweep_access``            PASS                                   PASS
``review_*`` (6 runs)       FAIL, each through the late lookup     PASS
``review2_*`` (5 runs)      FAIL, each through the queued swap     PASS
``switch`` (ECO bench)      FAIL, 368 mismatches                   PASS
==========================  =====================================  ===========

The first patch held the late-lookup fix alone and failed ``sweep_queued``
the same way as the frozen RTL; the second fix followed from that run.
No other offset of either command sweep fails on the frozen RTL. The
sign-off bench holds twelve runs at most, so ``spacing``, ``late_lookup``
and the three sweeps run there as one run, ``switch``, in place of
``spacing``. Mutant 103 stays a survivor of the sign-off's mutant check on
ECO 1 as on release 1.1 (runs/mutants.rst).

The patched RTL was synthesized with the release's script and settings
(94,807 cells, against 95,142 for the frozen RTL; ``make eco-synth``). Its
comparison with release 1.1's routed netlist by register was the sign-off
command's equiv check, run once with a copy of the ECO's configuration
whose layout is release 1.1's (build/compare, not kept): 56 of 19,388
registers differ, and no other point::

  fail registers: 56 of 19388 registers' next states differ from the
       synthesised netlist: u_switch.engine_even_slot[0..9],
       engine_odd_slot[0..9], engine_weight[0..31], engine_good[0..1],
       entry_remaining[2], entry_remaining[8]

These are the coefficient registers of both reload engines (the late
lookup) and bit 2 of both entries' count to the swap (the queued swap).

The ECO
-------

The stage finds its nets by query: each engine's select as the one net
that the data inputs of its 27 registers read through buffers and
inverters, each enable from the clock gate of a named register, and the
registers by name. It taps only nets that have no wire above M5; an enable
whose net reaches M6 or M7 is taken as the complement of its driver's
input, or as a NAND of its AND2's inputs. Gates come from the spare group
nearest the middle of the patch's pins (``eastb``, 11.6 um away), and from
the next one (``cx``) where ``eastb`` has none left:

================  ========  =================================================
Spare             Cell      Signal
================  ========  =================================================
spare_eastb_0     INVx2     head, from the head register's QN
spare_eastb_28    OAI22x1   lands: the lookup lands on the head entry
spare_eastb_1     INVx2     lands, inverted
spare_eastb_16    NOR2x1    engine 0 armed: lands and engine_next low
spare_eastb_17    NOR2x1    engine 1 armed: lands and engine_next high
spare_eastb_2     INVx2     engine 0 select, inverted
spare_eastb_3     INVx2     engine 1 select, inverted
spare_eastb_22    AOI21x1   engine 0 select: cleared at start when armed
spare_eastb_23    AOI21x1   engine 1 select: cleared at start when armed
spare_eastb_10    NAND2x1   entry 0 not valid and entry 1 not full, inverted
spare_eastb_11    NAND2x1   entry 1 not valid and entry 0 not full, inverted
spare_eastb_18    NOR2x1    that pair with head low
spare_eastb_19    NOR2x1    that pair with head high
spare_eastb_20    NOR2x1    either pair, inverted
spare_eastb_21    NOR2x1    after a queued swap (with ev_swap)
spare_eastb_4     INVx2     after a queued swap, inverted
spare_eastb_12    NAND2x1   entry 0 created, inverted (from its AND2)
spare_eastb_5     INVx2     entry 0 remaining[2] data, inverted
spare_eastb_24    OAI21x1   entry 0 remaining[2] data, set when created after
spare_cx_0        INVx2     entry 1 remaining[2] data, inverted
spare_eastb_25    OAI21x1   entry 1 remaining[2] data, set when created after
================  ========  =================================================

The tie cells of both groups stay, and tie the spares left. The stage
takes the wires off each net whose pins change, holds every other signal
net by dont_touch, holds the patch's nets to M2 to M5, and routes in 3 s.
``scripts/eco_changes.py`` compares the two DEFs:

- cells added, removed, moved and resized: 0;
- nets rerouted: 42, the 21 output nets of the spares, 18 nets that the
  patch taps or cuts (``u_switch._0068_``, ``_0069_``, ``_0070_``,
  ``_0073_``, ``_0074_``, ``_0075_``, ``_0080_``, ``_0594_``, ``_0620_``,
  ``_0642_``, ``_0643_``, ``_0645_``, ``_0653_``, ``_0654_``, ``_0663_``,
  ``_0666_``, ``_0735_``, ``_0755_``) and the tie nets ``spare_eastb_high``,
  ``spare_eastb_low`` and ``spare_cx_low``; no other net's wiring changed;
- masks changed: M1 to M5 and the cuts V1 to V4. The base layers, M6 to
  M9 and V5 to V8, the special nets, the pins and the outline are
  unchanged.

Three routes came before this one, each judged by the DEF comparison.
With the enables tapped where they stood, four of them had M7 trunks, and
the router joined the new pins to those trunks through M6, so M6, M7, V5
and V6 changed as well; dont_touch on the tapped nets changed nothing.
Holding every touched net to M2 to M5 had the router take down the M7
trunks of the tapped nets and move one neighbour, and routing blockages on
M6 and M7 over the patch made it move 1,969 other nets. Taps below M6,
with the layer setting on the patch's own nets, left the upper masks as
they were.

The first form of the select tapped each engine's start enable through a
NAND2 and two NOR2s, and missed setup at SS by 24.4 ps (TNS -309 ps) on
the flow's extraction, because the reload start arrives late in the cycle.
The start now enters the last gate, the AOI21, ahead of each select's own
buffers, and the worst path is +7.0 ps in the flow and +7.9 ps at sign-off,
from ``engine_next`` through the start logic and ``spare_eastb_23`` to
``engine_weight[29]``.

make signoff
------------

The command took 3,934 s (66 minutes), the flow from synthesis to the ECO
and the GDS included, and ended with exit status 0. Release 1.1's routed
DEF came out as ``b8ccf6d7...``, the same file as release 1.1's, and the
ECO's as ``a4e95368...``, the same file as the development build's::

  PASS  lock         1 of 1      PASS  rtl          7 of 7
  PASS  size         2 of 2      PASS  macros      11 of 11
  PASS  bench       15 of 15     PASS  power        3 of 3
  PASS  placement    4 of 4      PASS  exceptions   3 of 3
  PASS  structure    6 of 6      PASS  constrained 19 of 19
  PASS  design      14 of 14     PASS  clocks      10 of 10
  PASS  grid         7 of 7      PASS  sdc         20 of 20
  PASS  equiv        6 of 6      PASS  ir           2 of 2
  PASS  coverage     3 of 3      PASS  routing      6 of 6
  PASS  frozen      15 of 15     PASS  gatesim     24 of 24
  PASS  lvs          7 of 7      PASS  drc          3 of 3
  PASS  crossings    3 of 3      PASS  mutants      2 of 2
  PASS  parasitics   3 of 3      PASS  goals        8 of 8
  PASS  electrical  13 of 13     PASS  slack       36 of 36
  PASS  corners     11 of 11
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS natore_sic_eco1: 29 passed; not applicable: antenna,
               rebuilt, levels, faults, record

The frozen check compares the ECO's DEF with release 1.1's, and the goals
hold the ECO's own targets::

  frozen  ports, pins, pin_order, outline, base_layers, placement,
          clock_tree: 0 changes each
          layer/M6, M7, M8, M9, V5, V6, V7, V8: 0 changes each
  goals   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
          (at most 0 each); nets_rerouted 42 (at most 42); stream_msps
          84.375; bench_max_switch_cycles 34; die_area_um2 42287
  equiv   19388 of 19388 registers' next states proved equal to the
          synthesised netlist (the patched RTL's)

Tightest items::

  setup/func/SS   +7.9 ps    engine_next to engine_weight[29], through spare_eastb_23
  hold/func/FF    +3.5 ps    lane 0 row_data[59] to the odd bank's wd_in[59]
  hold/func/SS   +12.4 ps    lane 0 x_fetched[6] to x_current[68] (scan input)
  port_skew/SS    22.4 ps    (at most 37.0), rx_data[92]
  slew/TT         44.5 ps    (at most 60)
  ir drop         VDD 1.15%, VSS 1.20% (at most 3), at a clock leaf buffer of u_txref
  mutants         30 of 30, control 17 of 20 (survivors 90, 103, 108)
  coverage        lines 100%, branches 99.8% (447 of 448)

Own checks, beside the sign-off in the same command::

  CHECK scan_shift PASS 16 chains of 1211 to 1212 flops at 200 MHz, 19386 of 19386
        netlist flops in chains; after a random shift and reset 0 errors
  CHECK xprop_reset PASS rtl 0 of 106 edges with an unknown output, ... first beats
        taken at r+3; netlist the same (16_spare_eco.v, the patched RTL)
  CHECK design_figures PASS utilization 62.9% at placement before the tree; 64.6%
        routed, spares included; clock gating 99.6% of 19386 flops; SLVT 25.4% of
        104626 cells (1059 spares apart, 21 spares in use counted); spares 1059 cells
        left in 30 groups, 104.0 um2; farthest point of the core 41.5 um from a group;
        ss insertion 279.0 to 324.5 ps, skew 45.5 ps; ff insertion 162.8 to 187.1 ps,
        skew 24.3 ps
  CHECK power_ratio PASS idle 4.3% (1.760 mW), partial 31.8% (13.126 mW), partial_02
        34.8% (14.328 mW), partial_03 35.2% (14.519 mW), partial_12 32.4% (13.347 mW),
        partial_odd 35.2% (14.497 mW), partial_high 32.9% (13.559 mW) of full load
        41.213 mW; idle operand nets 1128, 0 toggles
  CHECK spare_cells PASS 30 groups, 1080 cells (1020 gates, 60 tie cells) in
        08_scan_stitch.def, moved at most 6.7 um in 16_spare_eco.def, 21 in use as
        named; every other one placed and tied, with the same master and nets in both
  5 passed, 0 failed (0 could not run)

Hand-off views and release run
------------------------------

``make handoff`` wrote the views from the ECO's layout in 24 s. ``make
check-handoff`` then passed in 186 s with the figures of release 1.1, and
``make check-abstract`` found the abstract's pins and obstructions equal to
those that the same session writes from release 1.1's database (the LEF is
the same file as release 1.1's), while the release 1.0 abstract differs::

  CHECK handoff PASS 458 pins; open outside pin access M1 0.000, M2 0.000, M3 0.000,
        M4 0.000, M5 0.000, M6 0.000, M7 0.000 um2; open at the pins M4 19.119 um2
        (355 pins), M5 5.405 um2 (103 pins); open M8 78%, M9 100%; model minus flat
        slack, worst a group, within 5.0 ps; ss: rx setup +2.0 hold -2.4, cx setup
        -3.1 hold +2.0, tx setup +2.1 hold -2.6, cfg/sts setup -3.4 hold -2.6, clock
        271.6/404.6 ps against 271.3/401.3; ff: rx setup +2.1 hold -2.6, cx setup -2.9
        hold +2.1, tx setup +2.1 hold -2.7, cfg/sts setup -3.2 hold -2.7, clock
        158.3/236.4 ps against 156.9/233.8
  ABSTRACT EQUAL 460 pins, 819 obstruction lines ... against handoff_1_1/natore_sic.lef
  ABSTRACT DIFFERS 1 (obstructions differ (115682 lines)) ... against release_1_0.lef

``make check-handoff-bad``, with the layout databases taken as built so
that it ran beside the release run without touching the stage records,
failed each faulty case for its own reason in 538 s::

  release 1.0 abstract   FAIL 10 faults (M1 open 3170.361 um2 outside pin access, ...)
  M8 and M9 covered      FAIL 3 faults (M8 obstructed over the whole block; M9 ...)
  renamed pin            FAIL 2 faults (rx_tvalid missing from the LEF; ...)
  edited model           FAIL 96 faults (ss tx_tdata[95] setup 385.4 ps in the model, ...)
  missing view           FAIL cannot run: no file .../missing_ff.lib

Against release 1.1's views, the SoC takes the GDS, netlist, SPEF, both
Liberty models and both SDC files again; the LEF is unchanged. The SDC
files name another port-budget reference register, chosen anew at the
mean clock arrival, and the models are written again with the same port
and clock figures.

``make release`` then ran the sign-off command with ``--release`` on the
same build and took 4,217 s (70 minutes), exit status 0. A release runs
every check and allows nothing open. signoff/pending was empty at 3c9363d.
It also compared the main figures with runs/signoff.csv as ``make
signoff`` had written it in the clone::

  PASS  lock         1 of 1 items passed
  PASS  frozen      15 of 15 items passed
  ...   (every group as above, with the same figures)
  PASS  goals        8 of 8 items passed
  PASS  record      20 of 20 items passed
  SIGNOFF PASS natore_sic_eco1: 30 passed; not applicable: antenna,
               rebuilt, levels, faults

Its report gives ``"release": true`` and the same DEFs, release 1.1's
(``b8ccf6d7...``) and the ECO's (``a4e95368...``).

Against release 1.1
-------------------

Sign-off figures are those of each release's ``make signoff``, and the
flow's are those of its last stage's reports on the same layout.

==========================================  ====================  ====================
Figure                                      1.1                   1.2
==========================================  ====================  ====================
setup, func, SS (sign-off / flow)           +10.8 / +10.3 ps      +7.9 / +7.0 ps
setup, func, FF (sign-off / flow)           +109.9 / +110.4 ps    +110.0 / +109.7 ps
setup, func, TT (sign-off)                  +81.5 ps              +82.4 ps
hold, func, SS (sign-off / flow)            +12.4 / +12.4 ps      +12.4 / +12.4 ps
hold, func, FF (sign-off / flow)            +3.5 / +4.3 ps        +3.5 / +4.3 ps
setup, shift, SS (sign-off / flow)          +2,654.8 / +2,654.3   +2,656.0 / +2,654.1
setup, shift, FF (sign-off / flow)          +2,801.4 / +2,802.0   +2,801.6 / +2,801.3
hold, shift (as func at each corner)        +12.4 SS, +3.5 FF     +12.4 SS, +3.5 FF
clock skew at SS, FF (design figures)       45.6, 24.3 ps         45.5, 24.3 ps
port registers against the mean, SS         22.4 ps               22.4 ps
clock slew at TT                            44.5 ps               44.5 ps
synthesized cells (files.synth)             95,142                94,807 (patched RTL)
placed cells (fill and taps apart)          105,685               105,685
spares in use, left                         0, 1,080              21, 1,059
standard-cell area                          17,180 um2            17,180 um2
utilization placed, routed                  62.9%, 64.6%          62.9%, 64.6%
SLVT share of functional cells              25.4% of 104,605      25.4% of 104,626
spare reach, farthest point of the core     41.5 um               41.5 um
full-load cell power at TT                  41.213 mW             41.213 mW
idle                                        4.3%                  4.3%
streams 0+1, 0+2, 0+3                       31.8, 34.8, 35.2%     31.8, 34.8, 35.2%
streams 1+2, 1+3, 2+3                       32.4, 35.2, 32.9%     32.4, 35.2, 32.9%
power, workload, SRAMs at 3 mW (estimate)   81.93 mW              81.93 mW
leakage                                     2.00 mW               2.00 mW
static IR drop, VDD / VSS (estimate)        1.15% / 1.20%         1.15% / 1.20%
wire length                                 868,714 um            869,065 um
vias                                        1,162,535             1,162,788
router DRC violations                       0                     0
==========================================  ====================  ====================

The ECO costs 2.9 ps of setup at SS (sign-off), on its own path, and
nothing elsewhere that the figures show: power, IR drop and the clock
figures are those of release 1.1 to the digit. It adds 351 um of wire and
253 vias.

Not run, and open
-----------------

- ``make ci`` was not run on the clean clone of 3c9363d. CI's script
  (``.ci/run``) ran on a clean clone of 46641d0, which holds every file
  that ``make ci`` reads at 3c9363d, one more package in the script and the
  records of this release, with an empty HOME, and ended with exit status
  0 in 22 minutes.
- The equivalence proofs (``make equivalence``) ran on the development
  build of the same inputs, and in that CI run, not on the release clone:
  the frozen RTL against its synthesized netlist and release 1.1's routed
  one, and the patched RTL against its synthesized netlist and the ECO's
  routed one, all proved.
- The comparison by register ran once, by hand, on the development build,
  with a scratch configuration that is not kept.
- The target of M6 to M9 unchanged is met; the lower masks M1 to M5 and
  V1 to V4 change, as a metal ECO on the spares must.
- Setup at SS falls from +10.8 to +7.9 ps, on the ECO's own path. It keeps
  the 5 ps ECO margin; a later ECO on this path has 2.9 ps to spend.
- No tie cell was used: every input of the spares in use is a signal.
- The ECO ran on one routed database and one spare group layout; its
  stage fails, by design, when a query finds no net or structure it
  expects, for example an enable above M5 whose driver is neither an
  inverter nor an AND2.
- The frozen bench in tb/ keeps the event-matching fault E1, and the
  frozen RTL both defects, so ``make sim-open`` fails on them; the bench
  copy and RTL of ECO 1 pass every run (``make sim-eco``).
- The mutant survivor 103 is still undecided (runs/mutants.rst).
- The SRAM views are typical only, so timing through the macros, power and
  IR drop are estimates, and IR drop is taken at the block's M9 pins, not at
  the SoC's bumps.
