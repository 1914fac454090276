Lane, first full pass
=====================

The lane was built from the RTL of commit 7e0676f (reset register inside the
lane) through scan insertion, clock tree, global and detailed routing, fill
and GDS with ``make lane-views``, at 8 threads, and then judged by
``signoff run signoff/rtu_lane.toml``. It routes with no DRC marker. It misses
setup by 71 ps on 46 clock-gate enables fed from input ports, and the slew
limit on 46 pins. The picture is ``rtu_lane_route.png``.

Reset
-----

Every failing endpoint of the placed lane in the previous pass started at the
``rst_n`` port. With the lane's own reset register, timing-driven placement
reads a worst slack of +19.7 ps, against -56.1 ps before.

Clock tree
----------

The first tree, with chains stitched by location, left 17,319 hold misses
(worst -101.5 ps) on scan inputs between gated branches, and hold repair
stopped at its buffer limit::

   [INFO RSZ-0032] Inserted 12122 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Nearly every flip-flop sits behind one of 207 inferred clock gates. The chains
are now stitched by clock net, so a shift path leaves its gated branch only
where a group ends (207 times in the lane), and the tree keeps the same
number of levels across gated and free branches (``-balance_levels``). Hold
misses after the tree fell to 3,429, repaired with 2,684 buffers.

Global routing then overflowed by up to 190 tracks a tile where the root nets
of up to 18 clock gates meet, all on the tree's double-spaced rule::

   comment: capacity:24 usage:214 overflow:190

Moving the gates to the centres of their flip-flops changed little, since
placement had already put them there. With the tree on the default rule
(``-apply_ndr none``) global routing has no overflow.

.. list-table::
   :header-rows: 1

   * - tree
     - setup after repair (ps)
     - hold after repair (ps)
     - hold buffers
     - global-route overflow
   * - chains by location, double-spaced roots
     - not reached
     - -59.6
     - 12,122, stopped
     - not run
   * - chains by clock net, level balancing
     - -58.6
     - +10.0
     - 2,684
     - up to 190 a tile, stopped
   * - the same, default rule on the tree
     - -54.0 at global route
     - +10.0 at global route
     - 2,144 and 781
     - 0

The tree's insertion delay ranges from 172 to 522 ps at SS (estimated
parasitics), so its skew is about 350 ps. Registers on port paths are
therefore far from the mean arrival that the port budgets count from.

Routing and sign-off
--------------------

Detailed routing converged in 6 iterations to 0 violations (28,916 after the
first). ``signoff run signoff/rtu_lane.toml --record`` on the routed lane took
51 minutes at 6 jobs and wrote ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, routing, power, ir,
       drc, lvs, corners, parasitics, sdc, constrained, exceptions
     - pass
   * - slack
     - setup -71.4 ps at SS in func and bist, ``obj_valid`` to a clock-gate
       enable, 46 of 39,278 endpoints (TNS -757.5 ps); hold passes with
       +2.8 ps
   * - electrical
     - slew over 0.32 ns on 46 pins at SS and 41 at FF, worst 0.350 ns
   * - clocks
     - clock-pin slew 61.6 ps at TT on 4 of 19,140 pins, against 60 ps
   * - antenna, frozen, rebuilt, levels, goals, faults
     - not applicable (no antenna rules in the kit, nothing listed)

Figures of the run: 29,782 um2 die, 29,039 um2 core, 12,022 um2 of cells,
755,150 um of signal wire, 24.3 mW on the workload. The ASAP7 deck has no
LVS, so lvs traced the GDS's metal to the cells' pins, and drc ran on 65 of
the die's 323 windows, as the tool notes.

Every setup miss runs from an input port (``res_valid``, ``obj_valid``) to
the enable of a clock gate. The port's budget counts from the mean clock
arrival at the registers, while the gate sits at the root of its branch and
takes the clock about 150 ps earlier, so the gating check loses that much of
the 35% left inside the lane. Repair cannot recover it. The fix is in the RTL:
the enables of the arrival registers must come from a registered copy of the
port, or those registers go ungated.

The ECO stage (``flow/scripts/eco.tcl``) did not complete on the routed lane.
Its first run stopped because the routed database keeps no global routes
(RSZ-0074), and the second, with global routing redone, was stopped by the
machine's memory limit in detailed routing while the sign-off ran beside it.
It measured -69.0 ps setup and +2.8 ps hold on the extracted lane before
repair. It is not yet part of the final stage.
