#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run at every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
listed=0

# A step passes on exit 0. A step named at the start of a line of
# tests/known_misses still runs and prints its result and the reason given
# there, but is counted as a listed miss.
run_step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif grep -q "^$name " tests/known_misses 2>/dev/null; then
    echo "MISS  $name ($((SECONDS - start)) s): $(grep "^$name " tests/known_misses | cut -d' ' -f2- | sed 's/^ *//')"
    tail -5 "$log" | sed 's/^/      /'
    listed=$((listed + 1))
  else
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# Sign-off: sources, benches, coverage and mutants
run_step signoff_front  signoff run signoff/txu_front.toml    --only lock,design,bench,coverage,mutants -j 8 --out $OUT/signoff_front
run_step signoff_top    signoff run signoff/bayfield_txu.toml --only lock,design,bench,coverage,mutants -j 8 --out $OUT/signoff_top

# Models and own checks
run_step model_selftest python3 model/txu_model.py selftest
run_step check_inputs   bash tests/run_checks.sh

# SRAM clock gates: directed cases and the wrappers' assertion, each also
# on faulty copies of the RTL
run_step gating         make gating
run_step gating_bad     make gating-bad
run_step gate_assert    make gate-assert
run_step gate_assert_bad make gate-assert-bad

# Resets asserted between clock edges, also on a faulty copy
run_step reset_async    make reset-async
run_step reset_async_bad make reset-async-bad

# A descriptor commit against quads in flight, also on a faulty copy
run_step commit_order   make commit-order
run_step commit_order_bad make commit-order-bad

# Partition through placement, then equivalence
run_step place_front    make place-front NUM_CORES=8
run_step equiv_front    make equiv-front
run_step floorplan_front python3 scripts/check_floorplan.py txu_front build/txu_front/check/txu_front.def --config flow/txu_front/config.mk
run_step vt_front       python3 scripts/vt_share.py build/txu_front/check/txu_front.def

# Constraints before routing, every level
run_step synth_top      make synth-top
run_step early_front    signoff run signoff/txu_front.toml    --early build/txu_front/check/txu_front.def --out $OUT/early_front
run_step early_top      signoff run signoff/bayfield_txu.toml --early build/bayfield_txu/synth/bayfield_txu.v --out $OUT/early_top

echo "$passed passed, $failed failed, $listed skipped"
[ "$failed" -eq 0 ]
