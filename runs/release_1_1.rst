Release 1.1
===========

Release 1.1 is commit c44fa28. Its RTL is that of release 1.0 (bc07ddd)
with one addition: elaboration stops with a message at any lane count but
six. The synthesized netlist is the same file as release 1.0's (SHA-256
``3d9badd1...``). The layout differs from R6 in three ways:

- 30 groups of spare gates (1,080 cells) are set in after global placement
  (specification, Floorplan, Spare cells; runs/spare_cells.rst),
- the routed stages are extracted with sign-off's extractor, and the ECO
  round repairs to a 5 ps setup margin as sign-off reads it
  (runs/flow_correlation.rst),
- the abstract LEF obstructs M1 to M7 over the whole block but for the
  pins' openings, and the hand-off check holds it to that.

We cloned c44fa28 next to the locked limits, with an empty build folder and
an empty HOME, and ran ``make signoff``, then ``make handoff``, then ``make
release`` (signoff 1.6d), and the hand-off check beside the release run.
The routed DEF (``b8ccf6d7...``) is the same file as that of the
development build of the same inputs, on which the own checks, the
floorplan check, the equivalence proofs and a partial sign-off had run
first.

make signoff
------------

The command took 3,961 s (66 minutes) and ended with exit status 0::

  PASS  lock         2 of 2      PASS  lvs          7 of 7
  PASS  size         2 of 2      PASS  bench       15 of 15
  PASS  design      14 of 14     PASS  electrical  13 of 13
  PASS  placement    4 of 4      PASS  parasitics   3 of 3
  PASS  structure    6 of 6      PASS  slack       36 of 36
  PASS  grid         7 of 7      PASS  corners     11 of 11
  PASS  coverage     3 of 3      PASS  rtl          7 of 7
  PASS  crossings    3 of 3      PASS  macros      11 of 11
  PASS  equiv        6 of 6      PASS  constrained 19 of 19
  PASS  clocks      10 of 10     PASS  sdc         20 of 20
  PASS  power        3 of 3      PASS  routing      6 of 6
  PASS  gatesim     24 of 24     PASS  ir           2 of 2
  PASS  drc          3 of 3      PASS  mutants      2 of 2
  PASS  exceptions   3 of 3      PASS  goals        3 of 3
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS natore_sic: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record

Tightest items::

  setup/func/SS   +10.8 ps   rx_tdata[107] to rx_data[107]
  hold/func/FF     +3.5 ps   lane 0 row_data[59] to the odd bank's wd_in[59]
  hold/func/SS    +12.4 ps   lane 0 x_fetched[6] to x_current[68] (scan input)
  port_skew/SS    22.4 ps    (at most 37.0), rx_data[92]
  slew/TT         44.5 ps    (at most 60)
  ir drop         VDD 1.15%, VSS 1.20% (at most 3), at a clock leaf buffer of u_txref

Own checks, beside the sign-off in the same command::

  CHECK scan_shift PASS 16 chains of 1211 to 1212 flops at 200 MHz, 19386 of 19386
        netlist flops in chains; after a random shift and reset 0 errors
  CHECK xprop_reset PASS rtl 0 of 106 edges with an unknown output, ... first beats
        taken at r+3; netlist the same
  CHECK design_figures PASS utilization 62.9% at placement before the tree; 64.6%
        routed, spares included; clock gating 99.6% of 19386 flops; SLVT 25.4% of
        104605 cells (1080 spares apart); spares 1080 cells in 30 groups, 105.9 um2;
        farthest point of the core 41.5 um from a group; ss insertion 279.0 to 324.5 ps,
        skew 45.6 ps; ff insertion 162.8 to 187.1 ps, skew 24.3 ps
  CHECK power_ratio PASS idle 4.3% (1.760 mW), partial 31.8% (13.126 mW), partial_02
        34.8% (14.328 mW), partial_03 35.2% (14.519 mW), partial_12 32.4% (13.347 mW),
        partial_odd 35.2% (14.496 mW), partial_high 32.9% (13.559 mW) of full load
        41.213 mW; idle operand nets 1128, 0 toggles
  CHECK spare_cells PASS 30 groups, 1080 cells (1020 gates, 60 tie cells) in
        08_scan_stitch.def, moved at most 6.7 um in 15_eco.def, every one placed and
        tied, with the same master and nets in both
  5 passed, 0 failed (0 could not run)

