Eighth pass: flat timing's port reference, the top's tree groups and a clean rebuild
====================================================================================

The seventh pass left the top built on the sixth pass's lane, flat timing
failing on paths that the top's own sign-off times differently, idle power
unmeasured on the new top, and no clean ``make signoff`` of the flow with
its ECO stage (``seventh_pass.rst``). This pass mends flat timing, measures
idle power, promotes the seventh pass's lane, rebuilds the top on it with
its ungated registers grouped, and runs ``make signoff`` from a clean clone.

Flat timing
-----------

Port budgets count from the mean clock arrival at the registers. Read flat,
the lanes' own registers joined that mean and moved it: at FF
``at_mean_arrival`` took a lane register clocked at 333 ps, where the top's
sign-off counts from 388 ps. The 382 top port inputs that missed hold by up
to 20.4 ps at FF in flat timing pass in the top's own sign-off. The flat session now takes the reference register from
the top's sign-off for the same mode and corner (its applied constraints,
``timing/MODE/CORNER/effective.sdc``), and fails when it has none.

The top's setup-only exception from ``scan_in`` names the lanes' scan_in
pins as endpoints. Read flat they are hierarchical pins, and the tool
dropped the exception with Warning 1551, so that 18 of the 20 worst setup
paths ran from ``scan_in`` into lane scan inputs. The flat session gives the
same exception again through those pins (ac870cc).

.. list-table:: Flat timing, func, seventh pass's top with the sixth pass's lane
   :header-rows: 1

   * - figure
     - before
     - after ac870cc
   * - SS setup
     - -78.9 ps on 97 endpoints
     - -15.6 ps on 69, worst ``u_lane1/u_in.u_admit.read_index`` to a split
       gate's enable inside the lane
   * - SS hold
     - -1.9 ps (``rst_n``)
     - +22.9 ps
   * - FF hold
     - -20.4 ps on 382 endpoints
     - +2.3 ps

The new fault case ``flat_no_reference`` is caught. The fault script then
ran in full on the same two databases: 11 of 11 faults caught, and 1 of 2
controls passed. The flat control fails because flat timing fails on the
sixth pass's lane.

Idle power
----------

``make idle-power`` on the seventh pass's top with the sixth pass's lane,
at the typical corner: 2.93 mW of standard-cell power idle against
83.21 mW in the workload window, 3.52% against 15%, with 98.6% of the cell
pins annotated. It passed.

On the eighth pass's top and lane below, with their sign-off parasitics,
idle power is 2.69 mW against 82.99 mW, 3.24%, and passes.

The lane
--------

The seventh pass's lane, routed and repaired by its ECO, is now the lane
that the top is built on. The clean rebuild below made the same lane: its
routed database, its final database and its netlist have the same SHA-1 as
the seventh pass's.

``signoff run signoff/rtu_lane.toml -j 4`` on it, with the committed
configuration, ran 23 checks in 46 minutes, and the machine's
out-of-memory killer then stopped it (15.5 GB), while a clean clone ran
``.ci/run`` beside it. Of those checks, 22 passed, DRC, LVS, routing, IR
drop (0.45% on VDD, 0.33% on VSS), electrical (no pin over its ramp
limit), gate-level simulation, bench, coverage and mutants among them, and
slack is open on its pending rows at -3.0 ps on 7 endpoints at SS
(``u_in.u_result.full[1]`` to ``result_dist[6]``). The checks that it had
not reached (clocks, sdc, constrained, exceptions, goals and record) were
started again in a run of their own (``--only``, at 2 jobs). Its
extraction and its nine timing sessions ended, and it was still in its
constraint audits at the stop, so those checks did not report. No run of
the lane ended, and the lane has no report for the top's levels check.

The top's tree
--------------

Two of the lane gates' enable registers hung on a leaf 110 um away among
the step arbiter's registers, and their clock pins took 82.5 ps of ramp at
TT. The top's ungated registers now sit in groups of at most 16 within
20 um behind a BUFx4f, as in the lane, and the tree's leaf clusters are at
most 25 um across (dacf5ee). Both were judged in tree-stage trials from the
seventh pass's placement, on placement estimates of the clock wires, where
the port registers' arrivals about their mean went as follows:

.. list-table::
   :header-rows: 1

   * - tree stage trial
     - earliest port register
     - latest port register
     - over 55.6 ps
   * - committed flow
     - -58.8 ps
     - +43.3 ps
     - 33
   * - ungated registers in groups
     - -49.2 ps
     - +41.0 ps
     - 0
   * - groups, clusters of 10 within 25 um
     - -37.6 ps
     - +41.0 ps
     - 0

The top, rebuilt
----------------

``make rtu-final`` at 8 threads on the new lane views, from synthesis
(dacf5ee). Placement is the same as in the clean rebuild below, to the
database's SHA-1. The tree stage took 15 minutes (282 gate clones, 707
ungated flip-flops in 76 groups; after its repair setup -26.4 ps and hold
-11.4 ps), global routing ended with no overflow (979,994 um; setup
+16.0 ps, hold +10.0 ps), and detailed routing with 0 violations in 25
minutes.

