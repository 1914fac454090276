Fifteenth pass: the ECO's swap round had removed wires, and the cause of ``DRT-1231``
=====================================================================================

The lane's final stage of the fourteenth pass had not ended when that pass
landed. This pass ran it to its end and took the lane into ``signoff run``,
which found 7 open nets. Their cause was in the ECO's swap round. The
cause of the ``DRT-1231`` stops in the routed rounds was found too. Both
were mended (9512ac2), and the lane's final stage ran again.

The first final stage, on 94a15cf
---------------------------------

``make lane-views`` on 94a15cf, from the routed lane of the thirteenth pass
(``5_route.odb`` of 17430cd, kept in the build folder). Synthesis to routing
were current by content. Only the lint, the placement checks, the final
stage and the views ran, in 73 min 47 s.

The ECO's figures repeated those of the fourteenth pass: on its own
extraction, ``eco_1.odb`` read +11.0 ps of setup at SS. Round 2 merged the
collar gates on ``we_in`` of ``u_stack``, buffered ``net13440`` and added 5
hold buffers. Each of its five route tries stopped with ``DRT-1231`` on a
pin of a net whose wire it kept:

.. list-table::
   :header-rows: 1

   * - try
     - nets routed afresh
     - stopped on
   * - 1
     - 25
     - ``u_table.inst_level[0][165]$_DFF_P_/D``, first iteration
   * - 2
     - 65
     - ``u_table.tmin[0][46]$_DFF_P_/SE`` and
       ``u_table.closest_prim[0][628]$_DFF_P_/SE``, first iteration
   * - 3
     - 219
     - ``u_table.level[1][78]$_DFF_P_/SE``, first iteration
   * - 4
     - 319
     - ``u_table.closest_prim[0][62]$_DFF_P_/SE`` and
       ``u_table.ray_id[1][56]$_DFF_P_/SE``, first iteration
   * - 5
     - 471
     - ``u_table.closest_prim[0][546]$_DFF_P_/SI``, third iteration, after
       6,734 and 520 violations at the end of the first two

So round 2 was left unkept, and ``6_1_fill.odb`` was ``eco_1.odb``.

``signoff run`` on that lane
----------------------------

