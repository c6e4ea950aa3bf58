Port repairs on the speed-grade layout
======================================

Five faults were found in the frozen RTL and constraints after the first
full pass at 666.6 ps (R5 of the speed grade record). Three of them lose
or corrupt data that a host which keeps the documented rules relies on, so
the RTL was changed after its freeze at 53ef6c8 and the block was laid out
again (run P1) and signed off again at both grades.

Faults
------

Edge numbers follow the specification: T is the swap of a full switch,
T_B the swap of a reload-only switch, s the first edge that samples
``rst_n`` low.

=====================================  ==============================================  ===========================================
Fault                                  Seen on 7d0f41d                                 Cause
=====================================  ==============================================  ===========================================
Access lost after a reload-only        A cache access in the edge after the            The event was loaded from the swap (T + 4),
switch                                 switch-done event is dropped (error event       but a reload-only switch reads until
                                       ``0xF0000020``), in every queued case           T_B + 11 and the access waiting behind it
                                       tried                                           runs after that, so the waiting register
                                                                                       was still full
WORK_READ two swaps old                After a reload-only swap a WORK_READ            The row read was issued from the active
                                       returned the set that was active before the     bank as soon as the request was queued,
                                       previous swap, up to T_B + 9; after a full      before the reload had written the rows
                                       switch, row 7 near the swap                     that land after the swap
SRAM words written at the end of a     22 of 64 random shifts changed 72 words over    Each ``ce`` was ``enable & ~scan_en``, and
scan shift                             all 13 macros, with the documented reset        the enables decode scan flops without
                                       after the shift                                 reset, so the first functional edges acted
                                                                                       on shifted requests
LUT_WRITE ending at s carried out      The new word is read back after the reset       ``lut_req`` is registered at s + 1 and the
                                       (6 of 6 cases)                                  macro wrote at s + 2 while the
                                                                                       synchronised reset was already asserted
``scan_en`` untimed                    All 20,922 loads of ``scan_en`` unconstrained   Case analysis on ``scan_en`` in both
                                       at SS and FF in mode shift                      modes, so no mode and no hand-off view
                                                                                       timed its net
=====================================  ==============================================  ===========================================

Mends
-----

- Commit a85eb89: the configuration unit counts the reload read ends
  against the swaps and loads a switch-done event only when the swap's
  reads have ended and the access that waited for them has run. A full
  switch's event stays at T + 4, a reload-only switch's moves to T_B + 14.
  Error events and replies pass an event that is not yet due. The
  sequencer keeps a count per bank from its engine's start until seven
  edges after it stops, and the cache holds a WORK_READ's row read while
  the active bank's count runs.
- Commit f13ff67: one plain flop on the free clock (``u_scan_hold``),
  kept off the scan chains by the scan swap (af1b331), is set in every
  edge with ``scan_en`` high and cleared in the first edge of the
  synchronised reset. Every SRAM ``ce`` is held low while that flop or the
  synchronised reset is high.
- Commit 7f27e40: mode shift leaves ``scan_en`` free, so sign-off times it
  against its 2,000 ps budget. The hand-off views gain shift-mode timing
  models at SS and FF (2ce4dbe). The reset crossing is listed in mode
  shift too (89c64fd), since ``rst_n`` now reaches the synchroniser there
  through its functional input.

The interface gives the new latency bounds (Replies and events): with
``sts`` idle, T + 4 or T_B + 14 from a swap to its event, and read headers
3, 6, 7 and 8 edges after STATUS_READ, LUT_READ, COEF_READ and WORK_READ.

Tests
-----

Every test below was run on 7d0f41d (the RTL and constraints before the
mends) and on the mended design.

======================================  ==========================================  ==========
Test                                    On 7d0f41d                                  Mended
======================================  ==========================================  ==========
``event_access`` (directed bench,       FAIL: 864 of 864 queued cases drop the      PASS
963 cases)                              access or lose the write; 99 full-switch
                                        cases pass
``work_read_full``                      FAIL: row 7 at T - 2, set two swaps old     PASS
                                        (24 mismatches)
``work_read_queued``                    FAIL: rows 0 to 7 from T_B - 2 to T_B + 9   PASS
                                        (3,444 mismatches); event at T_B + 4
``reset_write``                         FAIL: LUT_WRITE ending at s written         PASS
                                        (6 of 6)
Scan check, all 3,328 SRAM words, 64    FAIL: 22 sessions changed 72 words          PASS
random shifts                                                                       (0 words)
``make check-scan-enable``              FAIL: 20,922 of 20,922 loads                PASS
                                        unconstrained
Lockstep faults ``event``, ``work``     new faults                                  each fails
and ``hold``
======================================  ==========================================  ==========

The directed runs stand in a bench of their own
(tb/natore_sic_directed_tb.sv), because the sign-off bench and its sixteen
case sets are locked. The locked cases pass on the mended RTL as they are:
their windows allow the later events of reload-only switches. The reference
model takes the new bounds, and ``make cases`` rewrites the other case sets
from it and leaves the locked ones. ``make lockstep`` now compares ``sts``
as replies, switch-done events and error events within the documented
bounds, with the rest of the ports compared at every edge; its 34 cases
and 12 seeds pass, and release 2.0 returns 5 to 25 stale WORK_READ rows
per seed where the mended RTL returns none. ``make sim`` passes all 38
runs.

Layout P1
---------

P1 is the flow of 82239d6 on the mended RTL, at 666.6 ps, with the same
floorplan rules, pins and spares. The floorplan needed one change: with the
new cell areas, six roundings of the lane macros to the site grid left the
east strip at 15.086 um, its rows were dropped and the east spare group
found no row at scan stitching. Lane 5's macros now step west by whole
sites until the strip holds its rows (5039e72); R5's plan does not change.

