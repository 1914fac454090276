Futtsu-RTU specification
========================

Futtsu-RTU is the short-stack ray traversal unit of one GPU ray-tracing core.
It takes rays from the shader cluster, walks a two-level bounding volume
hierarchy with six children a node by sending node-cache requests and rays to
an outside intersection pipeline, and returns the closest hit of every ray.
The unit holds 256 rays at once and completes one node step a cycle at
900 MHz.

The design is built in ASAP7 as a top level ``rtu`` that contains four copies
of one hardened partition ``rtu_lane`` (instances ``u_lane0`` to ``u_lane3``)
and two ray-store SRAMs. Each lane holds three SRAMs, so the unit has 14. The
ports, packet formats and registers are given in the interface document.

The RTL is frozen at commit 2f47ac1. A later change to the RTL needs a
reason from a sign-off report, a design review finding or a failing test,
and is recorded with that reason.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``rtu_ingress``
     - ``sh_in`` skid buffer, packet decode, distance cleaning, configuration
       registers, BIST start and status read
   * - ``rtu_ray_store``
     - two 256x128 SRAMs side by side at one address, 256 world rays indexed
       by tag
   * - ``rtu_admit``
     - free-tag mask, lane choice for a new ray, admission and reload buses
   * - ``rtu_result_steer``
     - ``node_res`` input register, format check, results to lanes against
       their credits
   * - ``rtu_obj_steer``
     - ``obj_ray`` input register, format check, object rays to lanes
   * - ``rtu_step_arb``
     - round robin over the four lanes' step registers into the ``nc_req`` and
       ``isect_ray`` output buffers
   * - ``rtu_hit_merge``
     - hit records from the lanes and status records onto ``hit_data``,
       status counters
   * - ``rtu_mbist``
     - March C- sequencer for all 14 macros, pass/fail flags
   * - ``rtu_clock_ctrl``
     - five root clock gates (one a lane, one for the ray store) and their
       enables
   * - ``rtu_reset_ctrl``
     - reset register pipeline, one registered copy for each lane
   * - ``rtu_lane_in``
     - result buffer (four entries, bypassed when empty), admission and
       object-ray buffers, credit returns
   * - ``rtu_child_sort``
     - cull and rank sort of the six children on entry distance
   * - ``rtu_trail``
     - trail select, compare with the sorted children, level update and
       restart search
   * - ``rtu_ring_stack``
     - ring of ``STACK_DEPTH`` entries in one SRAM word, push up to five or pop
       one
   * - ``rtu_ray_table``
     - per-ray state of 64 slots in flip-flops
   * - ``rtu_lane_ctrl``
     - SRAM schedule, step decision, restart and instance transitions, step
       and hit registers
   * - ``rtu_sram_64x256``, ``rtu_sram_256x128``
     - SRAM wrappers with their BIST collars
   * - ``rtu_clock_gate``
     - clock gate wrapper, test enable on ``scan_en``

A ray arrives on ``sh_in``. The ingress cleans its distances and
``rtu_admit`` picks a lane with a free slot, round robin, and the lowest free
slot in it. In one cycle the world ray is written to the ray store at its tag
and sent to the lane on the admission bus. When a world step reads the ray
store in that cycle, the store write is deferred to the next cycle, from a
register that every admission loads, and no ray is admitted in that cycle.
No ray is admitted in the cycle after a world-step read either, because it
may carry a reload, which takes the shared admission registers.
No step is granted in the cycle after a world-step read, so a deferred write
never meets another read. Every term of the admission decision comes from a
register, so no lane output reaches it. The lane writes it to its ray SRAM
and makes the ray ready for its first step, at the node ``ROOT``.

A step leaves the lane's step register, is granted by ``rtu_step_arb``, and
goes out as one ``nc_req`` and one ``isect_ray`` transfer. Its node result
comes back on ``node_res``. ``rtu_result_steer`` passes it to the lane, which
sorts the children, updates the trail and the stack, and decides the next
node. When the ray ends, its hit record goes through ``rtu_hit_merge`` to
``hit_data``, and the tag is freed at the edge after the one at which the
record enters the two-entry output buffer of ``hit_data``.

