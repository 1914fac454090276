Eighteenth pass: tests for a reset that meets a credit on its way back
======================================================================

This pass adds the bench test that a one-line fault in ``rtl/rtu_lane_in.sv``
lacked, and tests for two faults of the same kind. The RTL is not changed.

The faults
----------

Each fault removes the reset of one credit register of the lane's input
block and leaves an empty statement in its place:

.. list-table::
   :header-rows: 1

   * - fault
     - line removed
     - credit
   * - ``obj_credit`` reset
     - ``rtu_lane_in.sv`` line 169, ``obj_credit <= 1'b0;``
     - object-ray buffer
   * - ``res_credit`` reset
     - ``rtu_lane_in.sv`` line 167, ``res_credit <= 1'b0;``
     - node-result buffer
   * - ``adm_credit`` reset
     - ``rtu_lane_in.sv`` line 168, ``adm_credit <= 1'b0;``
     - admission and reload buffer

The first was given as a fault that passes every test in CI. The other two
were found by reasoning from it, and the full bench passed on each of them
too (below).

What the fault does at the ports
--------------------------------

With ``rst_n`` first sampled low at edge 0, a lane still runs at edge 3 and
takes its reset at edge 4, and the top's lane-facing state is reset at
edges 3 and 4 (specification, Reset). If the lane takes an entry from a
buffer at edge 3, its credit register holds a one-cycle pulse. Without its
reset, the register keeps the pulse through edge 4. The top leaves reset at
edge 5 and counts the pulse as a returned credit. From then until the next
reset it holds one credit more for that lane than the lane's buffer has
entries: three object-ray credits for two entries, five result credits for
four, or three admission credits for two.

The effects seen at the ports:

- A flood of transfers for one lane is taken at the port's full rate for
  one transfer more.
- Because the top's count never again equals the full count, the lane's
  clock gate stays open (specification, Clocks). The phase of the lane's
  SRAM schedule then keeps changing while the unit is idle, so a ray sent to
  an idle unit has a port timing that depends on how long the unit was
  idle.

Why the bench missed it
-----------------------

The ``reset_errors`` test already met every such edge:
- its 160 minimum resets come 1 to 20 edges into floods of node results or
  object rays for one lane;
- the reset sweep of the ``reset`` test meets every edge of four rays' work.

But no test looked at the credits after those resets:
- ``reset_errors`` read the first status record after each reset;
- it also required that some flood fill a skid entry.

With the ``obj_credit`` fault, obj_ray was held back for 132 cycles over the
160 floods instead of 180, and the test passed. In the runs that start
registers at zero, only a reset that meets a pulse shows the fault. The
``reset`` run starts them at random values, so there the register's start
value can show in the same way, and no check of that run looked for it.

The four-state reset check cannot show the fault either:
- it resets from an unknown start;
- the top's counter changes only under ``if (send[lane] != obj_credit[lane])``;
- Icarus takes the else branch of an ``if`` whose condition is unknown, so
  the count stays at two.

The tests
---------

Both are in ``tb/rtu_tb.sv``.

``reset_errors`` now times each flood. The top sends to a lane only while it
holds a credit (specification, Credits and grants). So a flood is taken at
the port's full rate (``node_res`` at every edge, ``obj_ray`` at every second
edge) for the top's credits for the lane plus the skid entry: 5 node results
or 3 object rays.
- For each port and lane, a first flood runs to its end after a reset of an
  idle unit. Its full-rate run is the reference.
- Every flood after that must have the same full-rate run, or as much of it
  as comes before its own reset. A last flood, run to its end, follows the
  last reset.
- The edges after the run are not compared. They move by one edge with the
  phase of the lane's SRAM schedule, which differs after a reset that met
  the lane busy (specification, Reset).

``admissions`` is a new test. It follows ``gating`` in the same run, so the
run list keeps 12 runs.
- It takes four rays, one for each lane, from ``workload.mem``.
- It applies a minimum reset 1 to 12 edges after the first of them is
  taken.
- After each reset, it sends each ray alone, first after an idle gap of 24
  cycles, then, in a second pass of the same sequence, after a gap of 25.
- The port timing of the two passes must be the same. Each pass begins
  with a reset of an idle unit.

Runs
----

The mutated benches were built by hand:
- on copies of the RTL, each with one line replaced;
- with the Verilator command of the ``signoff`` bench check, from the
  ``build.log.cmd`` beside that check's log;
- each of the 12 runs of ``design.json`` ran with ``+verilator+seed+1``, as
  that check runs them.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench before this pass (d3ab8d2)
     - bench of abc9d08
   * - as committed
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - ``obj_credit`` reset removed
     - 12 of 12 runs pass
     - ``test=counters,then=reset_errors`` fails: "flood of object rays for
       lane 0 before a reset at edge 9: 5 taken at full rate, at edges 0 2 4
       6 8; the first flood, after a reset of an idle unit, had 3"; the
       other 11 pass
   * - ``res_credit`` reset removed
     - 12 of 12 runs pass
     - ``test=counters,then=reset_errors`` fails: "flood of node results for
       lane 0 before a reset at edge 6: 6 taken at full rate, at edges 0 1 2
       3 4 5; the first flood, after a reset of an idle unit, had 5"; the
       other 11 pass
   * - ``adm_credit`` reset removed
     - 12 of 12 runs pass
     - ``test=gating,then=admissions`` fails: "reset 2 edges after the first
       ray was taken: transfer 0 of the rays alone, kind 1 in cycle 10 after
       an idle gap of 24 cycles, kind 1 in cycle 11 after one of 25", with 4
       errors; the other 11 pass

``make function`` on abc9d08 took 18 min 13 s:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage
     - mutants
   * - ``rtu_lane``
     - 15 of 15 items, 73 s
     - lines 642 of 642, branches 217 of 217
     - 30 of 30, and 20 of 20 in control logic (3 others proved
       equivalent)
   * - ``rtu``
     - 15 of 15 items, 46 s
     - lines 1,024 of 1,024, branches 416 of 416
     - 30 of 30 (1 set aside), and 20 of 20 in control logic (1 other
       proved equivalent)

The bench's output on the RTL:
- "168 floods after a reset, each with as many node results (5) or object
  rays (3) taken at full rate as the first flood of its port and lane";
- "24 minimum resets, two at each edge 1 to 12 after the first of rays 53380
  32849 13723 54226 was taken; 876 transfers of the rays alone after them
  timed against an idle gap a cycle longer".

Run alone, ``test=counters,then=reset_errors`` took 5.6 s, against 5.3 s
before, and ``test=gating,then=admissions`` took 0.6 s, against 0.14 s for
``gating`` alone.

Weaknesses
----------

- The flood check compares only the full-rate run. A fault that moves later
  edges of a flood by one edge, without changing the credits, would pass
  it.
- The ``admissions`` test sees an extra admission credit only through the
  lane's clock gate. It does not overrun an admission buffer. A fault that
  kept an extra credit and also held the gate's enable in some other way
  would pass it.
- The four-state reset check reads outputs only. A register that is kept
  through a reset and feeds only the condition of an ``if`` shows nothing
  there, as described above.
- Only the three credit registers of ``rtu_lane_in`` were tried by hand
  with their reset removed. Other registers whose reset the top relies on
  were not tried in this way.
