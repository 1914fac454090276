Seventh pass: the top's placement stop, the gates' test enables and a second hold repair
=========================================================================================

The sixth pass left the top unbuilt, since its global placement doubled its
wire, and the lane with 249 test-enable pins of its split clock gates over
the ramp limit and setup at -15.7 ps (``sixth_pass.rst``). This pass stops
the top's placer before its cells are thrown apart, rebuilds the top on the
sixth pass's lane, splits the lane's test-enable nets, raises the lane's
setup margin after its tree, gives the lane the ECO stage, and repairs hold
once more in the ECO after its route.

The top's global placement
--------------------------

The top's global placement has four regions: the top level, where the
units without a region of their own sit in the spine, and the south, north
and centre unit regions. Trials from the placed pins of the committed flow
(``do-3_3_place_gp`` in folders of their own, 4 threads) with the placer's
target overflow as the only change:

.. list-table::
   :header-rows: 1

   * - target overflow
     - what the placer did
     - half-perimeter wire at its end
   * - 0.10 (the default, sixth pass)
     - from iteration 310, with the south region done, the wire rose 67%
       in ten iterations; no divergence warning, ran to its end
     - 1.47 million um
   * - 0.22
     - south and north done at iterations 250 and 257; the top level's wire
       rose 30% between iterations 300 and 310 (overflow 0.27 to 0.37)
     - 1.26 million um
   * - 0.26
     - ended at iteration 307, overflow 0.254
     - 732,324 um
   * - 0.30
     - ended at iteration 298, overflow 0.294
     - 732,719 um; 808,754 um after repair and legalization

In the rise the top level's free cells left the spine for the channels
between the lanes: ``u_admit/adm_ray[33]`` went from x 195 um to x 4 um,
and input buffers landed 380 um from their ports. The fourth and fifth
passes kept such a run only because the placer went back to iteration 301
or 309 (overflow 0.23 or 0.21) on a divergence warning. The flow now stops
the placer at overflow 0.30 (``GLOBAL_PLACEMENT_ARGS = -overflow 0.30``,
b7a6a34), above every overflow at which a rise began, and legalization
spreads the rest.

The top, rebuilt
----------------

``make rtu-final`` from the placement, at 8 threads, with the sixth pass's
lane views (b7a6a34). Global placement ended at iteration 306 (overflow
0.297, 734,089 um); repair_design inserted 9,014 buffers against the lanes'
ramp limits, and detailed placement left 809,689 um. The tree stage took 21
minutes (282 gate clones; setup +2.0 ps, hold -18.5 ps after its repair),
global routing 12 minutes with no overflow (986,419 um; +19.1 ps, with one
scan output at -67.3 ps, and hold +7.4 ps), detailed routing 21 minutes
with 0 violations, and the final stage with the ECO 26 minutes.

The ECO read, on its own extraction: setup -69.3 ps at SS (TNS -2.18 ns),
hold +12.1 ps at SS and -18.4 ps at FF, 61 slew violators. Its repair
brought setup to -4.0 ps, but after its route hold read -11.5 ps at SS and
-27.0 ps at FF, so by its rule the routed database was kept unrepaired.

