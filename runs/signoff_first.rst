First whole sign-off run
========================

``signoff run signoff/natore_sic.toml`` (signoff 1.6d, four cores) on the
routed R3 layout of routing.rst, its GDS and its synthesized netlist, from
a snapshot of those three files so that later flow runs could not change
them under the run. The RTL is that of commit 6348aef.

::

  PASS  size         2 of 2      PASS  lvs          7 of 7
  PASS  design      14 of 14     PASS  electrical  13 of 13
  PASS  structure    6 of 6      PASS  parasitics   3 of 3
  PASS  placement    4 of 4      FAIL  slack       35 of 36
  PASS  grid         7 of 7      PASS  corners     11 of 11
  PASS  bench       14 of 14     PASS  equiv        6 of 6
  PASS  coverage     3 of 3      PASS  macros      11 of 11
  FAIL  crossings    3 of 4      PASS  exceptions   3 of 3
  FAIL  constrained 18 of 19     FAIL  clocks       8 of 10
  PASS  sdc         20 of 20     PASS  rtl          7 of 7
  PASS  routing      6 of 6      PASS  power        3 of 3
  PASS  ir           2 of 2      PASS  gatesim     22 of 22

  fail setup/func/SS: -0.004091 ns, rx_tdata[106] to rx_data[106]$_DFFE_PP_/D;
       1 of 43149 endpoints miss
  fail slew/func/TT: 63.508 ps (at most 60), g_lane[1].u_lane.row_data[20]$_DFFE_PP_/CLK;
       7 of 19528 pins over (and the same in shift)
  fail port_hold: rst_n timed against a clock for setup, with hold cut
  fail reset/rst_n#2: rst_n matches no crossing that an earlier entry has not taken

Static IR drop over the twelve M9 pin shapes of each rail: VDD 1.52%
(10.7 mV), VSS 1.31% (9.2 mV), against 3%. The SRAMs count at 3 mW each and
their views are typical only, so the power and the drop are estimates. The
feed over every M9 pin shape is the optimistic case; a feed at the SoC's
bump positions was not run.

Causes and what followed:

- The rx input path carries a hold buffer for the fast corner, which costs
  more at SS with sign-off's extraction than with the flow's (+1.0 ps in
  the flow, -4.1 ps here). The ECO stage now keeps 8 ps of setup margin;
  that layout has not been through sign-off. Listed in signoff/pending.
- The tree's slew targets of 70 and 75 ps leave 7 clock pins over the
  60 ps limit at TT. Listed in signoff/pending; the targets are to come
  down.
- The flow had dropped the maximum delay on ``rst_n``. It is back as two
  periods, and the early run on the same layout then passes constrained
  (19 of 19).
- The configuration listed the reset crossing for mode shift, which the
  check does not search. The entry is gone.

The run ended after 110 minutes with the last checks::

  PASS  drc          3 of 3   (85 of 425 windows; 13 rules that stock blocks break are not judged)
  PASS  mutants      2 of 2   (survivors 90, 103 and 108 of the control draw)
  PASS  goals        2 of 2   (stream_msps 84.375, bench_max_switch_cycles 34)
  ERROR record       runs/signoff.csv has no row for natore_sic
  SIGNOFF FAIL natore_sic (not signed off): 24 passed; failed: crossings, slack,
               clocks, constrained, record

  figures: synth_cells=95427 core_area_um2=40210 cell_area_um2=17313
           wire_length_um=8.6923e+05 power_mw=82.66 setup_slack_ns=-0.004091
           hold_slack_ns=0.00329

The run was not made with ``--record``, so runs/signoff.csv does not exist
yet; the next whole run records it. Listed in signoff/pending.
