#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/signoff_steps
mkdir -p "$OUT"
passed=0
failed=0
JOBS=${SIGNOFF_JOBS:-4}

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$OUT/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

FRONT=build/txu_front/place/results/asap7/txu_front/base
TOP=build/bayfield_txu/place/results/asap7/bayfield_txu/base

# Layout of both levels, partition first
run_step layout make final-front abstract-front final-top images NUM_CORES=8

# The sign-off command, one level at a time; the top's levels check reads the
# partition's run
run_step signoff_front signoff run signoff/txu_front.toml    -j "$JOBS" --out build/signoff/txu_front
run_step signoff_top   signoff run signoff/bayfield_txu.toml -j "$JOBS" --out build/signoff/bayfield_txu

# Own checks on the final netlists and layouts
run_step scan_front   make scan-front SCAN_FRONT_NETLIST=$FRONT/6_final.v
run_step scan_top     make scan-top SCAN_FRONT_NETLIST=$FRONT/6_final.v SCAN_TOP_NETLIST=$TOP/6_final.v
run_step reset_x      make reset-x
run_step reset_x_net  make reset-x-netlist SCAN_FRONT_NETLIST=$FRONT/6_final.v SCAN_TOP_NETLIST=$TOP/6_final.v
run_step flat_timing  make flat-timing
run_step vt_front     python3 scripts/vt_share.py build/txu_front/final/final.def
run_step vt_top       python3 scripts/vt_share.py build/bayfield_txu/final/final.def --lef build/txu_front/abstract/txu_front.lef
# Floorplan and scan targets hold at placement, where utilization starts
run_step floorplan_top python3 scripts/check_floorplan.py bayfield_txu build/bayfield_txu/check/bayfield_txu.def \
  --lef build/txu_front/abstract/txu_front.lef --config flow/bayfield_txu/config.mk --partition-def build/txu_front/check/txu_front.def

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
