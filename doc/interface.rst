Interface
=========

Futtsu-RTU connects to the shader cluster, the node cache, the intersection
pipeline and the instance transform unit. Every data port is a valid/ready
channel: a transfer takes place at a rising edge of ``clk`` at which both
valid and ready are high. A sender holds valid and data stable until the
transfer. Every top-level port is registered inside the unit, so no input
reaches an output without a register.

Bit ranges are inclusive. Distances are IEEE single-precision values. The unit
never computes on them. It compares them as unsigned 32-bit integers after
cleaning them at the input (see Distances).

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - south
     - clock, 1.111 ns in functional and BIST operation, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - south
     - scan chain outputs
   * - ``sh_in_valid``, ``sh_in_ready``, ``sh_in_data``
     - in
     - 288
     - south
     - rays and control packets from the shader
   * - ``hit_valid``, ``hit_ready``, ``hit_data``
     - out
     - 96
     - south
     - hit records and status records to the shader
   * - ``nc_req_valid``, ``nc_req_ready``, ``nc_req_data``
     - out
     - 64
     - north
     - node fetch requests to the node cache
   * - ``isect_ray_valid``, ``isect_ray_ready``, ``isect_ray_data``
     - out
     - 280
     - north
     - rays to the intersection pipeline
   * - ``node_res_valid``, ``node_res_ready``, ``node_res_data``
     - in
     - 416
     - north
     - node results from the intersection pipeline
   * - ``obj_ray_valid``, ``obj_ray_ready``, ``obj_ray_data``
     - in
     - 224
     - east
     - object-space rays from the instance transform unit

The ready of each channel belongs to the receiver: ``sh_in_ready``,
``node_res_ready`` and ``obj_ray_ready`` are outputs, ``hit_ready``,
``nc_req_ready`` and ``isect_ray_ready`` are inputs. At idle,
``sh_in_ready`` and ``node_res_ready`` are high, and so is ``obj_ray_ready``
except in the cycle after it takes an object ray. ``SCAN_CHAINS`` is
``TOP_SCAN_CHAINS + 4 * LANE_SCAN_CHAINS`` (``rtu_pkg``). Chains 0 to
``TOP_SCAN_CHAINS - 1`` hold the top-level flip-flops, and lane k holds
chains ``TOP_SCAN_CHAINS + k * LANE_SCAN_CHAINS`` onwards.

Tags
----

A ray is known inside the unit and on the outside channels by an 8-bit tag.
Bits 7:6 give the lane and bits 5:0 the slot in that lane. The unit assigns
the tag when the ray leaves the input buffer of ``sh_in``, and frees it at
the edge after the one at which the hit record enters the two-entry output
buffer of ``hit_data``. The shader's own 16-bit ray identifier travels with
the ray and returns in its hit record, so the shader never sees tags.

Shader packets
--------------

Bits 3:0 of ``sh_in_data`` give the packet kind.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - kind
     - packet
     - fields
   * - 0
     - ray
     - 15:4 flags, 31:16 ray identifier, 63:32 origin x, 95:64 origin y,
       127:96 origin z, 159:128 direction x, 191:160 direction y,
       223:192 direction z, 255:224 tmin, 287:256 tmax
   * - 1
     - configuration write
     - 7:4 register index, 63:32 value, other bits ignored
   * - 2
     - BIST start
     - no fields
   * - 3
     - status read
     - no fields
   * - 4 to 15
     - reserved
     - accepted, discarded and counted as a format error

Ray flags:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bit
     - meaning
   * - 0
     - terminate on first hit: the ray ends at the first leaf hit that it
       accepts (shadow rays)
   * - 11:0
     - passed unchanged to the intersection pipeline in ``isect_ray_data``
   * - 11:8
     - also passed to the node cache in ``nc_req_data`` as fetch hints

Registers
---------

Registers are written by configuration packets and read back in the status
record. A write to another index is ignored, and so are value bits above a
register's width.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 10 48

   * - index
     - name
     - bits
     - reset
     - description
   * - 0
     - ``RESTART_LIMIT``
     - 7:0
     - 0
     - most restarts a ray may make, 0 for no limit; a ray that would
       restart once more ends with the incomplete flag
   * - 1
     - ``ROOT``
     - 24:0
     - 0
     - node pointer of the top-level root

