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
The layout figures are those of the eighth pass's databases
(`runs/eighth_pass.rst`) and of the ninth pass's complete `signoff run` of
each level on them (`runs/ninth_pass.rst`), which the clean `make signoff`
of 6efc9bb gave again (`runs/tenth_pass.rst`). Figures marked (estimate)
rest on the typical-only model of the ray-store SRAMs, which sign-off
derates by 10% at every corner, or, at the top, on the lane's Liberty
abstract.

| target | limit | measured | run |
|---|---|---|---|
| node steps a cycle, sustained | at least 0.95 | 0.958 | bench `test=workload` |
| result to next request, no contention | at most 10 cycles | 10 (world-space step), 9 otherwise | bench `test=workload` |
| March C- of all 14 macros | at most 6,000 cycles | 2,564 | bench `test=bist` |
| collar logic on SRAM pins | none on read data, one mux level on address, enable and write data | top: 0 and 1, 1, 1; lane: 0 on read data, 1 on address and write data, **2 on `we_in` of `u_stack` and `u_trail`** (an AND2 and an AOI21 where one mux level is allowed) | `make collar-levels` on the eighth pass's routed netlists |
| bench runs passing | every run | 15 of 15 at both levels on the RTL (4901385); on the routed netlists, 24 of 24 at the lane (15e3b08) and 15 of 15 at the top (ninth pass, before the new reset tests) | sign-off runs |
| line and branch coverage | at least 90% | 100% and 100% at both levels | `signoff run` of 4901385 |
| lane mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 | `signoff run --only lock,design,bench,coverage,mutants` of 4901385 |
| top mutants caught | 26 of 30, 14 of 20 | 30 of 30 (1 set aside) and 20 of 20 | `signoff run --only lock,design,bench,coverage,mutants` of 4901385 |
| lane cells (estimate) | about 24,000 | 55,798 at synthesis, 64,731 routed (seventh pass's lane) | `scripts/slvt_share.tcl`, eighth pass |
| lane outline | at most 1.5:1, 52% at start | 1.15:1, 52.0%, 164.43 x 189.00 um die, 162.27 x 186.84 um core | `make lane-check` |
| top outline | at most 1.3:1 | 1.02:1, 395.06 x 403.11 um die, core inset 1.08 um, spine 64 um | `make rtu-check` |
| lane setup, SS | 0 ps or better | -3.0 ps on 7 endpoints (TNS -9.3 ps) | lane sign-off run, ninth pass |
| lane hold | 0 ps or better | +4.6 ps (FF), +8.2 ps (SS) | lane sign-off run, ninth pass |
| top setup, SS (estimate) | 0 ps or better | -4.9 ps on 9 endpoints (TNS -22.0 ps), `u_step_arb/reload_valid` to `u_admit/adm_ray[21]` | top sign-off run, ninth pass |
| top hold (estimate) | 0 ps or better | -4.0 ps on 18 endpoints at FF (TNS -25.9 ps), +25.1 ps at SS | top sign-off run, ninth pass |
| slew, SS | at most 0.32 ns, and 80 ps at a lane's data inputs and 60 ps at its clk | lane: none over (seventh pass's lane); top: 65 pins over at SS, worst 0.434 ns, `scan_out` port buffers and the ray store's select nets, with the ECO's repair not kept (5 pins in the seventh pass after the ECO) | sign-off runs, ninth pass |
| register clock-pin slew, TT | at most 60 ps | lane 50.1 ps; top 61.1 ps on 2 of 3,771 pins (82.5 ps on 4 in the seventh pass) | sign-off runs, ninth pass |
| port registers against the mean | within 55.6 ps | lane 22.6 ps; top 67.5 ps at SS on 694 of 2,431 (58.2 ps on 159 in the seventh pass) | sign-off runs, ninth pass |
| detailed routing | no violations | lane 0 in 38 minutes (seventh pass's lane), top 0 in 25 minutes (eighth pass) | flow logs |
| DRC, LVS | no markers beyond the stock rules, LVS clean | both levels pass | sign-off runs, ninth pass |
| static IR drop (estimate) | lane 0.5%, top 2.0% | lane 0.45%; top 1.61% on VSS and 1.39% on VDD, each lane drawing the 31.0 mW of its own run | sign-off runs, ninth pass |
| flat timing across the levels (estimate) | 0 ps or better | func SS setup -4.9 ps (43 endpoints), the top's own worst path; FF hold -6.1 ps (26 endpoints, lane outputs into `u_hit_merge`); shift SS passes | `make flat-timing`, eighth pass, and the clean `make signoff` runs of the ninth and tenth passes |
| scan chains | at most 500 flip-flops | lane 43 of at most 465, top 180 of 449 to 472 with the lanes | scan stitching |
| scan flush | every chain | 180 of 180 top chains and 43 of 43 lane chains, routed netlists (eighth pass) | `make scan-flush-top SCAN_STAGE=6_final` |
| control outputs after reset | never unknown | none unknown in 300 edges | `make four-state` |
| resets at the minimum length | every channel, mid-traffic, first cycle after | `test=reset`: six resets in full traffic, one at each of 115 edges of the lanes' transfers, busy and idle lanes, random traffic, from random register and SRAM contents; passes at both levels, and on the lane's routed netlist from seeds 1 to 3 and all ones | sign-off runs of 15e3b08 and 4901385 |
| SLVT share | at most 25% a level | lane 0.24% (154 of 64,731), top 9.27% (2,693 of 29,040), routed (eighth pass) | `make slvt-share` |
| idle power | at most 15% of the workload's | 3.24% (2.69 of 82.99 mW in standard cells, typical corner, 98.6% of pins annotated), routed netlists and sign-off parasitics of the eighth pass | `make idle-power`, eighth pass, and the clean `make signoff` of the tenth pass |

## Status

Neither level is signed off. Both levels' last complete `signoff run`
(ninth pass, and the clean `make signoff` of 6efc9bb) ended SIGNOFF OPEN on
their pending rows (`signoff/pending`). The RTL is frozen at bb4ba4b.

What is open, with its cause:

- Lane setup misses by 3.0 ps at SS on 7 endpoints (`u_in.u_result.full[1]`
  to `result_dist[6]`).
- Top setup misses by 4.9 ps at SS. The worst path, `u_step_arb/reload_valid`
  to `u_admit/adm_ray[21]`, runs through 18 buffers that repair strung in a
  chain; 8 of the 9 failing endpoints are on `obj_ray_data` inputs.
- Top hold misses by 4.0 ps at FF, and flat timing by 6.1 ps on lane outputs
  into `u_hit_merge`. The lane's fast view gave each output its latest
  clock-to-output, 13 to 15 ps after the earliest; it now gives the
  earliest, but no top has yet been built and signed off on it.
- Top slew: 65 pins over at SS, the output-port buffers beside their
  drivers, up to 380 um from their ports, and the ray store's select nets.
- Top clocks: the port registers spread 67.5 ps from their mean at SS
  against 55.6 ps, and two clock pins take 61.1 ps of ramp at TT against
  60 ps.
- The lane's collars put two gates on `we_in` of `u_stack` and `u_trail`,
  where one mux level is allowed.
- `make signoff` has not run as a whole on the current flow.

The eleventh pass changed the top's flow (b6b2f74) for the clock, slew and
setup misses: a clock tree in four bands of the core, each behind an equal
trunk from the chain, output-port buffers at their ports, clock-gate clones
within 20 um and a fanout limit in repair. On a trial of that flow from the
eighth pass's global placement, routed with no violations and extracted in a
session run by hand, the port registers spread -25.2/+48.0 ps at SS,
one pin broke its slew limit and the worst register clock ramp was 56.9 ps,
but setup missed by 104.7 ps on `scan_out[140]` in func, the lanes'
`scan_out` pins now reaching their port buffers through repeaters, and by
up to 42.6 ps into the hit merger's FIFO, which the old tree's late south
clock had helped. An incremental ECO, still in development and not in the
flow, repaired that trial to -20.7 ps (`scan_out[140]` alone) and FF hold
to +1.2 ps on its own estimate, but its route of the 1,154 nets that it
touched did not converge and was stopped. No top built with this flow has been through
`signoff run`; the figures in the table are still those of the eighth
pass's databases (`runs/eleventh_pass.rst`). The known weaknesses are
listed at the end of that record.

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
after another. The lane's group is the longest: the lane's synthesis,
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
