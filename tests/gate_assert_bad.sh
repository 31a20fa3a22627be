#!/usr/bin/env bash
# ============================================================================
# gate_assert_bad.sh : gate assertion must catch a shut gate
# ============================================================================
#
# Usage: tests/gate_assert_bad.sh DIR
#
# Two copies of the RTL each force one macro's gate enable low: data bank 5
# in one, tag copy 1 pair 0 in the other. The test passes only when the
# directed run fails on the wrapper's assertion in the scope of that macro.
set -u
cd "$(dirname "$0")/.."

dir=$1
failed=0

# ----------------------------------------------------------------------------
# One copy
# ----------------------------------------------------------------------------
check_copy() {
  local name=$1 file=$2 old=$3 new=$4 scope=$5 wrapper=$6
  local source=$dir/$name/source
  rm -rf "$dir/$name"
  mkdir -p "$source"
  cp rtl/*.sv "$source/"
  python3 - "$source/$file" "$old" "$new" <<'PATCH' || return 1
import sys

path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"gate_assert_bad: {path} does not hold '{old}' exactly once")
open(path, "w").write(text.replace(old, new))
PATCH

  "${MAKE:-make}" --no-print-directory gate-assert \
    GATE_ASSERT_RTL="$(ls "$source"/*.sv | tr '\n' ' ')" GATE_ASSERT_DIR="$dir/$name" > "$dir/$name/make.log" 2>&1
  local status=$?
  local log=$dir/$name/sim.log
  if [ "$status" -ne 0 ] && grep -A1 "$wrapper:[0-9]*: .*assertion failed" "$log" | grep -qF "Scope: $scope"; then
    echo "PASS gate_assert_bad $name: shut gate caught in $scope"
    grep -m1 -A1 "$wrapper:[0-9]*: .*assertion failed" "$log" | sed 's/^/  /'
  else
    echo "FAIL gate_assert_bad $name: exit $status, no assertion failure in $scope"
    tail -5 "$log" 2>/dev/null | sed 's/^/  /'
    failed=1
  fi
}

# ----------------------------------------------------------------------------
# Data bank and tag macro
# ----------------------------------------------------------------------------
check_copy data txu_banks.sv \
  ".clock_enable (bank_enable[bank])," \
  ".clock_enable (bank_enable[bank] & (bank != 5))," \
  "txu_tb.dut.u_banks.g_bank[5].u_bank" txu_sram_data.sv

check_copy tag txu_tags.sv \
  ".clock_enable (tag_clock_enable[copy][pair])," \
  ".clock_enable (tag_clock_enable[copy][pair] & !(copy == 1 && pair == 0))," \
  "txu_tb.dut.u_tags.g_copy[1].g_pair[0].u_macro" txu_sram_tag.sv

exit $failed