A write leaves the input buffer of ``sh_in`` at the edge after its
transfer, unless a packet ahead of it waits (see Concurrent requests).
``ROOT`` then takes effect for every step decided from the second cycle
after that edge, and ``RESTART_LIMIT`` from the third. A ray sent after the
write starts at the new ``ROOT``, and a ray sent before it can start at
either value.

Hit and status records
----------------------

Bits 1:0 of ``hit_data`` give the record kind.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - record
     - fields
   * - hit (0)
     - 2 found, 3 incomplete, 19:4 ray identifier, 51:20 t, 75:52 primitive,
       95:76 instance
   * - status (1)
     - 2 BIST done, 3 BIST busy, 17:4 BIST fail (bit i for BIST index i),
       26:18 rays in flight, 42:27 dropped transfers, 58:43 format errors,
       66:59 ``RESTART_LIMIT``, 91:67 ``ROOT``, 95:92 zero

A ray that found nothing returns found = 0, t equal to its cleaned tmax,
primitive 0 and instance 0xfffff. A hit on top-level geometry returns
instance 0xfffff. The incomplete flag is set when the ray reached its restart
limit or an internal node at level 63 with a child left to visit (see the
specification, Traversal). Its t, primitive and instance are then the closest
hit found so far.

The status record's rays in flight are the rays that hold a tag, so a ray in
the input buffer of ``sh_in`` is not counted. The two counters saturate at
0xffff and clear only at reset. Dropped transfers count node results and
object rays for a slot that was not waiting for one, and instance leaves
reached inside an instance. Format errors count reserved packet kinds on
``sh_in``, and node results and object rays with reserved bits set. Such a
result or object ray is otherwise used as if those bits were zero.

Status reads are answered in order, each with the state of the cycle in
which its record is built, after every packet ahead of the read has acted. A
status record counts every transfer that the unit took at least 48 cycles
before the status read, and none taken after its record was built.

Node-cache requests and intersection rays
-----------------------------------------

Every step of a ray sends one ``nc_req`` transfer and one ``isect_ray``
transfer with the same tag. Each channel keeps the order of steps, but the two
channels are not aligned in time, so the receiver pairs them by tag.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - channel
     - fields
   * - ``nc_req_data``
     - 7:0 tag, 32:8 node pointer, 38:33 level, 39 object space,
       59:40 instance (0xfffff in world space), 63:60 ray flags 11:8
   * - ``isect_ray_data``
     - 7:0 tag, 19:8 ray flags, 20 object space, 23:21 reserved (zero),
       119:24 origin x, y, z, 215:120 direction x, y, z, 247:216 tmin,
       279:248 tmax

The ray in ``isect_ray_data`` is in object space while the ray is inside an
instance and in world space otherwise. Its tmin is the cleaned tmin of the
ray. Its tmax is always the closest-hit distance held in the ray table at the
time of the step, so a hit found earlier, in an instance or outside it, culls
every later leaf.

Node results
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 7:0
     - tag
   * - 9:8
     - kind: 0 internal node, 1 leaf hit, 2 leaf miss, 3 instance leaf
   * - 15:10
     - child mask of an internal node, bit i for child i
   * - 31:16
     - reserved, zero
   * - 32 + 64i + 31 : 32 + 64i
     - child i entry distance (internal node)
   * - 32 + 64i + 56 : 32 + 64i + 32
     - child i node pointer (internal node)
   * - 32 + 64i + 63 : 32 + 64i + 57
     - reserved, zero

A leaf hit carries its distance t in bits 63:32 and its primitive in bits
87:64. An instance leaf carries the root pointer of the bottom-level hierarchy
in bits 88:64 and the instance identifier in bits 115:96. Any instance
identifier is legal. A hit in an instance with identifier 0xfffff returns the
same instance field as a top-level hit. A leaf miss carries no fields.
Fields that a kind does not use are ignored, except the reserved bits, which
are checked for every kind.

