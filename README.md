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
of the RTL and the bench are from the current RTL. Layout figures are those
of the fourth pass's `signoff run` at each level on extracted parasitics
(`runs/fourth_pass.rst`, hooks of eebeadc, RTL of bb4ba4b), unless the row
says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| node steps a cycle, sustained | at least 0.95 | 0.958 | bench `test=workload` |
| result to next request, no contention | at most 10 cycles | 10 (world-space step), 9 otherwise | bench `test=workload` |
| March C- of all 14 macros | at most 6,000 cycles | 2,564 | bench `test=bist` |
| bench runs passing | every run | 15 of 15 at both levels, on the RTL and the routed netlists | sign-off runs |
| line and branch coverage | at least 90% | 100% and 100% at both levels | sign-off runs |
| lane mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 | lane sign-off run |
| top mutants caught | 26 of 30, 14 of 20 | 29 of 30 (1 survivor, 1 set aside) and 20 of 20 | top sign-off run |
| lane cells (estimate) | about 24,000 | 55,798 at synthesis, 63,958 placed | lane sign-off run |
| lane outline | at most 1.5:1, 52% at start | 1.15:1, 52.0%, 164.43 x 189.00 um die, 162.27 x 186.84 um core | `make lane-check` |
| top outline | at most 1.3:1 | 1.02:1, 395.06 x 403.11 um die, core inset 1.08 um, spine 64 um | `make rtu-check` |
| lane setup, SS | 0 ps or better | -55.6 ps on 121 endpoints (TNS -1.49 ns) | lane sign-off run |
| lane hold | 0 ps or better | +2.3 ps (FF) | lane sign-off run |
| top setup, SS | 0 ps or better | -9.1 ps on 8 endpoints (TNS -14.4 ps) | top sign-off run |
| top hold | 0 ps or better | -39.9 ps (SS), -24.2 ps (FF), object port inputs | top sign-off run |
| slew, SS | at most 0.32 ns | lane: every pin; top: 201 pins over, worst 0.402 ns | sign-off runs |
| register clock-pin slew, TT | at most 60 ps | lane 68.7 ps on 6 pins; top 52.7 ps | sign-off runs |
| port registers against the mean | within 55.6 ps | lane 91.7 ps on 6 of 1,413; top 52.4 ps | sign-off runs |
| detailed routing | no violations | lane 0 in 47 minutes, top 0 in 18 minutes | fourth pass |
| DRC, LVS | no markers beyond the stock rules, LVS clean | both levels pass | sign-off runs |
| static IR drop | lane 0.5%, top 2.0% | lane 0.44%, top 1.50% | sign-off runs |
| flat timing across the levels | 0 ps or better | SS setup -80.9 ps (536 endpoints), hold -30.2 ps; FF hold -10.8 ps | `make flat-timing`, fourth pass |
| scan chains | at most 500 flip-flops | lane 43 of at most 465, top 180 of 449 to 472 with the lanes | scan stitching |
| scan flush | every chain | 180 of 180 top chains and 43 of 43 lane chains, routed netlists | `make scan-flush-top SCAN_STAGE=6_final` |
| control outputs after reset | never unknown | none unknown in 300 edges | `make four-state` |
| SLVT share | at most 25% a level | lane 1.18%, top 0.78% (routed) | `make slvt-share` |
| idle power | at most 15% of the workload's | not measured on the routed netlists: the fourth pass's run failed when a rebuild deleted the top's netlist under it; 3.6% on the first-pass trial | `make idle-power` |

## Status

Neither level is signed off, and the RTL is not frozen.

The fourth pass (`runs/fourth_pass.rst`) rebuilt both levels from the
committed files and ran `signoff run` in full at both, in all three modes.
The lane is SIGNOFF OPEN: 25 checks pass, and setup, port skew and
clock-pin slew stand in `signoff/pending`. The top is SIGNOFF FAIL: 25
checks pass, clocks and IR drop among them, and setup, hold, slew and
crossings fail. The crossings failure is mended in `signoff/rtu.toml`
since that run (`signoff run --only crossings` passes), and the other misses
stand in `signoff/pending`.

The top's timing moved from -90.6 ps setup and -60.0 ps hold to -9.1 ps and
-39.9 ps on extracted parasitics. The port budgets' reference register is
now chosen on the tree's global route, not on placement wires, and the
top's clock nets route on M6 and M7, where global routing kept to the tree
builder's estimate. The two-entry buffers keep one copy of their read index
for each 64 bits of their head (RTL, bb4ba4b).

Open items of the routed levels, with their cause:

- The top's remaining setup, hold and slew misses are what extraction adds
  to the global-route estimates. The ECO stage in the top's final stage
  repairs them on extracted parasitics (setup +5.5 ps, hold -0.7 ps), but
  it routes the whole top again, clock nets too, and after that route setup
  read -21.2 ps. By its rule it then kept the routed database, so the GDS
  is that of the top before the ECO.
- The lane misses setup by 55.6 ps between ungated launch registers and
  gated capture registers. An ECO trial repaired that but broke hold at the
  object port's landing registers, which are tight both ways, so the lane
  has no ECO stage. Six port registers are 91.7 ps early, and six clock pins
  have 68.7 ps of slew at TT. Neither is diagnosed yet.
- Flat timing (`make flat-timing`) finds the top's result paths into the
  lanes 80.9 ps short at SS. On the worst, one inverter in the result steer
  drives the same bit into all four lanes (74.9 fF), and the first hold
  cell inside the lane sees 990 ps of slew and then takes 404.7 ps. The
  top's sign-off times the lane by its Liberty view, whose input pins carry
  no slew limit, so it reports neither. The result data must reach each
  lane through a driver of its own.
- `make signoff` has not been run from a clean checkout. Built serially in
  this pass, the lane took about 90 minutes to GDS from synthesis and the
  top about 100, and the two sign-off runs 95 minutes.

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
| `make lane-views` | rtu_lane to GDS, and its LEF and Liberty at three corners in `build/views` |
| `make rtu-final` | rtu to GDS with the lane's views, the ECO stage included |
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
