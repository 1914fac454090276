Ninth pass: the lane's sign-off in one run, a clean make signoff, and a top tree trial
=====================================================================================

The eighth pass left the lane without a sign-off run that had ended, so
that the top's levels check, its power and its IR drop had no lane report
to read, and left ``make signoff`` unfinished on the current flow
(``eighth_pass.rst``). This pass runs the lane's sign-off in one run on a
machine without another sign-off beside it, orders ``make signoff`` so that
the top's sign-off reads the lane's report, runs ``make signoff`` from a
clean clone, and tries three changes to the top's flow, which were not
kept.

The order of make signoff
-------------------------

``make signoff`` ran the lane's sign-off beside the whole of the top's
target, the top's own ``signoff run`` included. The top's levels check
reads the lane's report, which is written only when the lane's run ends,
and the two runs together need more memory than the machine has: the
lane's took 16.5 GB alone. The top's sign-off now starts once the lane's
has ended; the lane's still runs beside the top's build (7f5225f). If the
top's build fails, its sign-off is not run, and the target fails.

The lane's sign-off
-------------------

``signoff run signoff/rtu_lane.toml -j 4`` on the lane's final database
(the seventh pass's lane, which the clean rebuilds of 781e934 and 7f5225f
made again to the same routed and final databases, netlist and views),
with nothing else in sign-off on the machine. It ran every check in
54 minutes 44 seconds, with a peak of 16.5 GB, and ended
``SIGNOFF OPEN rtu_lane (not signed off): 27 passed; open: slack``, where
slack is open only on its two pending rows.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, SS
     - -3.0 ps on 7 of 43,782 endpoints (TNS -9.3 ps),
       ``u_in.u_result.full[1]`` to ``result_dist[6]``, in func and bist
   * - hold
     - +4.6 ps at FF, +7.0 ps at TT, +8.2 ps at SS
   * - shift setup, SS
     - +3,138 ps
   * - clock latency and skew, SS
     - 386.4 ps and 50.0 ps
   * - port registers against the mean
     - 22.6 ps
   * - register clock-pin slew
     - 50.1 ps
   * - power, workload
     - 31.0 mW (clock 8.4 mW, SRAMs 16.0 mW)
   * - IR drop
     - 0.45% (3.1 mV)
   * - cells, cell area, utilization
     - 64,731 placed, 12,876.9 um2, 58.2%
   * - wire, vias
     - 781,428 um, 1,038,707
   * - DRC, LVS, routing
     - 0 violations, clean, 0 router violations
   * - bench, coverage, mutants
     - 15 of 15, 100% of lines and branches, 100% of both mutant sets

Clocks, sdc, constrained, exceptions and record, which no earlier run of
this lane had reached, passed.

A top tree trial, not kept
--------------------------

Three changes to the top's flow were built from synthesis in the work
tree, on the same lane views, and judged at global route:

- the flow's own constraints held the output ports to the cells' ramp
  limit (320 ps) and every net to a fanout of 32, for the two kinds of
  ramp miss of the eighth pass;
- hold was repaired to 20 ps instead of 10 ps, since the worst hold path
  of the eighth pass read +10.0 ps after global routing and -4.0 ps in
  sign-off;
- the 80 gates of the input skid and the hit merger, at the spine's south
  end, took a branch of their own from the delay chain, two stages before
  its end and through five buffers of its own.

Tree-stage trials on the trial's placement, each routed globally in a
session of its own and read at SS on the global route's estimate, gave the
port registers' arrivals about their mean as follows:

.. list-table::
   :header-rows: 1

   * - tree
     - earliest
     - latest
     - over 55.6 ps
   * - every gate on the chain's end, as committed
     - -66.3 ps
     - +74.5 ps
     - 739 of 2,427
   * - south branch, two stages early, one buffer
     - -76.1 ps
     - +83.9 ps
     - 812
   * - south branch, two stages early, four buffers
     - -60.7 ps
     - +41.6 ps
     - 16
   * - south branch, two stages early, five buffers
     - -54.0 ps
     - +42.6 ps
     - 0

On a tree of their own the south gates took the clock about 150 ps sooner,
stage for stage, than on the chain's end. The flow's own tree stage with
the five-buffer branch gave -49.5/+62.5 ps (3 over, all three ungated
registers of the input skid behind one group buffer), where the committed
tree on the same placement gave -63.6/+67.2 ps (329 over).

The trial was stopped in detailed routing, for these reasons:

- Hold after global routing and its repair read -71.0 ps, where the
  eighth pass read +10.0 ps. The worst endpoint was
  ``u_result_steer/skid_entry[358]``, from ``node_res_data[7]``; repair
  inserted 4 hold buffers and stopped (RSZ-0064). With the south gates off
  the main tree, the tree builder hung the result steer's gates on a leaf
  whose input wire took 175 ps of ramp, and those gates' registers took the
  clock about 100 ps after the port budgets' reference register at FF (on
  placement estimates).
