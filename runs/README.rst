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

.. _first_synthesis: first_synthesis.rst
.. _first_placement: first_placement.rst
