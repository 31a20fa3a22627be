#!/usr/bin/env bash
# ============================================================================
# gating.sh : SRAM clock gate cases R15 and R16 on the RTL
# ============================================================================
#
# Usage: tests/gating.sh DIR
#
# GATING_SIMULATOR is the simulator's command line up to the file list.
# GATING_RTL names a folder that stands in for rtl/ (a copy with a fault),
# GATING_DESIGN another design description, and GATING_PLUSARGS adds
# plusargs such as +cases=r16 or +seed=2.
set -u
cd "$(dirname "$0")/.."

dir=$(mkdir -p "$1" && cd "$1" && pwd)
simulator=${GATING_SIMULATOR:?GATING_SIMULATOR names no simulator}
rtl=${GATING_RTL:-}
design=${GATING_DESIGN:-design.json}
models=rtl/models
if [ -n "$rtl" ] && [ -d "$rtl/models" ]; then
  models=$rtl/models
fi

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

sources() {
  local file line
  for file in "${design_files[@]}"; do
    if [ -n "$rtl" ]; then
      realpath -e "$rtl/$(basename "$file")" || return 1
    else
      realpath -e "$file" || return 1
    fi
  done
  realpath -e "$models"/*.sv scripts/scan_cells.v || return 1
  while read -r line; do
    case $line in
      //*|'') ;;
      +incdir+*) echo "+incdir+$(realpath "${line#+incdir+}")" ;;
      *) realpath -e "$line" || return 1 ;;
    esac
  done < tests/gating/txu_gating.f
}

if ! sources > "$dir/files.f"; then
  echo "gating: a source file is missing"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
start=$(date +%s.%N)
# shellcheck disable=SC2086
$simulator -f "$dir/files.f" --top txu_gating_tb ${GATING_PLUSARGS:-} > "$dir/sim.log" 2>&1
code=$?
seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')

grep -E '^  r1[56]_' "$dir/sim.log"
if [ "$code" -eq 0 ] && grep -q '^txu_gating: PASS' "$dir/sim.log"; then
  echo "gating: pass in $seconds s ($dir/sim.log)"
  exit 0
fi
grep -m 8 -iE 'error|assert|^txu_gating: FAIL' "$dir/sim.log" | sed 's/^/  /'
echo "gating: FAIL, exit $code in $seconds s ($dir/sim.log)"
exit 1
