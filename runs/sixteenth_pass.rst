Sixteenth pass: the top laid out on the present RTL, and two faults in the ECO
==============================================================================

The fifteenth pass left the top stopped in its clock-tree stage, on global
routing congestion. This pass found the cause of that congestion, changed
the top's routing reserve (044c9ac), and built the top to GDS. Its final
stage then showed two faults in the ECO, which were mended (f798091) before
the final stage ran again.

The congestion after the clock tree
-----------------------------------

Read on the database of the fifteenth pass's stop, after its clock tree and
a global route run by hand with congestion allowed
(``4_cts_grt.odb``, overflow 121):

- **Where.** All 32 congested routing cells lie in one column, x = 217.2 to
  229.1 um, y = 87.8 to 144.2 um. The high ray-store SRAM spans x = 202.6
  to 219.3 um and y = 60.5 to 144.5 um, and the lane ``u_lane1`` begins at
  x = 229.6 um. So the column is the SRAM's east edge and the 10 um gap
  beside it.
- **Why there.** The SRAMs block M1 to M4. Over them, M6 is the only
  horizontal layer, with 7 tracks a routing cell (570 nm) at the reserve of
  15%, and the congested cells had a demand of 8 to 9. The south lanes' pins
  lie at y = 60 to 150 um, across the same band as the SRAMs, about 690 on
  each lane's spine edge. A net on both south lanes, such as a bit of the
  shared admission or object-ray bus, takes its shortest tree straight
  across both SRAMs at its pin's height. The nets in the report are mostly
  those buses (``adm_ray``, ``step_ray``, ``obj_ray``, ``step_tmin``) and nets
  of ``u_hit_merge`` and ``u_step_arb``.
- **Why east more than west.** The gap east of the high SRAM held 1,820
  cells (258.6 um2), the gap west of the low SRAM 1,204 (127.4 um2). Of the
  east gap's long-wire and slew buffers, 219 drive ``u_lane1`` pins from
  the west and 181 are slew buffers behind ``u_obj_steer``, whose cells lie
  in the channel east of the spine's middle. So more wires end east of the
  high SRAM than west of the low one.
- **What is free.** Over the whole top the layers were 28% used, M6 12%.

A change of floorplan that takes the SRAMs out of the pin band would move
the ray store and the clock bands that are balanced around it, and needs a
run of its own to judge. This pass kept the floorplan and kept back 10% of
each layer in global routing, not 15% (044c9ac). M6 then has 8 tracks a
routing cell over the SRAMs, where it has no pins to reach. One value
serves all layers, since the ECO's incremental route must have the
adjustment of the flow's own.

``make signoff`` on 044c9ac
---------------------------

The lane was current by content, so only its placement checks and the
views' key ran. The lane's ``signoff run`` ran beside the top's flow, which
ran from synthesis, since the adjustment is a variable of the whole flow:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, placement
     - about 5 min
     - 
   * - clock tree, with its global route
     - 19 min 27 s
     - no overflow; setup -4.3 ps, hold -2.3 ps after its repair, on placement estimates
   * - global route
     - 10 min 26 s
     - no overflow, 978,206 um, layers 26.2% used; setup +20.2 ps against its
       20 ps margin, hold +5.8 ps
   * - detailed route
     - 36 min 4 s
     - 0 violations, 913,050 um
   * - final stage, ECO
     - 4 min 46 s
     - both rounds stopped; ``6_1_fill.odb`` was ``5_route.odb``

The lane's run ended ``SIGNOFF PASS rtu_lane: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``. Its ``record`` check compared
the figures with ``runs/signoff.csv`` and passed 22 of 22 items. Its figures
are those of the fifteenth pass.

The top's sign-off in that run started on the database without the ECO.
It was stopped once the ECO's faults were found.

Two faults in the ECO
---------------------

The ECO's measure of ``5_route.odb``, on its own extraction: setup -15.7 ps
at SS (TNS -261.7 ps), hold +11.9 ps at SS and 0.0 ps at FF, 4 slew
violators at SS.

- **The swap step changed a footprint.** ``repair_timing -sequence
  vt_swap`` took 7 hold delay cells ``HB4xp67_ASAP7_75t_R`` to
  ``BUFx4_ASAP7_75t_SL``. The platform bars the faster flavours of the
  delay cells, so the resizer took a buffer of another footprint. The
  footprint check stopped the round (``FLW-9650``), as it should. Such a
  swap would also have undone the hold repair of those paths. Found with a
  copy of the swap step, outside the build, that printed the swaps.