Traversal
---------

Each ray keeps three records in its lane: the ray table entry in flip-flops,
and one word each in the stack, trail and ray SRAMs, at the slot's address.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - ray-table field
     - bits
     - use
   * - state
     - 3
     - free, ready (next step to issue), waiting for a result, result in
       the pipeline (from the edge at which the lane takes the result until
       the decision writes the table), waiting for an object ray, done (hit
       record to send)
   * - node, level
     - 25, 6
     - current node and its level (the top-level root is level 0)
   * - stack pointer, count
     - 3, 4
     - top entry of the ring and the number of entries held
   * - dropped
     - 1
     - entries lost from the ring since the last restart
   * - trail fresh
     - 1
     - the trail word reads as all zero (set at admission)
   * - inside, instance level, instance
     - 1, 6, 20
     - in an instance, the level of its bottom-level root, its identifier
   * - world stale
     - 1
     - the ray SRAM holds the object ray although the ray is in world space
   * - tmin, flags, ray identifier
     - 32, 12, 16
     - from the shader
   * - closest t, primitive, instance, found
     - 32, 24, 20, 1
     - closest hit so far; t is loaded with the cleaned tmax at admission
   * - incomplete, restarts
     - 1, 8
     - end flag and restart count

The trail holds 64 levels of 4 bits, {last, position}, with level L in bits
4L+3:4L. Position is the sorted position of the child of the level-L node
that is being traversed. Children at lower positions are finished. Last is set
when that child is the last valid one, so nothing of level L is pending. A
fresh level holds zero.

The stack is a ring of ``STACK_DEPTH`` 32-bit entries {last (31), level
(30:25), node pointer (24:0)}, entry i in bits 32i+31:32i of the word. The
level is the level of the node that pushed the entry. A push onto a full ring
overwrites the oldest entry and sets the dropped flag.

Internal node
~~~~~~~~~~~~~

For an internal node at level L:

1. Child i is valid when its mask bit is set and its cleaned entry distance is
   below the closest-hit t. Let n be the number of valid children.
2. The children are sorted by the key {not valid, entry distance, index}. The
   rank of a child is the number of children with a lower key, so ties go by
   child index and the valid children take sorted positions 0 to n-1.
3. The trail entry of level L gives position p and the last bit.
4. When n is 0, or p is n or more, level L is finished and the ray pops.
5. When L is 63 the ray ends with the incomplete flag (the hierarchy is at
   most 64 levels deep).
6. Otherwise the ray goes to the child at position p, at level L+1. The trail
   entry becomes {last, p}, with last set when p is n-1 or was already set.
   Unless last was already set, the children at positions n-1 down to p+1 are
   pushed in that order, the one at n-1 marked last, so the nearest pending
   child is on top.

Leaves and instances
~~~~~~~~~~~~~~~~~~~~

A leaf hit whose cleaned t is below the closest-hit t becomes the closest hit,
with the current instance, or 0xfffff in world space. If flag 0 (terminate on
first hit) is set the ray ends, otherwise it pops. Any other leaf hit, and a
leaf miss, pops.

An instance leaf at level L makes its bottom-level root the current node at
the same level L, records L as the instance level, and the ray waits for its
object ray. The object ray is written to the ray SRAM with bits 255:192 of
the word zero, because every step takes its tmin and tmax from the ray table
and never from the stored word. A reload and an admission write the word in
the same way. The ray is then inside the
instance and ready. An instance leaf reached inside an instance is taken as a
leaf miss and counted as a dropped transfer.

Pop and restart
~~~~~~~~~~~~~~~

A pop follows when the current node at level L is finished.