``make signoff`` started from that lane. The lane's run was stopped after
its power, bench and coverage checks had passed, once the cause below was
found. By then it had reported:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 202 s
         fail opens: 7 of 68635 nets open: _42444_ (_76085_/B on M1 at
         144.747 168.885 um does not reach _76087_/A), _29947_, _29948_,
         _00295_, net13376 and 2 more
   FAIL  electrical   16 of 19 items passed, 934 s
         fail slew/func/FF: 7 pins over; worst _70605_/B1 0.3243 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed, 937 s
         fail SS: 7 of 68633 loaded nets have no or partial parasitics
   FAIL  slack        54 of 55 items passed, 943 s
         fail pending/*: nothing fails under the pending row rtu_lane:slack

Every other check that it reached passed: placement, size, structure, grid,
design, macros, equiv, crossings, corners, power, bench and coverage. The
top's flow, which had reached its clock tree, was stopped with it. Its
layout would have rested on the views of this lane.

The swap round removed wires
----------------------------

The 7 open nets are the nets of the three cells that ``repair_timing
-sequence vt_swap`` swapped: ``_62724_`` (``NOR2x1``), ``place11864`` and
``place13419`` (``BUFx2``). In ``5_route.odb`` each of these nets has a
wire; in ``eco_1.odb`` none has. The fourth swap, ``place13484``, which the
ECO made itself with ``replace_cell`` in the same session, kept its wires.

The ECO's measure extracted that database and gave the 7 nets no
parasitics, so their paths read faster than they are. The +11.0 ps of the
fourteenth pass rests on that. With the same four swaps made on the routed
database with every wire kept, the ECO's measure reads -1.7 ps of setup at
SS (TNS -5.3 ps). Hold and slew read as before: +3.5 ps at FF, 7 slew
violators at FF.

The ``DRT-1231`` stops
----------------------

These runs were made by hand, on copies of the round's databases, outside
the flow:

- **Try 5 again.** It ran to the same stop from a copy of ``eco_2_pins.odb``,
  with the same violation counts. The ECO's route repeats exactly at 6
  threads.
- **The router's own pin access.** Try 5 ran again without
  ``-no_pin_access``, so that ``detailed_route`` found the access points
  itself. The counts and the stop were the same.
- **The stored access point.** ``closest_prim[0][546]``'s SI pin and
  ``inst_level[0][165]``'s D pin each have one access point, on M2, at the
  same place in ``5_route.odb`` and in ``eco_2_pins.odb``.
- **The wires.** The grid of global routing has a 570 nm pitch from 0, the
  same in both databases. The routed database stores each wire cut where it
  crosses a line of that grid, and the kept wires of both nets are cut on
  such a line across their pin:

  - The SI pin spans x = 124.715 to 124.844 um, and its access point is at
    124.749 um. Its net's M2 wire is cut at 124.830 um, a grid line. The
    piece right of the line starts on the pin's last 14 nm.
  - The D pin spans x = 59.846 to 59.998 um. Its net's M2 wire, coming from
    the left, is cut at 59.850 um, a grid line, on the pin's first 4 nm.
    The rest of the pin and its access point lie right of the line.

In the router's source, ``DRT-1231`` is raised when a worker takes a pin
into a net but none of the pin's access points lies inside the worker's
route box. Workers are made of whole cells of that grid. So the worker on
the cut's side holds the end of the kept wire on the pin, but not the pin's
access point.

A script found 560 kept nets with such a cut on round 2's placed database.
The nets of all seven stop pins are among them. With those 560 nets and the
25 that repair had left without wires routed afresh, the route of round 2,
run by hand, ended with 0 violations in its seventh iteration (7,258, 581,
218, 10, 6, 6 and 0 at the ends of its iterations). It changed 99 of the
nets that it kept.

The mends (9512ac2)
-------------------

- **Swaps in two sessions.** The swap step only chooses the swaps and writes
  them to ``eco_1_swaps.txt``. A new apply step makes them on the routed
  database with ``swapMaster``. It writes ``eco_1.odb`` only if every wire has
  the same length as before. By hand, it applied the four swaps with every
  wire kept.
- **A measure that refuses unrouted nets.** The measure stops with
  ``FLW-9655`` on a database with a net of more than one terminal that has
  no wire. It was seen to stop on the ``eco_1.odb`` of the first final stage
  ("7 nets of old_eco_1.odb have no wire, among them _00295_, net13376,
  _29947_, _29948_, net11820").
- **Cut wires routed afresh.** The first route try of a routed round removes
  the wires of every kept net that is cut on a grid line across one of its
  pins, away from the pin's access points. Later tries start from that
  try's database, as before.

The second final stage, on 9512ac2
----------------------------------

``make lane-views`` on the tree of 9512ac2, from the same routed lane. As
before, only the lint, the placement checks, the final stage and the views
ran, in 69 min 7 s. The ECO's measure, on its own extraction:

.. list-table::
   :header-rows: 1

   * - database
     - SS setup (ps)
     - SS TNS (ps)
     - FF hold (ps)
     - slew violators (SS, FF)
   * - ``5_route.odb``
     - -16.7
     - -246.8
     - +3.5
     - 7, 7
   * - ``eco_1.odb`` (round 1, kept)
     - -1.7
     - -5.3
     - +3.5
     - 0, 7
   * - ``eco_2.odb`` (round 2, kept)
     - +5.0
     - 0
     - +5.4
     - 0, 0

- **Round 1** applied its 4 swaps with every wire kept.
- **Round 2** merged the collar gates on ``we_in`` of ``u_stack`` into one
  ``AOI22x1``.

  - Its repair buffered ``net13440`` (1 buffer), resized 3 cells on the
    setup paths (2 threshold-voltage swaps, 1 upsize) and added 5 hold
    buffers.
  - It removed the wires of the 20 nets that it touched, and its first
    route try removed those of 559 nets cut on a pin.
  - The route of the 583 nets without wires ended with 0 violations in its
    seventh iteration. It changed 93 of the nets that it kept.

- **Round 3** did not run, since round 2 left no miss.

``6_1_fill.odb`` is ``eco_2.odb``. The layout picture ``rtu_lane_route.png``
is of this lane.

Own checks on the routed lane
-----------------------------

Each was run on the lane's ``6_final`` of the second final stage:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - collar levels (``scripts/collar_levels.py``, the lane's half of ``make collar-levels``)
     - pass: 1 level on address, enable and write data and 0 on read data
       of all three macros; ``u_stack``'s enable now has 1
   * - scan flush (``make scan-flush-lane SCAN_STAGE=6_final``)
     - pass: 43 of 43 chains, 449 to 468 flip-flops each, 20,105 flip-flops,
       557 shift cycles
   * - scan inputs (``scripts/check_scan_inputs.tcl``)
     - pass: 43 scan inputs reach 43 pins, each an SI pin with SE on
       ``scan_en``
   * - SLVT share (``scripts/slvt_share.tcl`` on the lane alone)
     - pass: 134 of 67,251 cells (0.20%), 0.17% of the cell area
   * - BIST select timing (``scripts/check_select_timing.tcl``, the lane's
       half of ``make select-timing``, on ``6_final.odb``)
     - pass in func and bist: ``bist_en`` into ``bist_active`` with 271.4 ps
       of slack in bist, and the select into each macro with 519.1 ps or
       more

The lane's ``signoff run``
--------------------------

``make signoff`` on 9512ac2 (with ``signoff/pending`` of ebd3abf) ran the
lane's ``signoff run`` on this lane. It ended SIGNOFF OPEN: 28 checks
passed, and only ``record`` failed, under its pending row, since the
figures had left those of the twelfth pass. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func and bist)
     - +4.97 ps
   * - hold slack, FF / SS
     - +5.41 ps / +19.21 ps
   * - register clock-pin slew, TT
     - 50.4 ps (at most 60)
   * - port registers against the mean, SS
     - 29.6 ps (at most 55.6)
   * - static IR drop, VDD / VSS
     - 0.34% / 0.33% (at most 0.5%)
   * - DRC
     - 0 markers outside the 16 stock rules (40,641 there), on 65 of 323 windows
   * - LVS
     - 7 of 7 items, no open net
   * - gate-level runs
     - 24 of 24
   * - cells placed, synthesis cells
     - 67,251, 57,287
   * - power (workload)
     - 31.5 mW
   * - wire length
     - 804,323 um

The rows ``rtu_lane:slack`` and ``rtu_lane:record`` then left
``signoff/pending``, and ``signoff run signoff/rtu_lane.toml --record`` ran
on the same lane in 73 min 8 s. It wrote the lane's rows of
``runs/signoff.csv`` with the same figures, and ended:

.. code-block:: text

   SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

A run with ``--record`` writes the record, so its ``record`` check has
nothing to judge. A run without it, which would compare the figures with
the file, was not made after the file was written.

The top
-------

``make signoff`` then built the top on the lane's new views. Its flow
stopped in the clock-tree stage after 30 minutes: the global route that
``flow/rtu/post_cts.tcl`` runs, to time the tree on routed wires, ended with
``GRT-0116`` (congestion). So the top's sign-off, and every own check that
reads the routed top, did not run. The top's trial of the twelfth pass, on
the RTL before the mends, passed that stage.

The stage was run again by hand, with a copy of the hook whose global
route was verbose, allowed congestion and wrote its report, and which
ended the stage there. After 30 extra iterations (23 min 30 s) the overflow
was:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - M3
     - 40.2%
     - 1
   * - M4
     - 22.9%
     - 16
   * - M6
     - 12.4%
     - 64
   * - M7
     - 22.1%
     - 40
   * - all
     - 27.8%
     - 121

All 32 congested cells of the grid lie in one patch, x = 217.2 to
229.1 um and y = 87.8 to 144.2 um. 30 of them are horizontal. Their nets
are mostly the lanes' port buses (``adm_ray``, ``step_ray``, ``obj_ray``,
``step_tmin``) and nets of ``u_hit_merge`` and ``u_step_arb``. The picture
and the floorplan were not read against that patch in this pass.

What was not run
----------------

- The top's flow past its clock tree, its views and ``signoff run``.
- The own checks that read the routed top: its scan flush, SLVT share and
  collar levels, flat timing, idle power and select timing on routed
  levels.
- The hand-off folder.

Known weaknesses
----------------

Those of the thirteenth pass stand, except the ECO's access-point stops. In
addition:

- The ECO's fix for ``DRT-1231`` rests on a reading of the router's rule
  for access points in a worker's box. It routes afresh every kept net with
  a wire cut on one of its pins, 559 nets on the lane, which is more than
  the route of a small repair needs.
- The apply step checks that each wire keeps its length, not its shapes.
- The cause of the top's congestion after its clock tree is not known. It
  lies in one patch near the lanes' port buses.
- The lane's hold at FF is +5.4 ps. That is about the 4 to 6 ps by which
  hold inside a block has read worse in flat timing, which has not been run
  on this lane.
