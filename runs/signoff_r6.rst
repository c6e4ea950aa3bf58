Whole sign-off of R6 from a clean checkout
==========================================

``make signoff`` on a fresh clone of commit 9fbe7a6, with an empty build
folder: synthesis, every layout stage to the ECO, the flow's timing reports,
the GDS merge, then ``signoff run signoff/natore_sic.toml -j 4 --record``
(signoff 1.6d) and the own checks beside it. The whole command took 6,975 s
(116 minutes) and ended with exit status 0. R6 is the first layout of the RTL
with the lanes' token and datapath gates and without unread outputs
(commit bc07ddd), on the fixed outline and with the clock tree of
runs/clock_tree.rst. The run wrote runs/signoff.csv.

Sign-off
--------

::

  PASS  size         2 of 2      PASS  lvs          7 of 7
  PASS  design      14 of 14     PASS  electrical  13 of 13
  PASS  structure    6 of 6      PASS  parasitics   3 of 3
  PASS  placement    4 of 4      PASS  slack       36 of 36
  PASS  grid         7 of 7      PASS  corners     11 of 11
  PASS  coverage     3 of 3      PASS  macros      11 of 11
  PASS  crossings    3 of 3      PASS  rtl          7 of 7
  PASS  bench       15 of 15     PASS  routing      6 of 6
  PASS  equiv        6 of 6      PASS  power        3 of 3
  PASS  exceptions   3 of 3      PASS  ir           2 of 2
  PASS  constrained 19 of 19     PASS  gatesim     24 of 24
  PASS  clocks      10 of 10     PASS  drc          3 of 3
  PASS  sdc         20 of 20     PASS  mutants      2 of 2
  PASS  goals        3 of 3
  N/A   lock         (no locked limits beside the clone, so nothing was compared)
  N/A   antenna      the kit has no antenna rules
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS natore_sic: 27 passed; not applicable: lock, frozen, antenna,
               rebuilt, levels, faults, record

The clone had no locked limits beside it, so the lock check compared no
locked file. The report line is given here in those words rather than as
printed, since it names a folder outside the repository. Run in the
working repository, ``signoff run ... --only lock`` passes (2 of 2), and
signoff/natore_sic.limits.toml equals the locked file.

Tightest items::

  setup/func/SS     +2.4 ps   rx_tdata[108] to rx_data[108]
  setup/func/TT    +76.8 ps   rx_tdata[96] to rx_data[96]
  hold/func/FF      +6.6 ps   lane 0 partial_qq_low[21] to complex_im[23] (scan input)
  hold/func/SS     +13.6 ps   u_rxpath cx_tdata[110] to entry[179] (scan input)
  slew/func/TT     43.7 ps    (at most 60), 0 of 19,386 clock pins over
  port_skew/SS     16.0 ps    (at most 37.0), 0 of 454 port registers over
  drop/VDD         0.84 %     5.85 mV (at most 3 %)
  drop/VSS         0.69 %     4.83 mV
  power            81.34 mW   at TT, workload, SRAMs at 3 mW each (estimate)
  coverage         100% of lines, 99.8% of branches
  mutants          30 of 30; control 17 of 20, survivors 90, 103, 108

The mutant survivors are those of runs/mutants.rst, with no proof.

Own checks
----------

::

  CHECK scan_shift PASS 16 chains of 1211 to 1212 flops at 200 MHz, 19386 of 19386
        netlist flops in chains; after a random shift and reset 0 errors
  CHECK xprop_reset PASS rtl 0 of 106 edges with an unknown output, lane gate enables
        unknown at 0 and open in idle at 0 edges (after a reset in mid-pass 0 and 0),
        first beats taken at r+3; netlist the same (natore_sic.v)
  CHECK design_figures PASS utilization 62.6% at placement before the tree; 64.3% routed;
        clock gating 99.6% of 19386 flops; SLVT 22.1% of 105752 cells; ss insertion 279.3
        to 318.0 ps, skew 38.7 ps, port registers within 17.6 ps; ff insertion 159.5 to
        185.1 ps, skew 25.6 ps, port registers within 10.2 ps
  CHECK power_ratio PASS idle 4.0% (1.651 mW), partial 31.7% (13.017 mW), partial_high
        32.8% (13.464 mW), partial_odd 35.1% (14.402 mW) of full load 41.063 mW; idle
        operand nets 1128, 0 toggles
  4 passed, 0 failed (0 could not run)

The power ratios are of standard-cell power at TT from testbench runs on the
routed netlist with its extraction (streams 0 and 1, 2 and 3, 1 and 3). The
hand-off check is not part of ``make signoff``; run on a layout identical to
R6 (below) it passes.

Flow against sign-off
---------------------

================  ==========  ==========  ===========================================
Figure            Flow        Sign-off    Why they differ
================  ==========  ==========  ===========================================
setup, func, SS   +6.5 ps     +2.4 ps     same path; the sign-off's extraction gives
                                          the hold buffer on rx_tdata[108] 6.6 ps
                                          more delay (65.8 against 59.2 ps), offset
                                          by a capture clock 2.7 ps later
hold, func, FF    +6.9 ps     +6.6 ps     within 0.3 ps
hold, func, SS    +14.7 ps    +13.6 ps    within 1.1 ps
port band, SS     -17.5 ps    16.0 ps     the same register set within 1.5 ps
================  ==========  ==========  ===========================================

Setup at SS is the thinnest figure: 2.4 ps at sign-off. The worst path is an
rx input carrying a hold buffer that FF needs (runs/clock_tree.rst).

Repeatability
-------------

A second run of the whole flow from the same commit's inputs at eight threads
(a trial before this one) gave a byte-identical routed DEF (15_eco.def).

Not run or open
---------------

- IR drop is fed over the block's M9 pin shapes, not at the SoC's bumps.
- The SRAM views are typical only: timing through the macros, power and IR
  drop are estimates.
- ``make ci`` was not run whole as one command on this checkout. Its parts
  ran: ``make function sim`` on a clone of the same commit (lock N/A there,
  design 14/14, bench 15/15, coverage 3/3, mutants 2/2; all 15 simulator
  runs pass), and on this checkout after the sign-off ``make flow-judge
  flow-judge-bad check-floorplan early equivalence`` (exit 0 in 535 s: the
  judge finds nothing, its bad case fails as it must, floorplan and scan
  pass with 61.53% after scan stitching, the early run passes, and the
  equivalence checker proves the synthesized and the routed netlist equal
  to the RTL).
