#!/usr/bin/env bash
# ============================================================================
# floorplan_gate_bad.sh : scan enable check must reject an SRAM gate on scan_en
# ============================================================================
#
# Usage: tests/floorplan_gate_bad.sh TOP_DEF PARTITION_DEF LEF DIR
#
# In a copy of the top's placed DEF, data bank 6's clock gate has its test
# enable moved from its tie cell onto the scan enable net of a scan flop,
# which would clock the macro through every shift cycle. The test passes
# only when the floorplan check's scan_enable item fails and names that
# gate.
set -u
cd "$(dirname "$0")/.."

source_def=$1
partition_def=$2
lef=$3
dir=$4
mkdir -p "$dir"
bad=$dir/gate_on_scan_en.def

python3 - "$source_def" "$bad" <<'PATCH' || exit 1
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = r"( u_banks.g_bank\[6\].u_bank.u_gate.u_cell SE )"
flop = re.search(r"\n\s+-\s+\S+\s[^;]*?\(\s*(\S+\$_\S*)\s+SE\s*\)", text)
if text.count(pin) != 1 or not flop:
    sys.exit("floorplan_gate_bad: bank 6's gate or a flop's SE pin is not in the DEF as expected")
text = text.replace(" " + pin, "", 1)
text = text.replace(flop.group(0), flop.group(0) + " " + pin, 1)
open(target, "w").write(text)
print("floorplan_gate_bad: bank 6's gate test enable moved onto the SE net of " + flop.group(1))
PATCH

python3 scripts/check_floorplan.py bayfield_txu "$bad" --lef "$lef" --partition-def "$partition_def" \
  > "$dir/check.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q '^FAIL scan_enable .*u_banks.g_bank\\\[6\\\].u_bank.u_gate.u_cell/SE' "$dir/check.log"; then
  echo "PASS floorplan_gate_bad: SRAM gate on scan_en caught"
  grep '^FAIL' "$dir/check.log" | sed 's/^/  /'
else
  echo "FAIL floorplan_gate_bad: exit $status, bank 6's gate not named"
  grep '^FAIL\|cannot' "$dir/check.log" | sed 's/^/  /'
  tail -3 "$dir/check.log" | sed 's/^/  /'
  exit 1
fi