=========================================  =====================  =====================
Figure                                     R5                     P1
=========================================  =====================  =====================
Cells at synthesis                         99,491                 99,062
Cells routed                               113,490                110,716
SLVT                                       16,254 (14.5%)         16,611 (15.2%)
Utilization placed, routed                 not recorded           64.0%, 65.0%
Global route overflow                      18 tracks, 18 edges    34 tracks, 34 edges
Router violations                          0                      0
Setup at SS, flow                          +1.44 ps               +6.66 ps
Hold at FF, flow                           +0.13 ps               +4.81 ps
Clock buffers of the tree                  1,161                  1,313
Clock insertion at SS, skew SS/FF          295.4 to 333.8 ps,     286.6 to 331.8 ps,
                                           38.4/25.5 ps           45.1/29.2 ps
=========================================  =====================  =====================

.. image:: port_repairs_layout.png
   :alt: routed layout of P1, 251 x 168 um

The picture is written by ``make flow-picture-routed`` on P1.

Sign-off
--------

``make signoff`` ran from a clean checkout of commit 82239d6 beside the
locked limits, with an empty build folder: it laid out P1 (15_eco.def with
SHA-256 ``7560c659f8187ea8...``, the same as the development run of the
flow of 5039e72 and a clean checkout of 9edcb58) and ran the whole sign-off of
``natore_sic`` and then of ``natore_sic_1500``, each with ``--record``,
with the own checks at both grades beside them.

``natore_sic`` at 1,350 MHz (4,284 s)::

  PASS  slack        36 of 36 items passed, 1827 s
  PASS  crossings    6 of 6 items passed, 260 s
  PASS  mutants      2 of 2 items passed, 4284 s
  OPEN  goals        5 of 6 items passed, 0 s
          fail power_mw: 77.801 (at most 77.71) [open: ...]
  SIGNOFF OPEN natore_sic (not signed off): 27 passed; open: goals; not
               applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS keeps 35.4 ps and hold at FF 5.0 ps (R5: 28.2 and 0.03 ps),
clock skew 45.1 ps, port registers within 25.4 ps of the mean arrival,
IR drop 0.71%, leakage 1.93 mW with the SRAMs (goal 1.999 mW). In mode
shift, with ``scan_en`` now timed, setup keeps 975 ps at SS.

``natore_sic_1500`` at 1,500 MHz (3,610 s)::

  PASS  slack        36 of 36 items passed, 913 s
  PASS  mutants      2 of 2 items passed, 3610 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS natore_sic_1500: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record

Setup at SS keeps 7.8 ps (R5: 0.84 ps) and meets the 5 ps goal, hold at
FF 5.0 ps, IR drop 0.79%, power 81.90 mW with the SRAMs. Both runs wrote
their figures to runs/signoff.csv (``--record``). The whole ``make
signoff`` took 142 minutes; it ends with an error because the own power
check fails at 1,350 MHz. CI's clean clone of the same commit passed
``.ci/run`` in 29 minutes, beside the sign-off, and built the same DEF.

The own checks at 1,350 MHz pass but for the power bound::

  CHECK scan_shift PASS 16 chains of 1212 to 1213 flops at 200 MHz, 19395 of 19395 netlist
        flops in chains, 1 kept off (u_scan_hold.shifted$_SDFF_PP1_); SRAMs of 13 macros by
        256 words after 64 random shifts and resets: 0 sessions changed words
  CHECK scan_enable PASS ... ss: 19395 of 19395 scan flop SE pins, 1471 of 1471 clock gate
        test enables, 13 of 13 macro ce gates ... SE +1039.0/+68.9 ...
  CHECK power_ratio FAIL idle 5.3% (1.956 mW, limit 15%), ... partial_03 35.0% ... of full
        load 37.085 mW (limit 37.0 mW, clock network 10.325 mW, leakage 0.252 mW at TT ...)
  CHECK design_figures PASS ... ss insertion 286.6 to 331.8 ps ... skew 45.1 ps (at most 50)

At 1,500 MHz all six pass, the design figures against the tree targets
derived for 666.6 ps (insertion at most 333 ps, skew 46 and 41 ps) and the
power ratios with the workload at 41.18 mW and 68.3 Msps.

Power at 1,350 MHz
------------------

The tree builder gave P1 152 more clock buffers than R5 (1,087 leaf and
226 upper buffers, against 1,024 and 137), with a tighter skew before
routing (28.7 ps against 33.5 ps) and 2% less clock wire. The clock
network rose from 9.80 to 10.33 mW at TT in the power check's full-load
run, and the rest of the standard cells moved by 0.1 mW. That puts
full-load power at 37.085 mW, 0.085 mW over release 2.0's bound of 37.0
mW, and sign-off's power with the SRAMs over its goal of 77.71 mW. Idle
power rose from 1.58 to 1.96 mW (5.3% of full load). The RTL changes add
ten registers to the tree's 19,396 sinks and no clock gate. By cell, the
routed tree of P1 has 436 BUFx6f, 493 BUFx4, 260 BUFx24 and 110 BUFx12f
buffers, where R5's had 190, 461, 337 and 123 (counted in each 15_eco.def),
so the growth is in the middle sizes. The cause in the tree builder was
not found, no layout run was made to win the power back, and both misses
stand in tb/pending.

Not done
--------

- No layout setting was changed to recover the clock tree's power.
- The sign-off bench has no upper bound on switch-done events; only the
  directed runs and the lockstep bench check the bounds.
- A WORK_READ waits as long as reload-only switches follow each other at
  the least spacing of 16 edges, since the active bank then never stops
  loading. The interface says so.
- The hand-off views were written on P1 for mode shift and checked, but
  ``make release`` was not run.
