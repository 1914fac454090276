Top, first full pass
====================

The top was taken from the RTL of commit 7e0676f through synthesis, scan
stitching, placement and the clock tree, and stopped in global routing
(``make rtu-grt``, 8 threads). It used lane views written from the lane's
database after its clock tree, with estimated parasitics, so that it could
run while the lane was routed. The picture after the tree is
``rtu_cts.png``.

Scan
----

The top's own 8 chains are stitched by clock net like the lane's, 3,342
flip-flops on chains of at most 418, and the lane chains pass through the
lane ports. The scan flush passes on all 180 chains of the placed top.

Clock tree
----------

The stock tree put the lanes' root gates and the top's registers on one root,
so the lanes' registers took the clock about 420 ps after the top's, through
the lanes' own trees. A chain of nine BUFx12f at the spine's centre now
delays the clock to the top's registers and inferred gates. The tree builder
then added nine delay buffers of its own ahead of the lanes' root gates to
balance the two branches, which undid most of the chain::

   latency 386.68 .. 1012.09 ps, skew 625.41 ps (SS, estimated parasitics)

Timing after the tree and repair, at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS (ps)
     - failing endpoints
     - hold (ps)
   * - stock, double-spaced roots
     - -791.6 before repair
     - 2,257
     - -122.8 before repair
   * - delay chain, default rule
     - -396.4 after repair
     - not counted
     - +9.8 after repair

The worst path runs from a lane's ``step_valid`` through the step arbiter, the
admission logic and the ingress to an inferred clock gate's enable, 733 ps of
logic at the top alone::

   565.89 ^ u_lane1/clk (rtu_lane)
  1238.97 ^ u_lane1/step_valid (rtu_lane)
  1972.29 ^ u_ingress/_2586_/ENA (ICGx1_ASAP7_75t_R)
  -423.32   slack (VIOLATED)

Global routing
--------------

Global routing overflowed by 67,118 after 5 of its 30 extra iterations, and
was still overflowing after 18, when it was stopped. The overflow lies along
the lanes' inner edges and in the spine, where the lanes' pins, the shared
buses and the buffers of setup and hold repair meet. The placement trial of
the previous pass gave 75 at the same spine width, before the tree and
repair.

Flat timing and idle power, trial
---------------------------------

The project's flat timing (``make flat-timing``) ran on a placed top without a
clock tree, with ideal clocks and parasitics estimated from placement, around
the routed lane's netlist and SPEF. These are trial figures, not sign-off:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - slow
     - -218.4 (614 endpoints)
     - +15.5
   * - func
     - fast
     - +184.5
     - +4.4
   * - bist
     - slow
     - -218.4 (598 endpoints)
     - +15.5
   * - shift
     - slow and fast
     - +4,339.0 and +4,568.7
     - +15.5 and +4.4

The worst path is the same ``u_lane1/step_valid`` to ``u_ingress`` enable as
above. The idle-power run on a placed top and the synthesized lane gave
0.786 mW idle against 22.12 mW of standard-cell power under the workload
(3.55%, against 15%), but its bench failed on those netlists, which predate
the reset change, so the check reports a failure and the figure is only an
indication. The SLVT share of that placed top is 1.37% by count.

Causes and next steps
---------------------

- The lane-to-top paths that end at clock-gate enables must be registered at
  the top before the step arbitration decides admission, which is an RTL
  change in the step arbiter and the admission logic.
- The top's tree needs the lanes' insertion delay as a target that the tree
  builder keeps, rather than a chain that it balances away. The lane's own
  skew (about 350 ps) must come down first, since the lanes' views carry it.
- The spine's routing must be judged again after those, with the buffers that
  repair then no longer adds.

Not run: detailed routing, fill, GDS, the ECO stage and every sign-off check
that needs the routed top.
