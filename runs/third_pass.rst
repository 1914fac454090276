Third pass
==========

The second pass left the top at -145.7 ps of setup and -29.0 ps of hold
after global routing, on two groups of port paths. This pass changed one
top unit, the top's constraints for scan data and the top's clock tree, and
took both levels to detailed routing and sign-off.

Top setup after the second pass
-------------------------------

The worst endpoints after the second pass's global routing, read again on
its database at SS with placement parasitics::

   u_lane3/scan_in[37] (rtu_lane)                       1509.95 1697.89 -187.94 (VIOLATED)
   u_clock_ctrl/u_lane_gate1.enable$_SDFF_PP1_/D         1735.78 1915.06 -179.28 (VIOLATED)
   u_obj_steer/credits[3]$_SDFFE_PN1P_/D                 1734.08 1910.84 -176.77 (VIOLATED)
   u_hit_merge/u_hit_fifo.stored[0]$_SDFFE_PN0P_/D       1767.41 1858.01  -90.61 (VIOLATED)

Three causes were found.

- The result steer's ``lane_held`` was decoded from the candidate entry,
  which is the port's entry when the skid entry is empty, so ``node_res_data``
  ran through the object steer's credit logic into the lane gates' enable
  registers (12 levels). It now reads the skid entry and the credits only.
  ``scripts/equiv_module.sh`` proves the new ``rtu_result_steer``
  sequentially equivalent to the old one (2,175 equivalence cells, all
  proven), and fails on a copy that tests the wrong credit count.
- The lanes' timing views check setup on ``scan_in`` in every mode, 129 ps
  after the lane's clock pin, while the ports' budget is 450 ps after the
  mean arrival. With ``scan_en`` held low no lane flip-flop takes its scan
  input, so the top's constraints no longer check that setup outside
  shift. ``scripts/check_scan_inputs.tcl`` shows on the lane's database that
  each of its 43 scan inputs reaches, through buffers only, an SI pin whose
  SE is on ``scan_en``, and it fails when a D input is moved onto a scan
  input.
- The ungated registers, which capture most ports, took the clock 77 ps
  before those behind the inferred gates, so the ports' budgets, counted
  from the mean, reached them early.

.. list-table:: clock arrival at SS, late, second pass global-route database
   :header-rows: 1

   * - sinks
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
   * - registers behind inferred gates
     - 3,064
     - 839.4
     - 877.1
     - 924.4
   * - ungated registers
     - 698
     - 775.5
     - 799.9
     - 854.9
   * - lane clock pins
     - 4
     - 342.0
     - 355.2
     - 362.5

Top clock tree
--------------

The chain is now 14 stages, and the ungated registers take four stages of
their own, 17 in all (``flow/rtu/pre_cts.tcl``). The first try hung that
branch on the chain's end, which the tree builder also builds, and the
branch was balanced as one of the gates' leaves::

   reg ungated          n=  698 min= 1022.1 mean= 1058.7 max= 1098.8
   worst slack min -59.43   (released_tag[0] from u_lane1, after hold repair)

That run was stopped in global routing. The branch now leaves the chain one
stage before its end, on a net that the tree builder does not build.

.. list-table:: clock arrival at SS, late, after the tree (estimated parasitics)
   :header-rows: 1

   * - sinks
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
   * - registers behind inferred gates
     - 3,064
     - 767.3
     - 819.5
     - 889.4
   * - ungated registers
     - 698
     - 755.1
     - 791.6
     - 831.8
   * - lane clock pins
     - 4
     - 340.1
     - 350.7
     - 365.1

Top after the tree and global routing
-------------------------------------

.. list-table::
   :header-rows: 1

   * - stage, SS
     - second pass
     - third pass
   * - after the tree, before repair: setup
     - -352.4 ps
     - -273.5 ps
   * - after the tree and repair: setup, hold
     - -161.6 ps, +9.9 ps
     - -0.4 ps, +9.3 ps
   * - hold buffers after the tree
     - 7,605
     - 7,674
   * - global routing overflow
     - 0
     - 0, after 17 extra iterations
   * - after global routing and repair: setup, hold
     - -145.7 ps, -29.0 ps
     - +6.3 ps, +5.4 ps

Both levels were built with lane views written after the lane's tree
(``build/views_cts2``), because the routed lane was not ready.

Top detailed routing
--------------------

The first detailed routing of the top stopped improving at 32 violations
from its 6th iteration on. Every one lay within 0.25 um of the north or
south die edge, between a port's M7 pin and the end of an M7 strap that ran
to the boundary, and in the router's escapes from those pins on M6 and V6::

   Metal Spacing | net:node_res_data[1] net:VDD | (203.2960, 402.8690) - (203.3080, 403.1100) on Layer M7
   Short         | net:sh_in_data[256] net:VDD  | (203.8400, 0.0000) - (203.8520, 0.1710) on Layer M7
   Metal Spacing | net:scan_out[111] net:scan_in[99] | (170.8590, 0.0640) - (170.8690, 0.0960) on Layer M6