``signoff run signoff/rtu.toml -j 10`` on that top (stopped after 45
minutes, in its DRC, to give the cores to the runs below; every other check
had reported):

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass (fifth pass's lane)
     - seventh pass, routed database, no ECO
   * - setup, SS
     - -9.1 ps on 8 endpoints, TNS -14.4 ps
     - -69.3 ps on 163 endpoints, TNS -2.18 ns
   * - hold
     - -39.9 ps (SS), -24.2 ps (FF)
     - no miss at SS; -4.5 ps at FF on 2 endpoints
   * - slew over 0.32 ns, SS
     - 201 pins, worst 0.402 ns
     - 61 pins, worst 0.389 ns
   * - port registers against the mean, SS
     - 52.4 ps
     - 60.4 ps on 191 of 2,431 (limit 55.6 ps)
   * - register clock-pin slew, TT
     - 52.7 ps
     - 187.4 ps on 6 of 3,771 pins (limit 60 ps)

Equivalence, LVS, gate-level simulation, bench, coverage, mutants, IR drop,
power, routing, constraints and SDC passed.

The worst setup path runs from ``u_admit/deferred`` into the ray store's
write data. The register drives about 270 loads through six BUFx16f in
series that repair_design built for the net's length and load
(``load_slew17030`` to ``load_slew17025``, 0.62 ns). The hold misses at FF
are two scan paths into ``u_clock_ctrl/u_lane_gate0.enable``, whose clock
pin takes 183 ps of ramp at the end of 60 ps of leaf wire from
``clkbuf_leaf_15_clock_register_delayed_3``: the tree builder put the lane
gates' enable registers, at the spine's centre, on one leaf with registers
far from them. The ECO sized that leaf's buffer up, which did not help.

The ECO's repaired database
---------------------------

A ``signoff run --only slack,electrical,clocks`` on the ECO's repaired
database of that top (``6_1_fill_eco.odb``, in a configuration of its own
outside the repository) read setup -7.7 ps on 3 endpoints (TNS -12.8 ps,
object port inputs into ``u_obj_steer/landed_entry``), slew 5 pins over at
SS (worst 0.380 ns), and hold -27.0 ps at FF on 13 endpoints (TNS
-147.5 ps) and -8.6 ps at SS on one, scan paths such as
``u_admit/in_flight[5]`` to ``in_flight[7]/SI`` that had not missed before
the ECO's route. Their setup has most of a cycle to spare.

The ECO now repairs hold once more when its route leaves hold misses
(``flow/scripts/eco.tcl``, ``flow/scripts/eco_hook.tcl``). Its first round
is as before. When the first round's route leaves a hold miss at any
corner, a second round in a session of its own reads the first round's
database, repairs hold alone on its extraction, with the HB delay cells,
and routes the whole design again on the flow's guides. If that route
fails, the first round's database stands. The rule that keeps a repaired
database only if no corner's worst setup or hold slack is worse than before
repair judges the last route.

A second global route in the first round's own session stopped with
GRT-0116 (congestion). So did one in a fresh session on the first round's
database, while a global route of the unchanged database there had no
overflow. The second round therefore lets its global route end with its
overflow (``-allow_congestion``), and the detailed route's violation count
decides. On the top the second round inserted one hold buffer and moved 18
cells, and detailed routing ended with 0 violations in 20 minutes. The
ECO's own figures, on its extraction:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - setup, SS
     - hold, SS
     - hold, FF
     - slew violators, SS
   * - before repair
     - -69.3 ps (TNS -2,179 ps)
     - +12.1 ps
     - -18.4 ps (TNS -220 ps)
     - 61
   * - after the first round's route
     - -4.0 ps
     - -11.5 ps
     - -27.0 ps (TNS -398 ps)
     - 5
   * - after the second round's route
     - -7.7 ps (TNS -14.2 ps)
     - +21.5 ps
     - -17.0 ps (TNS -181 ps)
     - 5

The repaired database was kept. The second round of this trial was run by
hand on the first round's database, from the final stage's environment
(``make run RUN_SCRIPT=flow/scripts/eco.tcl ECO_ROUND=2``), after the first
try had stopped at GRT-0116; the rest of the final stage was then made
with the flow's own targets.

Its ``signoff run signoff/rtu.toml -j 10`` (stopped in its DRC) read setup
-9.3 ps on 5 endpoints at SS (TNS -19.0 ps, ``obj_ray_data[60]`` to
``u_obj_steer/landed_entry[28]``), no hold miss at any corner, so that the
pending hold row was stale, slew over 0.32 ns on 5 pins at SS (worst
0.374 ns at ``load_slew11947/A``), port registers 58.2 ps from the mean at
SS on 159 of 2,431 (55.553 ps at TT on 2), and clock-pin slew 82.5 ps at
TT on 4 pins. But its routing check failed 17 of 22 items, with 4,988
corner-spacing violations on M2 to M7 besides end-of-line and spacing ones,
and noted that no wire had a patch: the ECO wrote its database after
``extract_parasitics``, which drops the detailed router's patches.  The ECO now writes the database before it extracts (311d94d),
and both levels' final stages were run again.

The lane's test enables and setup margin
----------------------------------------

Each net that drives the clock gates' test enables is split into groups of
at most 16 gates within 20 um, each behind a BUFx4 at its centre, once the
gates have moved to their flip-flops (``flow/scripts/group_test_enables.tcl``,
from the lane's tree hook). On the sixth pass's placement the lane's 25 such
nets took 460 buffers.

Setup is repaired to 30 ps after the tree and after global routing,
against 5 ps before: in the sixth pass the flow read +9.0 ps after global
routing where sign-off read -15.7 ps. The floorplan stage's sizing keeps
5 ps, since it times ideal clocks, and setting the margin in the
configuration would have redone the lane from its floorplan.

The lane was rebuilt from its tree in a folder of its own at 8 threads:
tree stage setup +12.9 ps and hold +10.0 ps after repair, global routing
10.5 minutes with no overflow (925,023 um), 565 buffers on 202 slew
violators, setup +30.2 ps and hold +10.0 ps, detailed routing 0 violations
in 38 minutes. Its ``signoff run`` (stopped after the checks below, to give
the cores to the ECO runs):

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass
     - seventh pass, before the ECO
   * - setup, SS
     - -15.7 ps on 18 endpoints, TNS -97.8 ps
     - -14.9 ps on 7 endpoints, TNS -65.7 ps
   * - slew over 0.32 ns
     - 249 pins at SS, worst 0.540 ns, the gates' test enables
     - 7 pins, worst 0.337 ns at SS and 0.346 ns at FF (``_67302_/A2``)

LVS, equivalence, crossings, parasitics, corners, macros, power, grid and
placement passed. The worst setup path is now ``table_slot[0]``, on an
ungated branch, into ``step_tmin[13]`` behind a gate, 45 ps short of the
flow's estimate after global routing. The own checks on that lane passed:
scan flush 43 of 43 chains (``make scan-flush-lane SCAN_STAGE=6_final``)
and SLVT share 0.23% (151 of 64,661 cells).

The lane's ECO
--------------

The lane's final stage now runs the same ECO (``flow/scripts/rtu_lane_eco.tcl``
gives it the lane's routing layers and its 15% adjustment). On the lane
above, in a folder of its own at 8 threads (57 minutes, most of it in
detailed routing, 0 violations):

.. list-table::
   :header-rows: 1

   * - ECO stage
     - setup, SS
     - hold, SS / FF
     - slew violators
   * - before repair
     - -14.9 ps (TNS -65.7 ps)
     - +7.5 ps / +6.0 ps
     - 7
   * - after repair and route
     - -3.0 ps (TNS -9.3 ps)
     - +7.1 ps / +4.6 ps
     - 0

No hold miss remained, so no second round ran, and the repaired database
was kept. That run read the ECO's script as it went and stopped on lines
added to the script while it ran, after it had kept its database; the rest
of the final stage was made with the flow's own targets. Its ``signoff
run`` (stopped after 16 minutes, to give the cores to the runs below) read
setup -3.0 ps on 7 endpoints (TNS -9.3 ps, ``u_in.u_result.full[1]`` to
``result_dist[6]``), electrical passed with no pin over its limit, and
bench, coverage, equivalence, crossings, macros, corners and parasitics
passed. LVS failed on 20 wires, vias or pins of the database missing from
the GDS, on M2; their cause was not read. The scan flush (43 of 43 chains)
and the SLVT share (0.23%, 151 of 64,661 cells) passed on it.

Both levels' final stages again
-------------------------------

With the database written before extraction (311d94d), both final stages
were run again at 8 threads: ``make rtu-final`` on the top above and the
lane's final stage in its folder. Both ECOs repeated their figures to the
last digit. The top's first round stopped where it hands over to the
second, on a ``return`` outside a procedure, since the rounds are run as
scripts and not sourced; the rounds now end with ``exit`` (972a84a), and
the top's second round and the rest of its final stage were made by hand
from a copy with that change, as above. The lane's ECO had no hold miss
after its route and ended in its own session.

The top's ``signoff run signoff/rtu.toml -j 10`` (32 minutes): SIGNOFF
FAIL, 25 checks passed, among them DRC, LVS, routing (no wire without its
patch), equivalence, gate-level simulation, bench, coverage, mutants and
IR drop.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass (fifth pass's lane)
     - seventh pass, after the ECO
   * - setup, SS
     - -9.1 ps on 8 endpoints, TNS -14.4 ps
     - -9.3 ps on 5 endpoints, TNS -19.0 ps, object port inputs
   * - hold
     - -39.9 ps (SS), -24.2 ps (FF)
     - +22.9 ps (SS), +5.8 ps (FF)
   * - slew over the limit, SS
     - 201 pins, worst 0.402 ns
     - 5 pins, worst 0.374 ns; two lane data inputs at 98 and 100 ps
       against 80 ps
   * - port registers against the mean, SS
     - 52.4 ps
     - 58.2 ps on 159 of 2,431 (limit 55.6 ps)
   * - register clock-pin slew, TT
     - 52.7 ps
     - 82.5 ps on 4 of 3,771 pins, the lane gates' enable registers
   * - mean register latency, SS; skew
     - 
     - 659.5 ps; 120.1 ps
   * - IR drop
     - 1.50%
     - 1.61%
   * - cells, cell area, wire
     - 3,758.8 um2, 869,950 um
     - 29,282 cells, 4,662.3 um2, 918,010 um
   * - power on the workload
     - 128.6 mW
     - 151.4 mW

The slack check failed only on the pending hold row, which the run made
stale and which was then removed. Clocks failed on port skew and clock-pin
slew, now pending rows. Levels failed since the lane's report in
``build/signoff/rtu_lane`` is the sixth pass's failing one, and record on
the moved figures.

Own checks on this top, with the sixth pass's lane: the scan flush through
180 of 180 chains (83,687 flip-flops, ``make scan-flush-top
SCAN_STAGE=6_final``), the SLVT share (top 2,773 of 29,282 cells, 9.47%;
the ECO's repair swaps to SLVT), and flat timing:

.. list-table:: ``make flat-timing``
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func and bist, slow
     - -78.9 ps on 97 endpoints (TNS -1,226 ps)
     - -1.9 ps on 1, ``rst_n`` into ``u_reset_ctrl``
   * - func and bist, fast
     - +173.4 ps
     - -20.4 ps on 382 endpoints (TNS -2,279 ps)
   * - shift, slow / fast
     - +4,260.1 / +4,512.4 ps
     - as in func

Of the 20 worst setup paths at SS, 18 run from ``scan_in`` into the lanes'
scan inputs (``scan_in[148]`` to ``u_lane3/u_table.tmin[1][1002]/SI``),
which the top's constraints time for hold alone outside shift, at the
lanes' ``scan_in`` pins; whether the flat session applies that exception
was not checked. The hold misses at FF are the top's port inputs
(``sh_in_data[42]`` into ``u_ingress/u_skid.entry[0][330]``), which the
top's own sign-off passes; the cause of the difference was not read.

The lane's ``signoff run`` on its final database, with the lane's
configuration pointed at its folder (outside the repository), was stopped
by the machine's out-of-memory killer after its LVS check, while the top's
sign-off, flat timing and the top's scan flush ran beside it. A second run
with ``--only slack,electrical,clocks,power,ir,routing,drc -j 8`` read
setup -3.0 ps on 7 endpoints (TNS -9.3 ps, ``u_in.u_result.full[1]`` to
``result_dist[6]``), and passed electrical (no pin over its limit), power,
DRC and IR drop; in the first run lock, placement, size, structure,
design, grid, equivalence and LVS had passed. Slack reads FAIL and not OPEN
there, since the pending rows name the lane's own configuration. Its
clocks and routing checks had not reported when this record was written,
and bench, coverage, mutants, gate-level simulation and crossings did not
run on this database.

Not run
-------

- No top was built on the seventh pass's lane, and no full ``signoff run``
  of the lane's final database ended (above).
- Idle power on the seventh pass's top: ``make idle-power`` had built its
  bench (28 minutes) and was still running when this record was written.
- ``make signoff`` did not run on the flow of this pass.
