#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

top_netlist=${FLAT_TOP_NETLIST:-build/rtu/results/asap7/rtu/base/6_final.v}
lane_netlist=${FLAT_LANE_NETLIST:-build/rtu_lane/results/asap7/rtu_lane/base/6_final.v}
top_parasitics=${FLAT_TOP_PARASITICS:-build/signoff/rtu/parasitics}
top_db=${SLVT_TOP_DB:-build/rtu/results/asap7/rtu/base/6_final.odb}
lane_placed=${ECO_LANE_DB:-build/rtu_lane/results/asap7/rtu_lane/base/3_place.odb}
out=${FAULT_OUT:-build/flat/faults}
mkdir -p "$out"
missed=0
checked=0
controls=0
controls_failed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  checked=$((checked + 1))
  if "$@" > "$out/$name.log" 2>&1; then
    echo "MISSED $name: the check passed, see $out/$name.log"
    missed=$((missed + 1))
  elif ! grep -q -- "$pattern" "$out/$name.log"; then
    echo "MISSED $name: failed without '$pattern', see $out/$name.log"
    missed=$((missed + 1))
  else
    echo "caught $name: $(grep -m1 -- "$pattern" "$out/$name.log")"
  fi
}

# A fault shows little where the same run without it fails too.
expect_pass() {
  local name=$1
  shift
  controls=$((controls + 1))
  if "$@" > "$out/$name.log" 2>&1; then
    echo "passed $name"
  else
    echo "CONTROL FAILED $name: the run without a fault fails, see $out/$name.log"
    controls_failed=$((controls_failed + 1))
  fi
}

flat() {
  env FLAT_OUT="$out/flat_$1" FLAT_MODES="${FAULT_FLAT_MODE:-func}" FLAT_CORNERS="${FAULT_FLAT_CORNER:-slow}" "${@:2}" \
    sta -no_init -exit scripts/flat_timing.tcl
}

# One step of the ECO (flow/scripts/eco.tcl) on a copy of the lane's placed
# database, named as the step's input, in a work folder of its own. The
# flow's run target pipes the session through tee, so its shell is given
# pipefail, else a stopped session would end the target with 0.
eco() {
  local work="$out/eco_$1" input=$2
  local results="$work/results/asap7/rtu_lane/base"
  rm -rf "$work"
  mkdir -p "$results"
  cp "$lane_placed" "$results/$input" || return 0
  env ECO_STEP=repair ECO_ROUND=1 ECO_INPUT="$input" ECO_TRY=1 ECO_REPAIR=1 \
    SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M2-M6 LAYER_ADJUSTMENT=0.15 \
    make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
      DESIGN_CONFIG="$PWD/flow/rtu_lane/config.mk" WORK_HOME="$PWD/$work" \
      SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run RUN_SCRIPT="$PWD/flow/scripts/eco.tcl"
}

which=${1:-all}
if [[ ! $which =~ ^(flat|slvt|power|eco|all)$ ]]; then
  echo "usage: $0 [flat|slvt|power|eco|all]"
  exit 2
fi

if [[ $which == flat || $which == all ]]; then
  expect_pass flat_control \
    flat control
  expect_failure flat_missing_spef "FAIL missing" \
    flat spef FLAT_WITHOUT_SPEF=0 FLAT_TOP_PARASITICS=tests/cases/no_such_folder
  expect_failure flat_lane_unlinked "is a leaf cell, not the lane netlist" \
    flat unlinked FLAT_LANE_NETLIST=tests/cases/slvt_heavy.v
  expect_failure flat_foreign_spef "names that the netlist lacks" \
    flat foreign FLAT_WITHOUT_SPEF=0 FLAT_LANE_PARASITICS="$top_parasitics"
  expect_failure flat_short_clock "FAIL setup WNS" \
    flat clock FLAT_PERIOD_PS="${FAULT_FLAT_PERIOD_PS:-300}"
  expect_failure flat_no_reference "no port reference" \
    flat reference FLAT_PORT_REFERENCE=tests/cases/no_such_folder
fi

if [[ $which == slvt || $which == all ]]; then
  expect_failure slvt_missing "FAIL missing" \
    env SLVT_INPUTS=tests/cases/no_such.odb openroad -no_init -exit scripts/slvt_share.tcl
  expect_failure slvt_case "SLVT is 50.00% of the cells" \
    env SLVT_INPUTS=tests/cases/slvt_heavy.v openroad -no_init -exit scripts/slvt_share.tcl
  expect_pass slvt_case_limit \
    env SLVT_INPUTS=tests/cases/slvt_heavy.v SLVT_LIMIT_PCT=60 openroad -no_init -exit scripts/slvt_share.tcl
  expect_failure slvt_low_limit "FAIL rtu: SLVT is" \
    env SLVT_INPUTS="$top_db" SLVT_LIMIT_PCT=0.1 openroad -no_init -exit scripts/slvt_share.tcl
fi

if [[ $which == power || $which == all ]]; then
  expect_failure power_missing "FAIL missing" \
    python3 scripts/idle_power.py --top-netlist tests/cases/no_such.v --out "$out/power"
  expect_failure power_low_limit "FAIL idle standard-cell power" \
    python3 scripts/idle_power.py --top-netlist "$top_netlist" --lane-netlist "$lane_netlist" --limit-pct 0.1 \
      ${POWER_OPTIONS:-} --out "${POWER_OUT:-build/flat/power}"
  top_spef=${POWER_TOP_SPEF:-$top_parasitics/TT.spef}
  awk '/^\*D_NET/ { nets++ } nets < 1 || nets > 20' "$top_spef" > "$out/top_cut.spef"
  expect_failure power_unannotated "FAIL parasitics incomplete" \
    python3 scripts/idle_power.py --top-netlist "$top_netlist" --lane-netlist "$lane_netlist" \
      ${POWER_OPTIONS:-} --top-spef "$out/top_cut.spef" --out "${POWER_OUT:-build/flat/power}"
fi

if [[ $which == eco || $which == all ]]; then
  # a step whose input is no database that the ECO measured, and a round's
  # database whose extraction is missing
  expect_failure eco_unmeasured_input "FLW-9662" \
    eco unmeasured placed.odb
  expect_failure eco_missing_extraction "FLW-9663" \
    eco missing eco_7.odb
fi

echo "$((checked - missed)) of $checked faults caught, $((controls - controls_failed)) of $controls controls passed"
[ "$missed" -eq 0 ] && [ "$controls_failed" -eq 0 ]