The M7 straps now end at the core's edge, 1.08 um inside the die
(``flow/rtu/pdn.tcl``), and the top was built again from its floorplan. The
IR feed points do not change. Global routing then had no overflow after 17
extra iterations; repair left setup at -10.7 ps on 8 endpoints (the lane
gates' enables among them) and hold at +10.0 ps, with 546 more hold buffers.
Detailed routing reached 0 violations in 16 minutes.

Top on extracted parasitics
---------------------------

The routed lane's GDS did not exist, so of the top's final stage only the
fill and report steps ran, without the GDS merge. Their extraction
(``6_final.spef``) was read at SS and FF in the func mode, one corner a
session, with the lane views written after the lane's tree. The constraints
were read after the parasitics, as in sign-off, so that the register that
the port budgets count from is chosen on extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS, TNS
     - -90.6 ps, -8,811 ps
     - 0, 0
   * - hold WNS, TNS
     - -60.0 ps, -2,125 ps
     - -54.7 ps, -2,526 ps

A first reading, with the constraints read ahead of the parasitics, gave
-138.2 ps and -92.3 ps. It chose the reference register without wires and
is void.

The setup misses are on outputs (``isect_ray_data``, ``hit_data``) and on
the step arbiter's entry into its ``isect_ray`` buffer, the hold misses on
inputs (``obj_ray_data`` into the object steer's landing register). The
registers take the clock as follows, against the estimate after the tree::

   estimate   reg gated  n= 3064 min=  767.3 mean=  819.5 max=  889.4
              reg ungated n=  698 min=  755.1 mean=  791.6 max=  831.8
   extracted  reg gated  n= 3064 min=  781.2 mean=  871.4 max=  926.5
              reg ungated n=  698 min=  827.9 mean=  875.5 max=  966.3

The gated registers' leaf nets come out 5 to 10 ps later than estimated,
the ungated ones 118 to 145 ps later. The global-route estimate already
shows it (892.6 ps at the worst hold path's register, against 885.6 ps
extracted and 773.2 ps after the tree). The flow chose the port budgets'
reference register (``u_hit_merge/format_errors[3]``) after the tree, at
824 ps. It is an ungated register, and it takes the clock at 962 ps on
extracted wires, 90 ps after the mean. The flow therefore repaired the
ports against a reference 90 ps late, which is the gap between its
figures after global routing and the extracted ones. The fix is in the
fourth pass (``fourth_pass.rst``).

Lane detailed routing
---------------------

The lane's detailed routing ran 0 violations in 38 minutes in the first
pass. With the landing registers of the second pass it starts from 53,755
violations and takes about 2.5 minutes an iteration after the 12th, with
one thread busy for most of each late iteration. The violations that remain
after the 20th iteration lie between 4 and 9 um from the pin edge, 140 of
194 of them at y = 40 to 50 um, beside the admission ports (293 pins on M4
over 38.6 um, one pin every 2.7 tracks). That band holds the first column of
M5 straps inside the pin edge, whose M2 to M5 via stacks cross M3 and M4 at
every rail. That was the first guess. The run was stopped in its 46th
iteration at 70 violations, 4 hours 39 minutes after it started.

A count of cells on the lane's global-route database showed the cause. In
the 8 um beside the admission and object ports (x from 155 um, y from 20 to
70 um) cells filled 93 to 97% of the rows, and 1,948 of the lane's 7,626
hold buffers (BUFx2) stood there. Every input port counts its hold from the
mean clock arrival, and the 5% derates on about 480 ps of tree need more
than one buffer a port at FF. The platform's ``*xp*`` pattern also bars the
HB delay cells. A trial from the placed lane with HB1xp67 to HB4xp67 freed
for hold repair, in the hooks after the tree and before global routing:

.. list-table::
   :header-rows: 1

   * - lane, SS
     - BUFx2 only
     - HB cells freed
   * - hold cells after the tree
     - 7,626 BUFx2
     - 2,604 HB4xp67
   * - of them beside the ports
     - 1,948
     - 757
   * - row fill beside the ports, y 20 to 70 um
     - 93 to 97%
     - 67 to 86%
   * - global routing, extra iterations
     - 11
     - 2
   * - after global routing: setup, hold
     - -4.0 ps, +3.2 ps
     - -6.5 ps (the same gate enable), +1.5 ps
   * - detailed routing, violations by iteration
     - 53,755, 14,191, 12,587 ... 115 (27th) ... 70 (45th), stopped
     - 47,367, 9,676, 7,883, 277, 10, 1, 1, 0
   * - detailed routing time at 8 threads
     - 4 h 39 min, unfinished
     - 31 min

The trial's detailed routing ran at 8 threads, and its CTS and global
routing at 6, so the build from the committed hooks has still to repeat it.
The hooks now free the HB cells at both levels (``flow/scripts/post_cts.tcl``,
``flow/scripts/pre_grt.tcl``, ``flow/rtu/post_cts.tcl``,
``flow/rtu/pre_grt.tcl``).
