# Futtsu-RTU

Futtsu-RTU is the short-stack ray traversal unit of one GPU ray-tracing core.
It takes rays from the shader cluster, walks a two-level bounding volume
hierarchy of six children a node through an outside node cache and
intersection pipeline, and returns the closest hit of each ray. It holds 256
rays and completes one node step a cycle at 900 MHz. The design is a top
level `rtu` with four copies of the hardened partition `rtu_lane` and 14
SRAMs, in ASAP7, from SystemVerilog through OpenROAD-flow-scripts with the
project's own Tcl hooks.

![placed rtu_lane](runs/rtu_lane_place.png)

The specification is in `doc/spec.rst`, the ports, packets and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
the notes for chip integration in `doc/integration.rst`.

## Targets and results

Measured at commit e3b1d90 and later on this session's runs, named in the
last column (records in `runs/`). Figures at placement use ideal clocks and
the typical-only SRAM views, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| node steps a cycle, sustained | at least 0.95 | 0.958 | bench `test=workload` |
| result to next request, no contention | at most 10 cycles | 10 (world-space step), 9 otherwise | bench `test=workload` |
| March C- of all 14 macros | at most 6,000 cycles | 2,564 | bench `test=bist` |
| bench runs passing | 12 of 12 | 12 of 12 at both levels | `signoff run --only bench` |
| lane mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run signoff/rtu_lane.toml --only mutants` |
| top mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff run signoff/rtu.toml --only mutants` |
| lane cells (estimate) | about 24,000 | 52,269 | lane first synthesis |
| top cells without lanes (estimate) | about 13,000 | 16,210 | `make rtu-synth` at this commit |
| lane setup WNS at placement, SS | about -56 ps or better | -56.1 ps | lane placement |
| top setup WNS at placement, SS | about -56 ps or better | -4.1 ps | top placement |
| lane outline | at most 1.5:1, 52% at start | 1.15:1, 52.5% | lane placement |
| top outline | at most 1.3:1 | 1.02:1, 388.3 x 395.0 um, spine 64 um | top placement |
| scan chains | at most 500 flip-flops | lane 43 chains of at most 446 | lane placement |
| SLVT share | at most 25% a level | 0% at placement | lane placement |
| hold, IR drop, idle power, DRC, LVS | as specified | not yet measured | none |

## Status

Neither level is signed off. Both levels have been synthesized from the
full RTL and placed at 1.111 ns, and the bench passes at both levels. No
level has a clock tree, routing or GDS yet, so `signoff run` has run only its
function checks (lock, design, bench, mutants) and `--early`.

Open work, with its cause:

- The lane's 162 failing endpoints at placement all start at its `rst_n` port,
  which drives about 2,000 resets inside the lane's 35% budget. A reset
  register inside the lane, with the top's lane-facing state one edge later,
  is the planned fix.
- The lane is 2.2 times its cell estimate (design review R17), so the unit
  is about 225,000 cells against the plan's 109,000.
- The spine is 64 um, not the planned 50 um, because the 50 um spine
  overflowed global routing across the ray-store SRAMs. The top's own 8 scan
  chains are not stitched yet.
- The collar selects are held by case analysis on the lane's `bist_en` port,
  which stops at the lane's BIST register, so func and bist time the collar
  muxes both ways (pessimistic).
- A result injected within three cycles of the same slot's previous result
  can be taken instead of dropped, since the result buffer's ray-table read
  comes before the previous result's write-back. The bench waits 16 cycles
  before injecting stale results. Outside units that keep the protocol never
  send such a result.
- Four top mutants survive and need better tests: a slot-address bit of the
  ray table's live-slot read, bit 43 of the restart search's first-one
  select, the last-address term of the BIST store sequencer, and the
  stale-flag condition when a ray leaves an instance.
- Clock trees, routing, GDS, the full sign-off in every mode, scan flush,
  the four-state reset run, flat timing, IR drop and idle power have not run.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants` at both levels, `signoff run --early` on the placed
lane and on the synthesized top, the lane flow through global placement with
its constraint, macro and supply checks, and the project's floorplan and scan
check of the placed lane.

Other targets:

| target | result |
|---|---|
| `make lane-place` | rtu_lane synthesized, scan inserted, floorplanned and placed |
| `make rtu-place` | rtu synthesized and placed with the lane's abstract |
| `make rtu-check` | floorplan rules of the placed top |
| `make lane-check` | floorplan and scan rules of the placed lane |
| `python3 -m pytest model/tests` | reference model tests |
| `python3 -m model.make_cases` | regenerates `tests/cases` |

Built files go to `build/`, which may be a link to a cache folder.

## Tools

The project needs these tools, installed as on the `chip` machine image:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs a level off.
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD
  and OpenSTA.
- Yosys with read_slang, Verilator 5, Icarus Verilog 13.
- Python 3.11 with pytest, which `.ci/run` installs.
