#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both revisions to GDS, sign-off and own checks
# ============================================================================
#
# Usage: tests/signoff.sh [--release]
#
# The sign-off command runs the partitions first, since each top's levels
# check reads its partition's run. The own checks that
# read only the layouts run beside the sign-off runs, and those that read a
# sign-off run's exports follow it.
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/signoff_steps
JOBS=${SIGNOFF_JOBS:-8}
RELEASE=
[ "${1:-}" = --release ] && RELEASE=--release

rm -rf "$OUT"
mkdir -p "$OUT"
start_all=$SECONDS

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee -a "$OUT/summary.txt"
  else
    echo "FAIL  $name ($((SECONDS - start)) s)" | tee -a "$OUT/summary.txt"
    tail -25 "$OUT/$name.log" | sed 's/^/      /'
  fi
}

# signoff_step NAME [BARS [JOBS]]
signoff_step() {
  run_step "signoff_$1" signoff run "signoff/$1.toml" -j "${3:-$JOBS}" ${2-$RELEASE} --out "build/signoff/$1"
  grep -h '^SIGNOFF' "$OUT/signoff_$1.log" | sed "s/^/      /"
}

# ECO 1 alone is signed off whole without the release bars, because the
# testbench's directed run for it stands open in signoff/pending.
eco1_step() {
  signoff_step "$1" "" "${2:-$JOBS}"
}

FRONT=build/txu_front/place/results/asap7/txu_front/base
TOP=build/bayfield_txu/place/results/asap7/bayfield_txu/base
FRONT_B=build/txu_front_rev_b/place/results/asap7/txu_front/base
TOP_B=build/bayfield_txu_rev_b/place/results/asap7/bayfield_txu/base
RTL_B=$(python3 -c "import json; print(' '.join(json.load(open('designs/bayfield_txu_rev_b.json'))['files']))")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Revision A's levels, then ECO 1 and ECO 2 on its routed partition, and
# the tops with ECO 1 alone and with revision B from them
run_step layout_a make final-front abstract-front final-top images NUM_CORES=8
run_step layout_b make eco1-front eco2-front abstract-front-rev-a1 final-top-rev-a1 \
  abstract-front-rev-b final-top-rev-b NUM_CORES=8
run_step hold_buffers make hold-buffers NUM_CORES=8
run_step clock_report make clock-report NUM_CORES=8

