Second pass
===========

The first full pass left two classes of setup miss that repair could not
reach, both at clock-gate enables: the lane's input ports (-71.4 ps) and the
top's admission logic behind the lanes' step outputs (-396.4 ps). This pass
changed the RTL for them, grew the lane to keep its start utilization, and
rebuilt the top's clock tree.

RTL
---

.. list-table::
   :header-rows: 1

   * - change
     - report that called for it
     - commit
   * - each lane input buffer captures its port in an ungated landing register,
       which passes to the head when the buffer is empty
     - lane sign-off, 46 enables fed from ``res_valid`` and ``obj_valid``
     - 3e2e298
   * - an admission that meets a world-step read defers its store write by one
       cycle, so the step arbiter no longer decides the admission
     - top trial, ``u_lane1/step_valid`` to ``u_ingress`` enable, -423 ps
     - 3e2e298
   * - the reload tag comes from the world-lane register
     - top trial after that change, ``step_valid`` through the winner to the
       reload credit check, -408 ps
     - 05ff886
   * - ``rtu_fifo2`` loads an entry on a push only; the admission skips any
       cycle that may carry a reload; object rays land in an ungated
       register; freed tags reach the admission one cycle after the grant
     - top trial with the lane views of the last routed lane, -315 ps at
       ingress, object-steer and free-slot endpoints
     - cd34287
   * - ``obj_ray_ready`` from registers only
     - top trial, ``node_res_data`` through the result steer to
       ``obj_ray_ready``, -551 ps
     - 9d3da10

Every change passes the bench (15 of 15), coverage (100% of lines and
branches) and mutants at both levels (``make function``).

Lane
----

The landing registers add 839 flip-flops, and the lane's start utilization
rose to 54.3%, which the floorplan check failed::

   FAIL utilization: 54.3% at the start, against 52% (within 1 point)

The core grew to 162.27 x 186.84 um (die 164.43 x 189.00 um), which gives
52.0%. Global routing then overflowed by 210 tracks, at most 7 in a tile,
along the pin edge where the landing registers meet the buffers toward the
core. At 20% of each layer kept back instead of the platform's 25%, global
routing needed all 30 of its extra iterations, and its reroute after repair
had not ended after 40 minutes, so it was stopped. At 15%
(``flow/scripts/pre_grt.tcl``) global routing took 862 s with no overflow,
and repair left setup at -4.0 ps on one clock-gate enable and hold at
+3.2 ps on estimated wires::

   final |  105 |   65 | ... |  -3.994 |  -4.0 |  -4.0 |  1 | _88072_/ENA

Detailed routing was down to 210 violations in its later iterations when
this record was written. No ``signoff run`` of the new lane has been made.

Top clock tree
--------------

Three things in the tree of the first pass were found wrong.

- The tree builder buffered the delay chain again and balanced the lane
  gates against it. It now builds only the listed nets (``-clk_nets``): the
  root, the chain's end and the root gates' outputs.
- ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and did
  nothing, in the lane as at the top. The lane's hold gain of the first pass
  came from stitching the chains by clock net alone.
- An inferred gate took the clock about 230 ps ahead of its registers
  through its own subtree, which the tree builder does not balance against
  the ungated registers. Each inferred gate is now an ICGx4 that drives at
  most 16 flip-flops directly (160 clones in all), and the chain is 16
  stages, from the lane's mean register latency of 460 ps at SS after its
  tree.

Only the lane gates stay on the root. With their enable registers on the
root too, shift paths from those registers into later ones gave 2,003 hold
misses, so the registers moved behind the chain.

.. list-table::
   :header-rows: 1

   * - top tree
     - latency at SS (ps)
     - setup after repair (ps)
     - hold after repair (ps)
     - hold buffers
   * - stock tree, 9-stage chain (first pass)
     - 387 to 1,012
     - -396.4
     - +9.8
     - not counted
   * - listed nets, gates with their own subtrees
     - about 450 (gates) to 970
     - -315.1
     - stopped at the buffer limit
     - 5,282
   * - listed nets, cloned gates, 16-stage chain
     - 725 to 867, mean 807
     - -161.6
     - +9.9
     - 7,605

The remaining setup misses are 34 paths from top ``scan_in`` ports to the
north lanes' ``scan_in`` pins, which the lane's timing view checks in every
mode. The hold buffers sit on the ports: their budgets count from the mean
arrival, about 800 ps into the tree at SS, where the 5% derates alone take
about 80 ps that no common path gives back.

Global routing of the top overflowed by 256 tracks at the platform's 25%,
at most 3 in a tile, all on vertical layers beside the ray-store SRAMs. At
20% (``flow/rtu/pre_grt.tcl``) it has no overflow. Repair on global-route
parasitics then left::

   setup  final | ... | -145.717 | -1115.3 | -3226.5 |  66 | u_clock_ctrl/u_lane_gate1.enable
   hold   final | ... |  -29.026 |   -76.2 | u_mbist/fail[5]$_SDFFE_PP0P_/D
   [INFO RSZ-0032] Inserted 171 hold buffers.

The picture after global routing is ``rtu_grt.png``. The top used lane
views written after the lane's tree (``BLOCK_TREE=1``), not those of the
routed lane.

Not run in this pass: the top's detailed routing, fill and GDS, its
``signoff run``, flat timing and idle power on routed netlists, the scan
flush of the new top, and the ECO stage in the final stage of either level.