* When the stack holds an entry (node, level Lp, last), the trail entry of
  level Lp becomes {last, position + 1}, the levels below it are cleared, and
  the ray goes to that node at level Lp+1. A ray inside an instance leaves it
  when Lp is above the instance level (Lp less than the instance level).
* When the stack is empty and nothing was dropped, the ray ends.
* When the stack is empty and entries were dropped, the ray restarts. The
  deepest level Ls above L (Ls less than L) whose last bit is clear is
  advanced to {0, position + 1}, the levels below it are cleared, and the ray
  goes to ``ROOT`` at level 0 in world space, with the dropped flag cleared and
  the restart count increased. The hit distance stays clamped to the closest
  hit. When no such level exists the ray ends. When ``RESTART_LIMIT`` is not 0
  and the ray has already restarted that many times, it ends with the
  incomplete flag instead.

On the way down after a restart, every level above the restart point finds
its recorded position, goes to that child and pushes the children after it,
so every pending child is either on the stack or counted as dropped. A level
whose recorded position is now n or more, because the clamp culled its
remaining children, is finished. Since ties go by child index and culling
only removes children whose distance is not below the closest hit, the culled
children are always a suffix of the sorted order, and the positions recorded
before a clamp keep their meaning after it. The reference model checks this
property and that the short stack finds the same closest hit as a full stack.

Leaving an instance, by a pop or a restart, puts the ray back in world space.
The ray SRAM still holds the object ray, so the world-stale flag is set and
the next steps take the world ray from the ray store (see Pipeline) until a
reload has rewritten the ray SRAM.

Pipeline and latency
--------------------

Each lane reads its stack and trail SRAMs once a step and writes them once a
step. A phase register alternates the lane's cycles between a read phase and a
write phase, so a lane completes a step every two cycles and the four lanes
give the unit one step a cycle. Step reads of the ray SRAM also take the read
phase, and admission, object-ray and reload writes take the write phase.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - where
     - work
   * - 0
     - top
     - ``node_res`` transfer
   * - 1
     - top
     - ``node_res`` input register
   * - 2
     - lane
     - result buffer head, bypassed when the buffer is empty
   * - 3
     - lane
     - wait for the read phase, for half of the results
   * - 4
     - lane
     - sort stage 1 (15 pairwise compares and 6 culls), stack and trail reads
       presented, ray-table read
   * - 5
     - lane
     - sort stage 2 (ranks and one-hot selects), SRAM data
   * - 6
     - lane
     - trail select, compare, level update, ray SRAM read presented
   * - 7
     - lane
     - push or pop, next node, restart decision, ray-table write, step
       register loaded
   * - 8
     - top
     - grant, step captured in the ``nc_req`` and ``isect_ray`` output buffers
   * - 9
     - top
     - ``nc_req_valid`` and ``isect_ray_valid`` high
   * - 9
     - lane
     - stack and trail write-back (write phase)

A node result therefore leads to its next request in 9 cycles, or 8 when it
arrives in the read phase, without contention, against the limit of 10. The
span from a step's SRAM read to its write-back is five cycles, which is odd,
so the write-back always falls in a write phase. A ray has one step in flight
at most, and its next result reaches the lane no earlier than cycle 13, so
every step reads the state that the previous one wrote.

A step that leaves an instance, or any world-space step while the world-stale
flag is set, carries ``step_world``. The top presents the ray-store read in
the grant cycle (8), and loads the ``isect_ray`` output buffer in cycle 9 with
the stored origin and direction, so the request is out in cycle 10. The
``nc_req`` transfer goes out in cycle 9 as usual, and no other step is granted
in cycle 9. The same store word is sent back to the lane as a reload when the
lane has an admission credit, and the reload clears the world-stale flag. A
step issued before the reload lands is flagged again, so correctness never
rests on the reload.

