#!/usr/bin/env bash
# ============================================================================
# mutants.sh : formal proofs of the top's two surviving mutants
# ============================================================================
#
# Usage: tests/formal/mutants.sh [DIR] [--bad]
#
# DIR defaults to build/formal. With --bad, both proofs run on mutants that
# change the outputs (bit 0 of the same scheduler term, and the clear with
# inval_request_q held at 1), and the script passes only when both end in a
# counterexample.
set -u
cd "$(dirname "$0")/../.."

dir=build/formal
bad=0
for arg in "$@"; do
  case $arg in
    --bad) bad=1 ;;
    *) dir=$arg ;;
  esac
done
mkdir -p "$dir"
dir=$(cd "$dir" && pwd)
threads=${FORMAL_THREADS:-4}

for tool in yosys sby yosys-smtbmc yices-smt2 z3 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL mutants: $tool not found"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------
export FORMAL_MUTANTS=$dir/rtl
mkdir -p "$FORMAL_MUTANTS"

python3 - "$FORMAL_MUTANTS" "$bad" <<'PY' || exit 1
import sys

target, bad = sys.argv[1], sys.argv[2] == "1"


def mutate(name, module, old, new):
    text = open(f"rtl/{name}.sv").read()
    if text.count(old) != 1 or text.count(f"module {module} (") != 1:
        sys.exit(f"mutants: {name}.sv no longer holds the mutated line")
    text = text.replace(old, new).replace(f"module {module} (", f"module {module}_mutant (")
    open(f"{target}/{module}_mutant.sv", "w").write(text)


term = "(next1_fetch[i][s] ? size_q[i][s] : 4'd0)"
mask = "4'b1110" if bad else "4'b1101"
mutate("txu_sched", "txu_sched",
       f"next1_size[i]     = next1_size[i] | {term};",
       f"next1_size[i]     = next1_size[i] | ({term} & ((i == 1 && s == 6) ? {mask} : 4'b1111));")

clear = "assign cache_clear = inval_request_q && !inval_done && cache_quiet;"
mutate("bayfield_txu", "bayfield_txu", clear,
       "assign cache_clear = 1'b1 && !inval_done && cache_quiet;" if bad else
       "assign cache_clear = inval_request_q && 1'b1 && cache_quiet;")
PY

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
if [ "$bad" = 1 ]; then
  sched_tasks=bad
  inval_tasks=bad
  expected=FAIL
else
  sched_tasks=$(sby --dumptasks tests/formal/mutant_sched.sby | grep -vx bad)
  inval_tasks=$(sby --dumptasks tests/formal/mutant_inval.sby | grep -vx bad)
  expected=PASS
fi

# shellcheck disable=SC2086
sby -f -j "$threads" --prefix "$dir/sched" tests/formal/mutant_sched.sby $sched_tasks > "$dir/sched.log" 2>&1
# shellcheck disable=SC2086
sby -f -j "$threads" --prefix "$dir/inval" tests/formal/mutant_inval.sby $inval_tasks > "$dir/inval.log" 2>&1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
failed=0
passed=0
for proof in sched inval; do
  tasks_var=${proof}_tasks
  for task in ${!tasks_var}; do
    status=$(cut -d' ' -f1 "$dir/${proof}_$task/status" 2>/dev/null || echo MISSING)
    seconds=$(grep -o "Elapsed clock time.*(\([0-9]*\))" "$dir/${proof}_$task/logfile.txt" 2>/dev/null |
              sed 's/.*(\([0-9]*\))/\1/')
    if [ "$status" = "$expected" ]; then
      echo "PASS $proof $task: $status in ${seconds:-?} s"
      passed=$((passed + 1))
    else
      echo "FAIL $proof $task: $status, expected $expected"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
