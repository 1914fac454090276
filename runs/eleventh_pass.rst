Eleventh pass: a fast view that bounds flat timing, a banded clock tree, and the hand-off
=========================================================================================

The tenth pass left both levels SIGNOFF OPEN on a handful of small misses,
with the top's clock tree, slew, setup and hold open and flat timing failing
on lane outputs into the hit merger (``tenth_pass.rst``). This pass mends
the lane's fast view, redesigns the top's tree from the floorplan, moves the
output-port buffers to their ports, bounds the clock-gate clones and the
high-fanout nets in repair, and judges each change on the global route's
estimate and on an extraction of the routed top. It also closes the views
race in ``make signoff``, builds the hand-off folder, and adds the collar
check and the reset tests. None of the top's trials below went through the
flow's ECO stage or ``signoff run``.

The lane's fast view
--------------------

``write_timing_model`` gives each output one clock-to-output table, from
the latest arrival. The top reads the fast view for hold, so it saw each
lane output later than it is. On the lane's ``hit_t[25]`` at FF, without
derates (the model is written without them), the arrivals read::

    arrival_max_rise 246.707413
    arrival_max_fall 245.404114
    arrival_min_rise 233.843445
    arrival_min_fall 232.520020

and the view gave 248.5 ps rise and 247.1 ps fall at 1.44 fF. The top's
repair and sign-off therefore passed the path into ``u_hit_merge`` that
flat timing missed by 6.1 ps. ``flow/scripts/block_views.tcl`` now moves
each table of the fast view to the earliest arrival. The 960 tables of the
lane's view moved by 13.1 ps at the median and 15.4 ps at most. The slow
and typical views, which serve setup, keep the latest arrival. Setup at FF
is read 13 to 15 ps early at the lane's outputs, against hundreds of
picoseconds of margin there.

The top's clock tree
--------------------

Behind the delay chain at the spine's centre, the tree builder built one
tree over the whole 400 um spine. On the eighth pass's database at FF the
south gates took the clock through two unbuffered wires of about 100 um
each (38.6 ps and 45.7 ps of wire delay, 116 ps and 139 ps of ramp)::

    clkbuf_2_0__f_clock_delayed_8/Y (BUFx12f_ASAP7_75t_R)   16.0  316.1
                 116.4   38.6  354.7 ^ wire17918/A (BUFx16f_ASAP7_75t_SL)
    wire17918/Y (BUFx16f_ASAP7_75t_SL)                        20.8  375.5
                 139.1   45.7  421.2 ^ clkbuf_leaf_19_clock_delayed_8/A

so the south port registers (input skid, hit merger) took the clock about
65 ps after the port registers' mean and the step arbiter's about 40 ps
before it.

The loads behind the delay chain and behind the register chain are now
split into four bands of the core's height, about 100 um each, and each
band is reached through a trunk of its own: four BUFx12f stages laid from
the chain to the centre of the band's loads (``flow/rtu/pre_cts.tcl``).
The tree builder then builds a compact tree in each band. After the tree,
each band's tree is padded at its trunk's end to the level count of the
deepest band (``flow/rtu/post_cts.tcl``). The delay chain is four stages
shorter, so that the trunks take the place of four of its stages.

The figures after routing come from an OpenROAD session run by hand on
each routed database for these trials, which is not a target of the
repository and not ``signoff run``: an extraction with the kit's
rules and sign-off's via resistances, then OpenSTA with the func mode's
constraints, one corner a session. On the eighth pass's database, with
sign-off's own SPEF, that session gives sign-off's figures: setup -4.94 ps
and hold +25.11 ps at SS. Its port registers are the registers on paths
from input ports and the worst register into each output port, 1,561 to
1,563 of them, fewer than sign-off's 2,431, so its spread is a guide and
not sign-off's figure.

The trials, all from the eighth pass's global placement, with the lane's
new views (the routed ``rtu_t11d`` is ``rtu_bands_route.png``):

