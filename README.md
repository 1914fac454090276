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
after routing are those of `signoff run signoff/rtu_lane.toml` on extracted
parasitics; the top's stop at global routing.

| target | limit | measured | run |
|---|---|---|---|
| node steps a cycle, sustained | at least 0.95 | 0.958 | bench `test=workload` |
| result to next request, no contention | at most 10 cycles | 10 (world-space step), 9 otherwise | bench `test=workload` |
| March C- of all 14 macros | at most 6,000 cycles | 2,564 | bench `test=bist` |
| bench runs passing | every run | 15 of 15 at both levels | `make function` |
| line and branch coverage | at least 90% | 100% and 100% at both levels | `make function` |
| lane mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 (3 equivalent) | `make function`, 9de2087 |
| top mutants caught | 26 of 30, 14 of 20 | 28 caught, 1 survived, 1 hung and 1 set aside of 31, and 20 of 20 (1 equivalent) | `make function`, 9de2087 |
| lane cells (estimate) | about 24,000 | 55,801 instances at synthesis | second pass |
| lane outline | at most 1.5:1, 52% at start | 1.15:1, 52.0%, 164.43 x 189.00 um die | `make lane-check`, second pass |
| top outline | at most 1.3:1 | 1.02:1, 395.06 x 403.11 um die, spine 64 um | second pass |
| lane setup and hold, SS, after global routing | 0 ps or better | -6.5 ps on 1 endpoint, hold +1.5 ps (estimated wires), with the HB cells freed | third pass trial, e8b182f |
| lane detailed routing | no violations | 0 in 31 minutes with the HB cells freed (trial); 70 after 4 h 39 min without | third pass |
| lane DRC markers, LVS, IR drop | none, at most 0.5% | first pass only: 0, LVS passes, IR passes; the lane of the current RTL is not routed | lane first full pass |
| top setup, SS, after global routing | 0 ps or better | -10.7 ps, 8 endpoints | third pass, a1868c8 |
| top hold after global routing | 0 ps or better | +10.0 ps, after 7,665 hold buffers at the tree and 546 after global routing | third pass, a1868c8 |
| top global-route overflow | none | 0 | third pass, a1868c8 |
| top detailed routing | no violations | 0, in 16 minutes | third pass, a1868c8 |
| top setup and hold, SS, flow's extraction | 0 ps or better | setup -90.6 ps, hold -60.0 ps (FF -54.7 ps) | third pass, a1868c8 |
| scan chains | at most 500 flip-flops | lane 43 of at most 465, top 8 | scan stitching |
| scan flush | every chain | 43 of 43 lane chains (placed lane, `make ci`); the top's 180 chains last flushed in the first pass | `make scan-flush-lane` |
| control outputs after reset | never unknown | none unknown in 300 edges | `make four-state` |
| SLVT share | at most 25% a level | first pass: lane 0.81% (routed), top 1.37% (placed) | `make slvt-share` |
| idle power | at most 15% of the workload's | 3.6%, first-pass trial only | `make idle-power` |

## Status

Neither level is signed off, and the RTL is not frozen.

The third pass (`runs/third_pass.rst`) took the last timing misses of the
top's port paths off the RTL and the clock tree. The result steer's hold on
object rays now comes from its skid entry alone, proven equivalent to the
old module (`scripts/equiv_module.sh`). Scan data into the lanes is timed
for setup in shift only, which `scripts/check_scan_inputs.tcl` justifies on
the lane's netlist. The top's ungated registers take a clock branch of their
own, and the top's M7 straps end at the core's edge. With these the top
reaches global routing with no overflow, setup at -10.7 ps on 8 endpoints
and hold at +10.0 ps.

The top then routed with no violations. On the flow's own extraction it
misses setup by -138.2 ps on outputs and hold by -92.3 ps at SS on inputs,
because its registers take the clock 58 ps later than the estimate after the
tree showed, and the ungated branch 84 ps later. Open items of the routed
levels:

- The top's tree must be judged, and its ungated branch set, on extracted
  parasitics. The top has had no GDS, `signoff run`, flat timing or idle
  power with the current RTL.
- The lane's detailed routing kept about 100 violations after its 35th
  iteration, beside the admission and object ports, where 1,948 BUFx2 hold
  buffers filled the rows to 93 to 97%. The hooks now free the HB delay
  cells for hold repair. In a trial from the placed lane this cut the hold
  cells to 2,604 and the row fill there to 67 to 86%, and detailed routing
  reached 0 violations in 31 minutes. The trial is not the committed build,
  and that lane has had no final stage or `signoff run`. The recorded lane
  sign-off (`runs/signoff.csv`) is still that of the first pass.
- `make signoff` has not been run from a clean checkout. Built as it is,
  it routes the lane before the top starts; the lane's detailed routing has
  taken over four hours.

Other open items, with their cause:

- The lane's tree has about 370 ps of skew (177 to 546 ps at SS after its
  tree), between its ungated registers and those behind its 207 inferred
  clock gates. The top's gates were cloned to drive their flip-flops
  directly, which the lane's have not been yet.
- `-balance_levels`, still among the tree options of both levels, is
  obsolete in this OpenROAD and does nothing.
- The ECO stage (`flow/scripts/eco.tcl`) is not yet part of the final stage.
  On a copy of the first-pass lane it ran to GDS with 0 DRC markers in
  75 minutes at 4 threads (16.5 GB): clock pins at typical fell from 61.6 ps
  to 49.7 ps, but 36 pins at SS stay over the slew limit on one 84-load net
  that the full reroute made worse. Routing only the touched nets failed,
  so it routes the whole lane again.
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
- The lane mutant that survived in the new port buffer (one entry's
  read-index compare stuck at 1) is caught by the bench's backlog phase,
  which runs after the deadlock run (`+test=deadlock +then=backlog`),
  because the bench allows twelve runs.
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
| `make lane-views` | rtu_lane to GDS, and its LEF and Liberty at three corners in `build/views` |
| `make rtu-final` | rtu to GDS with the lane's views (routed in the third pass; GDS not yet made) |
| `make views` | hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty, netlists, SPEF, SDC |
| `make signoff` | both levels rebuilt, `signoff run` at both levels, and the project's own checks; fails if any fails |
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
