Seventeenth pass: both levels rebuilt from the repository, and the cause of the flat-timing miss
================================================================================================

This pass began on a machine with an empty build folder. It rebuilt both
levels from the committed files with ``make signoff`` on 43ebdf9, read the
cause of the flat-timing miss of the sixteenth pass, and ran the ECO's two
extraction errors on bad inputs.

``make signoff`` from an empty build folder
-------------------------------------------

Started at 14:31 on 43ebdf9, with ``build`` a link to an empty cache folder.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - lane flow, synthesis to views
     - 2 h 16 min
     - the ECO's measure of ``5_route.odb``: setup -16.7 ps at SS (TNS
       -246.8 ps); round 1 applied the same 4 swaps as before; global route
       951,320 um
   * - lane ``signoff run`` (plain, beside the top's flow)
     - 72 min
     - ``SIGNOFF PASS rtu_lane: 29 passed``; its ``record`` check passed 22
       of 22 items against ``runs/signoff.csv``: setup +5.0 ps, hold +5.4
       ps, 804,320 um of wire, 31.5 mW
   * - top flow, synthesis to routing, beside the lane's sign-off
     - about 1 h 15 min to the final stage
     - global route 978,206 um with no overflow; the ECO's measure of
       ``5_route.odb``: setup -15.7 ps at SS (TNS -261.7 ps), hold 0.0 ps at
       FF; round 1 applied the same 17 swaps, to +0.1 ps; round 2 routed 221
       nets afresh with 0 violations, 913,127 um of wire
   * - top final stage
     - stopped at 18:12
     - see below; the top's sign-off did not run

Every figure that both passes give is the same. The flow repeats at its
pinned thread counts on this machine as on the one before.

The cause of the flat-timing miss
---------------------------------

The sixteenth pass's flat timing missed setup at SS by 1.2 ps on paths that
start at ``u_lane1/step_valid``, where the top's sign-off on the lane's
abstract reads +5.4 ps or better. Read on the rebuilt lane, with its final
SPEF, in a session of its own with the lane's func constraints and no
driving cell on ``clk``, as ``flow/scripts/block_views.tcl`` writes the
views:

.. list-table:: Arrival at the port ``step_valid``, SS, 5 fF load
   :header-rows: 1

   * - ramp at ``clk`` (ps)
     - ``clkbuf_0_clk`` output (ps)
     - arrival, no derate (ps)
     - arrival, 5% derate (ps)
   * - 0
     - 38.8
     - 522.5
     - 548.7
   * - 20
     - 45.2
     - 529.0
     - 555.5
   * - 40
     - 49.9
     - 534.0
     - 560.7
   * - 60
     - 54.5
     - 538.9
     - 565.8

The slow view's table for ``step_valid`` gives 523.2 ps at 5.76 fF, the
arrival with an ideal ramp at ``clk``. ``write_timing_model`` writes one
clock-to-output table a pin, indexed by the load alone, so the ramp that the
view was written with holds whatever ramp the top drives ``clk`` with. The
top drives each lane's ``clk`` with a ramp of up to the 60 ps that the view
allows. Every path that starts in a lane is therefore later in flat timing
than at the top's sign-off: by 6.5 ps at a ramp of 20 ps and 16.4 ps at
60 ps, before derates. The lane's setup and hold arcs on its inputs are
moved the other way: the lane's registers are clocked later than the view
says, which makes hold at the lane's inputs worse when read flat, as the
earlier passes found by 4 to 6 ps.

The next pass writes the views so that they hold for any ramp at ``clk``
within a band that the top is held to: each corner's model written at both
ends of the band, the clock-to-output tables from the end that gives the
later arrival in the slow view and the earlier in the fast view, and the
input constraint tables from the end that binds; the upper end becomes the
views' ``max_transition`` on ``clk``, which the top's sign-off checks, and an
own check holds the top to the lower end. The top is then built again on
those views. Until then the row ``flat_timing`` stays in
``signoff/pending``.

The ECO's extraction errors on bad inputs
-----------------------------------------

``scripts/check_faults.sh eco`` runs the ECO's repair step on copies of the
lane's placed database in a work folder of its own (cd1ef79):

.. code-block:: text

   caught eco_unmeasured_input: [ERROR FLW-9662] eco: no extraction is kept for placed.odb
   caught eco_missing_extraction: [ERROR FLW-9663] eco: eco_7.odb has no extraction (.../eco_7.spef)
   2 of 2 faults caught, 0 of 0 controls passed

The flow's ``run`` target pipes the session through ``tee``, which would
end the target with 0 after a stopped session, so the cases give its shell
``pipefail``. They have no control: a repair step that passes needs a
routed database and its extraction, and takes some 20 minutes.

The stop of the top's final stage
---------------------------------

A local run of the test command on a clean clone was started beside the
top's final stage at 18:02. At 18:12 its two mutant proofs (13 GB each)
and the top's ECO (9 GB) left 7 GB of the machine's 47 free, and the local
run was stopped to keep the top's ECO from an out-of-memory kill. Among the
processes stopped by number was the top's own final-stage session, which
runs the ECO's steps as child sessions. Its ECO step went on alone and wrote
``eco_2.odb``, with the figures of the sixteenth pass above, but the stage
had already ended with an error, so ``make signoff`` went on without the
top:

- the top's ``signoff run`` did not run;
- the own checks that read the top's final files failed on the missing
  files, as they should: ``scan-flush-top``, ``slvt-share``,
  ``collar-levels``, ``select-timing``, ``flat-timing`` and ``idle-power``;
  their lane parts passed (collar levels, SLVT share 0.20%, scan flush 43 of
  43 chains, BIST select timing in the lane's func constraints);
- the own checks that read neither passed: the lane and top floorplan
  checks (0 misses at the top), the four-state reset run and the lane's scan
  inputs (43 of 43);
- the hand-off stopped, having no top views.

``make signoff`` ended after 4 h 5 min with status 2. ``make rtu-final`` was
started again at 19:13 and ended in 39 min 16 s. Its ECO gave the sixteenth
pass's figures: round 1 the same 17 swaps, to +0.1 ps; round 2 221 nets
routed afresh with 0 violations, to +4.6 ps setup at SS, +25.9 ps hold at
SS and +5.1 ps at FF, with no slew violator; ``6_1_fill.odb`` is
``eco_2.odb``. The top's sign-off, the own checks on it and the hand-off
did not run on this database in this pass, so the top signed off is still
that of the sixteenth pass, whose figures this build repeats wherever both
give one.

The ramp at the lanes' ``clk`` on the top
-----------------------------------------

Read on the top's ``5_route.odb`` of this pass with the ECO's extraction of
it (``eco_0.spef``), the lane's slow view and the top's func constraints at
SS: the ramp at ``clk`` is 28.0 ps at ``u_lane0``, 27.7 ps at ``u_lane1``,
25.2 ps at ``u_lane2`` and 24.5 ps at ``u_lane3`` (rising). At 27.7 ps the
table above puts ``u_lane1``'s outputs about 8.4 ps later than the view
before derates, and 8.8 ps with them, which is more than the 6.6 ps or more
between the flat miss of -1.2 ps and the top's sign-off of +5.4 ps.

Known weaknesses
----------------

The sixteenth pass's weakness that the ECO's errors ``FLW-9662`` and
``FLW-9663`` were not seen to fail on a bad input no longer holds (above).
These stand:

- The lane's views hold only for an ideal ramp at ``clk`` (above), so the
  top's sign-off on them is optimistic by up to 16 ps on paths from the
  lanes and on hold at the lanes' inputs. Flat timing catches it, and
  misses.
- The top's port registers reach 54.2 ps against the mean at SS, 1.4 ps
  within the limit of 55.6 ps, and hold at FF has 4.8 ps.
- The floorplan still puts the ray-store SRAMs across the south lanes' pin
  band; the top routes with 10% of each layer kept back.
- The flow's ``klayout.lyt`` ties a build folder to its place: a final
  stage run in a copied folder writes a wrong GDS with only a warning.
- The ECO's extraction cases have no control run.
