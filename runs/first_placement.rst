First placement
===============

The flow's synthesis (RVT, LVT and SLVT at SS) gave 95,445 cells with 19,523
registers and 3,180 clock gates. The core was sized from it: 15,991 um2 of
cells after the scan swap, 8,778 um2 of macros and the taps, over 62%, at
3:2 on the row grid, gives 245.376 x 164.160 um. The placed utilization
before repair was 61.96%.

Before repair the worst path missed by 202 ps (TNS -153 ns): it ran from the
switch sequencer's step register through the cache's address logic to the
address and chip-enable pins of all twelve macros, across the die.
Placement repair buffered and sized it; after repair and detailed placement
the worst slack was +10.5 ps with ideal clocks, TNS 0, and hold +27.4 ps.

::

  Startpoint: g_lane[1].u_lane.difference[44]$_DFFE_PP_
  Endpoint:   g_lane[1].u_lane.scale_high[73]$_DFFE_PP_
              ...   678.0   data arrival time
  (interpolator multiply, 21 cells deep, FAx1 carry chain)

The nearest paths are the interpolator's ``scale_low`` and ``scale_high``
and the LMS ``gradient`` registers of every lane, 10 to 13 ps positive, and
three die-wide paths with 22 to 49 ps: switch to macro pins, accumulator
error to every lane, cache row base to every lane. 99.7% of the flops are
behind a clock gate; SLVT is 13.4% of the cells.

A trial global route used 20.2% of the routing resources with no overflow;
1.1% of the die is above 100% locally, next to lane 3's even macro. The
floorplan and scan check passed on all items (16 chains of 1,220 to 1,221
flops), and sign-off's ``--early`` run passed lock, placement, sdc,
constrained and exceptions. Clock tree, hold at FF and routing were not run
in this record.
