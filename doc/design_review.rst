Design review
=============

The plan was reviewed by working concrete cases through it: ordinary
operation, limits and mode changes, and budgets. Every fault below was shown
with its failing case, and the plan was changed before the RTL was written.
Each row names the bench run, model test or sign-off run that covers it. The
bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Object rays carry only origin and direction. A lane that writes whole
       ray words lost tmin and tmax on instance entry, so a shadow ray leaving
       instanced geometry hit its own triangle at t = 2e-7.
     - high
     - The ray table keeps tmin, flags and the closest-hit t (loaded with
       tmax at admission). Every ray word that the lane writes is completed
       from it, and every step's tmin and tmax come from it.
     - bench ``test=instance`` (secondary rays whose tmin excludes their own
       triangle inside an instance), with the bench checking tmin and tmax of
       every ``isect_ray`` transfer
   * - R2
     - With two result credits a lane and a four-cycle credit loop, a third
       result for one lane blocked ``node_res`` for all lanes (0.80 to 0.89
       steps a cycle).
     - high
     - Result buffer of four entries a lane, four credits, bypassed when
       empty.
     - bench ``test=workload``, FIGURE steps_per_cycle (goal 0.95), results
       returned in random lane order
   * - R3
     - The latency table, counted without the wait for the read phase and
       without the top's step stage, gave 10 to 11 cycles.
     - medium
     - Table recounted to 8 or 9 cycles; step channel by request and grant
       straight into the output buffers; buffers bypassed when empty.
     - bench ``test=workload``, FIGURE latency_cycles (limit 10)
   * - R4
     - The first transfer to an idle lane was lost, because the gate's enable
       register loaded one edge after the transfer register.
     - medium
     - Enable registers loaded from the next state of the send decisions;
       credit returns count as transfers.
     - bench ``test=gate`` (a ray into each idle lane, and into a lane whose
       gate has just closed)
   * - R5
     - The limits file listed the ``*`` port entry first, so it bound every
       port at 450 ps and the 500, 550 and 600 ps budgets were never read.
     - high
     - Named entries first, ``*`` last in each mode.
     - ``signoff run`` sdc check at the top, which passes on the top's
       synthesis in ``make ci`` (``--early``) and on the routed top (fourth
       pass)
   * - R6
     - Work issued before a reset returned after it to a reused tag, so the
       slot had two steps in flight and could be freed twice.
     - high
     - The outside units share ``rst_n``, and a lane drops and counts any
       result or object ray for a slot that is not waiting for one.
     - bench ``test=reset`` (reset in mid-traffic with work in the outside
       models, stale results injected, new rays on the same tags)
   * - R7
     - A stall of two cycles in the step register moved a write-back onto a
       read cycle of the single-port stack and trail SRAMs.
     - high
     - Nothing stalls between a step's read and its write-back. A decided
       step that finds the step register busy is left ready in the ray table.
     - bench ``test=stalls`` (stalls of 1, 2 and 3 cycles on ``hit``,
       ``nc_req`` and ``isect_ray``)
   * - R8
     - Clock gates inferred by synthesis had their test enable tied low, so a
       register behind a decoded enable never shifted.
     - medium
     - Every clock gate, instantiated or inferred, has its test enable on
       ``scan_en``.
     - scan flush simulation through every chain of both levels
       (``make scan-flush-top SCAN_STAGE=6_final``): 43 of 43 chains of the
       routed lane and 180 of 180 chains of the routed top flush, with
       83,687 flip-flops shifted (ninth pass, clean ``make signoff``)
   * - R9
     - A distance of -0.0 compared above +inf as an unsigned integer, so after
       a restart the sorted positions changed and a child was never visited.
     - medium
     - Distances are cleaned where they enter: -0.0 and other negative values
       become +0.0, NaN becomes +inf.
     - model tests and bench ``test=special`` with -0.0 and NaN in tmin,
       tmax, entry distances and hit t
   * - R10
     - A six-input sorting network of depth 5 in two stages needed about
       1,200 ps at SS against 1,111 ps.
     - medium
     - Rank sort: 15 pairwise compares in stage 1, ranks and one-hot selects
       in stage 2.
     - placed timing at SS of the ``rtu_child_sort`` paths
   * - R11
     - About 12,000 flip-flops, mostly the ray table, did not fit a lane of
       104 x 150 um at 52%.
     - high
     - The lane outline is sized from the first synthesis.
     - first synthesis cell count and area in the run records, floorplan from
       it
   * - R12
     - The lane limit allowed 1.0% IR drop, so lane and top together could
       drop 3.0% against 2.5%.
     - high
     - Lane limit 0.5%, top 2.0%.
     - ``signoff run`` ir check at both levels, ninth pass: lane 0.45%,
       top 1.61% on VSS and 1.39% on VDD with the feed points of the
       integration notes and each lane drawing the power of its own run
   * - R13
     - The size limits are twice the estimates (48,000 and 26,000 cells), so
       the size check passes up to three times the plan.
     - medium
     - None: the limit is a ceiling. The planned size is tracked by the
       project's own cell count against the estimates.
     - first synthesis cell count against the estimates, in the run records
   * - R14
     - Node results waited for a step slot. With the outside pipeline full,
       ``node_res_ready`` waited for a lane's step register, which waited for
       ``isect_ray_ready``, which waited for ``node_res_ready``: the unit hung.
     - high
     - Result processing never waits for the step register or the hit
       register. A decided ray is left ready or done in the ray table.
     - bench ``test=deadlock`` (a blocking outside pipeline of small capacity
       with 256 rays)
   * - R15
     - After a hit inside an instance, later steps carried the tmax of the
       stored ray word, so the pipeline returned a farther hit, or the lane
       walked subtrees that should have been culled.
     - high
     - Every step's tmax is the ray table's closest-hit t.
     - bench check of tmax on every ``isect_ray`` transfer, ``test=instance``
   * - R16
     - A result that leaves an instance needed the world ray reloaded from
       the top before its next request, about 15 cycles against the limit
       of 10.
     - medium
     - Such a step goes out with ``step_world``, and the top completes
       ``isect_ray`` from the ray store in cycle 9. The same word is reloaded
       into the lane afterwards.
     - bench latency check on world steps, ``test=instance``
   * - R17
     - The first synthesis gives 52,269 cells and 19,139 flip-flops a lane,
       2.2 times the 24,000-cell estimate, so the unit comes to about 225,000
       cells against the plan's 109,000 and both outlines grow. The ray table
       holds about 14,000 flip-flops with three read ports.
     - medium
     - The planned size is corrected to about 56,000 synthesized cells a
       lane (55,798 in the synthesis of the frozen RTL), and the outlines
       follow the measured area. The lane stays under its size limit of
       72,000 synthesized cells. Moving tmin and the flags into the spare
       bits of the ray SRAM word, and packing the stack pointer, count and
       restart count into the stack word, would save about 6,500 cells but
       change the SRAM schedule, and is not done.
     - lane first synthesis run record; size check of ``signoff run``
