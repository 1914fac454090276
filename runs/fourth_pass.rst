Fourth pass: the top's budgets on routed clock wires, and the ECO stage
======================================================================

The third pass routed the top cleanly but left it -90.6 ps in setup and
-60.0 ps in hold at SS on extracted parasitics (``third_pass.rst``). This
pass finds three causes, fixes each, and rebuilds both levels from the
committed files.

Reference register chosen on placement wires
--------------------------------------------

Port budgets count from the register nearest the mean clock arrival, and
the flow chose it right after the tree, on placement estimates. The
ungated registers' leaf nets then came out 118 to 145 ps later in global
routing and extraction, against 5 to 10 ps for the gated ones, so the
chosen register ended 90 ps after the mean. The flow repaired every port
against it.

Trials from the third pass's placed top, each building the tree and then
globally routing it, with the registers' clock arrival at SS on the
global-route estimate (ps):

.. list-table::
   :header-rows: 1

   * - tree routed on
     - after the tree, mean
     - after global routing, min, mean, max
     - ungated registers
   * - M4 to M7 (platform)
     - 824
     - 803, 894, 1,007
     - 814 to 934
   * - M4 to M7, buffers every 50 um
     - 815
     - 799, 892, 1,016
     - 813 to 939
   * - M5 to M7
     - 824
     - 796, 876, 947
     - 833 to 916
   * - M6 and M7
     - 824
     - 766, 829, 887
     - 792 to 870

On the platform's layers the ungated branch's second-level net was routed
318 um long for leaves 133 um apart. On M6 and M7 the global route kept to the tree builder's
estimate within 5 ps of the mean. Global routing had no overflow in any
trial.

Fixes in ``flow/rtu/config.mk`` and ``flow/rtu/post_cts.tcl``:

- The top's clock nets are routed on M6 and M7 (``MIN_CLK_ROUTING_LAYER``).
- The tree is globally routed before the constraints are read again after
  it, so that the reference register, and the repairs that follow, take the
  tree's wires from that route.

Long select nets
----------------

On the extracted top, 460 ps of the worst output path (``isect_ray_data``)
were eight buffers in series on the one read-index register that selects
all 277 bits of the ``isect_ray`` buffer's head. The two-entry buffer now
keeps one copy of its read index for each 64 bits (RTL, bb4ba4b).

Global routing underestimates such nets too. Into the ``isect_ray``
buffer's entries, the grant's select took 1,790.9 ps on global-route wires
and 1,861.8 ps extracted, and the output path 1,553.6 ps against
1,593.2 ps. Repair on extracted parasitics is left to the ECO stage.

ECO stage
---------

``flow/scripts/eco.tcl`` now runs in the top's final stage
(``POST_DENSITY_FILL_TCL``, through ``flow/scripts/eco_hook.tcl``), in an
openroad session of its own. It reads the routed database without its
stage's constraints, extracts, reads the flow's constraints after the
parasitics, repairs on the extracted parasitics, and routes the whole top
again. An incremental global route stopped the first trial with GRT-0228
(an edge's usage past its limit), so the repaired top is globally routed
afresh. On a copy of the third pass's routed top (4 threads) it took setup
from -96.9 to -11.2 ps and hold from -53.7 to -36.0 ps at SS, with 0
routing violations, while FF hold went from -52.5 to -51.2 ps and its TNS
from -2,162 to -30,956 ps. The stage now keeps the repaired database only if
no corner's worst setup or hold slack is worse.

Lane from the committed hooks
-----------------------------

The lane was rebuilt from its tree with the hooks that free the HB delay
cells (``make lane-views``, NUM_CORES 8). After global routing repair left
setup at -6.5 ps on one gate enable and hold at +1.5 ps, with 752 hold
cells; the flow's slack metric after the last incremental route read
-26.1 ps. Detailed routing reached 0 violations in 47 minutes, through the
same counts as the trial (47,367, 9,676, ... 1, 0).

``signoff run signoff/rtu_lane.toml -j 5`` on it (about an hour) passed 24
checks, DRC (0 markers outside the stock rules), LVS, IR drop (0.44%),
equivalence, gate-level simulation and mutants among them:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -55.6 ps at SS in func and bist, 121 of 40,956 endpoints,
       TNS -1.485 ns; hold +2.3 ps (FF)
   * - clocks
     - port skew 91.7 ps at SS (stack_wdata[155] early, 6 of 1,413 port
       registers over 55.6 ps); clock-pin slew 68.7 ps at TT on 6 pins
   * - electrical
     - every pin within its limits, so the pending slew row was removed
   * - record
     - the figures moved from the first pass's record (cell area 12,386
       against 12,022 um2, power 25.8 against 24.3 mW)
   * - latency, skew, power
     - 482 ps mean arrival at SS, 144 ps skew, 25.8 mW on the workload

