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
of the RTL and the bench are from the current RTL. The lane's layout figures
are those of the sixth pass's `signoff run` on the lane rebuilt with its new
clock tree (`runs/sixth_pass.rst`, flow of 9ea5158). The top's layout
figures and flat timing are those of the fourth pass's `signoff run` on
extracted parasitics (`runs/fourth_pass.rst`, hooks of eebeadc, RTL of
bb4ba4b), which the fifth pass's `make signoff` from a clean checkout of
533a861 repeated to the last digit (`runs/fifth_pass.rst`), with the fifth
pass's lane. The top has not been rebuilt on the sixth pass's lane, and the
top's flow changes after 533a861 have not been through a full build.

| target | limit | measured | run |
|---|---|---|---|
| node steps a cycle, sustained | at least 0.95 | 0.958 | bench `test=workload` |
| result to next request, no contention | at most 10 cycles | 10 (world-space step), 9 otherwise | bench `test=workload` |
| March C- of all 14 macros | at most 6,000 cycles | 2,564 | bench `test=bist` |
| bench runs passing | every run | 15 of 15 at both levels, on the RTL and the routed netlists | sign-off runs |
| line and branch coverage | at least 90% | 100% and 100% at both levels | sign-off runs |
| lane mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 | lane sign-off run |
| top mutants caught | 26 of 30, 14 of 20 | 29 of 30 (1 survivor, 1 set aside) and 20 of 20 | top sign-off run |
| lane cells (estimate) | about 24,000 | 55,798 at synthesis, 64,259 routed (sixth pass) | lane sign-off run, `scripts/slvt_share.tcl` |
| lane outline | at most 1.5:1, 52% at start | 1.15:1, 52.0%, 164.43 x 189.00 um die, 162.27 x 186.84 um core | `make lane-check` |
| top outline | at most 1.3:1 | 1.02:1, 395.06 x 403.11 um die, core inset 1.08 um, spine 64 um | `make rtu-check` |
| lane setup, SS | 0 ps or better | -15.7 ps on 18 endpoints (TNS -97.8 ps), at the split gates' enables | lane sign-off run, sixth pass |
| lane hold | 0 ps or better | +3.2 ps (FF) | lane sign-off run, sixth pass |
| top setup, SS | 0 ps or better | -9.1 ps on 8 endpoints (TNS -14.4 ps) | top sign-off run |
| top hold | 0 ps or better | -39.9 ps (SS), -24.2 ps (FF), object port inputs | top sign-off run |
| slew, SS | at most 0.32 ns, and 80 ps at a lane's data inputs and 60 ps at its clk | lane: 249 test-enable pins of the split gates over 0.32 ns, worst 0.540 ns (sixth pass); top: 201 pins over 0.32 ns, worst 0.402 ns; at the lane pins, 3,634 data inputs over 80 ps (worst 1,028.9 ps) and clk at 327 to 441 ps | sign-off runs; lane pins by an own STA session, fifth pass |
| register clock-pin slew, TT | at most 60 ps | lane 51.4 ps (sixth pass); top 52.7 ps | sign-off runs |
| port registers against the mean | within 55.6 ps | lane 23.5 ps (sixth pass); top 52.4 ps | sign-off runs |
| detailed routing | no violations | lane 0 in 39 minutes (sixth pass), top 0 in 18 minutes (fourth pass) | flow logs |
| DRC, LVS | no markers beyond the stock rules, LVS clean | both levels pass | sign-off runs |
| static IR drop | lane 0.5%, top 2.0% | lane 0.44% (sixth pass), top 1.50% | sign-off runs |
| flat timing across the levels | 0 ps or better | SS setup -80.9 ps (536 endpoints), hold -30.2 ps; FF hold -10.8 ps, with the fifth pass's lane; not run on the sixth pass's | `make flat-timing`, fourth pass and the clean `make signoff` |
| scan chains | at most 500 flip-flops | lane 43 of at most 465, top 180 of 449 to 472 with the lanes | scan stitching |
| scan flush | every chain | 180 of 180 top chains (fourth pass) and 43 of 43 lane chains (sixth pass), routed netlists | `make scan-flush-top SCAN_STAGE=6_final`, `make scan-flush-lane SCAN_STAGE=6_final` |
| control outputs after reset | never unknown | none unknown in 300 edges | `make four-state` |
| SLVT share | at most 25% a level | lane 0.18% (sixth pass), top 0.78% (routed) | `scripts/slvt_share.tcl` |
| idle power | at most 15% of the workload's | 5.02% (2.91 of 57.96 mW in standard cells, typical corner), routed netlists of the fourth pass, the top on the flow's extraction; not run on the sixth pass's lane | `make idle-power`, fifth pass |

## Status

Neither level is signed off. The RTL is frozen at commit bb4ba4b, as the
specification states, since no miss that remains calls for a change to it.

In the sixth pass (`runs/sixth_pass.rst`) the lane was rebuilt with a new
clock tree, in which every register is one cell below a tree built on `clk`
alone. Its `signoff run` ended SIGNOFF FAIL with 24 checks passed: setup is
open at -15.7 ps (was -55.6 ps), electrical fails on the split gates' test
enables, and the clocks and record checks failed only on pending rows and
recorded figures that the run made stale, which were then renewed. Port
skew and clock-pin slew now pass. The top was not rebuilt on this lane: its
two builds were stopped after two hours in the tree stage.

`make signoff` ran once from a clean checkout of 533a861, with an empty
HOME, in the fifth pass (`runs/fifth_pass.rst`). It rebuilt both levels to
GDS and failed, as it must while misses stand. It has not run on the flow
of this pass.

Open items of the routed levels, with their cause:

- Lane electrical: the clones of each clock gate share its test-enable net,
  and one BUFx24 drives up to 105 of them. The ramp at the far pins reaches
  0.540 ns on extracted wires (249 pins at SS), which the global-route
  estimate did not show.
- Lane setup: 18 endpoints at the split gates' enables miss by up to
  15.7 ps at SS; the flow's estimate after global routing read +9.0 ps.
- The lane's power on the workload rose from 25.8 to 31.0 mW with the
  2,826 gate clones and 145 group buffers. Idle power has not been measured
  with this lane.
- The top's global placement. In this pass it ran to its end and left
  1.47 million um of half-perimeter wire, twice the fourth and fifth
  passes', whose placements had stopped at a divergence warning (GPL-0324)
  and gone back to an earlier iteration. The top's tree stage then spent
  two hours in global routing and was stopped. A trial without
  timing-driven placement diverged again, so the top's regions do not
  spread to the placer's target without doubling the wire. Not yet fixed.
- The top drove almost every lane input with a ramp over the lanes' 80 ps
  limit: 3,634 of 3,752 data inputs at SS, worst 1,028.9 ps, on the
  broadcast nets that reach all four lanes from one driver. The top's
  repair now reads the limits (91623ca); this was judged at placement only.
- The top's remaining setup, hold and slew misses are what extraction adds
  to the global-route estimates. The ECO stage routes the repaired top again
  on the flow's guides, but setup after that route was worse (-28.2 ps
  against -9.1 ps in a trial), so by its rule it keeps the routed database.
- Flat timing has not run with the sixth pass's lane; with the fifth pass's
  it failed (SS setup -80.9 ps, hold -30.2 ps, FF hold -10.8 ps).

Other open items, with their cause:

- The top's flow changes after 533a861 (the lanes' clk buffers, the setup
  and hold margins, the ECO on the flow's guides, the shorter delay chain
  and repair against the lanes' limits) have not been through a full build.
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