Hand-off views and release run
------------------------------

``make handoff`` wrote the views in 20 s. ``make check-handoff`` then
passed in 186 s, and ``make check-handoff-bad`` (with the routed database
taken as built, so that it ran beside the release run without touching the
stage records) failed each faulty case for its own reason in 483 s::

  CHECK handoff PASS 458 pins; open outside pin access M1 0.000, M2 0.000, M3 0.000,
        M4 0.000, M5 0.000, M6 0.000, M7 0.000 um2; open at the pins M4 19.119 um2
        (355 pins), M5 5.405 um2 (103 pins); open M8 78%, M9 100%; model minus flat
        slack, worst a group, within 5.0 ps; ss: rx setup +2.0 hold -2.4, cx setup
        -3.1 hold +2.0, tx setup +2.1 hold -2.6, cfg/sts setup -3.4 hold -2.6, clock
        271.6/404.6 ps against 271.3/401.3; ff: rx setup +2.1 hold -2.6, cx setup -2.9
        hold +2.1, tx setup +2.1 hold -2.7, cfg/sts setup -3.2 hold -2.7, clock
        158.3/236.4 ps against 156.9/233.8

  release 1.0 abstract   FAIL 10 faults (M1 open 3170.361 um2 outside pin access, ...)
  M8 and M9 covered      FAIL 3 faults (M8 obstructed over the whole block; M9 ...)
  renamed pin            FAIL 2 faults (rx_tvalid missing from the LEF; ...)
  edited model           FAIL 96 faults (ss tx_tdata[95] setup 385.4 ps in the model, ...)
  missing view           FAIL cannot run: no file .../missing_ff.lib

The models now differ from flat timing by up to 3.4 ps (cfg/sts setup at
SS), against 1.6 ps on release 1.0, within the check's 5 ps.

``make release`` then ran the sign-off command with ``--release`` on the
same build and took 2,986 s (50 minutes), exit status 0. A release runs
every check and allows nothing open; signoff/pending was empty at
c44fa28. It also compared the main figures with runs/signoff.csv as
``make signoff`` had written it in the clone::

  PASS  lock         2 of 2 items passed
  ...   (every group as above, with the same figures)
  PASS  goals        3 of 3 items passed
  PASS  record      20 of 20 items passed
  SIGNOFF PASS natore_sic: 29 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults

Its report gives ``"release": true`` and the same routed DEF
(``b8ccf6d7...``).

Against release 1.0
-------------------

Sign-off figures are those of each release's ``make signoff``; the flow's
are those of its ECO stage reports on the same layout.