The worst setup path runs from ``table_slot[0]`` on the ungated branch to
``step_node[0]``, behind a clock gate that takes the clock about 100 ps
earlier.

An ECO trial on this lane, in a folder of its own, measured the same setup
miss on its own extraction (-55.6 ps, TNS -1,518 ps) and hold at +9.6 ps
(SS) and +0.9 ps (FF). Setup repair then reached -3.7 ps, but hold at the
object port's landing registers fell to -33.1 ps, and hold repair inserted
no cell that kept setup. With buffer removal barred, hold still fell to
-17.2 ps through resizing. The lane's paths into those registers are tight
both ways, so repair on the routed lane trades one for the other. Both
trials were stopped before their detailed routing ended, and the lane has
no ECO stage.

Top from the committed hooks
----------------------------

The top was rebuilt from synthesis with the lane views above (``make
rtu-final``, NUM_CORES 8, RTL of bb4ba4b, hooks of cdc711e and the ECO of
eebeadc). Floorplan to
detailed routing took an hour, against about two in the third pass:

.. list-table::
   :header-rows: 1

   * - stage
     - third pass
     - fourth pass
   * - after the tree, repaired (SS)
     - setup +5.0 ps, hold +10.0 ps, 7,665 hold buffers, on placement
       wires
     - setup +5.8 ps, hold +10.0 ps, 525 hold buffers, on the tree's
       global route (before repair -273.4 ps and -155.1 ps)
   * - global routing
     - 0 overflow after 17 extra iterations, setup -10.7 ps, hold +10.0 ps,
       546 hold buffers, 88 minutes
     - 0 overflow after 16 extra iterations, setup +5.2 ps, hold +10.0 ps,
       219 hold buffers, 14 minutes
   * - detailed routing
     - 0 violations, 16 minutes
     - 0 violations, 18 minutes
   * - extracted, before the ECO (SS)
     - setup -96.9 ps, hold -53.7 ps (FF -52.5 ps)
     - setup -9.1 ps (TNS -14.2 ps), hold -38.3 ps (FF -24.0 ps), 201 slew
       violators

The ECO stage then repaired setup to +5.5 ps and hold to -0.7 ps on the
extracted parasitics, and routed the top again with 0 violations. After
that route setup read -21.2 ps (TNS -132.7 ps), hold -11.9 ps at SS and
-7.7 ps at FF, with 29 slew violators. The full route moves every wire,
the clock's too, and setup moved by 26.7 ps, more than the repair had
gained.
Setup was worse, so by its rule the stage kept the routed database, and
the final stage and GDS are those of the top before the ECO. The repaired
database is kept beside it (``6_1_fill_eco.odb``) for the record.

Sign-off runs
-------------