# ----------------------------------------------------------------------------
# Own checks on the layouts
# ----------------------------------------------------------------------------
layout_checks() {
  run_step equiv_eco1   make equiv-eco1-front
  run_step equiv_eco2   make equiv-eco2-front
  run_step scan_front_a make scan-front SCAN_FRONT_NETLIST=$FRONT/6_final.v
  run_step scan_top_a   make scan-top SCAN_FRONT_NETLIST=$FRONT/6_final.v SCAN_TOP_NETLIST=$TOP/6_final.v
  run_step scan_front_b make scan-front SCAN_FRONT_NETLIST=$FRONT_B/6_final.v SCAN_DIR=build/scan_rev_b \
    SCAN_FRONT_DIR=build/scan_rev_b/txu_front
  run_step scan_top_b   make scan-top SCAN_FRONT_NETLIST=$FRONT_B/6_final.v SCAN_TOP_NETLIST=$TOP_B/6_final.v \
    SCAN_DIR=build/scan_rev_b SCAN_TOP_DIR=build/scan_rev_b/bayfield_txu
  run_step reset_x_a    make reset-x
  run_step reset_x_b    make reset-x RESET_X_RTL="$RTL_B" RESET_X_DIR=build/reset_x_rev_b
  run_step reset_x_net_a make reset-x-netlist SCAN_FRONT_NETLIST=$FRONT/6_final.v SCAN_TOP_NETLIST=$TOP/6_final.v
  run_step reset_x_net_b make reset-x-netlist SCAN_FRONT_NETLIST=$FRONT_B/6_final.v SCAN_TOP_NETLIST=$TOP_B/6_final.v \
    RESET_X_DIR=build/reset_x_rev_b
  run_step sram_gates_a  make sram-gates
  run_step sram_gates_b  make sram-gates SRAM_GATES_DEF=build/bayfield_txu_rev_b/final/final.def
  run_step sram_gates_bad make sram-gates-bad
  run_step gate_timing  make gate-timing NUM_CORES=2
  run_step gating_a     make gating
  run_step gating_b     make gating GATING_DIR=build/gating_rev_b GATING_DESIGN=designs/bayfield_txu_rev_b.json \
    GATING_PLUSARGS=+revision=b
  run_step gating_bad   make gating-bad
  run_step gate_assert_bad make gate-assert-bad
  run_step hit_latency_a make hit-latency
  run_step hit_latency_b make hit-latency-rev-b
  run_step vt_front_a   python3 scripts/vt_share.py build/txu_front/final/final.def
  run_step vt_front_b   python3 scripts/vt_share.py build/txu_front_rev_b/final/final.def
  run_step vt_top       python3 scripts/vt_share.py build/bayfield_txu/final/final.def \
    --lef build/txu_front/abstract/txu_front.lef
  # Floorplan and scan targets hold at placement, where utilization starts
  run_step floorplan_top python3 scripts/check_floorplan.py bayfield_txu build/bayfield_txu/check/bayfield_txu.def \
    --lef build/txu_front/abstract/txu_front.lef --config flow/bayfield_txu/config.mk \
    --partition-def build/txu_front/check/txu_front.def
  run_step floorplan_gate_bad tests/floorplan_gate_bad.sh build/bayfield_txu/check/bayfield_txu.def \
    build/txu_front/check/txu_front.def build/txu_front/abstract/txu_front.lef build/floorplan_gate_bad
}

layout_checks &
checks=$!

# ----------------------------------------------------------------------------
# Sign-off, partitions first
# ----------------------------------------------------------------------------
# The three partitions run side by side, each with a third of the jobs.
signoff_step txu_front "$RELEASE" $((JOBS / 3 + 1)) &
partitions=$!
eco1_step txu_front_eco1 $((JOBS / 3 + 1)) &
partitions="$partitions $!"
signoff_step txu_front_rev_b "$RELEASE" $((JOBS / 3 + 1)) &
wait $partitions $!
run_step select_loop_a make select-loop
run_step select_loop_b make select-loop LOOP_RUN=build/signoff/txu_front_rev_b

# The own checks on the layouts (the hit-latency bench alone takes near an
# hour) go on beside the tops' sign-off: none of them feeds a top's run.
signoff_step bayfield_txu
revision_a_checks() {
  run_step power_groups_a make power-groups
  run_step flat_timing_a make flat-timing
  run_step views_a make views REVISION=a
  run_step views_bad_a make views-bad REVISION=a
}
revision_a_checks &
after_a=$!

# The tops run one at a time: a top's routing check alone takes some 8 GB,
# and three at once ran out of memory.
eco1_step bayfield_txu_rev_a1
signoff_step bayfield_txu_rev_b
wait $after_a
run_step power_groups_b make power-groups POWER_RUN=build/signoff/bayfield_txu_rev_b
run_step flat_timing_b make flat-timing FLAT_DIR=build/flat_timing_rev_b \
  FLAT_TOP_RUN=build/signoff/bayfield_txu_rev_b FLAT_FRONT_RUN=build/signoff/txu_front_rev_b
run_step views_b make views REVISION=b
run_step views_bad_b make views-bad REVISION=b
wait $checks

passed=$(grep -c '^PASS' "$OUT/summary.txt")
failed=$(grep -c '^FAIL' "$OUT/summary.txt")
echo "$passed passed, $failed failed, $(((SECONDS - start_all) / 60)) minutes"
[ "$failed" -eq 0 ]
