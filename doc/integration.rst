Integration notes
=================

Futtsu-RTU is delivered as one hardened block ``rtu`` that contains four
copies of the hardened partition ``rtu_lane``. These notes give what chip
integration needs beyond the ports and packets of the interface document.

Views
-----

``make views`` builds the hand-off folder (``build/handoff``) from the
final routed databases of both levels, and ``make handoff`` makes it again
from views already built. The folder holds the files below, with
``LEVEL`` for ``rtu_lane`` and ``rtu``, and ``CORNER`` for ``slow`` (SS,
0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C) and ``fast`` (FF, 0.77 V, 0 C).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout of the level, the top holding the lanes as instances of the
       lane's own GDS
   * - ``LEVEL.lef``
     - abstract of the level
   * - ``LEVEL_CORNER.lib``
     - timing model at one corner, written in a session with that corner
       alone loaded, from the func mode
   * - ``LEVEL.v``
     - final Verilog netlist
   * - ``LEVEL.spef``
     - parasitics from the flow's extraction, for every corner
   * - ``constraints/LEVEL_MODE.sdc``
     - constraints of each mode (``func``, ``bist``, ``shift``)
   * - ``constraints/LEVEL_common.sdc``
     - constraints that the file of each mode sources
   * - ``budgets.csv``
     - port budgets of both levels
   * - ``bist_map.csv``
     - map of the 14 macros to their BIST ports and status bits
   * - ``manifest.csv``
     - every other file with its level, corner, mode, kind, size, SHA-256,
       the commit (``-dirty`` when the checkout held changes) and the run
       that made it
   * - ``work/``
     - the top's views as written and their logs, the pins and die of each
       routed database, the read-back logs and the sessions of the tables

The kit has one set of extraction rules, so one extraction serves the slow,
typical and fast corners alike, and the manifest gives each SPEF all three.
The SDC files are read from the folder's root, because each mode's file
sources its common file by the path ``constraints/``. The common files take
the mean clock arrival, from which the port budgets count, from the sign-off
command's ``/opt/signoff/sdc.tcl``, which must be at hand where they are read.

``write_timing_model`` gives a model the sum of its cells' areas and its
supplies as plain input pins. The hand-off's Liberty files therefore carry
the die's area, and ``VDD`` and ``VSS`` as ``pg_pin`` groups at the corner's
nominal voltage. The views that the top's flow and sign-off read are left as
written.

Every LEF, GDS and Liberty file of the folder is read back alone before the
manifest is written: the LEF into OpenROAD with the kit's technology LEF, the
GDS into KLayout, and the Liberty into OpenSTA in a wrapper that ties each
signal pin to a port. Each must load and give exactly the pins of its routed
database, with their directions (and their use in LEF), and the die (the
LEF's size, the GDS's die-area shape, extent and pin labels, the Liberty
area). A view that fails, or whose read-back can't run, fails ``make handoff``.

The Liberty views are written with a BUFx2 on every data input and an ideal
source on ``clk``, and their setup, hold and clock-to-output figures hold
only for such ramps. Each view therefore limits the ramp at its inputs to
80 ps, and at ``clk`` to 60 ps, at every corner. The lanes' views carry the
same limits, and the top drives each lane's ``clk`` from a BUFx24 beside the
pin. The top's flow repairs against the lanes' limits from its placement
on; its global placement reads copies of the views without them.

Clock and reset
---------------

``clk`` enters on the south edge. The unit has no other clock and no
asynchronous input. ``rst_n`` is synchronous to ``clk`` and must be low for at
least one rising edge, which is the minimum length derived in the
specification, Reset. The node cache, the intersection pipeline and the
instance transform unit must be reset with the same ``rst_n``, so that no work
from before a reset returns after it.

Timing budgets
--------------

Each port budget is the delay outside the unit, counted from the mean clock
arrival at the unit's port registers, at the slow corner (SS, 0.63 V, 100 C).
A lane port's budget is the delay outside the lane, counted in the same way
from the mean clock arrival at the lane's registers. The budgets are derived
in the specification, Sizes and margins, and the constraints of each mode set
them on every port. ``bist`` has the budgets of ``func``.

