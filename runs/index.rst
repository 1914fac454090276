Runs
====

Each row is one run that decided something. Slacks are at the SS corner with
5% OCV, 33 ps setup and 8 ps hold uncertainty, and scan flip-flops and clock
gates in the netlist. Up to placement the clocks are ideal and hold is not
repaired, so it is shown for the record only. From the clock tree on, clocks
are propagated, and the routed lane's figures are those of
``signoff run`` on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - lane first synthesis
     - ``rtu_lane``
     - e3b1d90
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,180 um2 cells, 52,269 cells
   * - lane placement
     - ``rtu_lane``
     - e3b1d90
     - global placement
     - -56.1
     - -3,770
     - -6.5
     - not run
     - not run
     - 161.0 x 185.0 um die, 53% at detailed placement
   * - top placement, 50 um spine
     - ``rtu``
     - 9992926
     - detailed placement
     - -53.3
     - -5,114
     - +14.9
     - 47,561 (global-route trial)
     - not run
     - 374.2 x 395.0 um die
   * - top placement, 64 um spine
     - ``rtu``
     - this commit
     - detailed placement and repair
     - -4.1
     - -90
     - +15.5
     - 75 (global-route trial)
     - not run
     - 388.3 x 395.0 um die, 16,210 cells of its own
   * - lane first full pass
     - ``rtu_lane``
     - 7e0676f flow of 5fe10ef
     - GDS and sign-off
     - -71.4
     - -757.5
     - passes
     - 0
     - 0
     - 161.0 x 185.0 um die
   * - top first full pass
     - ``rtu``
     - 7e0676f flow of 5fe10ef
     - global routing, stopped
     - -396.4
     - not counted
     - +9.8
     - 67,118 after 5 extra iterations
     - not run
     - 388.3 x 395.0 um die
   * - lane second pass
     - ``rtu_lane``
     - 4487c65
     - detailed routing, stopped at 70 violations in its 46th iteration
     - -4.0
     - -4.0
     - +3.2
     - 0
     - not run
     - 164.4 x 189.0 um die
   * - top second pass
     - ``rtu``
     - 4487c65
     - global routing
     - -145.7
     - -3,226.5
     - -29.0
     - 0
     - not run
     - 395.1 x 403.1 um die

   * - top third pass
     - ``rtu``
     - a1868c8
     - detailed routing, final report without GDS
     - -90.6 (extracted; -10.7 at global routing)
     - -8,811 (extracted)
     - -60.0 (extracted; +10.0 at global routing)
     - 0
     - 0 (router)
     - 395.1 x 403.1 um die
   * - lane third pass trial, HB cells freed
     - ``rtu_lane``
     - e8b182f hooks on the placed lane of 4487c65
     - detailed routing
     - -6.5 (global routing)
     - -6.5
     - +1.5
     - 0
     - 0 (router)
     - 164.4 x 189.0 um die
   * - lane fourth pass
     - ``rtu_lane``
     - eebeadc hooks, bb4ba4b RTL
     - GDS, ``signoff run`` (SIGNOFF OPEN)
     - -55.6
     - -1,485
     - +2.3 (FF)
     - 0
     - 0
     - 164.4 x 189.0 um die, 12,386 um2 cells
   * - lane fourth pass ECO trial
     - ``rtu_lane``
     - eco.tcl of cdc711e and eebeadc
     - repair on extraction, stopped before routing ended
     - -3.7 (repair estimate)
     - -3.7
     - -17.2 (repair estimate)
     - 
     - 
     - 
   * - top fourth pass
     - ``rtu``
     - eebeadc hooks, bb4ba4b RTL
     - GDS, ``signoff run`` (SIGNOFF FAIL)
     - -9.1
     - -14.4
     - -39.9 (SS), -24.2 (FF)
     - 0
     - 0
     - 395.1 x 403.1 um die, 3,759 um2 cells
   * - top fourth pass ECO, not kept
     - ``rtu``
     - eebeadc
     - repaired and routed again
     - -21.2 (flow's extraction)
     - -132.7
     - -11.9 (SS), -7.7 (FF)
     - 0
     - 0 (router)
     - 
   * - flat timing, fourth pass
     - both
     - eebeadc
     - routed netlists, sign-off parasitics
     - -80.9
     - -9,194
     - -30.2 (SS), -10.8 (FF)
     - 
     - 
     - 
   * - clean ``make signoff``, lane
     - ``rtu_lane``
     - 533a861
     - GDS, ``signoff run`` (SIGNOFF OPEN)
     - -55.6
     - -1,485
     - +2.3 (FF)
     - 0
     - 0
     - as in the fourth pass
   * - clean ``make signoff``, top
     - ``rtu``
     - 533a861
     - GDS, ``signoff run`` (SIGNOFF OPEN)
     - -9.1
     - -14.4
     - -39.9 (SS), -24.2 (FF)
     - 0
     - 0
     - as in the fourth pass
   * - top ECO on the flow's guides, not kept
     - ``rtu``
     - 110d600, on the fourth pass's top
     - repaired and routed again
     - -28.2 (flow's extraction)
     - -140.7
     - +12.4 (SS), -24.4 (FF), with the object port's 50 ps margin
     - 
     - 0 (router)
     - 
   * - top tree trial, fifth pass
     - ``rtu``
     - 59a2658, from the fourth pass's placement
     - global routing, repair stopped
     - +20.2 (after the tree)
     - 
     - -24.5 (flow's margin)
     - 0
     - 
     - 
   * - top with lane-input buffers
     - ``rtu``
     - 59a2658 with a BUFx2 at each lane input, not committed
     - global routing, failed (GRT-0116)
     - -107.1 (after the tree)
     - 
     - -22.3 (flow's margin)
     - 987
     - 
     - 
   * - lane tree trials, sixth pass
     - ``rtu_lane``
     - bc72212 and trials, from the fifth pass's placement
     - tree and its repair (placement estimates)
     - +5.2 (16 a gate), -30.5 (12 within 15 um), +9.3 (16 within 20 um)
     - 
     - +10.0
     - 
     - 
     - 1,507, 4,411 and 2,826 gate clones
   * - lane, sixth pass
     - ``rtu_lane``
     - 9ea5158
     - GDS, ``signoff run`` (SIGNOFF FAIL: electrical, and clocks and record on stale rows)
     - -15.7
     - -97.8
     - +3.2 (FF)
     - 0
     - 0
     - 12,824 um2 cells, 64,259 cells
   * - lane with fanout at most 24, sixth pass
     - ``rtu_lane``
     - 9ea5158 with ``set_max_fanout 24`` before global routing, not committed
     - GDS, ``signoff run`` slack and electrical
     - -58.0
     - -1,442
     - 
     - 0
     - 0
     - 142 pins over 0.32 ns at SS, worst 0.389 ns
   * - top, sixth pass, two builds
     - ``rtu``
     - e009102 without and 91623ca with the lanes' limits in repair
     - tree stage, not ended
     - 
     - 
     - 
     - 
     - 
     - 1.47 million um half-perimeter wire after placement
   * - top global placement trials, seventh pass
     - ``rtu``
     - e009102 config with ``-overflow`` 0.22, 0.26 and 0.30, not committed
     - global placement, then repair and legalization for 0.26 and 0.30
     - 
     - 
     - 
     - 
     - 
     - 1.26 million, 732,324 and 732,719 um half-perimeter wire; 808,754 um after legalization (0.30)
   * - top, seventh pass, routed database
     - ``rtu``
     - b7a6a34, sixth pass's lane
     - GDS; ``signoff run`` stopped in DRC
     - -69.3
     - -2,179
     - -4.5 (FF)
     - 0
     - 0
     - 809,689 um after legalization, 9,014 repair buffers
   * - lane, seventh pass, before the ECO
     - ``rtu_lane``
     - 1b34de4 without the ECO, from the sixth pass's placement
     - GDS; ``signoff run`` stopped after slack and electrical
     - -14.9
     - -65.7
     - 
     - 0
     - 0
     - 7 pins over 0.32 ns, 460 test-enable buffers
   * - top, seventh pass, after the ECO's two rounds
     - ``rtu``
     - b7a6a34 with the ECO of 972a84a, sixth pass's lane
     - GDS, ``signoff run`` (SIGNOFF FAIL: clocks, and slack, levels and record on stale rows and figures)
     - -9.3
     - -19.0
     - +5.8 (FF)
     - 0
     - 0
     - 4,662.3 um2 cells, 29,282 cells, 918,010 um
   * - lane, seventh pass, with the ECO
     - ``rtu_lane``
     - 311d94d
     - GDS, ``signoff run``
     - -3.0
     - -9.3
     - 
     - 0
     - 
     - 64,661 cells, no pin over its ramp limit
   * - top, eighth pass, ECO repair not kept
     - ``rtu``
     - dacf5ee, seventh pass's lane
     - GDS, ``signoff run`` (SIGNOFF FAIL: slack, electrical, clocks, and levels and record without the lane's report)
     - -4.9
     - -22.0
     - -4.0 (FF)
     - 0
     - 0
     - 4,617.6 um2 cells, 29,040 cells, 913,190 um
   * - lane, ninth pass, the seventh pass's lane in one run
     - ``rtu_lane``
     - 7f5225f
     - ``signoff run`` (SIGNOFF OPEN: slack on its pending rows)
     - -3.0
     - -9.3
     - +4.6 (FF)
     - 0
     - 0
     - 12,876.9 um2 cells, 64,731 cells, 781,428 um, IR drop 0.45%
   * - top, ninth pass, the eighth pass's top with the lane's report
     - ``rtu``
     - 2b59aec
     - ``signoff run`` (SIGNOFF OPEN: slack, clocks, electrical, levels on their pending rows)
     - -4.9
     - -22.0
     - -4.0 (FF)
     - 0
     - 0
     - 151.1 mW with the lanes, IR drop 1.61%
   * - top tree trial, ninth pass, not kept
     - ``rtu``
     - 7f5225f with changes not committed
     - detailed routing, stopped after 25 iterations
     - +8.2 (global route)
     - 
     - -71.0 (global route)
     - 0
     - 80 (router)
     - port registers -49.5/+62.5 ps on the global route's estimate
   * - both levels, tenth pass, clean ``make signoff`` of 6efc9bb
     - ``rtu_lane``, ``rtu``
     - 6efc9bb
     - ``make signoff`` to its end in 5 h 1 min (lane and top SIGNOFF OPEN; flat timing failed)
     - -4.9 (top)
     - -22.0 (top)
     - -4.0 (FF, top)
     - 0
     - 0
     - every figure as in the ninth pass; top mutants 28 of 30 after an out-of-memory kill
   * - top port-buffer trial, tenth pass, not kept
     - ``rtu``
     - 6efc9bb with a hook not committed
     - the ECO's detailed route, stopped at 2 violations after 60 iterations
     - -31.2 (ECO, before repair)
     - -1,497.3
     - -5.2 (FF, ECO, before repair)
     - 0
     - 0 (first detailed route)
     - slew violators 5 at SS and 9 at FF, against 65 and 71
   * - top, eleventh pass, three bands (``rtu_t11``), trial
     - ``rtu``
     - bcebe3c, with trial hooks (three bands)
     - detailed route, no ECO
     - -102.6 (own extraction)
     - -9,744
     - -10.6 (FF)
     - 0
     - 0
     - port registers -40.1 to +58.1 ps at SS, 4 over 55.6
   * - top, eleventh pass, four bands, padded, fanout limit (``rtu_t11d``), trial
     - ``rtu``
     - 301aecd, with the hooks of the next commit but for the trunk nets' names
     - detailed route, no ECO
     - -104.7 (own extraction, ``scan_out[140]`` in func)
     - -6,537
     - -2.8 (FF)
     - 0
     - 0
     - port registers -25.2 to +48.0 ps at SS, none over 55.6; worst port-register clock-pin ramp 56.9 ps at SS
   * - lane, twelfth pass, final stage with the incremental ECO
     - ``rtu_lane``
     - f6726ce
     - GDS, sign-off
     - +15.8
     - 0
     - +6.0 (FF)
     - 0
     - 0 (ECO rounds of 126 and 6 nets)
     - 12,878 um2 cells, 64,733 cells; collar one level on every SRAM pin; sign-off FAIL on the record check alone
   * - top, twelfth pass, four bands, trunk nets named apart (``rtu_t12``), trial
     - ``rtu``
     - f6726ce, the flow of b6b2f74 through routing
     - GDS, sign-off (FAIL)
     - -0.1 (``scan_out[140]``; -75.0 before the ECO, own extraction)
     - -0.1
     - +5.8 (FF)
     - 0
     - 0 (route 20 minutes; ECO rounds of 225 nets and fewer)
     - 4,701 um2 cells, 29,497 cells; port registers 48.9 ps, clock-pin slew 38.3 ps at TT, 74 supply pins on no net
   * - lane, thirteenth pass, rebuilt on the mended RTL, routed
     - ``rtu_lane``
     - 17430cd
     - detailed route
     - -16.7 (ECO's own extraction)
     - -246.8
     - +3.5 (FF)
     - 0
     - 0
     - 57,290 cells at synthesis, 67,245 routed
   * - lane, thirteenth pass, final stage with the ECO
     - ``rtu_lane``
     - 17430cd
     - final stage; round 1 rerouted every net and was not kept
     - -16.7 (round 1: -26.9)
     - -246.8
     - +3.5 (FF)
     - 0
     - 0 (whole-lane reroute, 65 minutes)
     - collar of ``u_stack`` at two levels, the merge being in the unkept round
   * - lane, thirteenth pass, final stage with the widened retry
     - ``rtu_lane``
     - decb93a
     - stopped in the ECO's fifth try, a route of every net afresh
     - 
     - 
     - 
     - 
     - ``DRT-1231`` on a new flop pin at each of four tries
     - 
   * - lane, fourteenth pass, final stage, ECO round 1 of threshold-voltage swaps
     - ``rtu_lane``
     - 30737c5
     - final stage, ECO round 1 kept (no route), round 2 stopped on ``DRT-1231``
     - +11.0 (ECO's own extraction, with 7 nets that the swaps left without wires; -1.7 with them kept, fifteenth pass)
     - 0
     - +3.5 (FF)
     - 0
     - 0, but 7 nets open
     - 4 cells swapped; 7 slew violators at FF on one net, up to 4.3 ps over
   * - lane, fifteenth pass, first final stage and ``signoff run``
     - ``rtu_lane``
     - 94a15cf
     - final stage as in the fourteenth pass; sign-off stopped after its coverage check
     - sign-off's slack check passed, on 7 nets without parasitics
     - 
     - 
     - 0
     - sign-off: 7 nets open, 7 slew violators at FF
     - the resizer's swaps had removed the wires of 7 nets
   * - lane, fifteenth pass, final stage with the ECO of 9512ac2, and ``signoff run --record``
     - ``rtu_lane``
     - 9512ac2
     - final stage, ECO rounds 1 and 2 kept; SIGNOFF PASS
     - +5.0
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 67,251 cells placed, 13,178 um2; collar one level on every SRAM pin
   * - top, fifteenth pass, on the lane's new views
     - ``rtu``
     - 9512ac2
     - stopped in the clock-tree stage, global route of the post-CTS hook
     - 
     - 
     - 
     - 121 (M4 16, M6 64, M7 40, M3 1), in one patch near the lanes' port buses
     - 
     - 
   * - top, sixteenth pass, 10% of each layer kept back in global routing
     - ``rtu``
     - 044c9ac
     - final stage; both ECO rounds stopped (``FLW-9650``, then no ``eco_1.spef``)
     - -15.7 (ECO's own extraction)
     - -261.7
     - 0.0 (FF)
     - 0
     - 0 in 36 minutes
     - 
   * - top, sixteenth pass, final stage with the ECO of f798091, and ``signoff run --record``
     - ``rtu``
     - f798091
     - final stage, ECO rounds 1 and 2 kept; SIGNOFF PASS
     - +5.4
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 29,330 cells, 4,703 um2; 913,130 um of wire
   * - lane, sixteenth pass, final stage again with the ECO of f798091, and a plain ``signoff run``
     - ``rtu_lane``
     - f798091 (final stage), 044c9ac (sign-off)
     - the same database as the fifteenth pass's; SIGNOFF PASS with ``record`` compared
     - +5.0
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 
   * - lane, seventeenth pass, ``make signoff`` from an empty build folder
     - ``rtu_lane``
     - 43ebdf9
     - views and a plain ``signoff run``; SIGNOFF PASS with ``record`` compared
     - +5.0
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - every figure as in the fifteenth pass; lane flow 2 h 16 min
   * - top, seventeenth pass, in the same ``make signoff``
     - ``rtu``
     - 43ebdf9
     - final stage, stopped by hand, then ``make rtu-final`` alone; no sign-off
     - +4.6 (ECO's own extraction)
     - 0
     - +5.1 (FF, ECO's own extraction)
     - 0
     - 0 in the ECO's round 2
     - every figure as in the sixteenth pass's flow and ECO; 913,127 um of wire

The records are ``lane_first_synthesis.rst``, ``lane_placement.rst``,
``top_placement.rst``, ``lane_first_pass.rst``, ``top_first_pass.rst``,
``second_pass.rst``, ``third_pass.rst``, ``fourth_pass.rst``,
``fifth_pass.rst``, ``sixth_pass.rst``, ``seventh_pass.rst``,
``eighth_pass.rst``, ``ninth_pass.rst``, ``tenth_pass.rst``,
``eleventh_pass.rst``, ``twelfth_pass.rst``, ``thirteenth_pass.rst``,
``fourteenth_pass.rst``, ``fifteenth_pass.rst``, ``sixteenth_pass.rst``,
``seventeenth_pass.rst`` and ``eighteenth_pass.rst`` (bench tests only).
The pictures are ``rtu_lane_place.png``, ``rtu_place.png``,
``rtu_lane_route.png`` (the lane after its final stage, fifteenth pass), ``rtu_cts.png``
(the top after its clock tree, first pass), ``rtu_grt.png`` (the top after
global routing, second pass) and ``rtu_route.png`` (the routed top after its
final stage, sixteenth pass).
