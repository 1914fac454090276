Fifth pass: ramps into the lanes, a clean ``make signoff``, and idle power
=========================================================================

The fourth pass left flat timing 80.9 ps short at SS on the top's result
paths into the lanes, and the top's sign-off missing hold at the object
port and slew on 201 pins (``fourth_pass.rst``). This pass finds that the
top drove almost every lane input with a ramp that the lane was never timed
for. It limits those ramps in the lane's views, buffers the lanes' clock
pins, mends the idle-power check, and runs ``make signoff`` once from a
clean checkout.

Ramps at the lane pins
----------------------

The lane's Liberty views come from ``write_timing_model`` on the routed
lane, with a BUFx2 on each data input and an ideal source on ``clk``. Their
setup and hold figures are scalars, and their input pins carry no slew
limit, so the top's repair and sign-off accepted any ramp there. Read at SS
on the fourth pass's routed top with a limit of 80 ps on the data inputs
(own STA session, flow extraction):

.. list-table::
   :header-rows: 1

   * - lane pins
     - ramp at SS
   * - ``clk`` of the four lanes
     - 327.5, 348.7, 415.2 and 441.2 ps
   * - data inputs over 80 ps
     - 3,634 of the 3,752 not tied to a constant
   * - of those, over 320 ps
     - 2,575, worst 1,028.9 ps at ``u_lane1/res_ptr[93]``

Inside the lanes this cost what flat timing showed. The hold buffer at
``res_ptr[93]`` took 404.7 ps instead of about 108. The lanes' clock nets
ran from their pins to two root buffers with about 400 ps of ramp, and the
worst FF hold path inside lane 2, whose clock branches part at that pin,
came out 13 ps worse than in the lane's own sign-off.

Fixes in this pass:

- The lane's views limit every input's ramp, 80 ps on data and 60 ps on
  ``clk`` (``flow/scripts/block_views.tcl``, 9011355). At 80 ps the
  HB4xp67 at a pin is within about 20 ps of its delay at 20 ps. Sign-off
  at the top then checks the lane pins as it checks cells. The top's flow
  reads a copy of each view without the limits: with them the placer's
  virtual repair inserted 13,953 buffers where the fourth pass had 9,682,
  and global placement diverged (GPL-0305).
- Each lane's ``clk`` is driven by a BUFx24 beside its pin
  (``flow/rtu/pre_cts.tcl``, 59a2658).

A BUFx2 beside each lane data input, the cell that the lane's constraints
assume, was tried in a full build and is not in the flow. It was inserted
ahead of the placed top's repair (3,752 buffers). Marked dont_touch, the
buffers stopped repair with RSZ-3006, since it cannot buffer ahead of such
a load. Left free, with buffer removal barred, they passed placement
(6,252 repair buffers against 3,678), but the global route of the tree
ended with congestion (GRT-0116). With congestion allowed, its report
listed 477 gcells over by one track, horizontal, at x 190 to 239 um and
y 60 to 139 um, beside the south-east lane's pin edge, on the ``adm_ray``
nets and their buffers. After the tree, setup repair stopped at -107.1 ps
on ``scan_out[177]``. The global-routing stage then ended with 987 tracks
of overflow after its 30 extra iterations (GRT-0116), on 32,970 nets and
1,037,703 um of wire, against 26,738 nets, 929,020 um and no overflow in
the trial without these buffers.

Margins for extraction
----------------------

Both are in 59a2658 and were judged in a trial from the fourth pass's
placed top, through the tree and global routing only.

- Hold into the object port's landing registers read +10.0 ps after global
  routing and -39.9 ps in sign-off, with no hold buffer on the path. The
  flow's constraints now give those inputs 50 ps more for hold than
  sign-off does. A trial with the margin on every input left hold repair
  stuck at -139.8 ps on the result port's skid registers, whose setup
  leaves no room, so the margin is on the object port only.
- Setup read +5.2 ps after global routing and -9.1 ps in sign-off. The
  top's setup margin is now 20 ps instead of 5.

