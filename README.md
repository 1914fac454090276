# Futtsu-RTU

Futtsu-RTU is the short-stack ray traversal unit of one GPU ray-tracing core.
It takes rays from the shader cluster, walks a two-level bounding volume
hierarchy of six children a node through an outside node cache and
intersection pipeline, and returns the closest hit of each ray. It holds 256
rays and completes one node step a cycle at 900 MHz. The top level `rtu`
holds four copies of the hardened partition `rtu_lane` and 14 SRAMs, in
ASAP7, built from SystemVerilog through OpenROAD-flow-scripts with the
project's own Tcl hooks, with memory BIST and scan.

<img src="runs/rtu_route.png" alt="routed rtu" width="320">

The specification is `doc/spec.rst`, the ports, packets and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the notes for chip integration (views, budgets, BIST map) are in
`doc/integration.rst`.

## Targets and results

Figures of the RTL and the bench are from the runs of the commits named.
The layout figures are those of this pass's databases (`runs/twelfth_pass.rst`):
the lane rebuilt through the flow's final stage with the incremental ECO,
and the top from trial `rtu_t12` of the banded tree, also through the ECO,
each judged by a complete `signoff run`. Figures marked (estimate) rest on
the typical-only model of the ray-store SRAMs, which sign-off derates by
10% at every corner, or, at the top, on the lane's Liberty abstract.

| target | limit | measured | run |
|---|---|---|---|
| node steps a cycle, sustained | at least 0.95 | 0.958 | bench `test=workload` |
| result to next request, no contention | at most 10 cycles | 10 (world-space step), 9 otherwise | bench `test=workload` |
| March C- of all 14 macros | at most 6,000 cycles | 2,564 | bench `test=bist` |
| collar logic on SRAM pins | none on read data, one mux level on address, enable and write data | 0 on read data and 1 on address, enable and write data at both levels | `make collar-levels`, twelfth pass |
| bench runs passing | every run | 15 of 15 at both levels on the RTL; 12 runs, the reset run among them, on the synthesized and on the routed netlist of each level (24 of 24) | sign-off runs, twelfth pass |
| line and branch coverage | at least 90% | 100% and 100% at both levels | sign-off runs, twelfth pass |
| lane mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 | lane sign-off run, twelfth pass |
| top mutants caught | 26 of 30, 14 of 20 | 30 of 30 (1 set aside) and 20 of 20 | top sign-off run, twelfth pass |
| lane cells (estimate) | about 24,000 | 55,798 at synthesis, 64,733 routed | `make slvt-share`, twelfth pass |
| lane outline | at most 1.5:1, 52% at start | 1.15:1, 52.0%, 164.43 x 189.00 um die, 162.27 x 186.84 um core | `make lane-check` |
| top outline | at most 1.3:1 | 1.02:1, 395.06 x 403.11 um die, core inset 1.08 um, spine 64 um | `make rtu-check` |
| lane setup, SS | 0 ps or better | +15.8 ps (was -3.0 ps) | lane sign-off run, twelfth pass |
| lane hold | 0 ps or better | +6.0 ps (FF), +7.6 ps (SS) | lane sign-off run, twelfth pass |
| top setup, SS (estimate) | 0 ps or better | -0.1 ps on 1 endpoint, `u_lane3/scan_out[3]` to `scan_out[140]`; every register path met | top sign-off run, twelfth pass |
| top hold (estimate) | 0 ps or better | +5.8 ps at FF, +28.7 ps at SS | top sign-off run, twelfth pass |
| slew, SS | at most 0.32 ns, and 80 ps at a lane's data inputs and 60 ps at its clk | none over at either level; top worst 64.2 ps at a lane input | sign-off runs, twelfth pass |
| register clock-pin slew, TT | at most 60 ps | lane 50.3 ps; top 38.3 ps | sign-off runs, twelfth pass |
| port registers against the mean | within 55.6 ps | lane 22.6 ps; top 48.9 ps | sign-off runs, twelfth pass |
| detailed routing | no violations | lane 0 (seventh pass's route and the ECO's 126 and 6 nets); top 0 in 20 minutes, and 0 in each ECO round | flow logs, twelfth pass |
| DRC, LVS | no markers beyond the stock rules, LVS clean | both levels pass | sign-off runs, twelfth pass |
| power grid | every supply pin on its net | lane passes; top: 74 supply pins of 37 trunk and pad buffers on no net, so the IR check could not run | sign-off runs, twelfth pass |
| static IR drop (estimate) | lane 0.5%, top 2.0% | lane 0.45% on VDD, 0.33% on VSS; top not measured on a flow database this pass (1.48% on VDD and 1.62% on VSS on a copy of the trial with its 74 supply pins connected by script) | sign-off runs, twelfth pass |
| flat timing across the levels (estimate) | 0 ps or better | func and bist SS setup -12.3 ps on 8 endpoints (6 `scan_out` ports, 2 intersection-ray FIFO registers); FF hold -0.9 ps in every mode, `scan_in[62]` into a lane's SI pin; shift SS passes | `make flat-timing`, twelfth pass |
| scan chains | at most 500 flip-flops | lane 43 of at most 465, top 180 of 449 to 472 with the lanes | scan stitching |
| scan flush | every chain | 180 of 180 top chains and 43 of 43 lane chains, routed netlists | `make scan-flush-top SCAN_STAGE=6_final`, twelfth pass |
| control outputs after reset | never unknown | none unknown in 300 edges | `make four-state`, twelfth pass |
| resets at the minimum length | every channel, mid-traffic, first cycle after | `test=reset`: six resets in full traffic, one at each of 115 edges of the lanes' transfers, busy and idle lanes, random traffic, from random register and SRAM contents; passes at both levels on the RTL and on both routed netlists | sign-off runs, twelfth pass |
| SLVT share | at most 25% a level | lane 0.24% (153 of 64,733), top 9.27% (2,734 of 29,497) | `make slvt-share`, twelfth pass |
| idle power | at most 15% of the workload's | not run on this pass's databases; 3.24% on the eighth pass's | `make idle-power` |

