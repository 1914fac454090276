Twelfth pass: the incremental ECO in the flow, one collar level, and the banded top through sign-off
=====================================================================================================

The eleventh pass left the incremental ECO outside the flow, the lane's
collar at two levels on ``we_in``, and the banded top at -104.7 ps of setup
before any ECO, with no top of that flow through ``signoff run``
(``eleventh_pass.rst``). This pass puts the ECO into the final stage of both
levels, merges the lane's collar gates into one cell there, and takes the
banded top through routing, the ECO and sign-off.

The ECO stage
-------------

``flow/scripts/eco_hook.tcl`` runs ``flow/scripts/eco.tcl`` one step a
session, at 6 threads: a measure of the routed database on its own
extraction, then up to two rounds of repair and route, each measured again.
A round repairs on the extraction of the database before it, removes the
wires of the nets whose pins changed, routes them globally and in detail
(every net afresh if repair touched more than 1,000), and is kept unless a
check that met now misses or a missed setup or hold is more than 1 ps
worse. The first trials stopped in four places, each mended before the runs
below:

- Repair stopped with ``RSZ-0074`` on a net whose guides missed a pin, and
  stopped again on the same net (``net13855`` on the lane, ``ray[229]`` on
  the top) after it had been routed globally again. Such a net is now left
  alone by repair in the tries after it, as are the merged collar cells'
  nets in every round.
- A step that stops now leaves its round unkept instead of failing the
  stage. The top's first try of the final stage had failed in round 2 with
  round 1's -2.6 ps already in hand.
- The lane's first round took setup from -14.9 to +15.8 ps and left 9 slew
  violators on the test-enable nets where there had been 7, and the old
  rule, which kept no round with a larger count, threw it away. Counts may
  now grow where they already missed, since the second round repairs them.
- The top's flow constraints give the object inputs 50 ps more hold than
  sign-off asks, for the wires that extract later than global routing
  estimates them. The ECO reads extracted wires, so it now drops that
  margin (``rtu_extracted``). With it, the ECO held the first round's hold
  at the landing registers for -29.0 ps where sign-off's constraints give
  them about +21 ps, and rejected the round.