In the trial, setup repair after the tree reached +20.2 ps. Hold repair
stopped at -24.5 ps on the object port's landing registers against the
flow's margin (RSZ-0064), +25.5 ps against sign-off's, with 103 hold
buffers. Global routing ended with 0 overflow after 18 extra iterations.

ECO stage
---------

With the flow's routing layers and layer adjustment set, the incremental
global route on the routed top no longer stops with GRT-0228. Removing
only the wires of the nets that repair touched left the detailed router
977,678 violations in its first pass, so that trial was stopped. The stage
now removes every signal wire and routes the top again on the guides of
the flow's global route, with new guides only for the nets that repair
touched. A route that ends with violations is not kept.

On the fourth pass's routed top (4 threads, 29 minutes) that reached 0
routing violations. After it, setup read -28.2 ps at SS against -9.1 ps
before, and hold +12.4 ps at SS and -24.4 ps at FF against -88.3 ps and
-74.0 ps (these hold figures include the object port's 50 ps margin). Setup
was worse, so the stage kept the routed database, as in the fourth pass.

Clean ``make signoff``
----------------------

``make signoff`` now runs the lane's ``signoff run`` beside the top's build,
which needs only the lane's views, and the project's own checks after both
(533a861). It ran from a clean clone of 533a861, with an empty HOME, at
8 flow threads, the lane's sign-off at ``-j 4``
and the top's at ``-j 10``. The whole run took 4 h 18 min and ended with
make's error, as it must while misses stand. The slack, power and
flat-timing figures of the fourth pass came out again to the last digit,
so the flow repeats at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - lane, synthesis to GDS and views
     - 92 minutes
   * - top, synthesis to GDS with the ECO (not kept), and views
     - 72 minutes
   * - ``signoff run`` at the lane, beside the top's build
     - 47 minutes. SIGNOFF OPEN, 26 passed, setup -55.6 ps (SS), hold
       +2.3 ps (FF); slack and clocks open on their pending rows
   * - ``signoff run`` at the top
     - 29 minutes. SIGNOFF OPEN, 27 passed, DRC and LVS among them, setup
       -9.1 ps and hold -39.9 ps (SS); slack, electrical and levels open.
       Crossings, mended after the fourth pass, passes in a full run.
   * - floorplan checks, four-state reset, scan inputs
     - pass
   * - scan flush of the routed levels
     - 180 of 180 top chains, 43 of 43 lane chains
   * - SLVT share
     - lane 1.18%, top 0.78%
   * - flat timing
     - fail: SS setup -80.9 ps (536 endpoints), hold -30.2 ps; FF hold
       -10.8 ps (57 endpoints)
   * - idle power
     - fail: the check counted the tree's 5,916 dummy loads as unannotated
       drivers (see below)

Idle power
----------

``make idle-power`` had never passed on routed netlists. Its check that
the parasitics are complete counted the clock tree's 5,916 dummy loads,
whose outputs drive nothing, as unannotated drivers. It now counts a
driver without a load apart, and fails on any other (7b981e1). On the
fourth pass's routed netlists, with the top on the flow's extraction and
the lane on sign-off's:

.. code-block:: text

   window       from ns      to ns   cells mW   SRAMs mW   total mW  annotated
   workload    4527.980  32950.693    57.9610    35.8357    93.7967      99.4%
   idle       38821.773  39488.373     2.9103     1.8046     4.7149      99.4%
   idle / workload, standard cells: 5.02% (limit 15%)
   IDLE POWER PASS

With the first 20 nets cut from the top's SPEF the check fails with
``FAIL parasitics incomplete: 28 unannotated drivers of nets``. In
``scripts/check_faults.sh power`` that case first counted as missed,
because the script printed only that the power session had failed. It now
prints the session's FAIL lines, and a direct run of the case shows the
line above. The whole fault script has not been run again since.

Not run
-------

- No full build of the flow after 533a861 has run. Its changes were judged
  in the trials above.
- The lane's setup miss, port skew and clock-pin slew were not worked on.