==========================================  ====================  ====================
Figure                                      1.0 (R6)              1.1
==========================================  ====================  ====================
setup, func, SS (sign-off / flow)           +2.4 / +6.5 ps        +10.8 / +10.3 ps
setup, func, FF (sign-off / flow)           +107.7 / +107.0 ps    +109.9 / +110.4 ps
setup, func, TT (sign-off)                  +76.8 ps              +81.5 ps
hold, func, SS (sign-off / flow)            +13.6 / +14.7 ps      +12.4 / +12.4 ps
hold, func, FF (sign-off / flow)            +6.6 / +6.9 ps        +3.5 / +4.3 ps
setup, shift, SS (sign-off / flow)          +2,640.2 / +2,632.9   +2,654.8 / +2,654.3
setup, shift, FF (sign-off / flow)          +2,793.8 / +2,792.2   +2,801.4 / +2,802.0
hold, shift (as func at each corner)        +13.6 SS, +6.6 FF     +12.4 SS, +3.5 FF
largest flow minus sign-off, worst paths    -7.3 ps (shift SS)    +0.8 ps (hold FF)
clock skew at SS, FF (design figures)       38.7, 25.6 ps         45.6, 24.3 ps
port registers against the mean, SS         16.0 ps               22.4 ps
clock slew at TT                            43.7 ps               44.5 ps
synthesized cells                           95,142                95,142 (same netlist)
placed cells (fill and taps apart)          105,752               105,685, 1,080 spares
standard-cell area                          17,076 um2            17,180 um2
utilization after scan stitching            61.53%                61.79%
utilization placed, routed                  62.6%, 64.3%          62.9%, 64.6%
SLVT share of functional cells              22.1%                 25.4%
spare reach, farthest point of the core     none                  41.5 um
full-load cell power at TT                  41.063 mW             41.213 mW
idle                                        4.0%                  4.3%
streams 0+1, 0+2, 0+3                       31.7, 34.6, 35.1%     31.8, 34.8, 35.2%
streams 1+2, 1+3, 2+3                       32.3, 35.1, 32.8%     32.4, 35.2, 32.9%
power, workload, SRAMs at 3 mW (estimate)   81.34 mW              81.93 mW
leakage                                     1.97 mW               2.00 mW
static IR drop, VDD / VSS (estimate)        0.84% / 0.69%         1.15% / 1.20%
wire length                                 870,341 um            868,714 um
router DRC violations                       0                     0
==========================================  ====================  ====================

The setup margin at SS grew from 2.4 to 10.8 ps because the flow now reads
the parasitics that sign-off reads: on R6 it repaired against a setup
figure at SS that was 4.1 ps better than sign-off's, and read shift setup
7.3 ps worse. The largest gap between the two on the
worst path of any mode and corner is now 0.8 ps (hold at FF, where the
flow's own figure is +4.3 ps). The ECO round of 1.1 found nothing to repair
(setup 11.0 ps and hold 4.3 ps before it, against its 7.5 ps setup aim and 2
ps hold margin), so the spares are untouched by it.

Hold at FF fell from 6.6 to 3.5 ps and the SLVT share rose from 22.1% to
25.4%. The repair stages took a different course once the spares were in,
from scan stitching on; with one spared layout we cannot say how much of
that is the spares' cost and how much the repair's scatter. The IR drop
peak moved to a clock leaf buffer of the transmit reference unit
(``u_txref``, at 22.7, 37.0 um) and rose to 1.2% on VSS, which leaves the SoC 1.85% on VDD
and 1.80% on VSS of the specification's 3%.

Not run, and open
-----------------

- ``make ci`` was not run on the clean clone of c44fa28 as part of these
  runs. CI's script (``.ci/run``) ran on another clean clone of the same
  commit with an empty HOME and ended with exit status 0 in 939 s.
- The equivalence proofs ran on the development build of the same inputs
  (same netlist and same routed DEF), not on the release clone. They proved
  both netlists equal to the RTL.
- The bench run ``late_lookup``, added after this commit, fails on the RTL
  of releases 1.0 and 1.1: a BEAM command exactly 8 edges after the command
  that starts a full switch leaves a set valid with the first command's
  coefficients (specification, Beam switch). It is listed in
  signoff/pending on main. The sign-off bench does not contain it, so it
  did not enter these runs.
- The mutant survivor 103 is still undecided; survivors 90 and 108 are
  proved at their units' ports (runs/mutants.rst). Those proofs, their
  scripts and the record landed after c44fa28; they touch no file that
  ``make signoff`` reads, and the sign-off's mutants check counts the
  three as survivors either way (17 of 20 in control).
- The SRAM views are typical only, so timing through the macros, power and
  IR drop are estimates, and IR drop is taken at the block's M9 pins, not at
  the SoC's bumps.
