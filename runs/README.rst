Runs
====

One row per run that decided something. Slack is at SS in mode func, with
5% OCV and 22 ps uncertainty; before the clock tree it is with ideal
clocks. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `first_synthesis`_ L = 6, RVT
     - synthesis
     - -112 (estimate)
     -
     -
     -
     -
     - 106,189
     - 22,538
   * - `first_synthesis`_ L = 6, RVT and SLVT
     - synthesis
     - -41 (estimate)
     -
     -
     -
     -
     - 92,346
     -
   * - `first_synthesis`_ L = 5, RVT and SLVT
     - synthesis
     - -62 (estimate)
     -
     -
     -
     -
     - 112,235
     - 23,865
   * - `first_placement`_ L = 6
     - detailed placement
     - +10.5
     - 0
     - +27.4
     - 0 (trial route)
     -
     - 98,850
     - 15,991 (synthesis, scan)

   * - `routing`_ R1
     - ECO after detailed routing
     - +3.4
     - 0
     - +3.5 (FF)
     - 0
     - 0
     -
     -
   * - `routing`_ R2, synthesis with equivalence hints
     - ECO after detailed routing
     - -38.3
     - -1,637
     -
     - 0
     - 0
     -
     -
   * - `routing`_ R3, repair spends area
     - ECO after detailed routing
     - +1.0 (flow), -4.1 (sign-off)
     - 0 (flow), -4.1 (sign-off)
     - +3.3 (FF, sign-off)
     - 0
     - 0
     - 107,999
     - 26,265 (65%, global route)
   * - `signoff_first`_ on R3
     - whole sign-off
     - -4.1
     - -4.1
     - +3.3
     - 0
     - 0
     - 107,999
     -
   * - `routing`_ R4, RTL 26f3004, tree slew 62/66 ps
     - ECO after detailed routing
     - -9.4
     - -66.5
     - +13.9 (SS)
     - 0
     - 0
     -
     -
   * - `routing`_ R5, SLVT gates on port enables
     - ECO after detailed routing
     - +6.1
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 109,313
     -
   * - `signoff_r5`_ on R5
     - whole sign-off, SIGNOFF PASS
     - +8.1
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 109,313
     - 17,450 (standard cells, sign-off)

   * - `clock_tree`_ B1, old tree stage, netlist of fc8f49f
     - ECO after detailed routing
     - +6.0
     - 0
     - +5.3 (FF)
     - 0
     - 0
     -
     -
   * - `clock_tree`_ C3, lane regions lifted for the tree
     - ECO after detailed routing
     - +7.7
     - 0
     - +7.3 (FF)
     - 0
     - 0
     -
     -
   * - `signoff_r6`_ R6, ``make signoff`` from a clean checkout of 9fbe7a6
     - whole sign-off, SIGNOFF PASS; own checks pass
     - +2.4 (flow +6.5)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 105,752
     - 17,076 (standard cells, sign-off)
   * - `release_1_0`_ release 1.0, ``make signoff`` and ``make release`` from a clean checkout of e7034bd
     - whole sign-off and release run; own checks and hand-off check pass; layout R6 again
     - +2.4 (flow +6.5)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 105,752
     - 17,076 (standard cells, sign-off)
   * - `flow_correlation`_ R6's routed layout, ECO again on the extraction that sign-off uses, ECO margin 5 ps
     - ECO after detailed routing; sign-off slack check only
     - +8.9 (flow +7.0)
     - 0
     - +6.6 (FF)
     - not read
     - 0 (router)
     - 105,769
     -

   * - `spare_cells`_ S1, R6's netlist with 30 spare groups (1,080 cells)
     - ECO after detailed routing; sign-off slack, electrical, structure and placement pass; own checks pass
     - +10.8 (flow +10.1)
     - 0
     - +3.5 (FF)
     - 25 edges in the congestion report
     - 0
     - 105,685
     - 17,180 (standard cells, sign-off)

   * - `release_1_1`_ release 1.1, ``make signoff``, ``make handoff`` and ``make release`` from a clean checkout of c44fa28
     - whole sign-off and release run; own checks and hand-off check pass; spares, sign-off's extraction in the ECO
     - +10.8 (flow +10.3)
     - 0
     - +3.5 (FF)
     - 25 edges in the congestion report
     - 0
     - 105,685 (1,080 spares)
     - 17,180 (standard cells, sign-off)

   * - `release_1_2`_ ECO 1 on release 1.1's database, development build: sign-off of ``natore_sic_eco1`` without ``--record``
     - whole sign-off: 29 checks pass, frozen among them; record fails for want of a recorded row; own checks pass
     - +7.9 (flow +7.0)
     - 0
     - +3.5 (FF)
     -
     - 0
     - 105,685 (21 spares in use)
     - 17,180 (standard cells, sign-off)

   * - `release_1_2`_ release 1.2, ``make signoff``, ``make handoff`` and ``make release`` from a clean checkout of 3c9363d
     - whole sign-off (29 checks, frozen among them) and release run (30 checks) pass; own checks, hand-off check and abstract comparison pass
     - +7.9 (flow +7.0)
     - 0
     - +3.5 (FF)
     -
     - 0
     - 105,685 (21 spares in use)
     - 17,180 (standard cells, sign-off)
   * - `power_recovery`_ start: folded RTL with release 1.2's flow, development build
     - flow judge passes; 39.54 mW at full load, over 37.0
     - +18.4 (flow)
     - 0
     - +12.8 (flow, SS)
     -
     - 0
     - 106,648
     -
   * - `power_recovery`_ trials 1 to 3: clock spacing, recovery at global route and on the routed layout
     - setup 0.0 ps at SS (1); no cell resized (2, 3); dropped
     -
     -
     -
     -
     -
     -
     -
   * - `power_recovery`_ trial A: clock gate merge, 32 registers in 40 um, keyed by net names
     - flow judge fails on SLVT (28.0%); 37.69 mW
     - +7.95 (flow)
     - 0
     - +7.12 (flow, FF)
     -
     - 0
     - 105,052
     -
   * - `power_recovery`_ trial B: merge of 20 registers in 25 um
     - flow judge passes; 36.15 mW
     - +6.95 (flow)
     - 0
     - +5.93 (flow, FF)
     -
     - 0
     - 105,164
     -
   * - `power_recovery`_ trial C: as B, test enable by source, port gates kept
     - flow judge passes; 34.75 mW; sign-off slack and electrical pass
     - +8.8 (flow +8.2)
     - 0
     - +2.5 (FF)
     -
     - 0
     - 105,497
     -
   * - `release_2_0`_ release 2.0, ``make signoff``, ``make handoff`` and ``make release`` from a clean checkout of 8daf62d
     - whole sign-off (28 checks) and release run (29 checks) pass; own checks, hand-off check and abstract comparison pass; 34.75 mW at full load
     - +8.8 (flow +8.2)
     - 0
     - +2.5 (FF)
     -
     - 0
     - 105,497
     - 16,772 (standard cells, sign-off)
   * - `speed_grade`_ gate: release 2.0's routed layout timed at 666.6 ps (1,500 MHz)
     - timing only (``make speed-gate``); 1,610 endpoints fail, 86% in the lanes
     - -56.4
     - -31,780
     - +3.0 (FF)
     -
     -
     -
     -
   * - `speed_grade`_ one-lane trial: lane 2 synthesized and placed alone at 666.6 ps
     - detailed placement, ideal clocks (``make lane-trial``)
     - +13.2
     - 0
     -
     -
     -
     - 15,630 (lane)
     - 2,475 (lane)
   * - `speed_grade`_ R1: release 2.0's RTL and scripts at 666.6 ps
     - ECO after detailed routing; rx_tvalid's clock gates miss; 35.8% SLVT
     - -38.6 (flow)
     - -362
     - +2.2 (flow, FF)
     - 0
     - 0
     - 110,425
     - 23,554 (synthesis)
   * - `speed_grade`_ R3: receive data register loads in every edge, repair capped at 5x leakage
     - ECO after detailed routing; hold at FF misses on rx_data[70]
     - +1.4 (flow)
     - 0
     - -6.8 (flow, FF)
     - 18 tracks on 18 edges
     - 0
     - 113,485
     - 23,540 (synthesis)
   * - `speed_grade`_ R4: R3 with a delay cell beside each register under the hold margin
     - ECO after detailed routing; not taken
     - -18.1 (flow)
     - -215
     - +2.2 (flow, FF)
     -
     - 0
     -
     -
   * - `speed_grade`_ R5: R3 with the ECO stage's hold padding (commit 8b2dbcd), first full pass at 666.6 ps
     - ECO after detailed routing; flow judge passes with the 5 ps setup margin listed
     - +1.44 (flow)
     - 0
     - +0.13 (flow, FF)
     - 18 tracks on 18 edges
     - 0
     - 113,490
     - 23,540 (synthesis)
   * - `speed_grade`_ R5, whole sign-off of ``natore_sic_1500`` (``-D layout=``, development build)
     - SIGNOFF OPEN: 27 checks pass, the 5 ps setup goal is open (tb/pending); own checks at 1,500 MHz: design figures miss insertion by 0.8 ps
     - +0.84
     - 0
     - +0.03 (FF)
     - 18 tracks on 18 edges
     - 0
     - 113,490
     - 17,659 (standard cells, sign-off)
   * - `speed_grade`_ R5, whole sign-off of ``natore_sic`` (``-D layout=``, development build)
     - SIGNOFF PASS (28 checks, goals of release 2.0 included); own checks at 1,350 MHz pass; 36.44 mW at full load
     - +28.2
     - 0
     - +0.03 (FF)
     - 18 tracks on 18 edges
     - 0
     - 113,490
     - 17,659 (standard cells, sign-off)
   * - `port_repairs`_ P1: switch-done event, WORK_READ wait and SRAM hold in the RTL, lane 5's macros kept off the east strip
     - ECO after detailed routing; flow judge passes with the 5 ps setup margin
     - +6.66 (flow)
     - 0
     - +4.81 (flow, FF)
     - 34 tracks on 34 edges
     - 0
     - 110,716
     - 23,496 (synthesis)
   * - `port_repairs`_ P1, whole sign-off of ``natore_sic_1500`` (``make signoff``, clean checkout of 82239d6)
     - SIGNOFF PASS (28 checks, the 5 ps setup goal met); own checks at 1,500 MHz pass
     - +7.8
     - 0
     - +5.0 (FF)
     - 34 tracks on 34 edges
     - 0
     - 110,716
     - 17,340 (standard cells, sign-off)
   * - `port_repairs`_ P1, whole sign-off of ``natore_sic`` (same run)
     - SIGNOFF OPEN: 27 checks pass, power goal open (77.80 mW against 77.71 mW, tb/pending); own power check 37.085 mW against 37.0 mW
     - +35.4
     - 0
     - +5.0 (FF)
     - 34 tracks on 34 edges
     - 0
     - 110,716
     - 17,340 (standard cells, sign-off)