The tables below give the budgets and the worst slack of the paths through
each group of ports in ``func``, setup at SS and hold at FF. The sign-off
reports give slack only by endpoint, so ``scripts/handoff_tables.py``
measures it in OpenSTA sessions of its own, one for each level and corner,
on the netlist, parasitics and applied constraints of each level's
``signoff run``. A session must find that run's worst slack, and its slack
at every output and lane input, to within 0.01 ps. The figures are those of
both levels' sign-off runs in the clean ``make signoff`` of 6efc9bb (tenth
pass), on the top's database fd332e00fc3f and the lane's 5f65d6a97fbc, whose
netlists are those of the current build. The top's sign-off run of the ninth
pass (2b59aec) gives the same figures. The tables are generated by
``python3 scripts/handoff_tables.py --out DIR --top-report TOP --lane-report
LANE --rst``, with the report folders of those runs. ``budgets.csv`` of the
hand-off holds the same figures with the worst path of each group.

.. list-table::
   :header-rows: 1
   :widths: 16 36 12 12 12 12

   * - ports
     - names
     - outside, func and bist
     - outside, shift
     - setup slack (ps)
     - hold slack (ps)
   * - shader, input
     - ``hit_ready`` ``sh_in_data[287:0]`` ``sh_in_valid``
     - 500 ps
     - 5 ns
     - 26.3
     - -0.6
   * - shader, output
     - ``hit_data[95:0]`` ``hit_valid`` ``sh_in_ready``
     - 500 ps
     - 5 ns
     - 122.1
     - 102.9
   * - request, input
     - ``isect_ray_ready`` ``nc_req_ready``
     - 450 ps
     - 5 ns
     - 190.2
     - 34.9
   * - request, output
     - ``isect_ray_data[279:0]`` ``isect_ray_valid`` ``nc_req_data[63:0]`` ``nc_req_valid``
     - 450 ps
     - 5 ns
     - 144.3
     - 36.8
   * - result, input
     - ``node_res_data[415:0]`` ``node_res_valid``
     - 550 ps
     - 5 ns
     - -1.8
     - 19.8
   * - result, output
     - ``node_res_ready``
     - 550 ps
     - 5 ns
     - 115.0
     - 125.1
   * - object, input
     - ``obj_ray_data[223:0]`` ``obj_ray_valid``
     - 600 ps
     - 5 ns
     - -4.3
     - 58.9
   * - object, output
     - ``obj_ray_ready``
     - 600 ps
     - 5 ns
     - 108.4
     - 144.0
   * - reset and scan, input
     - ``rst_n`` ``scan_en`` ``scan_in[179:0]``
     - 450 ps
     - 5 ns
     - 139.4
     - 8.2
   * - reset and scan, output
     - ``scan_out[179:0]``
     - 450 ps
     - 5 ns
     - 52.0
     - 80.3

