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
(`runs/thirteenth_pass.rst`) on the RTL of 2f47ac1 and the bench of 24673a5,
except in rows marked "eighteenth pass": those are from `make function` on
the same RTL with the bench of abc9d08 (`runs/eighteenth_pass.rst`).
Lane layout figures marked "fifteenth pass" are those of the lane built on
that RTL through the flow's final stage, with the ECO of 9512ac2
(`runs/fifteenth_pass.rst`); the lane's final stage gave the same database
with the ECO of f798091 (sixteenth pass). Top layout figures marked
"sixteenth pass" are those of the top built on the same RTL with the ECO of
f798091, judged by a complete `signoff run` (`runs/sixteenth_pass.rst`).
Figures marked (estimate) rest on the typical-only model of the ray-store
SRAMs, which sign-off derates by 10% at every corner, or, at the top, on the
lane's Liberty abstract.

| target | limit | measured | run |
|---|---|---|---|
| node steps a cycle, sustained | at least 0.95 | 0.961 | bench `test=workload`, thirteenth pass |
| result to next request, no contention | at most 10 cycles | 10 (world-space step), 9 otherwise | bench `test=workload` |
| March C- of all 14 macros | at most 6,000 cycles | 2,564 | bench `test=bist` |
| collar logic on SRAM pins | none on read data, one mux level on address, enable and write data | 0 on read data and 1 on address, enable and write data, at both levels | `make collar-levels` on both routed netlists, sixteenth pass |
| bench runs passing | every run | 15 of 15 at both levels on the RTL, with the tests `duplicate`, `reset_errors`, `stream`, `tree`, `throttle`, `picks` and `admissions` following existing runs; the routed netlists passed 24 of 24 gate-level runs at both levels on the bench before the eighteenth pass | `make function`, eighteenth pass; sign-off runs, fifteenth pass (lane) and sixteenth pass (top) |
| line and branch coverage | at least 90% | 100% and 100% at both levels | `make function`, eighteenth pass |
| lane mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 | `make function`, eighteenth pass |
| top mutants caught | 26 of 30, 14 of 20 | 30 of 30 (1 set aside) and 20 of 20 | `make function`, eighteenth pass |
| lane cells (estimate) | about 24,000 | 57,290 at synthesis, 67,245 routed before the ECO, 67,251 after it | lane flow, thirteenth and fifteenth passes |
| lane outline | at most 1.5:1, 52% at start | 1.15:1, 52.0%, 164.43 x 189.00 um die, 162.27 x 186.84 um core | `make lane-check` |
| top outline | at most 1.3:1 | 1.02:1, 395.06 x 403.11 um die, core inset 1.08 um, spine 64 um | `make rtu-check` |
| lane setup, SS | 0 ps or better | +5.0 ps after the ECO's two rounds (-16.7 ps before them, on the ECO's own extraction) | lane sign-off run, fifteenth pass |
| lane hold | 0 ps or better | +5.4 ps (FF), +19.2 ps (SS) | lane sign-off run, fifteenth pass |
| top setup, SS (estimate) | 0 ps or better | +5.4 ps, `obj_ray_data[88]` into `u_obj_steer`; +14.9 ps on outputs; -15.7 ps before the ECO's two rounds, on the ECO's own extraction | top sign-off run, sixteenth pass |
| top hold (estimate) | 0 ps or better | +4.8 ps at FF, +25.9 ps at SS | top sign-off run, sixteenth pass |
| slew, SS | at most 0.32 ns, and 80 ps at a lane's data inputs and 60 ps at its clk | lane: none over at SS or FF after the ECO (ECO's own extraction, fifteenth pass); top: none over, worst 71.8 ps at a lane input (sixteenth pass) | ECO measure, fifteenth pass; top sign-off run, sixteenth pass |
| register clock-pin slew, TT | at most 60 ps | lane 50.4 ps (fifteenth pass); top 37.0 ps (sixteenth pass) | sign-off runs |
| port registers against the mean | within 55.6 ps | lane 29.6 ps at SS (fifteenth pass); top 54.2 ps at SS (sixteenth pass) | sign-off runs |
| detailed routing | no violations | lane 0, and 0 in the ECO's routed round (fifteenth pass); top 0 in 36 minutes, and 0 in the ECO's routed round (sixteenth pass) | flow logs, fifteenth and sixteenth passes |
| DRC, LVS | no markers beyond the stock rules, LVS clean | lane passes (fifteenth pass); top passes (sixteenth pass) | sign-off runs |
| power grid | every supply pin on its net | lane passes (fifteenth pass); top passes (sixteenth pass) | sign-off runs |
| static IR drop (estimate) | lane 0.5%, top 2.0% | lane 0.34% on VDD, 0.33% on VSS (fifteenth pass); top 1.43% on VDD, 1.64% on VSS (sixteenth pass) | sign-off runs |
| flat timing across the levels (estimate) | 0 ps or better | func and bist SS setup -1.2 ps on 6 endpoints (TNS -4.1 ps), from `u_lane1/step_valid` into the step arbiter's intersection-ray FIFO and the ray-store SRAMs; FF hold +0.1 ps; shift passes | `make flat-timing`, sixteenth pass |
| BIST selects at the functional clock | a timed path into each select and from it into every macro that it steers, in func and bist | all timed at both levels, on the placed lane and the synthesized top (thirteenth pass and CI), and on both routed levels in func and bist (sixteenth pass) | `make select-timing` and CI; `make select-timing` on both `6_final.odb`, sixteenth pass |
| scan chains | at most 500 flip-flops | lane 43 chains of 449 to 468, top 180 of 449 to 472 with the lanes (sixteenth pass) | scan stitching |
| scan flush | every chain | lane: 43 of 43 chains, 20,105 flip-flops; top: 180 of 180 chains with the lanes, 84,191 flip-flops; routed databases | `make scan-flush-lane` and `make scan-flush-top` with `SCAN_STAGE=6_final`, sixteenth pass |
| control outputs after reset | never unknown | none unknown in 300 edges | `make four-state`, sixteenth pass |
| resets at the minimum length | every channel, mid-traffic, first cycle after | `test=reset`: six resets in full traffic, one at each of 115 edges of the lanes' transfers, busy and idle lanes, random traffic, from random register and SRAM contents; passes at both levels on the RTL (thirteenth pass), on the routed lane's netlist (fifteenth pass) and on the routed top's netlist (sixteenth pass) | sign-off runs |
| SLVT share | at most 25% a level | lane 0.20% (134 of 67,251), top 9.43% (2,767 of 29,330) | `make slvt-share`, sixteenth pass |
| idle power | at most 15% of the workload's | not run on the databases of the sixteenth pass, whose run stopped before its power step ended; 3.24% on the eighth pass's | `make idle-power` |

