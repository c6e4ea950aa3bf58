Spare cells (layout S1)
=======================

Release 1.0 (layout R6) carries no spare cells, so any logic fix after
tape-out would need new base layers. Layout S1 adds the spare groups of the
specification's Floorplan section: 30 groups of 34 gates with a tie-high
and a tie-low cell each, 1,080 cells in all, set in by the scan stitching
stage after global placement and held by dont_touch from there on.

S1 was made from a copy of R6's build, so the netlist is R6's. The spare
settings sit in the flow's common settings file, so every stage ran again.
The DEFs of the floorplan, power grid, scan swap and global placement came
out byte for byte as R6's, and the layout first differs at scan stitching,
where the spares go in. We ran ``make flow-eco flow-results flow-judge
check-floorplan``, ``make own-checks``, ``make checks-bad``, ``make
equivalence``, and ``signoff run --only slack,electrical`` and ``--only
structure,placement`` on the routed layout.

Spares placed, tied and left alone
----------------------------------

The spare check compares every spare of the scan stitching stage with the
final layout::

  CHECK spare_cells PASS 30 groups, 1080 cells (1020 gates, 60 tie cells) in
        08_scan_stitch.def, moved at most 6.7 um in 15_eco.def, every one placed
        and tied, with the same master and nets in both

Every group holds its whole mix, every gate input is on its group's tie net
of the level that the settings give, and no master, pin or tie net changed
between the stages. The legaliser moved spares by up to 6.7 um. The repair
stages (09, 12, 13) reported the 60 tie nets as carrying more pins than
they would allow a tie cell and left them as they were, as dont_touch asks.
The ECO round of S1 found nothing to repair, so the check shows the spares
untouched by the repair stages but has not yet seen an ECO round that
changed cells. In ``make checks-bad`` the spare check fails on a resized
spare, a removed one, a tie net with a buffer behind it and an open input,
and passes on a legalised copy of the same small layout.

The design figures give the spares apart from the functional figures::

  SLVT 25.4% of 104605 cells (limit 28%; 1080 spares apart); spares 1080 cells
  in 30 groups, 105.9 um2; farthest point of the core 41.5 um from a group at
  (151.7, 52.7) (at most 50)

They fail on a DEF without spares (``gating_slvt.def``) and on one whose
only group stands 115.5 um from the far end of the core
(``spares_far.def``).

Timing and area against R6
--------------------------

========================================  ==================  ==================
Figure                                    R6                  S1
========================================  ==================  ==================
setup at SS, sign-off                     +2.4 ps             +10.8 ps
setup at SS, flow                         +6.5 ps             +10.1 ps
hold at FF, sign-off                      +6.6 ps             +3.5 ps
hold at SS, sign-off                      +13.6 ps            +12.4 ps
utilization after scan stitching          61.53%              61.79%
utilization placed, routed                62.6%, 64.3%        62.9%, 64.6%
placed cells (fill and taps apart)        105,752             105,685 (1,080
                                                              spares)
standard-cell area, sign-off              17,076 um2          17,180 um2
SLVT share of the functional cells        22.1%               25.4%
skew at SS, at FF                         38.7, 25.6 ps       47.4, 24.9 ps
port registers from the mean, SS (flow)   -17.5 ps            -23.7 ps
global-route congestion, total edges      37                  25
router DRC violations                     0                   0
full-load standard-cell power at TT       41.06 mW            41.66 mW
spare reach, farthest point of the core   none                41.5 um
========================================  ==================  ==================

The sign-off figures of S1 come from ``--only slack,electrical`` (setup
worst ``rx_tdata[107]`` to ``rx_data[107]``, hold worst at FF into
``u_bank_odd`` of lane 0, no slew, capacitance or fanout violation), and
``--only structure,placement`` passed as well (cell area 17,180 um2). The
routed netlist proved equal to the RTL in ``make equivalence``, and the own
checks passed 5 of 5, power included (idle 4.2%, partial loads 31.8 to
35.2% of full load).

Utilization rose by the spares' 105.9 um2, 0.26% of the core, and stays
inside 61 to 63%. The timing and Vt changes are not caused by the spares'
loads, since they have none. The spares changed the placement that
repair works on, and repair took a different path from its first pass at
stage 09 on. The tree repair of stage 12 then ended at 29.6% SLVT among
the functional cells (R6 13.6%), and the repair on global routes brought it
back to 25.4%. The SLVT share is within its 28% limit but has 2.6 points
left where R6 had 5.9, and the skew at SS has 2.6 ps left of its 50 ps. We
read both as the spread of the repair's results between two near placements
rather than as a cost of the spares, but only one layout with spares was
made, so that spread was not measured.

Not run
-------

- The whole sign-off, the GDS with its DRC and LVS, and the hand-off views
  were not made for S1. The GDS in the build folder is still R6's.
- The sign-off checks of the clock tree (``clocks``), power, IR drop and
  gate-level simulation were not run on S1; the flow's and the design
  figures' clock figures above stand in for the first.
- No ECO was made with the spares, so their use in a metal-only change is
  untried.
