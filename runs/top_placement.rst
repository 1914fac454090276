Top placement
=============

The top was synthesized with the lanes as black boxes, floorplanned around
four copies of a lane abstract written from the placed lane database of the
same session (one corner a session), and placed (``make rtu-place``). The RTL
was that of commit 9992926, before the object-ray hold in the result steer and
the change to 43 lane scan chains, so the figures are those of that netlist.

::

   die 0 0 374.220 395.010, core 1.080 1.080 373.140 393.930
   wns max -53.29
   tns max -5113.97
   worst slack min 14.93
   Design area 124886 um^2 85% utilization.

The die is 1.06:1, the lanes stand in a 2x2 array around the spine with the
east column mirrored, and the ray-store SRAMs face each other in the southern
half of the spine, as the picture ``rtu_place.png`` shows. The worst paths
run from the lanes' step registers through the round robin of
``rtu_step_arb`` into the 300-bit step select, and from the ``obj_ray`` and
``node_res`` ports to the credit checks. About 60 pins of ``rtu_step_arb`` miss
the 320 ps slew limit by up to 29 ps before repair.

The timing rests on a lane abstract from a placed, not routed, lane and on
the typical-only SRAM view, so it is an estimate. The top has not been
placed again on the RTL of the later commits.
