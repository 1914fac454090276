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

Figures of the RTL and the bench are from the runs of the thirteenth pass
(`runs/thirteenth_pass.rst`) on the RTL of 2f47ac1 and the bench of 24673a5.
Lane layout figures marked "fifteenth pass" are those of the lane built on
that RTL through the flow's final stage, with the ECO of 9512ac2
(`runs/fifteenth_pass.rst`). Figures marked "twelfth pass" are those of the
databases built on the RTL before it (aab18c1), the top from trial
`rtu_t12`, judged by a complete `signoff run`. The top must be built again
on the present RTL and constraints. Figures marked (estimate) rest on the
typical-only model of the ray-store SRAMs, which sign-off derates by 10% at
every corner, or, at the top, on the lane's Liberty abstract.

| target | limit | measured | run |
|---|---|---|---|
| node steps a cycle, sustained | at least 0.95 | 0.961 | bench `test=workload`, thirteenth pass |
| result to next request, no contention | at most 10 cycles | 10 (world-space step), 9 otherwise | bench `test=workload` |
| March C- of all 14 macros | at most 6,000 cycles | 2,564 | bench `test=bist` |
| collar logic on SRAM pins | none on read data, one mux level on address, enable and write data | 0 on read data and 1 on address, enable and write data: lane, fifteenth pass; top, twelfth pass | `scripts/collar_levels.py` on the lane's routed netlist, fifteenth pass; `make collar-levels`, twelfth pass |
| bench runs passing | every run | 15 of 15 at both levels on the RTL, with the tests `duplicate`, `reset_errors`, `stream`, `tree`, `throttle` and `picks` following existing runs; the lane's routed netlist passes 24 of 24 gate-level runs (fifteenth pass); the top's netlist is not built on the present RTL | `make function`, thirteenth pass; lane sign-off run, fifteenth pass |
| line and branch coverage | at least 90% | 100% and 100% at both levels | `make function`, thirteenth pass |
| lane mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 | `make function`, thirteenth pass |
| top mutants caught | 26 of 30, 14 of 20 | 30 of 30 (1 set aside) and 20 of 20, after `picks` caught the one survivor | `signoff run --only mutants`, thirteenth pass |
| lane cells (estimate) | about 24,000 | 57,290 at synthesis, 67,245 routed before the ECO, 67,251 after it | lane flow, thirteenth and fifteenth passes |
| lane outline | at most 1.5:1, 52% at start | 1.15:1, 52.0%, 164.43 x 189.00 um die, 162.27 x 186.84 um core | `make lane-check` |
| top outline | at most 1.3:1 | 1.02:1, 395.06 x 403.11 um die, core inset 1.08 um, spine 64 um | `make rtu-check` |
| lane setup, SS | 0 ps or better | +5.0 ps after the ECO's two rounds (-16.7 ps before them, on the ECO's own extraction) | lane sign-off run, fifteenth pass |
| lane hold | 0 ps or better | +5.4 ps (FF), +19.2 ps (SS) | lane sign-off run, fifteenth pass |
| top setup, SS (estimate) | 0 ps or better | -0.1 ps on 1 endpoint, `u_lane3/scan_out[3]` to `scan_out[140]`; every register path met | top sign-off run, twelfth pass |
| top hold (estimate) | 0 ps or better | +5.8 ps at FF, +28.7 ps at SS | top sign-off run, twelfth pass |
| slew, SS | at most 0.32 ns, and 80 ps at a lane's data inputs and 60 ps at its clk | lane: none over at SS or FF after the ECO (ECO's own extraction, fifteenth pass); top: none over, worst 64.2 ps at a lane input (twelfth pass) | ECO measure, fifteenth pass; sign-off run, twelfth pass |
| register clock-pin slew, TT | at most 60 ps | lane 50.4 ps (fifteenth pass); top 38.3 ps (twelfth pass) | sign-off runs |
| port registers against the mean | within 55.6 ps | lane 29.6 ps at SS (fifteenth pass); top 48.9 ps (twelfth pass) | sign-off runs |
| detailed routing | no violations | lane 0, and 0 in the ECO's routed round (fifteenth pass); top 0 in 20 minutes, and 0 in each ECO round (twelfth pass) | flow logs, fifteenth and twelfth passes |
| DRC, LVS | no markers beyond the stock rules, LVS clean | lane passes (fifteenth pass); top passes (twelfth pass) | sign-off runs |
| power grid | every supply pin on its net | lane passes (fifteenth pass); top: 74 supply pins of 37 trunk and pad buffers on no net, so the IR check could not run (twelfth pass) | sign-off runs |
| static IR drop (estimate) | lane 0.5%, top 2.0% | lane 0.34% on VDD, 0.33% on VSS (fifteenth pass); top not measured on a flow database (1.48% on VDD and 1.62% on VSS on a copy of trial `rtu_t12` with its 74 supply pins connected by script, twelfth pass) | sign-off runs |
| flat timing across the levels (estimate) | 0 ps or better | func and bist SS setup -12.3 ps on 8 endpoints (6 `scan_out` ports, 2 intersection-ray FIFO registers); FF hold -0.9 ps in every mode, `scan_in[62]` into a lane's SI pin; shift SS passes | `make flat-timing`, twelfth pass |
| BIST selects at the functional clock | a timed path into each select and from it into every macro that it steers, in func and bist | all timed at both levels, on the placed lane and the synthesized top (thirteenth pass and CI), and on the routed lane in func and bist with 271.4 ps or more of slack (fifteenth pass) | `make select-timing` and CI; the lane's half of it on `6_final.odb`, fifteenth pass |
| scan chains | at most 500 flip-flops | lane 43 chains of 449 to 468 (fifteenth pass), top 180 of 449 to 472 with the lanes (twelfth pass) | scan stitching |
| scan flush | every chain | lane: 43 of 43 chains, 20,105 flip-flops, routed lane (fifteenth pass); top: 180 of 180 chains with the lanes, routed netlists (twelfth pass) | `make scan-flush-lane SCAN_STAGE=6_final`, fifteenth pass; `make scan-flush-top SCAN_STAGE=6_final`, twelfth pass |
| control outputs after reset | never unknown | none unknown in 300 edges | `make four-state`, twelfth pass |
| resets at the minimum length | every channel, mid-traffic, first cycle after | `test=reset`: six resets in full traffic, one at each of 115 edges of the lanes' transfers, busy and idle lanes, random traffic, from random register and SRAM contents; passes at both levels on the RTL (thirteenth pass), on the routed lane's netlist (fifteenth pass) and on the routed top's netlist of the twelfth pass | sign-off runs |
| SLVT share | at most 25% a level | lane 0.20% (134 of 67,251), fifteenth pass; top 9.27% (2,734 of 29,497), twelfth pass | `scripts/slvt_share.tcl` on the routed lane, fifteenth pass; `make slvt-share`, twelfth pass |
| idle power | at most 15% of the workload's | not run on this pass's databases; 3.24% on the eighth pass's | `make idle-power` |