No stall between read and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A result enters the lane pipeline only in a read phase, and nothing after that
can stall it. The decision of cycle 7 always writes the ray table. When the
step register is free or is being granted, the step is loaded from the ray
SRAM word read in cycle 6. Otherwise the ray is left ready and is issued in a
later read phase, in which the ray just decided goes first and the ready rays
take turns (see Credits and grants). A ray that ends is left done and its hit
record waits for the hit register. So the processing of a result never waits
for an output, and ``node_res_ready`` depends only on result credits. Outside
reset, ``node_res_ready`` is never low for more than 4 cycles in a row, and
``obj_ray_ready`` never for more than 32, whatever the outputs do. This
removes the loop in which results wait for step slots, step slots wait for
``isect_ray_ready``, and the intersection pipeline waits for
``node_res_ready``.

Credits and grants
------------------

Inside the lane the result buffer is three entries and a head register, four
entries in all. Each of the lane's three input buffers (results, admissions
and reloads, object rays) captures its port in a landing register that is
loaded at every edge and is not clock-gated, so that no lane input reaches
the enable of a clock gate. A landed transfer passes straight to the head of
its buffer when the buffer is empty, and is otherwise stored behind the
waiting entries, so the landing register adds no cycle and no entry. The ray table is read for the head when it is
loaded, one cycle ahead of sort stage 1, and the result credit returns when
the head enters the sort. The step output is a port register with one spare
entry behind it. A read phase with no decided ray to read, and with the spare
entry free, issues a ready ray from a registered pick, the lowest ready slot
above the slot last issued, or else the lowest ready slot. Done slots are
picked for their hit records in the same way, from above the slot last
released, and a lane sends at most one hit record every four cycles.

A slot stops waiting for a result at the edge at which the lane takes the
result into the sort, and a result loaded into the head register at that
edge already finds the slot not waiting. A second result for the slot that
reaches the lane while the first is inside it is therefore dropped and
counted, however closely it follows. An object ray that arrives before its
slot waits for one is held while an instance-leaf result for that slot is
inside the lane, and is otherwise dropped and counted. At the top, an object
ray lands in a register that is not clock-gated, one cycle before it is
steered, and is held back while a result for the same lane waits in the
result steer's skid entry, so an object ray never overtakes its instance
leaf.

Every signal between the top and a lane leaves a register and is captured by a
register. The top sends a result, an admission or reload, or an object ray to
a lane only while it holds a credit for that lane's buffer. The lane returns a
credit, as a one-cycle pulse, when an entry leaves the buffer. The buffers hold
four results, two admissions or reloads and two object rays.

Steps and hit records go the other way by request and grant. A lane holds its
step register until the top's registered grant returns, and the top captures
the granted step straight into its output buffers, which have two entries
each, toward the ports. The top grants a step only when both output buffers
can take it. Round robin gives each lane a grant at most every second cycle,
which is the rate at which a lane can issue steps.

The lane port budgets are 65% of the period outside the lane and 35% inside,
at both ends: the lane's input and output delays are 0.722 ns in ``func`` and
``bist`` and 6.5 ns in ``shift``, counted from the mean clock arrival at the
lane's registers.

BIST
----

``rtu_mbist`` runs March C- on all 14 macros at once. The test has six
elements, up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and
up(r0), 10 operations a word, one operation a cycle. One address sequencer of
depth 256 serves the ray-store pair and one of depth 64 serves the twelve lane
macros, so the test takes 10 x 256 = 2,560 operation cycles plus the pipeline
of the lane ports and compare, about 2,570 cycles from the BIST start, against
the limit of 6,000.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - macro
     - level
     - instances
     - BIST index
   * - fakeram_256x128 (16.72 x 84.0 um)
     - top
     - ``u_ray_store_lo``, ``u_ray_store_hi``
     - 0, 1
   * - fakeram7_64x256 (33.25 x 46.8 um)
     - lane k
     - ``u_stack``, ``u_trail``, ``u_ray``
     - 2+3k, 3+3k, 4+3k

