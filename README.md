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
those of the eighth pass's databases (`runs/eighth_pass.rst`): the seventh
pass's lane, and the top rebuilt on it from synthesis with the flow of
dacf5ee. Clean rebuilds of 781e934 and 7f5225f made the same lane, and the
second the same top placement, to the databases' SHA-1. The sign-off
figures are those of the ninth pass's complete `signoff run` of each level
on those databases (`runs/ninth_pass.rst`); the clean `make signoff` of
6efc9bb in the tenth pass gave every one of them again
(`runs/tenth_pass.rst`).

| target | limit | measured | run |
|---|---|---|---|
| node steps a cycle, sustained | at least 0.95 | 0.958 | bench `test=workload` |
| result to next request, no contention | at most 10 cycles | 10 (world-space step), 9 otherwise | bench `test=workload` |
| March C- of all 14 macros | at most 6,000 cycles | 2,564 | bench `test=bist` |
| bench runs passing | every run | 15 of 15 at both levels, on the RTL and the routed netlists | sign-off runs |
| line and branch coverage | at least 90% | 100% and 100% at both levels | sign-off runs |
| lane mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 | lane sign-off run |
| top mutants caught | 26 of 30, 14 of 20 | 29 of 30 (1 survivor, 1 set aside) and 20 of 20 | top sign-off run |
| lane cells (estimate) | about 24,000 | 55,798 at synthesis, 64,731 routed (seventh pass's lane) | `scripts/slvt_share.tcl`, eighth pass |
| lane outline | at most 1.5:1, 52% at start | 1.15:1, 52.0%, 164.43 x 189.00 um die, 162.27 x 186.84 um core | `make lane-check` |
| top outline | at most 1.3:1 | 1.02:1, 395.06 x 403.11 um die, core inset 1.08 um, spine 64 um | `make rtu-check` |
| lane setup, SS | 0 ps or better | -3.0 ps on 7 endpoints (TNS -9.3 ps) | lane sign-off run, ninth pass |
| lane hold | 0 ps or better | +4.6 ps (FF), +8.2 ps (SS) | lane sign-off run, ninth pass |
| top setup, SS | 0 ps or better | -4.9 ps on 9 endpoints (TNS -22.0 ps), `u_step_arb/reload_valid` to `u_admit/adm_ray[21]` | top sign-off run, ninth pass |
| top hold | 0 ps or better | -4.0 ps on 18 endpoints at FF (TNS -25.9 ps), +25.1 ps at SS | top sign-off run, ninth pass |
| slew, SS | at most 0.32 ns, and 80 ps at a lane's data inputs and 60 ps at its clk | lane: none over (seventh pass's lane); top: 65 pins over at SS, worst 0.434 ns, `scan_out` port buffers and the ray store's select nets, with the ECO's repair not kept (5 pins in the seventh pass after the ECO) | sign-off runs, ninth pass |
| register clock-pin slew, TT | at most 60 ps | lane 50.1 ps; top 61.1 ps on 2 of 3,771 pins (82.5 ps on 4 in the seventh pass) | sign-off runs, ninth pass |
| port registers against the mean | within 55.6 ps | lane 22.6 ps; top 67.5 ps at SS on 694 of 2,431 (58.2 ps on 159 in the seventh pass) | sign-off runs, ninth pass |
| detailed routing | no violations | lane 0 in 38 minutes (seventh pass's lane), top 0 in 25 minutes (eighth pass) | flow logs |
| DRC, LVS | no markers beyond the stock rules, LVS clean | both levels pass | sign-off runs, ninth pass |
| static IR drop | lane 0.5%, top 2.0% | lane 0.45%; top 1.61% on VSS and 1.39% on VDD, each lane drawing the 31.0 mW of its own run | sign-off runs, ninth pass |
| flat timing across the levels | 0 ps or better | func SS setup -4.9 ps (43 endpoints), the top's own worst path; FF hold -6.1 ps (26 endpoints, lane outputs into `u_hit_merge`); shift SS passes | `make flat-timing`, eighth pass, and the clean `make signoff` runs of the ninth and tenth passes |
| scan chains | at most 500 flip-flops | lane 43 of at most 465, top 180 of 449 to 472 with the lanes | scan stitching |
| scan flush | every chain | 180 of 180 top chains and 43 of 43 lane chains, routed netlists (eighth pass) | `make scan-flush-top SCAN_STAGE=6_final` |
| control outputs after reset | never unknown | none unknown in 300 edges | `make four-state` |
| SLVT share | at most 25% a level | lane 0.24% (154 of 64,731), top 9.27% (2,693 of 29,040), routed (eighth pass) | `make slvt-share` |
| idle power | at most 15% of the workload's | 3.24% (2.69 of 82.99 mW in standard cells, typical corner, 98.6% of pins annotated), routed netlists and sign-off parasitics of the eighth pass | `make idle-power`, eighth pass, and the clean `make signoff` of the tenth pass |

## Status

Neither level is signed off. The RTL is frozen at commit bb4ba4b, as the
specification states, since no miss that remains calls for a change to it.

In the ninth pass (`runs/ninth_pass.rst`) both levels went through
`signoff run` in full on the eighth pass's databases. The lane's run ended
SIGNOFF OPEN with 27 checks passed and slack open on its pending rows at
-3.0 ps. The top's run ended SIGNOFF OPEN with 25 checks passed, DRC, LVS,
routing, power and IR drop among them, and slack, clocks, electrical and
levels open on their pending rows: setup misses by 4.9 ps at SS, hold by
4.0 ps at FF, 65 pins are over their ramp limit at SS, the port registers
spread 67.5 ps from their mean against 55.6 ps, two clock pins take
61.1 ps of ramp against 60 ps, and levels is open because the lane is.

`make signoff` ran to its end in one go from a clean clone of 6efc9bb in
the tenth pass, in 5 hours 1 minute (`runs/tenth_pass.rst`). It rebuilt
both levels to GDS with the ECO stage, ran `signoff run` at both levels
(both SIGNOFF OPEN on their pending rows, with every figure of the ninth
pass) and the project's own checks, and exited with status 2, since flat
timing failed (setup -4.9 ps at SS, hold -6.1 ps at FF). The floorplan,
four-state, scan-input, scan flush, SLVT share and idle-power checks
passed. In that run the idle-power bench's build beside the top's
sign-off left the machine short of memory, and the out-of-memory killer
stopped one of the mutants check's proofs, so the top's mutants read 28 of
30 and 19 of 20 there (29 of 30 and 20 of 20 with the machine to itself,
ninth pass). The bench's build now runs after the top's sign-off
(bc9d2cb); that order has not yet run as a whole. The lane's and the top's
sign-off targets write their views again when `make signoff` starts them,
while the top's flow and the hand-off read them: the content is the same,
but the race is open.

A trial of three changes to the top's flow (port and fanout limits in
repair, a larger hold margin, and a branch of its own for the gates at the
spine's south end) narrowed the port registers' spread on the global
route's estimate, but left hold at -71.0 ps after global routing and did
not finish detailed routing. It was not kept (`runs/ninth_pass.rst`).

Open items of the routed levels, with their cause:

- Lane setup: 7 endpoints miss by up to 3.0 ps at SS after the ECO
  (`u_in.u_result.full[1]` to `result_dist[6]`).
- Top setup: 9 endpoints miss by up to 4.9 ps at SS
  (`u_step_arb/reload_valid` to `u_admit/adm_ray[21]`).
- Top hold: 18 endpoints miss by up to 4.0 ps at FF
  (`u_hit_merge/format_errors[8]` to `u_hit_fifo.entry[0][50]`), and flat
  timing finds lane outputs into `u_hit_merge` at -6.1 ps.
- Top slew: 65 pins over at SS. The `scan_out` port buffers sit beside the
  lanes' pins, about 200 um from their ports, and the ray store's select
  nets (an INVx13 with 88 loads) run above the ray-store SRAMs. The ECO's
  repair and route made them worse (83 violators), and was not kept. In the
  ninth pass's trial a ramp limit on the output ports did not make repair
  buffer the port nets. In the tenth pass's trial each output port's
  buffer was moved to its port before repair: the ECO's extraction then
  read 5 slew violators at SS and 9 at FF, against 65 and 71, but setup at
  SS fell to -31.2 ps before the ECO's repair (127 endpoints, into
  `u_step_arb/u_isect_ray_fifo`), and the ECO's route did not end; it was
  not kept (`runs/tenth_pass.rst`).