Both levels went through ``signoff run`` in full, in all three modes, at the
slow, typical and fast corners on extracted parasitics, with ``--record``
(``runs/signoff.csv``). The top's run reads the lane views above.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - failed or open
     - passed, among others
   * - ``rtu_lane`` (-j 5, about an hour)
     - SIGNOFF OPEN, 25 passed
     - slack (setup -55.6 ps at SS), clocks (port skew 91.7 ps, clock-pin
       slew 68.7 ps at TT), both pending
     - DRC, LVS, IR drop 0.44%, equivalence, gate-level simulation,
       crossings, mutants 100%, coverage 100%
   * - ``rtu`` (-j 10, 32 minutes)
     - SIGNOFF FAIL, 25 passed
     - slack (setup -9.1 ps on 8 endpoints; hold -39.9 ps SS, -24.2 ps FF),
       electrical (201 pins over 0.32 ns at SS), crossings (scan_in into the
       lanes, 172 unlisted), levels (the lane is open)
     - clocks (port skew 52.4 ps, clock-pin slew 52.7 ps), DRC, LVS,
       IR drop 1.50%, equivalence, gate-level simulation, mutants 96.7% and
       100%, coverage 100%

The crossings failure comes from the third pass's setup-only false path on
``scan_in``, which makes it an asynchronous input in func and bist. A
static entry in ``signoff/rtu.toml`` now lists it, and ``signoff run
signoff/rtu.toml --only crossings`` passes with it
(``build/signoff/rtu_crossings``). The other misses stand in
``signoff/pending``.

Project checks on the routed levels
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing``, sign-off parasitics of both
       levels, one session a mode and corner)
     - fails: func and bist at SS setup -80.9 ps on 536 endpoints
       (``u_result_steer/res_ptr[93]`` into ``u_lane1``'s result landing
       register), hold -30.2 ps; at FF hold -10.8 ps on 57 endpoints inside
       ``u_lane2``
   * - scan flush (``make scan-flush-top SCAN_STAGE=6_final``)
     - 180 of 180 chains, 83,687 flip-flops, and 43 of 43 lane chains
   * - scan inputs (``make scan-inputs SCAN_STAGE=6_final``)
     - 43 lane scan inputs reach only SI pins on ``scan_en``
   * - SLVT share (``make slvt-share``)
     - lane 1.18%, top 0.78% of cells
   * - four-state reset, floorplan rules
     - pass
   * - idle power (``make idle-power`` on the sign-off parasitics)
     - not measured: the bench built in 30 minutes, and the power session
       then failed because ``make views``, run beside it, had started to
       rebuild the top and deleted its netlist

Flat timing finds top-to-lane paths 70 ps worse than the top's sign-off,
which times the lane by its Liberty view. On the worst path an inverter in
the result steer (``u_result_steer/_2399_``) drives the same bit into all
four lanes, 74.9 fF. The wire to ``u_lane1``'s first hold cell takes
325.6 ps, the slew there is 990 ps, and the HB4xp67 cell then takes
404.7 ps::

   u_result_steer/_2399_/Y (INVx3_ASAP7_75t_L)     fanout 4   74.9 fF   991.6 v
   u_lane1/hold15538/A (HB4xp67_ASAP7_75t_R)       slew 990.0 ps         1317.2 v
   u_lane1/hold15538/Y (HB4xp67_ASAP7_75t_R)                             1721.9 v

The lane's view gives its input pins no slew limit, so the top's sign-off
and its repair saw no miss there, and the top's slew report names no lane
pin. Each lane needs the result data from a driver of its own. Hold inside
the lane at FF is 13 ps worse flat than alone.

Still open
----------

- The ECO stage routes the whole top again, and the new route moves the
  tree's wires and the slack with them. It has to keep the clock nets'
  wires, or route only the nets that it changed, before its repairs can
  stand.
- The lane's setup miss, port skew and clock-pin slew, and the top's setup,
  hold and slew misses, all in ``signoff/pending``.
- Flat timing on the result port into the lanes, 70 ps worse than the
  top's sign-off with the lane's view, from one driver for all four lanes.
- The top's crossings fix is confirmed by ``--only crossings`` alone, not yet
  by a full run.
- Idle power on the routed netlists.
- ``make views`` rebuilt the top from synthesis and deleted its routed
  results, because each call of the final target merged the lane's GDS
  again and the top's keys hash it. ``flow/scripts/stages.py`` now runs no
  stage whose key matches and whose outputs are in place (c822c50). The
  sign-off runs above were made before that. The top has to be built again.
