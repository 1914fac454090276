# Futtsu-RTU

Futtsu-RTU is the short-stack ray traversal unit of one GPU ray-tracing core.
It takes rays from the shader cluster, walks a two-level bounding volume
hierarchy of six children a node through an outside node cache and
intersection pipeline, and returns the closest hit of each ray. It holds 256
rays and completes one node step a cycle at 900 MHz. The design is a top
level `rtu` with four copies of the hardened partition `rtu_lane` and 14
SRAMs, in ASAP7, from SystemVerilog through OpenROAD-flow-scripts with the
project's own Tcl hooks.

![routed rtu_lane](runs/rtu_lane_route.png)

![routed rtu](runs/rtu_route.png)

The specification is in `doc/spec.rst`, the ports, packets and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
the notes for chip integration in `doc/integration.rst`.

## Targets and results

Measured on the runs named in the last column (records in `runs/`). Figures
of the RTL and the bench are from the current RTL. The layout figures are
those of the seventh pass (`runs/seventh_pass.rst`): the lane rebuilt from
its tree with split test enables and the ECO stage (flow of 311d94d), and
the top rebuilt from its placement (flow of b7a6a34, ECO of 972a84a) on the
sixth pass's lane, since the top was built while the lane's new flow was
being judged. The top has not been built on the seventh pass's lane.

| target | limit | measured | run |
|---|---|---|---|
| node steps a cycle, sustained | at least 0.95 | 0.958 | bench `test=workload` |
| result to next request, no contention | at most 10 cycles | 10 (world-space step), 9 otherwise | bench `test=workload` |
| March C- of all 14 macros | at most 6,000 cycles | 2,564 | bench `test=bist` |
| bench runs passing | every run | 15 of 15 at both levels, on the RTL and the routed netlists | sign-off runs |
| line and branch coverage | at least 90% | 100% and 100% at both levels | sign-off runs |
| lane mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 | lane sign-off run |
| top mutants caught | 26 of 30, 14 of 20 | 29 of 30 (1 survivor, 1 set aside) and 20 of 20 | top sign-off run |
| lane cells (estimate) | about 24,000 | 55,798 at synthesis, 64,661 routed (seventh pass) | `scripts/slvt_share.tcl` |
| lane outline | at most 1.5:1, 52% at start | 1.15:1, 52.0%, 164.43 x 189.00 um die, 162.27 x 186.84 um core | `make lane-check` |
| top outline | at most 1.3:1 | 1.02:1, 395.06 x 403.11 um die, core inset 1.08 um, spine 64 um | `make rtu-check` |
| lane setup, SS | 0 ps or better | -3.0 ps on 7 endpoints (TNS -9.3 ps) | lane sign-off run, seventh pass |
| lane hold | 0 ps or better | +3.2 ps (FF) | lane sign-off run, sixth pass |
| top setup, SS | 0 ps or better | -9.3 ps on 5 endpoints (TNS -19.0 ps), object port inputs | top sign-off run, seventh pass |
| top hold | 0 ps or better | +5.8 ps (FF), +22.9 ps (SS) | top sign-off run, seventh pass |
| slew, SS | at most 0.32 ns, and 80 ps at a lane's data inputs and 60 ps at its clk | lane: none over (seventh pass); top: 5 pins over, worst 0.374 ns, two of them lane data inputs at 98 and 100 ps (was 3,634 lane data inputs over 80 ps in the fifth pass) | sign-off runs, seventh pass |
| register clock-pin slew, TT | at most 60 ps | lane 51.4 ps (sixth pass); top 82.5 ps on 4 of 3,771 pins (seventh pass) | sign-off runs |
| port registers against the mean | within 55.6 ps | lane 23.5 ps (sixth pass); top 58.2 ps on 159 of 2,431 (seventh pass) | sign-off runs |
| detailed routing | no violations | lane 0 in 38 minutes, top 0 in 21 minutes, and 0 after each ECO route (seventh pass) | flow logs |
| DRC, LVS | no markers beyond the stock rules, LVS clean | both levels pass (seventh pass) | sign-off runs |
| static IR drop | lane 0.5%, top 2.0% | both pass; lane 0.44% (sixth pass), top 1.61% (seventh pass) | sign-off runs |
| flat timing across the levels | 0 ps or better | SS setup -78.9 ps (97 endpoints, 18 of the worst 20 from `scan_in` into lane scan inputs), hold -1.9 ps; FF hold -20.4 ps (382 endpoints, top port inputs); seventh pass's top with the sixth pass's lane | `make flat-timing`, seventh pass |
| scan chains | at most 500 flip-flops | lane 43 of at most 465, top 180 of 449 to 472 with the lanes | scan stitching |
| scan flush | every chain | 180 of 180 top chains and 43 of 43 lane chains, routed netlists (seventh pass) | `make scan-flush-top SCAN_STAGE=6_final`, `make scan-flush-lane SCAN_STAGE=6_final` |
| control outputs after reset | never unknown | none unknown in 300 edges | `make four-state` |
| SLVT share | at most 25% a level | lane 0.23%, top 9.47% (seventh pass, routed) | `scripts/slvt_share.tcl` |
| idle power | at most 15% of the workload's | 5.02% (2.91 of 57.96 mW in standard cells, typical corner), routed netlists of the fourth pass, the top on the flow's extraction; not yet measured on the seventh pass's top | `make idle-power`, fifth pass |

## Status

Neither level is signed off. The RTL is frozen at commit bb4ba4b, as the
specification states, since no miss that remains calls for a change to it.