.. _first_synthesis: first_synthesis.rst
.. _first_placement: first_placement.rst
.. _routing: routing.rst
.. _signoff_first: signoff_first.rst
.. _signoff_r5: signoff_r5.rst
.. _clock_tree: clock_tree.rst
.. _signoff_r6: signoff_r6.rst
.. _release_1_0: release_1_0.rst
.. _release_1_1: release_1_1.rst
.. _release_1_2: release_1_2.rst
.. _release_2_0: release_2_0.rst
.. _spare_cells: spare_cells.rst
.. _port_repairs: port_repairs.rst
.. _flow_correlation: flow_correlation.rst
.. _power_recovery: power_recovery.rst
.. _speed_grade: speed_grade.rst

The power check of every stream pair on R6 is in runs/power_pairs.rst.
runs/floorplan.png is the floorplan picture of release 1.2 (``make
flow-picture-floorplan``), which release 2.0 keeps, and runs/layout.png
the routed layout of release 2.0 (``make flow-picture-routed`` on its
clean-checkout build). runs/speed_grade_layout.png is R5, the first pass
at 666.6 ps, by the same target.

The bench's sweep of command spacings and cache accesses around a beam
switch, on the frozen and the patched RTL, is recorded in `Beam switch
sweep <switch_sweep.rst>`_. It found a second defect of the switch, which
ECO 1 mends with the first.