The intersection pipeline returns exactly one node result for every step, in
any order and with any latency. A child that the box test misses has its mask
bit clear. The unit culls a child itself when its entry distance is not below
the ray's closest-hit distance, so the pipeline may but need not cull. A leaf
hit must lie in [tmin, tmax) of the step's ``isect_ray_data``. The unit takes a
leaf hit only if its t is below the closest hit held at that time, and treats
any other as a leaf miss.

Object rays
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 7:0
     - tag
   * - 31:8
     - reserved, zero
   * - 127:32
     - object-space origin x, y, z
   * - 223:128
     - object-space direction x, y, z

When the intersection pipeline returns an instance leaf, it passes the ray to
the instance transform unit, which sends the object-space ray on ``obj_ray``.
The pipeline passes only instance leaves of world-space steps (bit 20 of
``isect_ray_data`` clear) to the transform unit, so no object ray follows an
instance leaf reached inside an instance. The object ray may be transferred
at the same edge as its instance leaf on ``node_res``, never earlier. The
unit keeps tmin and the closest-hit distance itself, so the object ray
carries only origin and direction.

Distances
---------

Each distance is cleaned where it enters: tmin and tmax at ``sh_in``, entry
distances and leaf-hit t at ``node_res``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - value received
     - value used
   * - NaN of either sign (exponent all ones, mantissa not zero)
     - +inf (0x7f800000)
   * - any other value with the sign bit set, -0.0 included
     - +0.0
   * - any other value
     - unchanged

A NaN entry distance therefore always culls its child, and a NaN leaf-hit t
is never taken. A NaN tmax becomes +inf, and a NaN tmin becomes +inf, which
leaves the ray with no accepted hit. Since the cleaned values are never
negative, the order of their bit patterns as unsigned integers is the order of
the distances.

Concurrent requests
-------------------

A packet that must wait (a ray with every slot busy, a ray during BIST, a
BIST start with rays in flight or during BIST, a status read while the output
buffer of ``hit_data`` is full) waits at the head of the two-entry input
buffer of ``sh_in``. The port then takes at most one packet behind it, and
packets behind it act only after it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - ray-store write at admission and ray-store read for a world-space step
     - The read goes first. The admission waits, so ``sh_in_ready`` can fall
       for that cycle.
   * - a lane's stack and trail SRAMs: a step's read and another step's
       write-back
     - Never in one cycle. Reads take the lane's read phase and write-backs the
       write phase.
   * - a lane's ray SRAM: step issue, admission, object ray and reload
     - Step reads take the read phase. Admission, reload and object-ray writes
       take the write phase, oldest buffer first, alternating between the
       admission and object-ray buffers when both wait.
   * - hit records from several lanes in one cycle, and a status record
     - Round robin between the four lanes and the status record. The order
       between different rays is free.
   * - status read during BIST
     - Answered while BIST runs, with BIST busy set and the fail bits found
       so far.
   * - ray packet with every slot busy
     - Waits at the head of ``sh_in`` until a hit record frees a tag.
   * - BIST start with rays in flight
     - Waits at the head of ``sh_in`` until no ray holds a tag.
   * - BIST start during BIST
     - Waits at the head of ``sh_in`` until BIST is done, then starts BIST
       again.
   * - ray packet during BIST
     - Waits at the head of ``sh_in`` until BIST is done. Configuration and
       status packets that reach the head act while BIST runs.
   * - configuration write with rays in flight
     - Applies to the steps decided after it (see Registers).
   * - node result for a slot that is not waiting for one
     - Discarded and counted as a dropped transfer. A slot stops waiting when
       its result enters the lane's pipeline, so a second result for the same
       step that arrives while the first is in the lane is discarded, however
       closely it follows.
   * - object ray for a slot that is not waiting for one
     - Discarded and counted as a dropped transfer.
   * - instance leaf for a ray already inside an instance
     - Taken as a leaf miss and counted as a dropped transfer.
   * - node result and object ray for different slots of one lane in one cycle
     - Both are accepted. Their order inside the lane is free.

Reset
-----

