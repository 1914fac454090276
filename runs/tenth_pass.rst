Tenth pass: make signoff in one go from a clean clone, and a port-buffer trial
==============================================================================

The ninth pass left ``make signoff`` without a run that had ended in one
go from a clean clone: its lane sign-off there was stopped by the
out-of-memory killer, and the second start, in the same clone, had not
ended at the time of its record (``ninth_pass.rst``). This pass shortens
the target's tail, runs it from a clean clone with the machine to itself,
and tries one change to the top's flow for the slew misses, which was not
kept.

The tail of make signoff
------------------------

In the ninth pass the top's ``signoff run`` (45 minutes), the own checks
(about 55 minutes) and the idle-power bench's build (27 minutes) ran one
after another once the top was built. Most own checks read no sign-off
parasitics: the floorplan, four-state reset and scan-input checks, the scan
flush, the SLVT share and the bench's build read the flow's databases and
netlists. Only flat timing and idle power read the SPEF that the two
``signoff run`` write. The target now runs (6efc9bb):

- the top's ``signoff run`` in the background, to a log of its own, beside
  ``make early-checks``, which holds every own check that reads no
  sign-off parasitics and the new ``make idle-power-bench``
  (``scripts/idle_power.py --bench-only``, which builds the bench and
  stops);
- once the top's sign-off has ended, ``make -j2 late-checks``: flat timing
  and idle power side by side, in folders of their own.

``make own-checks`` still runs all of them, as ``early-checks`` and
``late-checks``. The target still fails wherever one part fails, and every
part still runs.

In the clean run below, the bench's build (11.7 GB) beside the top's
sign-off left the machine short of memory, and the out-of-memory killer
stopped a Yosys process of the sign-off's mutants check at 03:42:38
(13.5 GB). The bench's build has since moved to ``late-checks``, where it
runs beside flat timing alone (bc9d2cb). That order has not yet run as a
whole.

The clean make signoff
----------------------

``make signoff`` ran from a clean clone of 6efc9bb in a folder of its own,
with an empty build folder, from 23:37:51 to 04:38:52: 5 hours 1 minute,
with a peak of 19.5 GB in one process. It ran to its end in one go and
exited with status 2, since flat timing failed and both sign-offs ended
OPEN. The port-buffer trial below shared the machine with it until 02:01.
A 16 GB swap file was added to the machine at 03:44, after the kill above;
no swap was used.

.. list-table::
   :header-rows: 1

   * - part
     - time
     - result
   * - lane, synthesis to views, ECO included
     - 23:37 to 02:00 (2 h 23 min, beside the trial)
     - netlist and LEF and Liberty of all three corners identical to the
       build's by content; the databases differ in their bytes from the
       global route on, with the same sizes
   * - lane ``signoff run``, beside the top's build
     - 02:09 to 03:10
     - SIGNOFF OPEN, 27 passed, slack open on its pending rows; every
       figure equals the build's run of the ninth pass but the RTL
       simulation's time
   * - top, synthesis to views, ECO included
     - 02:00 to 03:34 (1 h 24 min)
     - every stage built from the clean folder
   * - top ``signoff run``, after the lane's
     - 03:35 to 04:13 (37 min)
     - SIGNOFF OPEN, 26 passed, open: slack, clocks, electrical, levels;
       record passed on 6efc9bb's recorded figures. Every figure equals the
       build's run of the ninth pass but the RTL simulation's time; the
       mutants read 28 of 30 and 19 of 20 (limits 85% and 70%), with the
       survivors 24 and 104 of the killed proof, where the ninth pass's
       clean run with the machine to itself read 29 of 30 and 20 of 20
   * - own checks beside the top's sign-off: floorplan rules of both
       levels, four-state reset, scan inputs
     - 03:34 to 03:38
     - passed (top floorplan 0 misses; 43 scan inputs)
   * - scan flush
     - 03:34 to 03:38
     - 43 of 43 lane chains and 180 of 180 top chains flushed
   * - SLVT share
     - 
     - passed: lane 0.24% (154 of 64,731), top 9.27% (2,693 of 29,040)
   * - idle-power bench, beside the top's sign-off
     - 03:40 to 04:13 (1,965 s)
     - built
   * - flat timing, beside idle power
     - six sessions of 209 to 243 s
     - failed: func and bist SS setup -4.9 ps on 43 endpoints
       (``u_step_arb/reload_valid`` to ``u_admit/adm_ray[21]``), FF hold
       -6.1 ps on 26 endpoints in every mode (``u_lane1/hit_t[25]`` into
       ``u_hit_merge``), shift SS passed
   * - idle power
     - longest cut run 908 s
     - passed: 3.24% (2.69 of 82.99 mW in standard cells, typical corner,
       98.6% of pins annotated)