The lane keeps ``-balance_levels`` in its tree options. This OpenROAD
ignores it (``CTS-0132`` in the tree's log), and the lane's routed database
was built with it, so the stage keys through routing stay those of that
database and only the final stage ran again.

One collar level on the lane
----------------------------

Synthesis had merged the collar's mux on ``we_in`` of ``u_stack`` and
``u_trail`` into the functional enable. An AND2 of the write register and
the inverted BIST select (shared with ``ce_in``) drove the B input of an
AOI21, which is two levels where the specification allows one mux level.
The first round of the lane's ECO replaces the AOI21 and the AND2 before it
by one AOI22 of the same drive and threshold on the AND2's inputs, since
``!((A1 & A2) | (A & B))`` is exactly ``AOI22(A1, A2, A, B)``. The AND2 stays
for ``ce_in``. The pins to look at are named in
``flow/scripts/rtu_lane_eco.tcl``, and a pin whose first logic cell is not
that pair is left for ``make collar-levels`` to judge::

    [INFO FLW-9643] eco: collar pin u_stack.u_ram/we_in: _85111_ (AOI21x1_ASAP7_75t_L) and the AND2 _82120_ before it merged into _85111__collar (AOI22x1_ASAP7_75t_L)
    [INFO FLW-9641] eco: collar pin u_trail.u_ram/we_in is driven by AOI22x1_ASAP7_75t_L, left as it is

The banded top, trial ``rtu_t12``
---------------------------------

The top was run from the eighth pass's global placement with the committed
flow of b6b2f74 (four clock bands, trunk nets named apart from their
buffers, output-port buffers at their ports, fanout limit 16), on the views
of the seventh pass's lane with the earliest fast clock-to-output. Its
global route gave the same -40.5 ps as the eleventh pass's trial, and it
routed with no violations in 20 minutes. The ECO's own figures:

.. list-table::
   :header-rows: 1

   * - database
     - setup SS
     - hold SS
     - hold FF
     - slew violators SS / FF
   * - routed (``5_route.odb``)
     - -75.0 ps
     - +18.0 ps
     - -9.3 ps
     - 1 / 0
   * - round 1 (225 nets routed, 0 violations)
     - -2.6 ps
     - +27.4 ps
     - +4.9 ps
     - 0 / 0
   * - round 2
     - +2.1 ps
     - +27.4 ps
     - +5.1 ps
     - 0 / 0

With the trunks' parasitics read, the eleventh pass's -104.7 ps on
``scan_out[140]`` and -42.6 ps into the hit merger's FIFO were -75.0 ps at
worst before the ECO. On round 1's database, ``signoff run --only
timing,clocks,electrical`` left only two output paths, ``u_lane2/scan_out[26]``
to ``scan_out[120]`` at -2.9 ps, and passed port skew, clock-pin slew and pin
slew.

Sign-off runs
-------------

Both levels then ran ``signoff run`` in full, the lane on its final stage
above and the top on ``rtu_t12``'s final stage, judged with the views of
this pass's lane. ``signoff/pending`` was emptied first, since a row under
which nothing fails is itself a failure. The first lane run was started
beside the top's and was stopped by the machine's memory limit (``Out of
memory: Killed process 28242 (python3)``) after 19 minutes, with slack,
electrical and bench passed. It was run again with only flat timing beside it.

The lane's second run ended SIGNOFF FAIL on its record check alone, which
holds the run's main figures to within 2% of ``signoff.csv``::

    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       21 of 22 items passed, 0 s
            fail setup_slack_ns: 0.015757, recorded as -0.015693 (within 0.0222)
    SIGNOFF FAIL rtu_lane (not signed off): 28 passed; failed: record

``signoff.csv`` now holds both levels' figures of this pass (the top's
power aside, see below).

.. list-table::
   :header-rows: 1

   * - figure (lane)
     - seventh pass, ninth pass's sign-off
     - this pass
   * - setup SS
     - -3.0 ps on 7 endpoints
     - +15.8 ps
   * - hold FF / SS
     - +4.6 / +8.2 ps
     - +6.0 / +7.6 ps
   * - slew pins over
     - 0
     - 0 (7 before the ECO)
   * - register clock-pin slew, TT
     - 50.1 ps
     - 50.3 ps
   * - port registers against the mean
     - 22.6 ps
     - 22.6 ps
   * - IR drop VDD / VSS
     - 0.45%
     - 0.45% / 0.33%
   * - cell area
     - 12,823.9 um2
     - 12,877.9 um2
   * - power
     - 31.0 mW
     - 31.1 mW

The top's run ended SIGNOFF FAIL::

    FAIL  grid         6 of 7 items passed, 38 s
            fail pins: 74 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_trunk_south_0/VDD, ...
    FAIL  slack        52 of 54 items passed, 440 s
            fail output_setup/func/SS: -0.000125 ns (at least 0), u_lane3/scan_out[3] to scan_out[140]; 1 of 622 endpoints miss
    ERROR ir           0 of 1 items passed, 508 s
            error run: the current of clock_trunk_south_0, clock_trunk_south_1, clock_trunk_south_2 and 34 more cannot be counted, since their supply pins are on no supply net
    FAIL  levels       0 of 1 items passed, 0 s
            fail rtu_lane: no run of its own has judged this GDS
    FAIL  record       21 of 22 items passed, 0 s
            fail power_mw: 27.554, recorded as 151.14 (within 3.02)

.. list-table::
   :header-rows: 1

   * - figure (top)
     - eighth pass, ninth pass's sign-off
     - ``rtu_t12``, this pass
   * - setup SS
     - -4.9 ps on 9 endpoints
     - -0.1 ps on 1 endpoint (``scan_out[140]``)
   * - hold FF
     - -4.0 ps on 18 endpoints
     - +5.8 ps
   * - slew pins over
     - 65 at SS
     - 0
   * - port registers against the mean
     - 67.5 ps
     - 48.9 ps
   * - register clock-pin slew, TT
     - 61.1 ps
     - 38.3 ps
   * - cell area
     - 4,617.6 um2
     - 4,701.2 um2
   * - wire length
     - 913,191 um
     - 927,363 um