.. list-table::
   :header-rows: 1

   * - figure
     - eighth pass
     - three bands (``rtu_t11``)
     - four bands, padded, fanout limit (``rtu_t11d``)
   * - after the tree's repair, setup and hold (ps)
     - -26.4, -11.4
     - +7.1, -20.7
     - +10.7, -25.3
   * - after global routing's repair, setup and hold (ps)
     - +16.0, +10.0
     - +20.8, +10.0
     - -40.5 on ``scan_out[140]`` alone, +10.0
   * - global route
     - no overflow, 979,994 um
     - no overflow, 985,678 um
     - no overflow, 995,493 um
   * - detailed route
     - 0 violations
     - 0 violations, 25 min
     - 0 violations, 28 min, 11.5 GB
   * - routed, SS setup (ps)
     - -4.9 (TNS -22.0)
     - -102.6 (TNS -9,744)
     - -104.7 (TNS -6,537)
   * - routed, hold at SS and FF (ps)
     - +25.1, -4.0
     - -12.0, -10.6
     - +8.2, -2.8
   * - port registers against their mean, SS (ps)
     - -59.9 to +59.6, 300 over 55.6
     - -40.1 to +58.1, 4 over
     - -25.2 to +48.0, none over (FF: -14.0 to +27.3)
   * - worst port-register clock-pin ramp, SS (ps)
     - 87.6 (``u_result_steer/skid_entry[357]``)
     - 95.2 (the same pin)
     - 56.9

In the first trial the worst setup path after routing was the admission's
deferred select into the ray store's write data, through a chain of eight
BUFx16f (below). With the fanout limit that chain is gone, and the worst
paths are of two other kinds:

- ``scan_out`` in func: the lanes' ``scan_out`` pins, 631 ps after the
  lanes' clock in their own views, now reach their port buffers through
  five repeaters over about 300 um (-104.7 ps on ``scan_out[140]``, 44 to
  56 ps on five more). These outputs carry the 450 ps budget of the scan
  ports in func and bist.
- the hit merger's FIFO entries from the lanes' hit outputs, up to
  -42.6 ps. Behind the old tree the south registers took the clock about
  30 ps late, which these paths used. With the bands they take it with the
  rest.

The ECO stage of the flow was not run on either trial. The incremental
ECO then in development (its scripts are not in the flow yet) ran on
``rtu_t11d``'s routed database:

.. list-table::
   :header-rows: 1

   * - figure, the ECO's own session
     - before
     - after its repair, on its estimate
   * - setup, SS
     - -104.3 ps (TNS -6,530.1)
     - -20.7 ps, ``scan_out[140]`` alone (RSZ-0062)
   * - hold, FF
     - -24.0 ps (TNS -110.6)
     - +1.2 ps
   * - slew violators, SS and FF
     - 1 and 0
     -
   * - clock pins over 60 ps
     - 0 (worst 56.9 ps at SS)
     -

Its detailed route of the 1,154 nets whose wires it removed did not
converge: 13,156 violations after the first iteration, then 4,258, 3,341,
2,429, 2,244, 2,075, 1,936 and 1,887 after the eighth, about five minutes
each. It was stopped there, so no extraction after it was read. The
eighth pass's database had needed 336 nets rerouted by the same ECO. The ECO's session reads the
flow's constraints, so its FF hold differs from the session above
(-2.8 ps).

The trunks of both trials gave each net its buffer's name, and a net named
as an instance loses its internal nodes when SPEF is read back
(STA-1652), so the trunk nets were timed without their parasitics in the
extracted figures above. The flow now names them apart.

Two further changes ride with the tree:

- Clock-gate clones are bounded to 20 um as well as to 12 flip-flops. One
  of the result steer's gates had clocked 11 skid flip-flops over 75 um, and
  their clock pin took 92.6 ps of ramp at SS on placement estimates.
- ``-balance_levels``, obsolete in this OpenROAD (CTS-0132), is gone from
  both levels' tree options. The lane was not rebuilt for it.

Output-port buffers and high-fanout nets
----------------------------------------

``flow/rtu/pre_resize.tcl`` places each of the 622 output-port buffers at
its port before repair, as in the tenth pass's trial, and sets a fanout
limit of 16 for the repair after global placement. On the routed top of
the first trial, two groups of paths failed setup at SS after
extraction. The admission's deferred select reached the ray store's write
data through a chain of eight BUFx16f of 40 to 49 loads each, 700 ps in
all (-102.6 ps), and the step arbiter's FIFO entries missed by up to
62.6 ps. The eighth pass's worst path, from ``u_step_arb/reload_valid`` to
``u_admit/adm_ray[21]``, ran through 18 buffers in a chain too. With the
limit, repair builds a tree of buffers for each such net.