## Status

The lane is built on the present RTL and constraints through the flow's
final stage, and signed off: `signoff run` with `--record` ended SIGNOFF PASS
(fifteenth pass, `runs/fifteenth_pass.rst`).

The top is not. Its flow on the lane's new views stopped in its clock-tree
stage: the global route that `flow/rtu/post_cts.tcl` runs ended with
congestion (`GRT-0116`). So the top's figures above are those of the twelfth
pass, on the RTL before the mends, and the top is not signed off.

The thirteenth pass mended three faults at the ports of `rtu` and one in the
constraints. A second node result for a slot that is still in the lane is
now dropped and counted at any spacing. Ready and done slots are picked in
turn, so that no ray is overtaken without bound. Format errors are counted
only while the lane is out of reset, so none from before a reset is counted
after it. The BIST selects are held in no mode, so that func and bist time
the lane's `bist_en` port, the select registers and the paths through the
collar muxes at 1.111 ns. A test for each fault fails on the RTL before
the mends and passes on it now.

The lane's ECO (`flow/scripts/eco.tcl`) runs in rounds on the routed lane:
- Round 1 swaps threshold voltages on the failing paths. It chooses the
  swaps in one session and makes them in another, and keeps the round only
  if every wire is as it was.
- Round 2 repairs what is left, merges the collar gates on `u_stack`'s
  `we_in`, and routes only the nets that it touched. Its first route try
  also routes afresh the kept nets whose stored wire is cut on a pin, which
  had stopped the router with `DRT-1231`.
- On the lane, the ECO took setup at SS from -16.7 to +5.0 ps, and left no
  slew violator.

The open rows are in `signoff/pending`. The known weaknesses are listed at
the end of `runs/thirteenth_pass.rst`, `runs/fourteenth_pass.rst` and
`runs/fifteenth_pass.rst`.

`signoff` is a tool that the project needs: only its SIGNOFF PASS signs a
level off. The project's own checks cover only what it does not measure:
scan flush, four-state reset, flat timing across the levels, SLVT share,
idle power, collar levels, BIST select timing, and the floorplan and scan
rules.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in three groups side by side, `signoff run --only
lock,design,bench,coverage,mutants` at both levels; the lane's flow through
placement with its constraint, macro, supply, floorplan and scan checks,
then `signoff run --early` on the placed lane and on the synthesized top,
the scan flush of the placed lane, the BIST select timing of the placed
lane and the synthesized top with its fault case, and the tests that show
the project's own checks failing on bad inputs; and the reference model's tests with the
four-state reset run.
A clean clone of 24673a5 ran `.ci/run` in 30 min 38 s, beside the lane's
flow, and the landing CI of aab18c1 took 19 min 7 s. The lane's group is the longest: the lane's synthesis,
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
| `make select-timing`, `make select-timing-fault` | BIST select timing in func and bist on the placed or routed lane and the synthesized or routed top, and the same check failing on held selects |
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
figures of each level in `runs/signoff.csv`, which `signoff run --record`
writes.

## Tools

The project needs these tools, installed as on the `chip` machine image:

- `signoff`, the sign-off command.
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD
  and OpenSTA.
- Yosys with read_slang, Verilator 5, Icarus Verilog 13, and KLayout's
  Python module.
- Python 3.11 with pytest, which `.ci/run` installs.