- The output ports' ramp limit did not make repair buffer the port nets:
  after global routing ``scan_out[103]`` was still driven by one BUFx2
  beside the lane's pin, 219 um from its port. The next fix to try is to
  place each output port's buffer at its port before repair, so that the
  long wire ends at a cell input, whose ramp limit repair does keep.
- Detailed routing still had 80 violations after 25 iterations and
  70 minutes, where the eighth pass's ended with none in 25 minutes.

With the fanout limit, repair at placement found 48 fanout violations
and inserted 9,574 buffers, against 9,007 in the eighth pass. Whether the
ray store's select nets then met their ramp limit was not read, since the
trial was not routed. The trial's changes were not committed, and the
eighth pass's flow stands.

The clean make signoff
----------------------

``make signoff`` ran from a clean clone of 7f5225f in a folder of its own,
with an empty build folder, from 17:08.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - lane, synthesis to placement
     - 17 minutes
     - the seventh pass's placement
   * - lane tree, global route, detailed route
     - 4.2, 9.6 and 42.8 minutes
     - the seventh pass's routed database, to its SHA-1
   * - lane final stage with the ECO
     - 51 minutes
     - the seventh pass's final database and netlist, to their SHA-1
   * - lane views
     - 2 minutes
     - the same LEF and Liberty as the build's, to their SHA-1
   * - lane ``signoff run`` beside the top's build
     - stopped after 39 minutes
     - stopped by the machine's out-of-memory killer (15.4 GB) after its
       IR drop check, while the top tree trial above, this run's own top
       and the top's sign-off above shared the machine
   * - top, synthesis to placement
     - 6 minutes
     - the eighth pass's placement, to the database's SHA-1
   * - top tree, global route, detailed route
     - 16.2, 9.8 and 24.5 minutes
     - detailed route 0 violations
   * - top final stage with the ECO
     - 23 minutes
     - the eighth pass's ECO figures to the tenth of a picosecond (setup
       -4.9 ps at SS, hold -4.0 ps at FF, 65 slew violators before repair;
       -5.0 ps, +2.6 ps and 83 after), the repair not kept, and the eighth
       pass's final netlist, to its SHA-1
   * - top views
     - 2 minutes
     - written; the top's sign-off then started without the lane's report,
       and the run was stopped there

The databases of the top differ in their bytes from the tree stage on,
while their netlists and every figure read here are the eighth pass's.

``make signoff`` was then started again in the same clone at 20:42, with
nothing else in sign-off on the machine. Every stage of both levels was up
to date by its inputs' content; the placement checks ran again, and the
lane's and the top's views were written again, to the same content.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - lane ``signoff run``, beside the top's views
     - 58 minutes
     - SIGNOFF OPEN, 27 passed, slack open on its pending rows; every
       figure as in the build's run above
   * - top ``signoff run``, after the lane's
     - 45 minutes
     - SIGNOFF OPEN, 26 passed, open: slack, clocks, electrical, levels;
       record passed on 7f5225f's recorded figures
   * - own checks: lane and top floorplan rules, four-state reset, scan
       inputs
     - 
     - passed
   * - scan flush
     - 43 s and 179 s
     - 43 of 43 lane chains (19,979 flip-flops) and 180 of 180 top chains
       (83,687 flip-flops) flushed
   * - SLVT share
     - 
     - lane 0.24% (154 of 64,731), top 9.27% (2,693 of 29,040), passed
   * - flat timing
     - six sessions of 166 to 188 s
     - failed, as on these databases in the eighth pass: func and bist SS
       setup -4.9 ps on 43 endpoints (the top's own worst path), FF hold
       -6.1 ps on 26 endpoints (``u_lane1/hit_t[25]`` into
       ``u_hit_merge``), shift SS passed
   * - idle power
     - 
     - running at the time of this record

Every figure of the clean top's sign-off equals that of the build's run
above but the mutants'. In the build's run, the mutants check's search for
differences that no output uses was stopped by the out-of-memory killer
(Yosys exited with -9), so two more mutants stood as survivors there, and
the figures read 28 of 30 and 19 of 20. In the clean clone's run, with the
machine to itself, they read 29 of 30 (one survivor, one set aside by rule)
and 20 of 20, as in the eighth pass.

The idle-power bench, which takes 27 minutes to build, was built ahead in
the clean clone by ``scripts/idle_power.py`` itself, run on the same
netlists while the lane's sign-off ran; the script keeps a build while its
sources and flags stay the same.
