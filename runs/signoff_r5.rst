Whole sign-off run on R5
========================

``signoff run signoff/natore_sic.toml --record`` (signoff 1.6d, four cores,
118 minutes) on the routed R5 layout of routing.rst, its GDS and its
synthesized netlist, from a snapshot of those three files, so that no flow
run could change them under the run. The RTL is that of commit 26f3004,
the layout scripts those of commit 2045641. The run wrote runs/signoff.csv.

::

  PASS  lock         2 of 2      PASS  lvs          7 of 7
  PASS  size         2 of 2      PASS  electrical  13 of 13
  PASS  design      14 of 14     PASS  parasitics   3 of 3
  PASS  bench       14 of 14     PASS  slack       36 of 36
  PASS  placement    4 of 4      PASS  corners     11 of 11
  PASS  structure    6 of 6      PASS  macros      11 of 11
  PASS  grid         7 of 7      PASS  rtl          7 of 7
  PASS  coverage     3 of 3      PASS  power        3 of 3
  PASS  crossings    3 of 3      PASS  gatesim     22 of 22
  PASS  equiv        6 of 6      PASS  ir           2 of 2
  PASS  routing      6 of 6      PASS  exceptions   3 of 3
  PASS  constrained 19 of 19     PASS  clocks      10 of 10
  PASS  sdc         20 of 20     PASS  drc          3 of 3
  PASS  mutants      2 of 2      PASS  goals        2 of 2
  N/A   antenna      the kit has no antenna rules
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS natore_sic: 28 passed; not applicable: frozen, antenna, rebuilt,
               levels, faults, record

Tightest items::

  setup/func/SS    +8.1 ps   rx_tdata[72] to rx_data[72]
  setup/func/TT   +75.2 ps   rx_tvalid to clockgate$_11/ENA
  hold/func/FF     +1.9 ps   rx_tdata[126] to rx_data[126]
  hold/func/SS    +16.2 ps   cfg_data[17] to u_cfg.sts_tdata[4] (scan input)
  slew/func/TT     53.5 ps   (at most 60), 0 of 19,533 clock pins over
  port_skew/SS     26.0 ps   (at most 37.0), 0 of 452 port registers over
  drop/VDD         1.39 %    9.7 mV (at most 3 %)
  drop/VSS         1.51 %    10.6 mV
  coverage         96.4 % of lines, 96.2 % of branches
  mutants          30 of 30 caught; control draw: survivors 90, 103, 108

  figures: synth_cells=97730 die_area_um2=42287 core_area_um2=40494
           cell_area_um2=17450 wire_length_um=8.7614e+05 power_mw=84.833
           setup_slack_ns=0.008101 hold_slack_ns=0.001929 stream_msps=84.375

Notes that the run printed: the SRAM views are typical only, so paths
through the macros, their power and the IR drop are estimates; the drop is
static with each rail fed over its twelve M9 pin shapes, the optimistic
case (a feed at the SoC's bump positions was not run); the kit's DRC deck
ran on 89 of the die's 442 windows; LVS traced the GDS's metal and vias to
the cells' pins, with the SRAMs as black boxes by their LEF pins.

The project's own checks on the same layout (build of R5, run beside the
sign-off):

::

  CHECK scan_shift PASS 16 chains of 1220 to 1221 flops at 200 MHz,
        19533 of 19533 netlist flops in chains
  CHECK xprop_reset PASS rtl 0 of 106 edges with an unknown output, first
        beats taken at r+3; netlist 0 of 106 edges with an unknown output
  CHECK design_figures PASS utilization 63.0% at placement before the tree,
        65.2% routed; clock gating 99.6% of 19533 flops; SLVT 24.9% of
        109313 cells; ss insertion 273.5 to 449.6 ps
  CHECK power_ratio FAIL idle 3.3% (1.482 mW, limit 15%), partial 34.6%
        (15.415 mW, limit 40%), partial_high 41.7% (18.568 mW, limit 40%)
        of full load 44.532 mW; standard cells at TT, extracted parasitics

The partial load on streams 2 and 3 misses; it is listed in signoff/pending
(row partial_power_high) with its cause.