The grid and IR failures have one cause. ``flow/rtu/post_cts.tcl`` holds
the trunk and pad buffers from repair (``setDoNotTouch``) and
``global_connect`` skips a held cell, so the 32 trunk buffers that
``flow/rtu/pre_cts.tcl`` creates after its own ``global_connect`` and the 5
pads never got their supplies. The GDS is not affected, since the cells
sit in the rows and touch the rails, but the database's connectivity is
incomplete. ``post_cts.tcl`` now runs ``global_connect`` before it holds
them. On a copy of the trial's database whose 74 supply pins were connected by a
short odb script (held cells released, pins connected, held again), ``signoff
run --only grid,power,ir`` passed grid and IR, with 1.48% drop on VDD and
1.62% on VSS against 2.0%, and gave 151.9 mW with each lane counting 31.1 mW.
That copy is not a flow result, and its figures stand only as a check of the
cause. The levels and record failures come from the lane run that was
stopped: the top found no lane report and counted its own 27.6 mW without
the lanes' power. The record table keeps the top's recorded power.

Own checks
----------

The early checks (floorplans, four-state reset, scan inputs, scan flush of
both routed levels, SLVT share and collar levels) all passed on these
databases. Flat timing, on the lane's and the top's sign-off parasitics,
failed in every session but shift at SS::

    worst setup -12.3 ps from u_lane3/u_table.inst[0][243]$_DFF_P_/QN to scan_out[163]
    worst hold 9.5 ps from scan_in[62] to u_lane1/u_table.tmin[1][1002]$_DFF_P_/SI

Setup at SS misses on 8 endpoints, six of them ``scan_out`` ports by up to
12.3 ps and two FIFO registers of the intersection-ray port by 1.0 ps, where
the top's own run on the lane's abstract left only ``scan_out[140]`` at
-0.1 ps. Hold at FF misses by 0.9 ps in every mode from ``scan_in[62]``
into a lane's SI pin, which the top's run reads with the abstract's hold
figure. Each session took under three minutes.

What was not run
----------------

- No top was rebuilt with the supply fix or on this pass's lane views, so
  the top's figures are those of a trial built on the seventh pass's lane
  views, and no complete top run counted the lanes' power.
- ``make signoff`` as a whole, and ``make idle-power`` on this pass's
  databases.

Known weaknesses, carried:

- The lane is 2.3 times its cell estimate (design review R17).
- The collar selects are held by case analysis on the lane's ``bist_en``
  port, which stops at the lane's BIST register, so func and bist time the
  collar muxes both ways (pessimistic).
- A result injected within three cycles of the same slot's previous result
  can be taken instead of dropped, since the result buffer's ray-table read
  comes before the previous result's write-back. The bench waits 16 cycles
  before injecting stale results.
- The lane mutant in the port buffer (one entry's read-index compare stuck
  at 1) is caught only by the backlog phase after the deadlock run.
- Object rays are taken at most every second cycle.
- The SDC sets no clock-pin slew limit (set_max_transition -clock_path), so
  the project measures no clock slew of its own; the 60 ps limit at TT is
  ``signoff run``'s clocks check.
- A lane that was busy before a minimum reset keeps its clock one cycle
  longer, since the gate enables take the lanes' ``busy`` at edge 4, so its
  phase after the reset depends on its state before it.
- The ECO's collar merge names its pins and matches one structure. A lane
  resynthesized into another structure would keep its two levels, which
  ``make collar-levels`` would then report.
- The ECO judges its rounds with the flow's constraints, not sign-off's
  modes, so a round can be kept or dropped on a figure that sign-off does
  not measure in the same way.
