Lane placement
==============

``make lane-place`` at commit e3b1d90 with 43 scan chains took ``rtu_lane``
through synthesis, scan replacement, floorplan, power grid, global placement,
the placement checks of all four constraint files, detailed placement and the
floorplan and scan check. ``make lane-timing`` reported the global placement
at SS. The run uses 8 threads and repeats exactly.

::

   worst slack max -56.1
   tns max -3769.6
   worst slack min -6.5
   failing setup endpoints: 162
   -56.1  7  port  u_table  rst_n -> u_table.state[18][1]$_SDFFCE_PP0P_/D
   lane floorplan check passed
   ok   scan: 19139 scan flops on 43 chains of at most 446, 207 clock gates, every SE from scan_en

Every failing endpoint starts at the ``rst_n`` port and ends at the reset of a
ray-table state register, through 4 to 8 logic levels. The port has 389 ps
inside the lane (35% of the period) and drives about 2,000 synchronous resets
with no buffer tree yet. Between registers the worst path is +109.8 ps
(``table_slot`` to ``step_tmax``, 13 levels), so the lane logic itself meets
the period. The WNS of -56.1 ps lies at the limit of about 5% of the period
(-56 ps).

The fix is a reset register inside the lane in front of the reset tree. It
moves the lane's reset one edge later, so the top's lane-facing state must
follow it by one edge as well, and the reset table of the specification
changes. This is left to the RTL changes before freeze, with the placed
timing of the next run.

``signoff run signoff/rtu_lane.toml --early .../3_place.odb`` gives SIGNOFF
PARTIAL with lock, placement, sdc, constrained and exceptions passing. The
start utilization (cells after scan replacement and the three SRAMs over the
core) is 52.5%, and 53% after detailed placement.

Not checked: hold repair, the clock tree, routing congestion at the east
edge, where the pins stand about 0.1 um apart on M4.
