Runs
====

Each row is one run that decided something. Slacks are at the SS corner with
5% OCV, 33 ps setup and 8 ps hold uncertainty, ideal clocks, scan flip-flops
and clock gates in the netlist. Hold before the clock tree is not repaired and
is shown for the record only. No run has reached global routing, so overflow
and DRC counts do not exist yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - lane first synthesis
     - ``rtu_lane``
     - e3b1d90
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,180 um2 cells, 52,269 cells
   * - lane placement
     - ``rtu_lane``
     - e3b1d90
     - global placement
     - -56.1
     - -3,770
     - -6.5
     - not run
     - not run
     - 161.0 x 185.0 um die, 53% at detailed placement
   * - top placement, 50 um spine
     - ``rtu``
     - 9992926
     - detailed placement
     - -53.3
     - -5,114
     - +14.9
     - 47,561 (global-route trial)
     - not run
     - 374.2 x 395.0 um die
   * - top placement, 64 um spine
     - ``rtu``
     - this commit
     - detailed placement and repair
     - -4.1
     - -90
     - +15.5
     - 75 (global-route trial)
     - not run
     - 388.3 x 395.0 um die, 16,210 cells of its own

The records are ``lane_first_synthesis.rst``, ``lane_placement.rst`` and
``top_placement.rst``. The pictures are ``rtu_lane_place.png`` and
``rtu_place.png``.