make signoff
------------

- The lane's views, and the top's, are keyed by the content of their
  inputs, since the stage script touches a level's outputs each time it
  finds them current, which made the sign-off targets write the views again
  while the top's flow and the hand-off read them.
- The recipe calls its sub-makes by name and ``signoff run`` directly, so
  ``make -n signoff`` prints the recipe and runs none of it. The stage
  script prints what it would do under ``make -n`` and touches nothing.
- The hand-off runs last, since its tables read both sign-off reports.

``make signoff`` was not run as a whole in this pass.

Hand-off, budgets, BIST map, collars, resets
---------------------------------------------

- ``make views`` and ``make handoff`` build one hand-off folder with the
  GDS, LEF, Liberty (three corners), netlist and SPEF of both levels, the
  SDC of every mode, the budgets and the BIST map, and a manifest with each
  file's level, corner, mode, size, SHA-256, commit and run. Each LEF, GDS
  and Liberty view is read back alone, in OpenROAD, KLayout and OpenSTA,
  against its routed database's pins and die. On the build's databases all
  10 views passed in 20 s (0.44 GB). ``write_timing_model`` gives a model
  its cells' summed area (17,421 um2 for the lane, against a die of
  31,077 um2) and its supplies as plain inputs, so the hand-off's copies
  carry the die's area and ``VDD`` and ``VSS`` as ``pg_pin``. Nine fault
  cases show the read-back failing (``tests/test_handoff.py``).
- ``scripts/handoff_tables.py`` writes the budgets and the BIST map, and
  measures each budget's worst setup and hold slack in OpenSTA sessions of
  its own on each level's sign-off netlist, SPEF and applied constraints,
  which must reproduce the sign-off's own slack at every output and lane
  input to 0.01 ps. On the tenth pass's sign-off runs every group passes but
  ``obj_ray_data`` (-4.3 ps setup), ``node_res_valid`` (-1.8 ps setup) and
  ``sh_in_data[19]`` (-0.6 ps hold), all on the top's side. Each of the 14
  single-macro runs ``+test=bist +inject=N`` passed; they are not among the
  bench's sign-off runs, whose ``+inject=all`` faults each macro in turn.
- ``make collar-levels`` (``scripts/collar_levels.py``) counts the collar's
  gates between each SRAM pin and its functional sources with the collar
  selects held at their func value. The top passes (0 on read data, 1 on
  address, enable and write data). The lane fails: ``we_in`` of
  ``u_stack`` and ``u_trail`` passes two gates, an AND2 of the write
  register and the inverted BIST select, shared with ``ce_in``, and an
  AOI21, where one AO22 would be one level. Their setup slack is 437 ps and
  451 ps, so the miss is one of structure, not of timing. A fix needs the
  lane's synthesis to keep the collar's mux, or an ECO that puts one cell
  there; neither was tried.
- The reset run (``+test=reset``) now resets at the one-edge minimum six
  times in full traffic on every channel, at each of 115 edges of one ray a
  lane's transfers, with busy and idle lanes, and after 2,000 cycles of
  random packets, and sends a transfer in the first cycle after each reset.
  Every reset checks that output valids are low from edge 1 and that every
  ready rises exactly at edge n+4. The run starts from random register and
  SRAM contents (``+verilator+rand+reset+2``). It caught the live-slot
  mutant that no test saw before: with slot 39 lane 3's only busy slot, the
  mutant clears ``busy`` and the lane's port timing after a reset matches
  an idle lane's. Sign-off runs of 4901385: bench 15 of 15 and coverage
  100%/100% at both levels, mutants 30 of 30 and 20 of 20 at both levels;
  the lane's routed netlists pass the reset run from seeds 1 to 3 and all
  ones (15e3b08). The top's routed netlist was not simulated with the new
  run.
- CI runs its three groups side by side (``make ci``).

What was not run
----------------

- The ECO stage and ``signoff run`` on any of the top's trials, so no
  figure of the table of targets comes from them.
- ``make signoff`` as a whole, the lane's rebuild without
  ``-balance_levels``, and the top's routed netlist in gate-level
  simulation with the new reset tests.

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