## Status

Both levels are built on the present RTL and constraints through the
flow's final stage, and signed off:
- the lane: `signoff run` ended SIGNOFF PASS, with `--record` in the
  fifteenth pass (`runs/fifteenth_pass.rst`), and as a plain run, whose
  `record` check passed, in the sixteenth (`runs/sixteenth_pass.rst`);
- the top: `signoff run --record` ended SIGNOFF PASS in the sixteenth pass
  (`runs/sixteenth_pass.rst`).

Flat timing across the levels, which the project checks itself, misses
setup at SS by 1.2 ps on 6 endpoints in func and bist, from a lane's
`step_valid` into the step arbiter and the ray store, where the top's
sign-off on the lane's abstract reads +5.4 ps. It stays open in
`signoff/pending`. The cause is in the lane's views: each output has one
clock-to-output table, written with an ideal ramp at `clk`, while the top
drives each lane's `clk` with a ramp of 24 to 28 ps. That puts the paths
from a lane up to about 8.8 ps later at SS than the views say, and clocks
the lane's registers later than its input arcs assume
(`runs/seventeenth_pass.rst`). The views are to be written so that they
hold over a band of ramps that the top is held to, and the top built
again on them.

The seventeenth pass rebuilt both levels from an empty build folder with
`make signoff`. The lane came out with the same figures, and its
`signoff run` ended SIGNOFF PASS with its `record` check passing 22 of 22
items. The top's final stage was stopped by hand and run again
on its own; it repeated every figure of the sixteenth pass's flow and ECO,
but the top's sign-off, the own checks that read the routed top, and the
hand-off did not run in that pass.

The bench's `reset_errors` and `admissions` tests check that after every
reset the top holds each lane's full credits, seen in the run of a flood at
full rate and in the lanes' clock gates closing when the unit is idle.

The top's global routing keeps back 10% of each layer. At 15% the route
after the clock tree overflowed at the high ray-store SRAM's east edge,
where M6 is the only horizontal layer over the SRAMs across the south
lanes' pin band.

The thirteenth pass mended three faults at the ports of `rtu` and one in the
constraints. A second node result for a slot that is still in the lane is
now dropped and counted at any spacing. Ready and done slots are picked in
turn, so that no ray is overtaken without bound. Format errors are counted
only while the lane is out of reset, so none from before a reset is counted
after it. The BIST selects are held in no mode, so that func and bist time
the lane's `bist_en` port, the select registers and the paths through the
collar muxes at 1.111 ns. A test for each fault fails on the RTL before
the mends and passes on it now.

The ECO (`flow/scripts/eco.tcl`) runs in rounds on each routed level:
- Round 1 swaps threshold voltages on the failing paths. It chooses the
  swaps in one session and makes them in another, and keeps the round only
  if every wire is as it was.
- Round 2 repairs what is left, merges the lane's collar gates on
  `u_stack`'s `we_in`, and routes only the nets that it touched. Its first route try
  also routes afresh the kept nets whose stored wire is cut on a pin, which
  had stopped the router with `DRT-1231`.
- The swap round holds cells whose faster flavours are all barred, such as
  the hold delay cells, and each step reads the extraction of its own input
  (f798091).
- On the lane, the ECO took setup at SS from -16.7 to +5.0 ps, and on the
  top from -15.7 to +4.6 ps, on its own extraction, and left no slew
  violator at either level.

The open rows are in `signoff/pending`. The known weaknesses are listed at
the end of `runs/thirteenth_pass.rst`, `runs/fourteenth_pass.rst`,
`runs/fifteenth_pass.rst`, `runs/sixteenth_pass.rst`,
`runs/seventeenth_pass.rst` and `runs/eighteenth_pass.rst`.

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
| `make own-faults` | each own check, and the ECO's two extraction errors, run on bad inputs, which each must fail |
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
