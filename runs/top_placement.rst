Top placement
=============

The top was synthesized with the lanes as black boxes, floorplanned around
four copies of a lane abstract written from the placed lane database (one
corner a session, no driving cell on the clock), placed, and repaired for
setup after legalization (``make rtu-synth rtu-place rtu-report``), on the
RTL with 43 lane scan chains and the object-ray hold in the result steer.

::

   die 0 0 388.260 395.010
   tns max -90.30
   wns max -4.13
   worst slack min 15.51

Spine width
-----------

The first placement used the planned 50 um spine. A global-routing trial on
it overflowed by 47,561, because the two ray-store SRAMs block M1 to M4 over
84 um of the spine and every vertical wire that crosses them (the shared
admission and object-ray buses, the south lanes' steps, the north lanes' hits)
had to pass in what was left. The spine is now 64 um, and the same trial gives
an overflow of 75. The outline is 388.26 x 395.01 um (1.02:1), and the channel
between the rows is 9.98 um.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - detailed placement, before repair
     - -694
     - -260,000
     - 689
   * - after the placement repair step
     - -4.1
     - -90
     - few

Before repair, repair_design had strung buffer chains along high-fanout
enables. The repair step after legalization (``flow/rtu/repair_placed.tcl``)
removes that loss. The remaining worst paths start at a lane's reset copy in
``u_reset_ctrl`` and run through the lane qualification in ``u_step_arb`` and
``u_hit_merge`` into ``u_admit`` free-slot registers and ``hit_data``: deep RTL
cones, to be shortened before freeze. SLVT is 250 cells (1.4%).

The timing rests on a placed, not routed, lane abstract with ideal clocks,
placement-estimated parasitics and the typical-only SRAM view, so it is an
estimate. The top's own 8 scan chains are not stitched yet (3,341 SI pins
open), and hold repair, the clock tree and routing have not run.
