#!/usr/bin/env bash
# ============================================================================
# commit_order_bad.sh : commit check must reject a busy flag without stages
# ============================================================================
#
# Usage: tests/commit_order_bad.sh DIR
#
# In a copy of the partition's RTL the level-of-detail unit's busy flag
# counts only its skid register, so a descriptor commit no longer waits for
# the quads in its pipeline stages. The test passes only when the check
# fails and names a quad whose output differs between the two copies.
set -u
cd "$(dirname "$0")/.."

dir=$1
rm -rf "$dir/source"
mkdir -p "$dir/source"
for unit in txu_front txu_regfile txu_lod txu_addrgen txu_merge txu_sched txu_clock_gate; do
  cp "rtl/$unit.sv" "$dir/source/" || exit 1
done

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
python3 - "$dir/source/txu_lod.sv" <<'PATCH' || exit 1
import sys

path = sys.argv[1]
text = open(path).read()
line = "assign busy = skid_valid || (|stage_valid);"
if text.count(line) != 1:
    sys.exit("commit_order_bad: no busy flag of skid and stages in txu_lod.sv")
text = text.replace(line, "assign busy = skid_valid;")
open(path, "w").write(text)
print("commit_order_bad: pipeline stages removed from the busy flag of txu_lod.sv")
PATCH

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
"${MAKE:-make}" --no-print-directory commit-order \
  COMMIT_ORDER_RTL="$(ls "$dir"/source/*.sv | tr '\n' ' ')" COMMIT_ORDER_DIR="$dir/run"
status=$?
log=$dir/run/rtl/sim.log

if [ "$status" -ne 0 ] && grep -q '^commit_order: quad [0-9]* differs' "$log"; then
  echo "PASS commit_order_bad: early commit caught"
  grep '^commit_order: ' "$log" | sed 's/^/  /'
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL commit_order_bad: make ended with $status"
grep '^commit_order: ' "$log" 2>/dev/null | sed 's/^/  /'
echo "0 passed, 1 failed"
exit 1
