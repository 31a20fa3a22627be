#!/usr/bin/env bash
# ============================================================================
# hit_latency.sh : hit latency check on the RTL and both netlists
# ============================================================================
#
# Usage: tests/hit_latency.sh DIR [LEVEL...]
#
# LEVEL is rtl, synth or final (all three by default). The netlists are
# read from BUILD and never made here. HIT_LATENCY_LIBERTY names the cell
# libraries for the gate models, HIT_LATENCY_RTL a folder that stands in
# for the RTL's own, and HIT_LATENCY_GATE_RUNS the runs (by their
# plusargs, one a line) taken at gate level in place of every run of the
# design description. HIT_LATENCY_DESIGN names another description (a
# later revision), and HIT_LATENCY_SYNTH_FRONT, HIT_LATENCY_FINAL_FRONT
# and HIT_LATENCY_FINAL_TOP its netlists.
#
# The RTL runs in Verilator, as the sign-off bench does. A netlist level
# runs in the four-state simulator that HIT_LATENCY_GATE_SIMULATOR names
# (its command line up to the file list), from all X, because Verilator
# took over 40 minutes to compile the two netlists and was stopped.
set -u
cd "$(dirname "$0")/.."

dir=$(mkdir -p "$1" && cd "$1" && pwd)
shift
levels=${*:-rtl synth final}
build=${BUILD:-build}
rtl=${HIT_LATENCY_RTL:-}
design=${HIT_LATENCY_DESIGN:-design.json}
threads=${HIT_LATENCY_THREADS:-4}
checker=tests/hit_latency/txu_hit_latency_check.sv
bind=tests/hit_latency/txu_hit_latency_bind.sv

json() { python3 -c "import json, sys; print('\n'.join(eval(sys.argv[1], {'d': json.load(open(sys.argv[2]))})))" "$1" "$design"; }
mapfile -t design_files < <(json 'd["files"]')
mapfile -t bench_files  < <(json 'd["bench"]["files"]')
mapfile -t all_runs     < <(json 'd["bench"]["plusargs"]')

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
sources() {
  local level=$1 out=$2 top front
  case $level in
    rtl)
      for file in "${design_files[@]}"; do
        if [ -n "$rtl" ]; then realpath "$rtl/$(basename "$file")"; else realpath "$file"; fi
      done
      realpath rtl/models/*.sv scripts/scan_cells.v
      realpath "$checker"
      ;;
    synth|final)
      if [ "$level" = synth ]; then
        top=$build/bayfield_txu/synth/bayfield_txu.v
        front=${HIT_LATENCY_SYNTH_FRONT:-$build/txu_front/synth/txu_front.v}
      else
        top=${HIT_LATENCY_FINAL_TOP:-$build/bayfield_txu/place/results/asap7/bayfield_txu/base/6_final.v}
        front=${HIT_LATENCY_FINAL_FRONT:-$build/txu_front/place/results/asap7/txu_front/base/6_final.v}
      fi
      python3 scripts/scan_flush.py models --netlist "$top" --block "$front" \
        --liberty ${HIT_LATENCY_LIBERTY:?the cell libraries are not named} \
        --cells scripts/scan_cells.v --models rtl/models/*.sv --bench "$checker" --out "$out" >&2 || return 1
      cat "$out/files.f"
      ;;
    *)
      echo "hit latency: unknown level $level" >&2
      return 1
      ;;
  esac
  realpath "${bench_files[@]}" "$bind"
}

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
results=()
failed=0

for level in $levels; do
  out=$dir/$level
  mkdir -p "$out"
  rm -f "$out"/*.log
  if ! sources "$level" "$out" > "$out/bench.f.new"; then
    results+=("$level|build|.|.|no sources")
    failed=$((failed + 1))
    continue
  fi
  mv "$out/bench.f.new" "$out/bench.f"

  stamp=$(xargs cat < "$out/bench.f" | sha256sum)
  if [ "$level" != rtl ]; then
    if [ -z "${HIT_LATENCY_GATE_SIMULATOR:-}" ]; then
      echo "hit latency: no gate-level simulator is named"
      results+=("$level|build|.|.|no simulator")
      failed=$((failed + 1))
      continue
    fi
  elif [ -x "$out/obj/bench" ] && [ "$(cat "$out/obj/sources.sha" 2>/dev/null)" = "$stamp" ]; then
    echo "hit latency: $level is built from the same sources"
  else
    echo "hit latency: building $level"
    rm -rf "$out/obj"
    # Split the generated code to bound the compiler's memory
    if ! verilator --binary --timing --timescale 1ns/1ps --top-module txu_tb -Itb \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
        -j "$threads" --Mdir "$out/obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        -f "$out/bench.f" > "$out/build.log" 2>&1; then
      grep -m 3 '^%Error' "$out/build.log"
      results+=("$level|build|.|.|does not build")
      failed=$((failed + 1))
      continue
    fi
    echo "$stamp" > "$out/obj/sources.sha"
  fi

  runs=("${all_runs[@]}")
  if [ "$level" != rtl ] && [ -n "${HIT_LATENCY_GATE_RUNS:-}" ]; then
    mapfile -t runs <<< "$HIT_LATENCY_GATE_RUNS"
  fi

  for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/+test=//; s/ +seed=/_/; s/[^A-Za-z0-9_]/_/g')
    log=$out/$name.log
    # shellcheck disable=SC2086
    if [ "$level" = rtl ]; then
      "$out/obj/bench" +verilator+seed+1 $args > "$log" 2>&1
    else
      $HIT_LATENCY_GATE_SIMULATOR -f "$out/bench.f" --top txu_tb -Itb $args > "$log" 2>&1
    fi
    code=$?

    beats=$(sed -n 's/^hit latency: \([0-9]*\) hit beats timed.*/\1/p' "$log")
    figure=$(sed -n 's/^FIGURE hit_latency_cycles \([0-9]*\)$/\1/p' "$log")
    verdict=pass
    if [ "$code" -ne 0 ] || grep -qE '%Error|^ERROR:' "$log" || ! grep -q '^BENCH PASS' "$log"; then
      verdict="fail, exit $code"
    elif grep -q '^hit latency: no hit beat timed' "$log"; then
      beats=0
    elif [ -z "$beats" ] || [ -z "$figure" ]; then
      verdict="fail, no figure"
    fi
    if [ "$verdict" != pass ]; then
      failed=$((failed + 1))
      grep -m 2 -E 'Assertion failed|^%Error|^ERROR:|^BENCH FAIL' "$log" | sed 's/^/  /'
    fi
    results+=("$level|$args|${beats:-.}|${figure:-.}|$verdict")
  done
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo
printf '%-6s  %-40s  %11s  %7s  %s\n' Level Run "Timed beats" Longest Verdict
printf '%-6s  %-40s  %11s  %7s  %s\n' ------ ---------------------------------------- ----------- ------- -------
for row in "${results[@]}"; do
  IFS='|' read -r level args beats figure verdict <<< "$row"
  printf '%-6s  %-40s  %11s  %7s  %s\n' "$level" "$args" "$beats" "$figure" "$verdict"
done
echo "$((${#results[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