At the top a lane is timed by its Liberty view, which carries what the lane
uses inside. The top's figures at the lane pins therefore compare the outside
share with the lane as built, not with 722.15 ps. Scan data into the lanes is
timed for setup in ``shift`` only (see the specification, Clocks), so the
lanes' scan inputs have no setup path at the top in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 8 9 9 9 9

   * - lane ports
     - names
     - outside / inside, func and bist
     - outside, shift
     - lane setup (ps)
     - lane hold (ps)
     - top setup (ps)
     - top hold (ps)
   * - reset, input
     - ``rst_n``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 106.5
     - 24.7
     - 442.0
     - 115.8
   * - scan, input
     - ``scan_en`` ``scan_in[42:0]``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 48.0
     - 6.6
     - none
     - 64.5
   * - scan, output
     - ``scan_out[42:0]``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 60.4
     - 47.7
     - 52.0
     - 82.3
   * - configuration, input
     - ``cfg_restart_limit[7:0]`` ``cfg_root[24:0]``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 57.4
     - 10.1
     - 235.6
     - 162.5
   * - admission, input
     - ``adm_flags[11:0]`` ``adm_ray[255:0]`` ``adm_ray_id[15:0]`` ``adm_reload`` ``adm_slot[5:0]`` ``adm_valid``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 32.4
     - 11.0
     - 233.7
     - 124.7
   * - admission, output
     - ``adm_credit``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 60.7
     - 111.6
     - 405.1
     - 137.0
   * - node results, input
     - ``res_dist[191:0]`` ``res_kind[1:0]`` ``res_mask[5:0]`` ``res_ptr[149:0]`` ``res_slot[5:0]`` ``res_valid``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 44.1
     - 6.0
     - 345.8
     - 90.6
   * - node results, output
     - ``res_credit``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 104.4
     - 93.7
     - 426.9
     - 100.6
   * - object rays, input
     - ``obj_ray[191:0]`` ``obj_slot[5:0]`` ``obj_valid``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 59.5
     - 10.8
     - 401.8
     - 144.2
   * - object rays, output
     - ``obj_credit``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 193.6
     - 53.7
     - 600.5
     - 64.9
   * - steps, input
     - ``step_grant``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 40.4
     - 13.9
     - 371.5
     - 112.8
   * - steps, output
     - ``step_flags[11:0]`` ``step_inst[19:0]`` ``step_level[5:0]`` ``step_node[24:0]`` ``step_object`` ``step_ray[191:0]`` ``step_slot[5:0]`` ``step_tmax[31:0]`` ``step_tmin[31:0]`` ``step_valid`` ``step_world``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 123.9
     - 48.0
     - 2.4
     - 23.6
   * - hit records, input
     - ``hit_grant``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 63.3
     - 32.4
     - 337.9
     - 165.9
   * - hit records, output
     - ``hit_found`` ``hit_incomplete`` ``hit_inst[19:0]`` ``hit_prim[23:0]`` ``hit_ray_id[15:0]`` ``hit_slot[5:0]`` ``hit_t[31:0]`` ``hit_valid``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 168.9
     - 42.4
     - 19.4
     - 4.9
   * - status, output
     - ``busy`` ``drop``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 26.9
     - 105.3
     - 133.5
     - 107.4
   * - BIST, input
     - ``bist_addr[5:0]`` ``bist_cmp`` ``bist_data`` ``bist_en`` ``bist_we``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 59.2
     - 11.3
     - 461.3
     - 121.7
   * - BIST, output
     - ``bist_fail[2:0]``
     - 722.15 / 388.85 ps
     - 6.5 ns
     - 159.6
     - 58.4
     - 573.7
     - 27.5

Three groups of the top's ports have negative slack. ``obj_ray_data`` misses
setup into the object steering's landing registers at 7 endpoints, by up to
4.3 ps, and ``node_res_valid`` misses it into the enable register of lane 0's
clock gate by 1.8 ps. These are 8 of the 9 endpoints that miss setup in the
top's sign-off. ``sh_in_data[19]`` misses hold into the input skid buffer by
0.6 ps, one of the top's 18 hold misses. Every lane port passes, inside the
lane and at the top.

Memory BIST map
---------------

A BIST start packet runs March C- on all 14 macros, and a status read returns
one fail bit for each, bit 4 + i of the status record on ``hit_data`` for
BIST index i. ``rtu_mbist`` drives the collars of the ray store's two macros
at the top directly. ``u_ray_store_lo`` holds bits 127:0 of each world-space
ray (origin and direction x) and ``u_ray_store_hi`` bits 255:128 (direction y
and z, tmin and tmax). The twelve lane macros are reached through each lane's
BIST inputs (``bist_en``, ``bist_we``, ``bist_addr[5:0]``, ``bist_data`` and
``bist_cmp``), which the lane registers once for its stack, trail and ray
SRAMs together. Each of the three reports through its own bit of the lane's
``bist_fail``.

The table is generated by the same command as the budgets. It takes the
instances and the fail-bit wiring from the RTL, and the command checks them
against the macros of both levels' netlists. Instances are named as in the
hand-off netlists, with the lane's own name after ``u_lane0/`` to
``u_lane3/``. ``bist_map.csv`` of the hand-off holds the same rows with each
macro's level and BIST inputs.

