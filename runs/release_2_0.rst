Release 2.0
===========

Release 2.0 is commit 8daf62d. It is an all-layer respin of release 1.2's
function for lower power, with the clock, outline, macro places, pins and
pin order of release 1.2. The fix of ECO 1 is folded into the RTL, the
bench is release 1.2's, and the layout differs from the start (the folded
RTL laid out by release 1.2's scripts) in one stage: the clock tree stage
merges the synthesized clock gates of each enable (specification, Clock
tree and Power). No RTL change was made for power.

We cloned 8daf62d next to the locked limits, with an empty build folder and
an empty HOME, and ran ``make signoff``, then ``make release`` and, beside
it, ``make handoff``, ``make check-handoff`` and ``make check-abstract``
(signoff 1.6d). The figures of the development build's trial layout C
(runs/power_recovery.rst) are those of this build: its final DEF is the
same file (SHA-256 ``0ada247f...``).

Cause and fix
-------------

Synthesis gave each enable one leaf gate for every five or six registers.
The 3,162 gates drew 6.36 mW of the start's 39.54 mW at full load, since a
gate's 2.19 fF clock pin switches with its unit gate whatever its enable,
and the leaf buffers that drive them drew most of another 3.71 mW. The
tree stage now merges the gates that share an enable, a clock and the
source of their test enable into one gate for every cluster of up to 20
registers within 25 um, placed at the cluster's centre, before the tree is
built. Gates whose enable is an input port, gates of the RTL and gates of
SRAMs are left. 1,370 of the 3,144 synthesized gates remain. The gates'
power falls by 3.47 mW, the leaf buffers' by 0.68 mW and the clock wire's
by 0.32 mW. The breakdown, the estimate and the trials that missed are in
runs/power_recovery.rst.

make signoff
------------

The command took 3,878 s (65 minutes), the flow from synthesis and the
own checks included, and ended with exit status 0::

  PASS  lock         3 of 3      PASS  rtl          7 of 7
  PASS  size         2 of 2      PASS  routing      6 of 6
  PASS  structure    6 of 6      PASS  macros      11 of 11
  PASS  placement    4 of 4      PASS  exceptions   3 of 3
  PASS  design      14 of 14     PASS  constrained 19 of 19
  PASS  crossings    3 of 3      PASS  clocks      10 of 10
  PASS  coverage     3 of 3      PASS  sdc         20 of 20
  PASS  lvs          7 of 7      PASS  power        3 of 3
  PASS  equiv        6 of 6      PASS  ir           2 of 2
  PASS  electrical  13 of 13     PASS  gatesim     24 of 24
  PASS  parasitics   3 of 3      PASS  drc          3 of 3
  PASS  slack       36 of 36     PASS  mutants      2 of 2
  PASS  corners     11 of 11     PASS  goals        6 of 6
  PASS  grid         7 of 7
  PASS  bench       15 of 15
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS natore_sic: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record

The goals hold the respin's own targets::

  power_mw 75.469 (at most 77.71); leakage_power_mw 1.9348 (at most 1.999);
  setup_slack_func_SS_ns 0.008809 (at least 0.005); stream_msps 84.375;
  bench_max_switch_cycles 34 (at most 36); die_area_um2 42287

The own checks passed on the same layout::

  CHECK scan_shift PASS 16 chains of 1211 to 1212 flops at 200 MHz, 19386 of
        19386 netlist flops in chains; after a random shift and reset 0 errors
  CHECK xprop_reset PASS rtl 0 of 106 edges with an unknown output ...
        netlist 0 of 106 edges with an unknown output ...
  CHECK design_figures PASS utilization 62.9% at placement before the tree;
        63.6% routed; clock gating 99.6% of 19386 flops; SLVT 19.5% of 104417
        cells; ss insertion 277.1 to 320.1 ps, skew 42.9 ps, port registers
        worst -21.4 ps; ff insertion 157.7 to 190.0 ps, skew 32.3 ps, port
        registers worst +13.3 ps
  CHECK power_ratio PASS idle 3.7% (1.282 mW), partial 30.8% (10.701 mW),
        partial_02 33.2%, partial_03 33.7%, partial_12 31.4%, partial_odd
        33.6%, partial_high 31.9% of full load 34.751 mW (limit 37.0 mW,
        clock network 8.942 mW); idle operand nets 1128, 0 toggles
  CHECK spare_cells PASS 30 groups, 1080 cells (1020 gates, 60 tie cells),
        moved at most 5.6 um, 0 in use

