Release 1.0
===========

Release 1.0 is commit e7034bd. We cloned it next to the locked limits, with
an empty build folder and an empty HOME, and ran ``make signoff``, then
``make handoff check-handoff check-handoff-bad``, then ``make release``
(``signoff run signoff/natore_sic.toml --release``, signoff 1.6d). The
inputs that make the layout are those of R6 (runs/signoff_r6.rst) apart
from a comment in the pin script, and the layout came out the same: the
synthesized netlist and the routed DEF have the same SHA-256 as R6's
(``3d9badd1...`` and ``cc9231a6...``), and runs/signoff.csv was written
back unchanged.

make signoff
------------

The command took 6,538 s (109 minutes) and ended with exit status 0. The
lock check compared the project with the locked files this time, so 28
checks passed::

  PASS  lock         2 of 2      PASS  lvs          7 of 7
  PASS  size         2 of 2      PASS  electrical  13 of 13
  PASS  design      14 of 14     PASS  parasitics   3 of 3
  PASS  structure    6 of 6      PASS  slack       36 of 36
  PASS  placement    4 of 4      PASS  corners     11 of 11
  PASS  crossings    3 of 3      PASS  rtl          7 of 7
  PASS  grid         7 of 7      PASS  routing      6 of 6
  PASS  bench       15 of 15     PASS  power        3 of 3
  PASS  coverage     3 of 3      PASS  exceptions   3 of 3
  PASS  equiv        6 of 6      PASS  constrained 19 of 19
  PASS  macros      11 of 11     PASS  clocks      10 of 10
  PASS  sdc         20 of 20     PASS  gatesim     24 of 24
  PASS  ir           2 of 2      PASS  drc          3 of 3
  PASS  mutants      2 of 2      PASS  goals        3 of 3
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS natore_sic: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record

Every figure equals R6's: setup +2.4 ps at SS (rx_tdata[108]), hold +6.6 ps
at FF and +13.6 ps at SS, clock slew 43.7 ps at TT, port skew 16.0 ps, IR
drop 0.84% on VDD and 0.69% on VSS, 81.34 mW on the workload (1.97 mW
leakage), 105,752 placed cells, coverage 100% of lines and 99.8% of
branches, mutants 30 of 30 and 17 of 20 in control (survivors 90, 103 and
108).

Own checks, beside the sign-off in the same command::

  CHECK scan_shift PASS 16 chains of 1211 to 1212 flops at 200 MHz, 19386 of 19386
        netlist flops in chains; after a random shift and reset 0 errors
  CHECK xprop_reset PASS rtl 0 of 106 edges with an unknown output, ... first beats
        taken at r+3; netlist the same
  CHECK design_figures PASS utilization 62.6% at placement before the tree; 64.3%
        routed; clock gating 99.6% of 19386 flops; SLVT 22.1% of 105752 cells; ss
        insertion 279.3 to 318.0 ps, skew 38.7 ps; ff insertion 159.5 to 185.1 ps,
        skew 25.6 ps
  CHECK power_ratio PASS idle 4.0% (1.651 mW), partial 31.7% (13.017 mW), partial_02
        34.6% (14.225 mW), partial_03 35.1% (14.423 mW), partial_12 32.3% (13.243 mW),
        partial_odd 35.1% (14.402 mW), partial_high 32.8% (13.464 mW) of full load
        41.063 mW; idle operand nets 1128, 0 toggles
  4 passed, 0 failed (0 could not run)

The bench printed FIGURE sample_cycles 16 (84.4 Msps a stream) in the
workload run and FIGURE switch_cycles 34 in both the workload run and the
spacing run. The spacing run measures the latency of 43 commands, in the pairs
and bursts of the review case R2: 20 of them
take 34 edges, the rest 13 to 33, and none more (bound 36).

Hand-off views
--------------

``make handoff`` wrote the views in 616 s together with the checks below.
The hand-off check passed, and each of its bad cases failed for its own
reason::

  CHECK handoff PASS 458 pins; model minus flat slack, worst a group, within 5.0 ps;
        ss: rx setup +1.0 hold -1.1, cx setup -1.5 hold +1.0, tx setup +0.9 hold -1.1,
        cfg/sts setup -1.6 hold -1.1, clock 269.9/394.7 ps against 270.3/393.0;
        ff: rx setup +0.9 hold -1.3, cx setup -1.6 hold +1.0, tx setup +1.0 hold -1.3,
        cfg/sts setup -1.6 hold -1.3, clock 155.3/227.3 ps against 154.9/226.1

Floorplan check and equivalence
-------------------------------

After the release run, ``make check-floorplan equivalence`` on the same
build (both are part of ``make ci``, not of ``make signoff``) passed::

  CHECK utilization  PASS  61.53% of 40493.7 um2 in 08_scan_stitch.def, target 62% +- 1.0
  CHECK scan         PASS  16 chains of 1211 to 1212 flops, scan_en at all 22548 SE pins
  PASS floorplan and scan

The equivalence checker proved the synthesized and the routed netlist equal
to the RTL (both jobs ended with exit status 0 and a proof of equivalence),
with ``scan_en`` held at 0. Its own report lines are kept in the build
folder, not here.

Release run
-----------

``make release`` ran the sign-off command with ``--release`` on the same
build, alone, and took 5,959 s (99 minutes), exit status 0. A release runs
every check and allows nothing open; signoff/pending was empty. This run
also compared the main figures with runs/signoff.csv::

  PASS  lock         2 of 2 items passed
  ...   (every group as above, with the same figures)
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
  PASS  record      20 of 20 items passed
  SIGNOFF PASS natore_sic: 29 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults

Its report gives ``"release": true`` and the same routed DEF
(``cc9231a6...``).

Notes
-----

- The first ``make release`` was started while ``make handoff`` ran in the
  same build folder. Both updated the synthesis input record at once, and
  the release stopped after a second (exit 2) with the record removed. The
  second ``make release``, started alone, ran synthesis again, which gave
  the same netlist byte for byte, and went on from there. Two make commands
  should not share one build folder.
- The sign-off rtl check notes that 2,244 of its 59,261 compare points
  rest on 20,000 random cycles, not on a proof. The equivalence checker's
  own proofs of the synthesized and routed netlists are not part of
  ``make signoff``; they ran after it (above), and CI runs them.
- The mutant survivors 90, 103 and 108 remain without a killing test or a
  proof (runs/mutants.rst).