The ECO read, on its own extraction, setup -4.9 ps at SS, hold -4.0 ps at
FF and 65 slew violators at SS. After its repair and route, setup read
-5.0 ps, hold +2.6 ps and 83 slew violators, so by its rule the routed
database was kept unrepaired. The slew violators are of two kinds. The ray
store's select nets (``u_ray_store/_000_``, an INVx13 with 88 loads under
which the ray-store SRAMs block M1 to M4) reached 0.36 ns before the ECO
and another such net 0.45 ns after its route. The output buffers of the
``scan_out`` ports sit beside the lanes' pins, about 200 um from their
ports on the south edge (``output1576`` at y 214 um for ``scan_out[103]``),
and reach 0.43 ns.

``signoff run signoff/rtu.toml -j 8`` (40 minutes, DRC 2,371 s of it):
SIGNOFF FAIL, 25 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - seventh pass (sixth pass's lane, ECO kept)
     - eighth pass (seventh pass's lane, ECO not kept)
   * - setup, SS
     - -9.3 ps on 5 endpoints
     - -4.9 ps on 9 endpoints (TNS -22.0 ps), ``u_step_arb/reload_valid``
       to ``u_admit/adm_ray[21]``
   * - hold
     - passed
     - -4.0 ps at FF on 18 endpoints, ``u_hit_merge/format_errors[8]`` to
       ``u_hit_fifo.entry[0][50]``
   * - slew over 0.32 ns
     - 5 pins at SS
     - 65 pins at SS, 36 at TT, 71 at FF
   * - port registers against the mean
     - 58.2 ps at SS on 159 of 2,431
     - 67.5 ps at SS on 694 (63.1 ps at TT, 61.5 ps at FF)
   * - register clock-pin slew, TT
     - 82.5 ps on 4 pins
     - 61.1 ps on 2 pins, ``u_result_steer/skid_entry[357]``
   * - cells, cell area, wire
     - 29,282, 4,662.3 um2, 918,010 um
     - 29,040, 4,617.6 um2, 913,190 um

DRC, LVS, routing, IR drop, equivalence, gate-level simulation, bench,
coverage and mutants passed. Levels failed because the lane's own run was
not yet in its folder, and record on the power figure, where the lanes
then counted as zero (27.1 mW against 151.4 mW).

On the routed top at SS (the ECO's extraction, measured here in a session
of its own), the port registers behind the gates at the spine's south end
take the clock late, the input skid's gated registers 62 ps and the hit
merger's 66 ps after the mean, and those at the north end early, the step
arbiter's 37 ps before it. The grouped ungated registers no longer set the
early end. The tree-stage trial, on placement estimates, had put the
latest port register 41 ps after the mean. The spread that remains is in
the gates' own tree along the 380 um of the spine, which the tree builder
does not balance, and the trial did not foresee it.

The clean rebuild below placed the top exactly as this build did, and
built its tree with the flow before dacf5ee, so the two trees can be
compared on one placement. Each tree stage's database was routed globally
in a session of its own, and the port registers' arrivals were read at SS
on the global route's estimate:

.. list-table::
   :header-rows: 1

   * - tree
     - earliest port register
     - latest port register
     - over 55.6 ps
   * - flow before dacf5ee (clean rebuild)
     - -74.7 ps
     - +85.1 ps
     - 977 of 2,427
   * - dacf5ee (this build)
     - -40.6 ps
     - +60.9 ps
     - 4
   * - dacf5ee, routed and extracted
     - -57.0 ps
     - +69.3 ps
     - 745

The groups and the smaller clusters narrow the spread by 58 ps on the
global route's estimate. Extraction then adds about 35 ps at the south end
(the hit merger's gated registers from +32 to +66 ps about the mean). The
estimate takes M5's resistance for every clock wire, and which of the
routed tree's wires make the difference was not read.

The clean rebuild
-----------------

``make signoff`` ran from a clean clone of 781e934 in a folder of its own,
from 10:56, beside the runs above.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - lane, synthesis to placement
     - 12 minutes
     - the seventh pass's placement, to the database's SHA-1
   * - lane tree, global route, detailed route
     - 3.5, 10.6 and 43.5 minutes
     - the seventh pass's routed database, to its SHA-1
   * - lane final stage with the ECO
     - 55.6 minutes
     - setup -14.9 to -3.0 ps, repair kept; the seventh pass's final
       database and netlist, to their SHA-1
   * - lane views
     - 1 minute
     - the same Liberty and LEF as the seventh pass's
   * - lane ``signoff run`` beside the top's build
     - stopped after 41 minutes
     - 16 checks passed and slack open on its pending rows, then stopped
       by the machine's out-of-memory killer (15.4 GB) while the runs
       above shared the machine
   * - top, synthesis to placement
     - 5 minutes
     - the same placement as the top's build above, to its SHA-1
   * - top tree, global route, detailed route
     - 19.6, 16.5 and 24.7 minutes
     - global route setup -45.9 ps; detailed route 0 violations
   * - top ECO
     - stopped
     - read setup -111.4 ps at SS and hold -68.4 ps at SS and -44.8 ps at
       FF before its repair; the run was stopped here, at 14:45, to give
       its memory to the lane's ``signoff run``

The clean rebuild thus made the lane, its views and the top's placement
exactly as the builds that the records name, and it did not end. Its top,
with the tree before dacf5ee, missed setup by 111.4 ps where the top of
dacf5ee on the same placement missed by 4.9 ps.