make release
------------

The release run took 3,232 s (54 minutes) on the same build, beside the
hand-off, and ended with exit status 0. Every check of the sign-off run
passed again, and the record check compared the run's figures with those
that ``make signoff`` had written to runs/signoff.csv::

  PASS  goals        6 of 6 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS natore_sic: 29 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults

Hand-off
--------

``make handoff`` wrote the views in 8.5 minutes, beside the release run.
``make check-handoff`` passed::

  CHECK handoff PASS 458 pins; open outside pin access M1 to M7 0.000 um2;
        open at the pins M4 19.119 um2 (355 pins), M5 5.405 um2 (103 pins);
        open M8 78%, M9 100%; model minus flat slack, worst a group, within
        5.0 ps; ss: clock 271.2/415.4 ps against 270.2/411.5; ff: clock
        154.2/243.1 ps against 152.3/240.0

``make check-abstract`` rebuilt release 1.2 from its commit (both DEF
hashes as recorded) and compared the abstracts::

  ABSTRACT EQUAL 460 pins, 819 obstruction lines in build/handoff/natore_sic.lef
        against build/releases/1.2/build/handoff/natore_sic.lef

The two LEF files are the same bytes, so the SoC's floorplan takes the
block unchanged. Every other view is new.

Against release 1.2
-------------------

