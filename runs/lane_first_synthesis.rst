Lane first synthesis
====================

The first synthesis of ``rtu_lane`` was run at each accepted STACK_DEPTH to
choose the depth and size the outline, with the lane flow's own synthesis
script, inferred clock gates and the ASAP7 SS libraries::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/rtu_lane/config.mk \
     WORK_HOME=build/flow/depthN LANE_RTL=build/flow/depthN/rtl NUM_CORES=2 synth

.. list-table::
   :header-rows: 1

   * - STACK_DEPTH
     - cells
     - flip-flops
     - clock gates
     - cell area (um2)
     - after scan replacement (um2)
   * - 8
     - 52,268
     - 18,793
     - 207
     - 9,055
     - 10,425
   * - 7
     - 53,089
     - 18,673
     - 207
     - 9,130
     - 10,492
   * - 6
     - 52,602
     - 18,601
     - 207
     - 9,053
     - 10,409

The depth hardly moves the size, because the ring stack lives in an SRAM
word. STACK_DEPTH 8 gives the fewest cells, so it is nearest the 24,000-cell
estimate and stays as planned. The RTL of commit e3b1d90 gives 52,269 cells
and 19,139 flip-flops at depth 8 (9,180 um2, 10,576 um2 after scan
replacement).

Against the estimates
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - measured
     - limit (1.5 x cells)
   * - ``rtu_lane``
     - 24,000
     - 52,269
     - 72,000
   * - ``rtu`` without lanes
     - 13,000
     - 16,210
     - 39,000

The lane is 2.2 times its estimate. The ray table alone is about 14,000
flip-flops (64 slots of about 220 bits) and about 25,500 cells with its write
selects and three read ports. The pipeline and port registers hold another
5,000 flip-flops. Without clock-gate inference the lane maps to about 77,000
cells, over the limit, so the flow must keep inferring gates. The whole unit
therefore comes to about 225,000 cells against the plan's 109,000. This is
entered in the review table (R17), with the changes that would reduce it.

Outline
-------

At 52% the lane core is (10,576 + 3 x 1,556) / 0.52 = 29,300 um2, taken as
158.868 x 182.79 um (1.15:1), against the plan's 130 x 150 um. The lane
scan chains are 19,139 / 450, rounded up, 43 chains of at most 445
flip-flops, and the top's 3,339 flip-flops take 8 chains.