## Status

The lane passed every check of its complete `signoff run` but one: the
record check, which holds the run's main figures to within 2% of
`runs/signoff.csv`, found setup at +15.8 ps where the seventh pass had
recorded -15.7 ps. The table now holds this run's figures. No run has yet
given SIGNOFF PASS, so the lane is not signed off. The ECO stage took its setup from -14.9 ps to +15.8 ps,
removed the slew misses, and made its collar one level on every SRAM pin.

The top is not signed off. Its complete `signoff run` on trial `rtu_t12`
ended SIGNOFF FAIL on five checks:

- `scan_out[140]` misses its output budget by 0.1 ps at SS, from
  `u_lane3/scan_out[3]`, whose pin is about 300 um from its port. Every
  register path, hold, port skew, clock slew and pin slew passed.
- Grid and IR: the 37 trunk and pad buffers of the clock bands were held
  from repair before `global_connect` reached them, so their 74 supply pins
  are on no net and the IR check could not count their current. The flow
  now connects them before holding them (`flow/rtu/post_cts.tcl`); no top
  has been rebuilt with that change.
- Levels and record: the lane's sign-off run beside it was stopped by the
  machine's memory limit, so the top's run found no lane report and counted
  no lane power. The two runs must not run side by side, as `make signoff`
  already orders them.

Flat timing across both levels misses by 12.3 ps of setup on `scan_out`
ports and by 0.9 ps of hold into a lane's scan input, which the top's own
run on the lane's abstract does not show.

The top was built on the views of the seventh pass's lane and judged with
those of this pass's lane. `make signoff` has not run as a whole on the
current flow, and the top must be rebuilt from its tree on for the supply
fix and the new lane views. The open rows are in `signoff/pending`, and
the known weaknesses are listed at the end of `runs/twelfth_pass.rst`.

`signoff` is a tool that the project needs: only its SIGNOFF PASS signs a
level off. The project's own checks cover only what it does not measure:
scan flush, four-state reset, flat timing across the levels, SLVT share,
idle power, collar levels, and the floorplan and scan rules.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in three groups side by side, `signoff run --only
lock,design,bench,coverage,mutants` at both levels; the lane's flow through
placement with its constraint, macro, supply, floorplan and scan checks,
then `signoff run --early` on the placed lane and on the synthesized top,
the scan flush of the placed lane, and the tests that show the project's
own checks failing on bad inputs; and the reference model's tests with the
four-state reset run.
A clean clone of 393b4d4 ran `.ci/run` in 32 min 43 s with at most
15.3 GB in one process, against about 49 minutes when the groups ran one
after another, and the landing CI of a8ab37f took 23 min 28 s. The lane's group is the longest: the lane's synthesis,
floorplan and placement with their checks come before everything in it that
reads the placed lane, so a CI much shorter than that would have to drop a
check.

| target | result |
|---|---|
| `make lane-views` | rtu_lane to GDS, the ECO stage included, and its LEF and Liberty at three corners in `build/views` |
| `make rtu-final` | rtu to GDS with the lane's views, the ECO stage included |
| `make views` | the hand-off folder of both levels in `build/handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode, budgets and BIST map, every view read back, and a manifest |
| `make signoff` | both levels rebuilt, `signoff run` at both levels (the lane's beside the top's build), every own check, then the hand-off; fails if any part fails |
| `make early-checks`, `make late-checks` | the own checks that read no sign-off parasitics, and those that do (flat timing, idle power); `make own-checks` runs both |
| `make scan-flush-top` | scan flush through every chain of the top with the lane's netlist |
| `make four-state` | four-state reset run of the RTL |
| `make flat-timing`, `make slvt-share`, `make idle-power`, `make collar-levels` | flat timing, SLVT share, idle power and collar levels on the routed levels |
| `make own-faults` | each own check run on bad inputs, which it must fail |
| `make rtu-check`, `make lane-check` | floorplan rules of the placed top, floorplan and scan rules of the placed lane |
| `python3 -m pytest model/tests` | reference model tests |
| `python3 -m model.make_cases` | regenerates `tests/cases` |

Each flow stage is redone when the content of its inputs changes, not their
dates (`flow/scripts/stages.py`). Built files go to `build/`, which may be a
link to a cache folder.

## Records

Each run that decided something has a record in `runs/`, with the run table
in `runs/index.rst`, the layout pictures of both levels, and the sign-off
figures of each level in `runs/signoff.csv`.

## Tools

The project needs these tools, installed as on the `chip` machine image:

- `signoff`, the sign-off command.
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD
  and OpenSTA.
- Yosys with read_slang, Verilator 5, Icarus Verilog 13, and KLayout's
  Python module.
- Python 3.11 with pytest, which `.ci/run` installs.