The controller drives each lane through registered ports (``bist_en``,
``bist_we``, ``bist_addr``, ``bist_data``, ``bist_cmp``). Inside the lane these
are registered once and then pass one collar mux in front of each SRAM's
address, enable and write data. Read data is never muxed. The lane compares
the read word with the expected value one cycle after the read and keeps a
sticky fail flag for each macro. BIST clears the fail flags and BIST done when
it starts, and sets BIST done when it ends. It starts only with no ray in
flight, and the SRAM contents are not kept across it.

No collar select is held by case analysis in any mode, at either level, and
``scan_en`` is the only signal held (see Scan and Clocks). The ray store's
BIST-active register in ``u_mbist``, and each lane's BIST-active register,
which ``u_mbist``'s ``lane_bist_en`` register loads through the lane's
``bist_en`` port, switch the collar muxes at the functional clock on the edge
that brings the first BIST operation. ``func`` and ``bist`` therefore time
the selects, the paths into them and both inputs of every collar mux at
1.111 ns, and the two modes time the same paths. The lane's ``bist_en`` port
is timed like its other inputs and has a check in the lane's Liberty views.

``make collar-levels`` counts the collar on the routed netlist of each level
with the selects held at their ``func`` value. A gate that a collar register
reaches and whose output then follows a single functional input is a collar
level, because only the collar puts it there, and a path from a functional
register or port may cross at most one collar level into an SRAM input and
none from read data to a functional endpoint (buffers, inverters and hold
cells are not counted).

Scan
----

Every flip-flop is on a scan chain and no chain holds over 500 flip-flops.
The chain count of each level is the register count after the first
synthesis divided by 450, rounded up, which leaves about 10% margin below 500.
Lane chains run from top ports through the lane's own scan ports back to top
ports and never mix top and lane flip-flops. The ASAP7 scan flip-flop has
only an inverted output, so a chain inverts at every stage, and it has no
asynchronous reset, so every register uses the synchronous reset.

Every clock gate, instantiated or inferred by synthesis, has its test enable
on ``scan_en``, so that shift passes the clock to every register whatever the
functional enables hold. The ``shift`` timing mode holds ``scan_en`` high.

Clocks
------

One clock, ``clk``, enters at the south edge and runs straight to the centre
of the spine. Five clock gates sit at the centre of the spine: one for each
lane's ``clk`` pin and one for the ray store. The four lane gates are on the
root of the top tree. Their enable registers in ``rtu_clock_ctrl`` take the
clock with the top's other registers, later than the gates, so the enables
are timed against the gates' early arrival with most of a cycle to spare. A lane's gate is open while its reset is active, while any of
its slots is occupied, while a transfer or credit to or from it is pending,
while its ``busy`` output is high, and during BIST, and for four cycles after
the last of these. The enable registers are loaded from the next state of the
send decisions, so that a gate opens on the edge at which a transfer is
launched and the lane clocks it in on the next one. The store's gate is open
for admission writes, world-step reads, BIST and reset.

