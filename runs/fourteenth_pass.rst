Fourteenth pass: an ECO round of threshold-voltage swaps on the routed lane
===========================================================================

.. note::

   The resizer's swaps in this round removed the wires of the 7 nets of the
   three cells that it swapped, so the +11.0 ps below was read with those
   nets unrouted. With the same swaps and every wire kept, setup at SS reads
   -1.7 ps. The fifteenth pass (``fifteenth_pass.rst``) found this and
   mended the round.

The routed lane of the thirteenth pass (``5_route.odb`` of 17430cd, kept in
the build folder) missed setup by 16.7 ps, and the ECO's routed round could
not route incrementally. This pass adds a first ECO round that needs no
route, and runs the lane's final stage again on the same routed database.

The change (30737c5)
--------------------

- **Round 1 swaps threshold voltages.** It runs ``repair_timing -setup
  -sequence vt_swap`` on the extracted lane. Then, for each pin over its
  slew limit, it swaps the pin's driver to the next faster threshold
  voltage. A swap keeps every wire, so the round is written without a route
  and judged by the ECO's measure, like any round.
- **The footprint test.** It now ignores obstructions on implant layers. The
  three flavours of an ASAP7 cell differ only there (for example
  ``LVTN``/``SLVTN`` in ``BUFx6f``), so a swap used to count as a new
  footprint.
- **Rounds 2 and 3 are the routed repair.**

  - They repair only where a figure misses.
  - ``repair_design`` uses 5% margins on extracted wires. On this lane, 5%
    reaches 1 net; the flow's 20% buffered 47 nets in the thirteenth pass.
  - Round 2 also merges the collar pins.
  - Clock pins count as a miss only behind a buffer that the ECO sizes.
    Every clock pin of the lane over 60 ps at SS hangs on a clock gate.
  - A round whose incremental route is not clean by its fifth try is left
    unkept. It no longer falls back to routing every net afresh, which took
    65 minutes and lost 10 ps of setup in the thirteenth pass.

Before the flow ran, an experiment ran ``repair_timing -sequence vt_swap``
on ``5_route.odb`` with the ECO's extraction of it. Three swaps took setup at
SS from -16.7 to +11.1 ps on the ECO's estimate. Without an open incremental
global route, the resizer's swap ended OpenROAD with a segmentation fault
in the global router's net callback, so the swap step opens one
(``global_route -start_incremental``) and never closes it.

The run
-------

``make lane-views`` on 30737c5, from the routed database of the thirteenth
pass. Synthesis to routing were current by content, so only the final stage
ran. The ECO's own measure read:

.. list-table::
   :header-rows: 1

   * - database
     - corner
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - slew violators
   * - ``5_route.odb``
     - SS
     - -16.7
     - -246.8
     - +19.9
     - 7
   * - ``5_route.odb``
     - FF
     - +179.3
     - 0
     - +3.5
     - 7
   * - ``eco_1.odb`` (round 1, kept)
     - SS
     - +11.0
     - 0
     - +19.9
     - 0
   * - ``eco_1.odb`` (round 1, kept)
     - FF
     - +179.3
     - 0
     - +3.5
     - 7

Round 1 swapped 4 cells: 3 on the failing paths, and the driver of the slew
violators, ``place13484``, from ``BUFx6f_ASAP7_75t_L`` to ``_SL``.

The 7 slew violators are the loads of one net, ``net13440``, a
``BUFx6f`` with 27 loads. The driver's own output ramp is 15 to 82 ps, but
the wire to the far loads adds over 100 ps of delay, and the ramp there is
317 to 324 ps. The limit is 320 ps. A swap of the driver cannot mend a ramp
that the wire makes, so the mend needs a buffer and a route.

Round 2 merged the collar gates on ``we_in`` of ``u_stack``. Its repair
buffered ``net13440`` (1 buffer) and added 5 hold buffers, and it removed
the wires of 18 nets. Its first route try, with 25 nets without wires,
stopped with ``DRT-1231`` on
``u_table.inst_level[0][165]$_DFF_P_/D``. That is the same pin on which
the thirteenth pass's first try stopped with 140 nets.

Tries 2 to 4 each stopped on other pins of kept nets, and each time more
nets were routed afresh. The fifth try, with 471 nets routed afresh, got
past the stops and was still in its first iteration, with 1,933 violations
at 80%, when this record was committed. Its outcome and the lane's views are
not in this record.

The ``DRT-1231`` stops
----------------------

A script compared the placed database of the thirteenth pass's ECO round
with the routed one. Repair had moved or added 75 cells. The seven pins on
which that round's tries stopped lie 6.5 to 26.6 um from the nearest of
them. This pass's round touched far fewer nets and stopped first on the
same pin.

So the stop belongs to that pin's wire in the routed database, and not to
the cells near the repair. Routing its net afresh moves the stop to another
pin of a net that is kept. The cause in the router is not known.

What was not run
----------------

The layout and sign-off work not run:

- ``signoff run`` at either level.
- The top's flow on the lane's new views.
- Every own check that reads a routed level: flat timing, idle power, SLVT
  share, collar levels, scan flush of the routed levels, and select timing
  on the routed levels.

When this record was written, the final stage had not ended. So the lane's
views and the outcome of round 2's fifth try are not in it.

Known weaknesses
----------------

Those of the thirteenth pass stand, except the fallback of routing every
net afresh, which the ECO no longer takes. In addition:

- The ECO's routed rounds still stop on ``DRT-1231`` at a pin of a kept
  net, the same pin whether 25 or 140 nets were routed afresh. Until that is
  mended, the lane keeps 7 slew violators at FF (up to 4.3 ps over 320 ps
  on ``net13440``). ``we_in`` of ``u_stack`` also keeps two collar levels.
- Round 1 judges slew on the global-route estimate of the nets that it
  swaps, which read 7 violators left where the extraction read 0 at SS.
- Hold at FF is +3.5 ps on the ECO's extraction. That is less than the
  4 to 6 ps by which hold inside a block has read worse in flat timing.