- **Round 2 read the extraction of a round that was not made.** The repair
  step read ``eco_1.spef``, the extraction that the measure of round 1
  writes. With round 1 stopped, there was none, and round 2 stopped. Had
  round 1 been measured and not kept, round 2 would have repaired
  ``5_route.odb`` on ``eco_1.odb``'s parasitics, without an error.

The mends (f798091):

- The swap step holds every cell whose faster flavours are all barred or
  missing (``FLW-9664``; 101,192 on the top, fillers and taps among them).
  The footprint check stays. The same copy of the swap step then chose 17
  swaps, the same 16 setup swaps without the delay cells and 1 for slew,
  with the same estimate of +5.1 ps.
- The swap and repair steps read the extraction of their own input:
  ``eco_0.spef`` for ``5_route.odb`` and ``eco_N.spef`` for ``eco_N.odb``.
  A step whose input has no extraction stops (``FLW-9662``, ``FLW-9663``).
  These two errors were not seen to fail on a bad input in this pass.

The top's final stage on f798091
--------------------------------

Run in a copy of the top's build folder, from the same ``5_route.odb``,
with ``make rtu-final``, while the top's first sign-off was still running;
the copy then took the build folder's place. The final stage took 35 min
43 s, and the report 3 min 5 s.

.. list-table::
   :header-rows: 1

   * - database
     - SS setup (ps)
     - SS TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - slew violators at SS
   * - ``5_route.odb``
     - -15.7
     - -261.7
     - +11.9
     - 0.0
     - 4
   * - ``eco_1.odb`` (round 1, kept)
     - +0.1
     - 0
     - +11.9
     - 0.0
     - 2
   * - ``eco_2.odb`` (round 2, kept)
     - +4.6
     - 0
     - +25.9
     - +5.1
     - 0

- **Round 1** applied its 17 swaps with every wire kept.
- **Round 2** removed the wires of the 50 nets that its repair touched and
  of 171 nets cut on a pin. Their route ended with 0 violations, and
  changed 209 of the nets that it kept.
- **Round 3** did not run, since round 2 left no miss.

``6_1_fill.odb`` is ``eco_2.odb``. The layout picture ``rtu_route.png`` is of
this top.

The lane's final stage on f798091
---------------------------------

The mends change a keyed input of the lane's final stage too. So the
lane's final stage ran again on f798091, in a copy of the lane's build
folder, from the same ``5_route.odb``. It took 43 min 54 s, and the report
5 min 39 s. Its ECO repeated the fifteenth pass's figures: round 1 applied
the same 4 swaps (124,094 cells held), round 2 routed the same 583 nets with
0 violations. ``6_final.odb``, ``6_final.def``, ``6_final.v`` and
``6_final.sdc`` are the same byte for byte as those of the signed-off lane,
the SPEF differs only in its date line, and KLayout's layout compare finds
the two GDS files the same. So the signed-off lane is the lane that the
present scripts build, and its views did not change.

The GDS of the copied final stage
---------------------------------

The top's first ``signoff run`` on the new database failed ``lvs``:
``u_lane1`` and ``u_lane3``, the mirrored lanes, were not at their places in
the GDS. In that GDS they stood at x = 65.1 to 229.6 um, over ``u_lane0``
and the spine. The GDS merge of the copied build folder had logged "Macro
not found in LEF file: rtu_lane - creating dummy macro": the flow's
``klayout.lyt`` names the LEF files by paths relative to the results folder,
and from the copy the path to the lane's LEF led to no file. So KLayout
placed the mirrored lane as a macro of no width. The merge was run again in
the build folder itself (``do-gds``, 43 s). The new GDS places the mirrored
lanes at x = 229.6 to 394.0 um, and its log has no such line. Only the GDS
changed; the database, netlist and SPEF are those of the final stage above.

``signoff run --record`` on the top
-----------------------------------

``signoff run signoff/rtu.toml -j 10 --record`` on that top, with the top's
rows ``rtu:slack:output_setup/func/SS``, ``rtu:slack:output_setup/bist/SS``,
``rtu:grid:pins`` and ``rtu:ir`` taken out of ``signoff/pending`` before it.
It took 38 min and ended:

.. code-block:: text

   SIGNOFF PASS rtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, SS
     - +5.4 ps, ``obj_ray_data[88]`` to ``u_obj_steer/landed_entry[56]``
   * - output setup, SS
     - +14.9 ps, to ``nc_req_data[1]``
   * - hold, FF and SS
     - +4.8 ps (``sh_in_data[49]`` into ``u_ingress``), +25.9 ps
   * - slew, SS
     - none over; worst 71.8 ps at ``u_lane0/obj_ray[95]``, against 80 ps
   * - register clock-pin slew, TT
     - 37.0 ps
   * - port registers against the mean, SS
     - 54.2 ps, against 55.6 ps
   * - static IR drop
     - 1.43% on VDD, 1.64% on VSS
   * - power grid
     - every supply pin on its net
   * - LVS, DRC
     - clean; DRC markers only in the stock blocks' rules
   * - gate-level runs
     - 24 of 24
   * - power, TT, workload
     - 153.7 mW
   * - wire
     - 913,130 um

It wrote the top's rows of ``runs/signoff.csv``. A plain run, whose
``record`` check compares the figures with that file, ran afterwards with
``-j 8`` (``--out build/signoff/rtu_plain``, beside the own checks below). It
took 45 min and ended:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rtu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``rtl`` check notes that 2 of 15,978 compare points
(``u_admit.adm_ray[223]`` and ``[255]``) rest on 20,000 random cycles, not a
proof.

Own checks on the routed levels
-------------------------------

``make -k early-checks SCAN_STAGE=6_final`` on the same databases (the top's
GDS aside, which none of them reads) passed every check:

- lane and top floorplan checks (0 misses at the top);
- four-state reset: 27 signals over 300 edges, none unknown;
- scan inputs of the lane: 43 of 43;
- scan flush: lane 43 of 43 chains (20,105 flip-flops), top with the lanes
  180 of 180 chains (84,191 flip-flops);
- SLVT share: lane 0.20% (134 of 67,251), top 9.43% (2,767 of 29,330);
- collar levels: 0 on read data and 1 on address, enable and write data, at
  both levels;
- BIST select timing in func and bist at both levels, every select path
  timed, the least slack 519.1 ps.

``make -k -j2 late-checks`` on the parasitics of both sign-off runs:

- **Flat timing fails.** Both netlists with their sign-off parasitics, in
  one session a mode and corner:

  .. list-table::
     :header-rows: 1

     * - mode
       - SS setup WNS (ps)
       - SS setup TNS (ps)
       - failing endpoints
       - FF hold WNS (ps)
     * - func
       - -1.2
       - -4.1
       - 6
       - +0.1
     * - bist
       - -1.2
       - -4.1
       - 6
       - +0.1
     * - shift
       - +4,318.5
       - 0
       - 0
       - +0.1

  The six paths start at ``u_lane1/step_valid`` and end in
  ``u_step_arb``'s intersection-ray FIFO and at the ray-store SRAMs' inputs.
  The top's sign-off, which reads the lane's abstract, has +5.4 ps on its
  worst path. The worst hold, +0.1 ps at FF, runs from ``scan_in[50]`` into
  a scan input of ``u_lane0``. The twelfth pass's trial read -12.3 ps of
  setup and -0.9 ps of hold. The row ``flat_timing`` of
  ``signoff/pending`` now gives these figures.
- **Idle power.** It did not end: the session's runs stopped during its
  power step, after the bench had been built in 55 min. It has not run on
  these databases.

Known weaknesses
----------------

- The top's port registers reach 54.2 ps against the mean at SS, 1.4 ps
  within the limit of 55.6 ps, and hold at FF has 4.8 ps. A later change
  to the top's tree has little room.
- The floorplan still puts the ray-store SRAMs across the south lanes' pin
  band. The top routes with 10% of each layer kept back, against 15%
  before; the cause, the SRAMs' place, is not removed.
- Flat timing misses setup by 1.2 ps (above). The ECO repairs each level on
  its own, the top on the lane's abstract, so it does not see this miss.
- The ECO's new errors ``FLW-9662`` and ``FLW-9663`` were not seen to fail
  on a bad input.
- The flow's ``klayout.lyt`` ties a build folder to its place: a final
  stage run in a copied folder writes a wrong GDS with only a warning.
  Signoff's ``lvs`` caught it.