- Top clocks: the port registers spread 67.5 ps from the mean at SS
  (limit 55.6 ps). The gates' tree along the spine reaches the south end
  (input skid, hit merger) about 100 ps after the north end (step arbiter),
  and extraction adds about 35 ps there to the global route's estimate. In
  the ninth pass's trial a branch of their own for the south gates took the
  spread on the global route's estimate from -63.6/+67.2 ps to
  -49.5/+62.5 ps, but the tree builder then hung the result steer's gates
  on a slow leaf, and hold at its input registers read -71.0 ps. Two
  register clock pins take 61.1 ps of ramp at TT against 60 ps.
- The ECO removes and reroutes every signal wire, so that each round moves
  paths that it did not repair.

Other open items, with their cause:

- `-balance_levels`, still among the tree options of both levels, is
  obsolete in this OpenROAD and does nothing.
- The lane is 2.3 times its cell estimate (design review R17), so the unit
  counts 220,050 logic cells at all levels in the top's sign-off (ninth
  pass) against the plan's 109,000.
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
| `make signoff` | both levels rebuilt, `signoff run` at both levels (the lane's beside the top's build, the top's once the lane's has ended), and the project's own checks (those that read no sign-off parasitics beside the top's sign-off, then flat timing and idle power); fails if any fails |
| `make scan-flush-top` | scan flush through all 180 chains of the top with the lane's netlist |
| `make four-state` | four-state reset run of the RTL |
| `make flat-timing`, `make slvt-share`, `make idle-power` | the project's flat timing, SLVT share and idle power on the routed levels (`make idle-power-bench` builds the idle-power bench alone) |
| `make early-checks`, `make late-checks` | the own checks that read no sign-off parasitics, and those that do (flat timing, idle power); `make own-checks` runs both |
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
