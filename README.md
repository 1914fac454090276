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

The specification is in `doc/spec.rst`, the ports, packets and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
the notes for chip integration in `doc/integration.rst`.

## Targets and results

Measured on the runs named in the last column, from the RTL of commit
7e0676f (records in `runs/`). The lane's figures after routing are those of
`signoff run signoff/rtu_lane.toml` on extracted parasitics; the top's stop
at its clock tree and global routing.

| target | limit | measured | run |
|---|---|---|---|
| node steps a cycle, sustained | at least 0.95 | 0.958 | bench `test=workload` |
| result to next request, no contention | at most 10 cycles | 10 (world-space step), 9 otherwise | bench `test=workload` |
| March C- of all 14 macros | at most 6,000 cycles | 2,564 | bench `test=bist` |
| bench runs passing | 12 of 12 | 12 of 12 at both levels | `signoff run --only bench` |
| line and branch coverage | at least 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| lane mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run signoff/rtu_lane.toml --only mutants` |
| top mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff run signoff/rtu.toml --only mutants` |
| lane cells (estimate) | about 24,000 | 52,269 at synthesis | lane first synthesis |
| top cells without lanes (estimate) | about 13,000 | 16,210 at synthesis | `make rtu-synth` |
| lane setup, SS, routed | 0 ps or better | -71.4 ps, 46 endpoints | lane first full pass |
| lane hold, routed | 0 ps or better | passes at SS and FF | lane first full pass |
| lane DRC markers, LVS | none | 0, LVS passes | lane first full pass |
| lane IR drop | at most 0.5% | passes | lane first full pass |
| top setup, SS, after clock tree | 0 ps or better | -396.4 ps | top first full pass |
| top global-route overflow | none | 67,118 | top first full pass |
| lane outline | at most 1.5:1, 52% at start | 1.15:1, 52.6% | `make lane-check` |
| top outline | at most 1.3:1 | 1.02:1, 388.3 x 395.0 um, spine 64 um | top placement |
| scan chains | at most 500 flip-flops | lane 43 of at most 446, top 8 of at most 418 | scan stitching |
| scan flush | every chain | 43 of 43 lane chains (routed), 180 of 180 top chains (placed) | `make scan-flush-lane`, `scripts/scan_flush.py` |
| control outputs after reset | never unknown | none unknown in 300 edges | `make four-state` |
| SLVT share | at most 25% a level | lane 0.81% of cells (routed), top 1.37% (placed) | `make slvt-share` |
| idle power | at most 15% of the workload's | 3.6%, trial only | `make idle-power` |

## Status

Neither level is signed off, and the RTL is not frozen.

The lane has been through the whole flow to GDS and through every check of
`signoff run`. Its open items stand in `signoff/pending`: 46 clock-gate
enables fed from input ports miss setup by up to 71 ps, and 46 pins exceed
the slew limit.

The top stopped in global routing on its first full pass, with lane views
written from the lane's database after its clock tree. Its lane-to-top paths
that end at clock-gate enables miss by about 400 ps, and the spine overflows.
No full `signoff run` of the top has been made, since it needs the routed
top.

Open work, with its cause:

- The lane's and the top's clock-gate enables that come from ports or from
  lane outputs need registering in the RTL (the lane's `rtu_lane_in`, the
  top's step arbiter and admission logic), which is why the RTL is not frozen.
- The lane's tree has about 350 ps of skew between the clock gates and the
  registers behind them, and the top's tree balances away the delay chain
  meant to match the lanes' insertion delay.
- The ECO stage (`flow/scripts/eco.tcl`) has not completed a run: the first
  stopped on missing global routes, and the second was stopped by the
  machine's memory limit in detailed routing while the sign-off ran beside
  it. It is not yet part of the final stage.
- Flat timing across both levels and the idle power need the routed top for
  sign-off figures. They have run only as trials on the placed top
  (`runs/top_first_pass.rst`), where flat setup misses by 218 ps at the slow
  corner and idle power is 3.6% of the workload's, on netlists older than
  the reset change.
- The lane is 2.2 times its cell estimate (design review R17), so the unit
  is about 225,000 cells against the plan's 109,000.
- The collar selects are held by case analysis on the lane's `bist_en` port,
  which stops at the lane's BIST register, so func and bist time the collar
  muxes both ways (pessimistic).
- A result injected within three cycles of the same slot's previous result
  can be taken instead of dropped, since the result buffer's ray-table read
  comes before the previous result's write-back. The bench waits 16 cycles
  before injecting stale results. Outside units that keep the protocol never
  send such a result.
- One top mutant survives: a slot-address bit of the ray table's live-slot
  read. It feeds only the lane's busy output, whose clock-gate term the top's
  free-slot mask already covers, so no bench can see it. This rests on the
  code and on identical traces, not on a proof.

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
| `make rtu-final` | rtu to GDS with the lane's views (stops in global routing at present) |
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
