#!/usr/bin/env bash
# ============================================================================
# sram_gates_bad.sh : SRAM gate check must reject a bypassed gate
# ============================================================================
#
# Usage: tests/sram_gates_bad.sh DEF DIR
#
# In a copy of the top's DEF, data bank 6's clock pin is moved from its
# gate's output to the gate's own clock net. The test passes only when the
# check fails and names that macro.
set -u
cd "$(dirname "$0")/.."

source_def=$1
dir=$2
mkdir -p "$dir"
bad=$dir/bypassed.def

python3 - "$source_def" "$bad" <<'PATCH' || exit 1
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
macro = r"u_banks.g_bank\[6\].u_bank.u_macro"
gate = r"u_banks.g_bank\[6\].u_bank.u_gate.u_cell"
pin = f"( {macro} clk )"
gate_clock = re.search(r"\n(\s+-\s+\S+)(\s[^;]*?\(\s*" + re.escape(gate) + r"\s+CLK\s*\))", text)
if text.count(pin) != 1 or not gate_clock:
    sys.exit("sram_gates_bad: bank 6 or its gate is not in the DEF as expected")
text = text.replace(" " + pin, "", 1)
text = text.replace(gate_clock.group(0), gate_clock.group(0) + " " + pin, 1)
open(target, "w").write(text)
print("sram_gates_bad: bank 6 clock pin moved onto its gate's clock net")
PATCH

python3 scripts/check_sram_gates.py "$bad" > "$dir/check.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q 'fault: u_banks.g_bank\\\[6\\\].u_bank.u_macro' "$dir/check.log"; then
  echo "PASS sram_gates_bad: bypassed gate caught"
  grep '^fault\|^FAIL' "$dir/check.log" | sed 's/^/  /'
else
  echo "FAIL sram_gates_bad: exit $status, bank 6 not named"
  tail -5 "$dir/check.log" | sed 's/^/  /'
  exit 1
fi