Every figure of both levels equals the ninth pass's, so the README's
table stands, with this run named beside it.

A weakness seen in this run's log: ``make signoff`` starts the lane's
sign-off through the ``lane-signoff`` target, whose views prerequisite
wrote the lane's LEF and Liberty again (02:05 to 02:09) while the top's
flow, started at 02:00, read them; likewise ``rtu-signoff`` wrote the top's
views again beside the hand-off's copy. The content was the same, but the
writes race with their readers. Calling the command itself from the recipe
would end the race, but ``make -n signoff`` then runs it, since the line
also holds ``$(MAKE)``: that change was not kept, and the race is open.

A port-buffer trial, not kept
-----------------------------

Cause: the flow's ``buffer_ports`` adds each output port's buffer before
global placement, and the placer puts it beside its driver. Of the top's
626 output ports, 396 had their buffer more than 50 um from the port after
global placement, and 397 in the final database of the eighth pass; the
worst, ``scan_out[6]``, was 380 um away. Repair left the long wire behind
each buffer unbuffered, even with a ramp limit on the output ports (ninth
pass), and the extracted ramp at the buffer's output broke the cells'
320 ps limit (65 pins at SS in the ninth pass's sign-off).

The trial moved each of the 622 buffered output ports' buffers onto its
port, clamped to the core, by a ``PRE_RESIZE_TCL`` hook, and ran the top
from its eighth-pass global placement with the committed flow otherwise.
It ran in a work folder of its own on the build's lane views, with 8
threads to global route and 6 for detailed routing and the ECO, beside the
clean run's lane build.

.. list-table::
   :header-rows: 1

   * - figure
     - eighth pass
     - trial
   * - repair at placement
     - 9,007 buffers in 2,394 nets
     - 9,357 buffers in 2,491 nets
   * - setup after the tree stage's repair, placement estimate
     - -6.4 ps
     - +10.4 ps
   * - global route
     - no overflow, 979,994 um
     - no overflow, 984,382 um
   * - hold before repair at global route, and hold buffers
     - -59.1 ps, 56 buffers
     - -106.3 ps, 314 buffers
   * - setup after repair at global route
     - +16.0 ps
     - +21.5 ps
   * - detailed route
     - 0 violations, 913,190 um
     - 0 violations in 31.5 minutes, 919,140 um
   * - ECO before repair, SS: setup, hold
     - -4.9 ps (TNS -12.7 ps), +25.1 ps
     - -31.2 ps (TNS -1,497.3 ps), +16.8 ps
   * - ECO before repair, FF hold
     - -4.0 ps (TNS -29.2 ps)
     - -5.2 ps (TNS -6.7 ps)
   * - ECO before repair, slew violators at SS and FF
     - 65 and 71
     - 5 and 9
   * - ECO before repair, register clock pins over 60 ps at SS
     - 63 (worst 87.6 ps)
     - 65 (worst 90.8 ps)

The figures before repair are the ECO's own, on its extraction of the
routed database, at 5% OCV and with the sign-off constraints. The ports'
slew misses were gone: the five left at SS were ``u_lane0/obj_ray[83]``
and ``[96]`` (117.9 ps and 82.1 ps against the lane input's 80 ps), and
three ray-store and admit pins within 22 ps of 320 ps. Setup at SS was
worse: 127 endpoints missed, the worst into
``u_step_arb/u_isect_ray_fifo.entry[0]``; the paths were not read further.
The ECO's repair met setup on its estimate (+6.0 ps after 48 resized
cells) and left FF hold at -1.4 ps (RSZ-0064). Its detailed route of every
signal wire stood at 2 violations from the 40th to the 60th iteration, and
the trial was stopped there at 02:01, so that the clean run's top build
and lane sign-off had the machine's memory to themselves. The trial was
not signed off or kept; the committed flow is the eighth pass's. The next
pass should take the hook into the flow and read the setup paths into the
isect-ray FIFO first.