The top's own registers use clock gates inferred by synthesis, each an
ICGx4 cloned before the tree so that one gate clocks at most 12 flip-flops
within 20 um. The top's gates and the ray store's gate take the clock through
a chain of nine buffers at the centre of the spine, which stands for the lanes' insertion
delay (379 ps at SS from the lane's ``clk`` pin to the mean of its registers,
in the lane's sign-off on extracted parasitics). The ungated registers branch off one stage before
the chain's end and pass four buffers of their own, which stand for the gate
that the others pass, and sit in groups of at most 16 within 20 um behind a
BUFx4f each, as in the lane. The SRAM clock pins are behind the store's gate on
that part of the tree. The tree builder builds the root, the chain's end, the
branch's end and each root gate's output separately, so that it neither
buffers the chain again nor delays the lane gates to match it.

Inside a lane the tree is built the same way, on ``clk`` alone, with one
cell under it on every branch. Each clock gate inferred by synthesis is
cloned before the tree so that one ICGx5 clocks at most 16 flip-flops within
20 um, the ungated flip-flops sit in such groups behind a BUFx4f each, and
each SRAM's clock pin has a buffer of its own beside the macro. The gates'
test enables are grouped the same way, at most 16 gates within 20 um behind
a BUFx4 each, so that no clone shares a long test-enable net with the others.

Scan data is timed for setup in ``shift`` only. In ``func`` and ``bist``
``scan_en`` is held low, so no lane flip-flop takes its scan input, and the
top's constraints do not check setup from the ``scan_in`` ports to the lanes'
``scan_in`` pins. Hold is checked in every mode.

Reset
-----

The unit has one clock and one reset, so the reset of its clock domain is
the reset of the whole unit. ``rst_n`` is registered twice at the top
(``rtu_reset_ctrl``), once more for each lane, and once inside each lane.
The lanes' resets are these copies and never come alone. A reset clears
every slot, credit, buffer, counter and configuration register, stops BIST
and clears its flags. The SRAM contents are not cleared, because a new ray
writes its own ray word, marks its trail fresh and starts with an empty
stack.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - effect, with ``rst_n`` first sampled low at edge 0
   * - 0
     - first reset stage and the port gate register low, so every ready and
       every output valid is low from cycle 1
   * - 1
     - second stage low
   * - 2
     - top registers reset, lane reset copies low, lane clock-gate enables
       open
   * - 3
     - each lane's own reset register low; the top's lane-facing state
       (credits, grants, each lane's slots) reset, and the lanes' outputs
       ignored except by the lane clock-gate enables
   * - 4
     - lane registers reset, and the top's lane-facing state reset again
       with them, so nothing a lane sent after edge 2 is kept

A single cycle of ``rst_n`` low is enough, and is the minimum length. The
reset moves through the four stages as a pulse, one edge at each. The top's
reset opens the lane clock gates at edge 2 and the low lane copies hold them
open at edge 3, so every lane is clocked at edges 3 and 4, at which its own
reset register and then its registers take the reset, whether its gate was
open before the reset or not. Every buffer, credit and handshake is reset at
a single edge, and the top's lane-facing state once more at edge 4, so none
needs a second cycle. A longer reset holds every stage low for its length.

The ready outputs and output valids are gated by a register loaded from
``rst_n``, both reset stages and the lane copies. With n the number of edges
at which ``rst_n`` is sampled low, no port takes a transfer at edges 1 to
n+3. Every input port is ready again at edge n+4, since every input buffer is
empty, so a transfer presented in the first cycle after ``rst_n`` rises is
accepted at edge n+4 (edge 5 after the minimum reset). The lanes leave reset
at edge n+3 with the top's lane-facing state, and a ray accepted at edge n+4
reaches its lane at edge n+6, which is the first transfer that a lane can
receive after a reset. Only a transfer at edge 0 can meet the reset. It is
discarded, and an output transfer at that edge is dropped by the outside
units with their own reset.

The lane clock-gate enables take each lane's ``busy`` output at every edge.
After the minimum reset they take it at edge 4 while it still shows the
lane's state from before the reset, so a lane that was busy keeps its clock
for one cycle more than an idle lane. The phase of its SRAM schedule at its
first admission, and with it whether a result leads to its request in 8 or 9
cycles (see Pipeline), then depends on what the lane did before the reset.
After a longer reset the lane copies are still low at the edge at which the
enables take the old ``busy``, so the phase after it is always the same.
Nothing else that a lane sends after edge 2 is kept.

The lane's reset register keeps the lane's ``rst_n`` port to a single load:
the reset reaches the lane's roughly 2,000 reset terms from inside the lane,
not through the lane's input budget.

The outside units are reset with ``rst_n``. A result or object ray from
before a reset that still arrives for a slot that is not waiting for one is
discarded and counted, so work issued before a reset never reaches a reused
tag.

Power
-----

Flip-flops and clock buffers are RVT, logic LVT, and SLVT is used only by
timing repair, at most 25% of the cells at each level. Standard-cell idle
power, with the clock running and no rays in flight, must stay within 15% of
the sustained-workload figure. It rests on the root clock gates: an idle lane
and an idle ray store receive no clock.

The lane's grid runs on M1 to M6 and its supply pins are M6 straps. The top
adds M7 straps over the whole core, joined to every lane's M6 pins. Static IR
drop is shared out as 0.5% inside the lane and 2.0% at the top, 2.5% a rail
together, with 3 mW for each 64x256 and 5 mW for each 256x128 macro.

Floorplan
---------

The lane is a rectangle sized at 52% utilization (cells and macros over the
core) from the cell area of its first synthesis, at most 1.5:1. Its three
SRAMs stand in a column on the west edge, mirrored so that their pins face
east into the logic. All lane pins are on the east edge, in groups by
interface, with ``clk`` near the middle of the edge.

The top is a rectangle of at most 1.3:1, two lanes and the spine wide and two
lanes, the channel and a port strip at each end high. The lanes form a 2x2
array around a vertical spine 64 um wide, wider than the 50 um first planned
because the ray-store SRAMs block M1 to M4 over 84 um of it and the wires that
cross them overflowed global routing at 50 um. The east column is mirrored (MY), so that every lane's pin
edge faces the spine. The horizontal channel between the rows is plain and at
most 12 um wide. The spine holds the ray store's two SRAMs side by side in its
southern half with pins facing each other, the input decode and hit merge at
the south end, result steering and the step arbiter at the north end, and the
clock gates and their control at the centre. The shader ports are on the
south edge, the node-cache and intersection ports on the north edge, and the
object-ray ports on the east edge at the height of the channel. Top-level
wiring passes over the lanes on M7 only.

Sizes and margins
-----------------

Lane outline
   The lane core is (cell area + 3 x 33.25 x 46.8 um2) / 0.52, with the cell
   area from the first synthesis, and its aspect is set so the SRAM column
   (3 x 46.8 um plus halos) fits the west edge.

Top port budgets
   Each budget is a delay outside the unit at SS, counted as the integration
   notes give it (Timing budgets). The requirements set 500 ps for
   ``sh_in`` and ``hit``, 450 ps for ``nc_req`` and ``isect_ray``, 550 ps
   for ``node_res`` and 600 ps for ``obj_ray``. ``rst_n`` and the scan ports
   take 450 ps, the shortest of these, since no requirement names them. The
   unit keeps the rest of the 1,111 ps period, less the 33 ps setup
   uncertainty: 578 ps behind ``sh_in`` and ``hit``, 628 ps behind
   ``nc_req``, ``isect_ray``, ``rst_n`` and scan, 528 ps behind
   ``node_res`` and 478 ps behind ``obj_ray``. ``bist`` runs on the same
   clock and keeps these budgets. In ``shift`` every port has 5 ns, half of
   the 10 ns period.

Lane port budgets
   Every lane input is captured by a register before any logic, the two
   grants aside, which reach the valid register of their request and its
   clock gate through a few gates, and every lane output leaves a register.
   The lane's side of a port path is therefore one
   buffered wire between the pin on its east edge and the register, with
   the register's setup or clock-to-output. The top's side holds the
   register in the spine, the steering or arbitration logic between it and
   the four lanes, and the wire from a lane's pins to the north or south
   end of the spine, up to the height of the die. The top takes 65% of the
   period and the lane 35%, at inputs and outputs alike: 722.15 ps outside
   and 388.85 ps inside in ``func`` and ``bist``, of which the lane gives
   33 ps to the setup uncertainty, and 6.5 ns outside of 10 ns in
   ``shift``. Both shares count from the mean clock arrival at the lane's
   registers, and the top's registers are clocked at about that time (see
   Clocks), so the two shares add up to one period.

BIST cycles
   10 operations for each of 256 words, see BIST.

Scan chains
   The register count of a level divided by 450, rounded up.

IR drop
   0.5% in the lane and 2.0% at the top, which sum to the 2.5% limit of a
   rail.