While ``rst_n`` is low, and until the unit has left reset, ``sh_in_ready``,
``node_res_ready`` and ``obj_ray_ready`` are low and ``hit_valid``,
``nc_req_valid`` and ``isect_ray_valid`` are low. Ready and the output valids
fall in the cycle after the first edge at which ``rst_n`` is sampled low. A
transfer at that edge, on an input or an output, is discarded by the reset.
The node cache, the intersection pipeline and the instance transform unit
must be reset with ``rst_n`` as well, so that no result or object ray from
before a reset reaches a tag that is reused after it. Any that does is
discarded and counted, as above. The minimum length of a reset and the cycle
at which the unit accepts transfers again are given in the specification,
Reset.

Lane ports
----------

The hardened partition ``rtu_lane`` has the ports below. Every lane input is
captured by a register before any logic, except ``step_grant`` and
``hit_grant``, which drive the valid register of their request directly
because the top may grant the same lane again two cycles later. Every lane
output leaves a register. Flow control is by credits and grants, so no
combinational path crosses the partition boundary.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated lane clock and the lane's registered reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``LANE_SCAN_CHAINS``
     - scan
   * - ``cfg_root``, ``cfg_restart_limit``
     - in
     - 25, 8
     - ``ROOT`` and ``RESTART_LIMIT``
   * - ``adm_valid``, ``adm_reload``, ``adm_slot``
     - in
     - 1, 1, 6
     - admission of a new ray, or a world-ray reload when ``adm_reload`` is set
   * - ``adm_ray_id``, ``adm_flags``, ``adm_ray``
     - in
     - 16, 12, 256
     - ray identifier, flags and the cleaned ray {tmax, tmin, direction,
       origin}; a reload uses bits 191:0
   * - ``adm_credit``
     - out
     - 1
     - one admission buffer entry freed (two entries)
   * - ``res_valid``, ``res_slot``, ``res_kind``, ``res_mask``
     - in
     - 1, 6, 2, 6
     - node result header
   * - ``res_dist``, ``res_ptr``
     - in
     - 192, 150
     - child i distance in bits 32i+31:32i and pointer in bits 25i+24:25i;
       leaf-hit t and primitive, and instance root and identifier, in the
       same places as in ``node_res_data``
   * - ``res_credit``
     - out
     - 1
     - one result buffer entry freed (four entries)
   * - ``obj_valid``, ``obj_slot``, ``obj_ray``
     - in
     - 1, 6, 192
     - object ray, origin in bits 95:0
   * - ``obj_credit``
     - out
     - 1
     - one object-ray buffer entry freed (two entries)
   * - ``step_valid``, ``step_slot``, ``step_node``, ``step_level``
     - out
     - 1, 6, 25, 6
     - step request
   * - ``step_object``, ``step_world``, ``step_inst``, ``step_flags``
     - out
     - 1, 1, 20, 12
     - object space, ray to be taken from the ray store, instance, ray flags
   * - ``step_tmin``, ``step_tmax``, ``step_ray``
     - out
     - 32, 32, 192
     - tmin, closest-hit distance, origin and direction
   * - ``step_grant``
     - in
     - 1
     - the top captured the step at the previous edge
   * - ``hit_valid``, ``hit_slot``, ``hit_found``, ``hit_incomplete``
     - out
     - 1, 6, 1, 1
     - hit record request
   * - ``hit_ray_id``, ``hit_t``, ``hit_prim``, ``hit_inst``
     - out
     - 16, 32, 24, 20
     - hit record fields
   * - ``hit_grant``
     - in
     - 1
     - the top captured the hit record at the previous edge
   * - ``drop``
     - out
     - 1
     - one transfer dropped in this cycle
   * - ``busy``
     - out
     - 1
     - the lane has work that needs its clock
   * - ``bist_en``, ``bist_we``, ``bist_addr``, ``bist_data``, ``bist_cmp``
     - in
     - 1, 1, 6, 1, 1
     - BIST collar select, write, address, data or expected value, compare
   * - ``bist_fail``
     - out
     - 3
     - sticky fail flags of the stack, trail and ray SRAMs

A credit output is high for one cycle for each buffer entry freed. The top
starts with two admission credits, four result credits and two object-ray
credits for each lane. A lane holds ``step_valid`` and its fields until it sees
``step_grant`` high. The top raises ``step_grant`` for one cycle after it
captures the step, and never captures the same lane's step in the cycle in
which that grant is high. ``hit_valid`` and ``hit_grant`` work in the same way.