In the seventh pass (`runs/seventh_pass.rst`) the top's global placement
stops at overflow 0.30, before its cells are thrown into the channels, and
the top was rebuilt on the sixth pass's lane. Its ECO now repairs hold in a
second round after its route, and writes its database before extraction.
The top's `signoff run` ended SIGNOFF FAIL with 25 checks passed, DRC, LVS,
routing and IR drop among them: setup is open at -9.3 ps, hold passes at
every corner, and clocks fails on port skew and clock-pin slew. Levels
fails since the lane's last full report is a failing one, and record on
figures that moved. The lane was rebuilt from its tree with its gates' test
enables split and the ECO stage; its electrical check passes and its setup
is open at -3.0 ps.

`make signoff` ran once from a clean checkout of 533a861, with an empty
HOME, in the fifth pass (`runs/fifth_pass.rst`). It rebuilt both levels to
GDS and failed, as it must while misses stand. It has not run on the flow
of this pass.

Open items of the routed levels, with their cause:

- Lane setup: 7 endpoints miss by up to 3.0 ps at SS after the ECO
  (`u_in.u_result.full[1]` to `result_dist[6]`).
- Top setup: 5 object-port inputs into `u_obj_steer/landed_entry` miss by
  up to 9.3 ps at SS. Before the ECO the top missed by 69.3 ps on 163
  endpoints, behind six buffers in series that repair built on
  `u_admit/deferred`'s 270 loads.
- Top slew: 5 pins over their limit at SS after the ECO, two of them lane
  data inputs at 98 and 100 ps against 80 ps.
- Top clocks: the port registers spread 58.2 ps from the mean at SS
  (limit 55.6 ps), latest in `u_hit_merge`, and the lane gates' enable
  registers take 82.5 ps of clock ramp at TT at the end of a leaf that the
  tree builder shared with registers far from the spine's centre.
- Flat timing fails: SS setup -78.9 ps, 18 of the 20 worst paths from
  `scan_in` into the lanes' scan inputs, which the top's constraints time
  for hold alone outside shift; whether the flat session applies that
  exception at the lane pins was not checked. FF hold -20.4 ps on 382 top
  port inputs (`sh_in_data` into `u_ingress`), which the top's own
  sign-off passes.
- The lane's power on the workload is 31.0 mW (sixth pass) with its gate
  clones.
- The top was built on the sixth pass's lane, so the lane's seventh-pass
  flow has not been under a top. No full `signoff run` of the lane's final
  database ended: the first was stopped by the machine's out-of-memory
  killer, and the second ran only slack, electrical, clocks, power, IR,
  routing and DRC.
- Idle power has not been measured on the seventh pass's top.

Other open items, with their cause:

- `-balance_levels`, still among the tree options of both levels, is
  obsolete in this OpenROAD and does nothing.
- The lane is 2.3 times its cell estimate (design review R17), so the unit
  is about 240,000 cells against the plan's 109,000.
- The collar selects are held by case analysis on the lane's `bist_en` port,
  which stops at the lane's BIST register, so func and bist time the collar
  muxes both ways (pessimistic).
- A result injected within three cycles of the same slot's previous result
  can be taken instead of dropped, since the result buffer's ray-table read
  comes before the previous result's write-back. The bench waits 16 cycles
  before injecting stale results. Outside units that keep the protocol never
  send such a result.
- A top mutant on a slot-address bit of the ray table's live-slot read
  survives. It feeds only the lane's busy output, whose clock-gate term the
  top's free-slot mask already covers, so no bench can see it. This rests on
  the code and on identical traces, not on a proof.
- The lane mutant that survived in the port buffer (one entry's read-index
  compare stuck at 1) is caught by the bench's backlog phase, which runs
  after the deadlock run (`+test=deadlock +then=backlog`), because the bench
  allows twelve runs.
- Object rays are taken at most every second cycle, since the port's ready
  comes from registers and a landed ray holds the port for one cycle.
- The clock-pin slew limit is not set in the SDC (no set_max_transition
  -clock_path), so the project measures no clock slew of its own. The
  60 ps limit at typical is `signoff run`'s clocks check.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane flow through
placement with its constraint, macro, supply, floorplan and scan checks,
`signoff run --early` on the placed lane and on the synthesized top, the
four-state reset run, the scan flush of the placed lane, and the tests that
show the project's own checks failing on bad inputs.

Other targets:

| target | result |
|---|---|
| `make lane-views` | rtu_lane to GDS, the ECO stage included, and its LEF and Liberty at three corners in `build/views` |
| `make rtu-final` | rtu to GDS with the lane's views, the ECO stage included |
| `make views` | hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty, netlists, SPEF, SDC |
| `make signoff` | both levels rebuilt, `signoff run` at both levels (the lane's beside the top's build), and the project's own checks; fails if any fails |
| `make scan-flush-top` | scan flush through all 180 chains of the top with the lane's netlist |
| `make four-state` | four-state reset run of the RTL |
| `make flat-timing`, `make slvt-share`, `make idle-power` | the project's flat timing, SLVT share and idle power on the routed levels |
| `make own-faults` | each of those checks run on bad inputs, which it must fail |
| `make rtu-check` | floorplan rules of the placed top |
| `make lane-check` | floorplan and scan rules of the placed lane |
| `python3 -m pytest model/tests` | reference model tests |
| `python3 -m model.make_cases` | regenerates `tests/cases` |

Each flow stage is redone when the content of its inputs changes, not their
dates (`flow/scripts/stages.py`). Built files go to `build/`, which may be a
link to a cache folder.

## Tools

The project needs these tools, installed as on the `chip` machine image:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs a level off.
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD
  and OpenSTA.
- Yosys with read_slang, Verilator 5, Icarus Verilog 13.
- Python 3.11 with pytest, which `.ci/run` installs.