Release 1.2's figures are from its record (runs/release_1_2.rst) and its
build, release 2.0's from this build. Power is standard-cell power at TT
from the power check, and the groups from ``make power-breakdown`` on the
same runs (the clock network with the registers' clock-pin power).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - full load (workload)
     - 41.21 mW
     - 34.75 mW
   * - idle
     - 1.76 mW (4.3%)
     - 1.28 mW (3.7%)
   * - streams 0 and 1, 0 and 2, 0 and 3
     - 13.13, 14.33, 14.52 mW
     - 10.70, 11.52, 11.70 mW
   * - streams 1 and 2, 1 and 3, 2 and 3
     - 13.35, 14.50, 13.56 mW
     - 10.90, 11.68, 11.10 mW
   * - highest partial share
     - 35.2%
     - 33.7%
   * - sign-off power with the SRAMs (estimate)
     - 81.93 mW
     - 75.47 mW
   * - report_power's Clock row
     - 14.37 mW
     - 8.94 mW
   * - cells' leakage
     - 0.323 mW
     - 0.259 mW
   * - setup, func at SS, TT, FF (sign-off)
     - +7.9, +82.5, +110.0 ps
     - +8.8, +83.2, +113.7 ps
   * - hold, SS, TT, FF (sign-off)
     - +12.4, +8.4, +3.5 ps
     - +18.2, +12.7, +2.5 ps
   * - insertion at SS and FF
     - 279.0 to 324.5, 162.8 to 187.1 ps
     - 277.1 to 320.1, 157.7 to 190.0 ps
   * - skew at SS and FF
     - 45.5, 24.3 ps
     - 42.9, 32.3 ps
   * - port registers against the mean (sign-off, SS)
     - 22.4 ps
     - 21.4 ps
   * - clock slew at TT (sign-off)
     - 44.5 ps
     - 35.1 ps
   * - clock buffers, leaf gates
     - 1,255, 3,162
     - 1,114, 1,388
   * - clock wire (routed)
     - 48,064 um on 4,418 nets
     - 49,303 um on 2,503 nets
   * - placed cells (spares included)
     - 105,685
     - 105,497
   * - standard-cell area (sign-off)
     - 17,180 um2
     - 16,772 um2
   * - SLVT cells
     - 26,575 (25.4% of 104,626)
     - about 20,370 (19.5% of 104,417)
   * - utilization after scan stitching, placed, routed
     - 61.79%, 62.9%, 64.6%
     - 61.75%, 62.9%, 63.6%
   * - IR drop VDD, VSS (static, estimate)
     - 1.15%, 1.20%
     - 0.76%, 0.66%
   * - wire length
     - 869,065 um
     - 852,249 um

Power by group for every run, from ``make power-breakdown`` on each layout
(clock network with the registers' clock pins; logic of the lanes'
multipliers, LMS and tap banks, and of every other unit; leakage is in
the groups):

============  ==========  =======  ==========  ==========  ==========  ==========  =======  =======
Run (mW)      Release     Clock    Registers   Multiply    LMS         Tap banks   Other    Total
============  ==========  =======  ==========  ==========  ==========  ==========  =======  =======
idle          1.2           1.306       0.053       0.120       0.053       0.046    0.183    1.760
              2.0           0.943       0.047       0.069       0.039       0.038    0.146    1.282
0 and 1       1.2           7.602       1.576       2.107       0.653       0.740    0.450   13.128
              2.0           5.496       1.531       1.951       0.616       0.705    0.404   10.703
0 and 2       1.2           8.619       1.602       2.225       0.675       0.732    0.478   14.331
              2.0           6.142       1.557       2.065       0.635       0.698    0.428   11.525
0 and 3       1.2           8.690       1.627       2.308       0.695       0.736    0.466   14.522
              2.0           6.192       1.582       2.148       0.655       0.701    0.419   11.697
1 and 2       1.2           7.678       1.603       2.197       0.670       0.743    0.458   13.350
              2.0           5.553       1.558       2.041       0.630       0.710    0.411   10.903
1 and 3       1.2           8.692       1.615       2.303       0.701       0.721    0.467   14.499
              2.0           6.195       1.569       2.142       0.664       0.689    0.422   11.680
2 and 3       1.2           7.752       1.631       2.282       0.698       0.754    0.445   13.561
              2.0           5.607       1.585       2.126       0.657       0.719    0.402   11.096
workload      1.2          21.211       5.622       8.192       2.436       2.783    0.974   41.217
              2.0          15.762       5.465       7.660       2.304       2.668    0.895   34.754
============  ==========  =======  ==========  ==========  ==========  ==========  =======  =======

Leakage falls in every run, from 0.323 to 0.259 mW at full load and from
0.462 to 0.349 mW in the idle run. The idle run of release 1.2 was broken
down before the sum check allowed 5e-4 of the total to every column, and
its leakage column missed report_power by 0.24 uW then.

Release 1.2's clock buffers and wire are counted by the breakdown's method
on its ECO layout, which counts every buffer and inverter on a clock net.

Hold at FF has 1.0 ps less than in release 1.2, and skew at FF rose by
8.0 ps, both within their limits. The SRAMs are clocked 8 to 10 ps later
against the mean than on the start layout (+20.3 to +106.0 ps at SS), and
sign-off's hold at their inputs passes.

What was not run or stays open
------------------------------

- The routed netlist's equivalence proof against the RTL was left
  undecided again on this build (exit 2 after 13 minutes: no relation
  between the registers found, 27,666 registers without a partner), as
  twice on the start layout. After the release, ``make equivalence-routed``
  was changed to take the synthesized netlist as its golden; run on this
  build's routed netlist (15_eco) with commit e304174, it proved the two
  equal in 2 minutes 40 seconds, and the synthesized netlist is proved
  against the RTL, so the two proofs together tie this layout to the RTL.
  The same job on a copy with the ``cx_tdata[0]`` output buffer made an
  inverter found the difference (``make equivalence-routed-bad``, exit 1).
  A fourth direct job against the RTL, with ``clock_gates: as_enables``,
  was also left undecided (15 minutes). Sign-off's equiv and rtl checks
  pass, and its rtl check rests 2,249 of 59,261 compare points on random
  simulation.
- Mutant survivors 90, 103 and 108 of the control draw stay
  (runs/mutants.rst).
- The SRAM views are typical only, so timing through the macros, their
  power and the IR drop are estimates, and IR drop is taken at the M9 pin
  shapes, not at the SoC's bumps.
- No RTL change was made, so the register groups that the breakdown finds
  clocked without new data are left as they were.