.. list-table::
   :header-rows: 1
   :widths: 8 32 18 14 14 14

   * - index
     - instance
     - macro
     - lane fail output
     - status record bit
     - stuck-bit run alone
   * - 0
     - ``u_ray_store/u_ray_store_lo.u_macro``
     - fakeram_256x128
     - none
     - ``hit_data[4]``
     - ``+test=bist +inject=0``
   * - 1
     - ``u_ray_store/u_ray_store_hi.u_macro``
     - fakeram_256x128
     - none
     - ``hit_data[5]``
     - ``+test=bist +inject=1``
   * - 2
     - ``u_lane0/u_stack.u_ram``
     - fakeram7_64x256
     - ``bist_fail[0]``
     - ``hit_data[6]``
     - ``+test=bist +inject=2``
   * - 3
     - ``u_lane0/u_trail.u_ram``
     - fakeram7_64x256
     - ``bist_fail[1]``
     - ``hit_data[7]``
     - ``+test=bist +inject=3``
   * - 4
     - ``u_lane0/u_ray.u_ram``
     - fakeram7_64x256
     - ``bist_fail[2]``
     - ``hit_data[8]``
     - ``+test=bist +inject=4``
   * - 5
     - ``u_lane1/u_stack.u_ram``
     - fakeram7_64x256
     - ``bist_fail[0]``
     - ``hit_data[9]``
     - ``+test=bist +inject=5``
   * - 6
     - ``u_lane1/u_trail.u_ram``
     - fakeram7_64x256
     - ``bist_fail[1]``
     - ``hit_data[10]``
     - ``+test=bist +inject=6``
   * - 7
     - ``u_lane1/u_ray.u_ram``
     - fakeram7_64x256
     - ``bist_fail[2]``
     - ``hit_data[11]``
     - ``+test=bist +inject=7``
   * - 8
     - ``u_lane2/u_stack.u_ram``
     - fakeram7_64x256
     - ``bist_fail[0]``
     - ``hit_data[12]``
     - ``+test=bist +inject=8``
   * - 9
     - ``u_lane2/u_trail.u_ram``
     - fakeram7_64x256
     - ``bist_fail[1]``
     - ``hit_data[13]``
     - ``+test=bist +inject=9``
   * - 10
     - ``u_lane2/u_ray.u_ram``
     - fakeram7_64x256
     - ``bist_fail[2]``
     - ``hit_data[14]``
     - ``+test=bist +inject=10``
   * - 11
     - ``u_lane3/u_stack.u_ram``
     - fakeram7_64x256
     - ``bist_fail[0]``
     - ``hit_data[15]``
     - ``+test=bist +inject=11``
   * - 12
     - ``u_lane3/u_trail.u_ram``
     - fakeram7_64x256
     - ``bist_fail[1]``
     - ``hit_data[16]``
     - ``+test=bist +inject=12``
   * - 13
     - ``u_lane3/u_ray.u_ram``
     - fakeram7_64x256
     - ``bist_fail[2]``
     - ``hit_data[17]``
     - ``+test=bist +inject=13``

The testbench's stuck-bit run (``+test=bist +inject=all``) plants a stuck bit
in each macro in turn, in index order, at a random word and bit. After each
march it requires the status record to report that macro's fail bit alone,
and after the last it removes the fault and requires a clean march.
``+test=bist +inject=i`` plants the fault in macro i alone. The bench's run
list holds the run over all 14. It passed in ``signoff run signoff/rtu.toml
--only lock,design,bench`` on the current RTL, with 15 of 15 runs, and in
both sign-off runs named under Timing budgets. The runs of one macro alone
are not in the run list. Each was run once from the build of that bench run,
with the same seed, and each passed.

Power
-----

The unit has one supply and one ground. The top's grid ends in M7 straps
over the whole core, VDD and VSS alternating at a pitch of 5.4 um. They stop
at the core's edge, 1.08 um inside the die, clear of the ports' M7 pins. The chip
grid must join them from M8 straps of each net that cross the die at a pitch
of at most 43.2 um, with a via stack at every crossing of an M8 strap with an
M7 strap of its net. The IR-drop run of the top feeds each net at exactly
those crossings (``signoff/rtu_feed.toml``, written by
``scripts/feed_points.py``). Static IR drop inside the unit is budgeted at
2.0% at the top and 0.5% inside each lane, which leaves nothing of the 2.5%
rail limit for the chip above the feed points. The SRAMs are taken at 3 mW for
each 64x256 and 5 mW for each 256x128 macro.

Scan
----

The scan ports are ``scan_en``, ``scan_in`` and ``scan_out``. Chains 0 to
``TOP_SCAN_CHAINS - 1`` hold the top's flip-flops. Each lane's chains run from
top ports through the lane and back to top ports. The scan flip-flop of the
kit has only an inverted output, so the value at ``scan_out`` of a chain of
odd length is the inverse of the value shifted in.
