#!/usr/bin/env bash
# ============================================================================
# reset_x_bad.sh : reset check must reject a missing reset
# ============================================================================
#
# Usage: tests/reset_x_bad.sh DIR
#
# The reset of the AXI slave's aw_held flop is removed in a copy of the
# RTL. The test passes only when the check fails and names s_axi_awready,
# which that flop holds unknown after reset.
set -u
cd "$(dirname "$0")/.."

dir=$1
rm -rf "$dir/source"
mkdir -p "$dir/source"
cp rtl/*.sv "$dir/source/"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
python3 - "$dir/source/txu_axi.sv" <<'PATCH' || exit 1
import re
import sys

path = sys.argv[1]
text = open(path).read()
branch = re.search(r"if \(!axi_rst_n\) begin\n(.*?)\n\s*end else begin", text, re.S)
if not branch:
    sys.exit("reset_x_bad: no AXI reset branch in txu_axi.sv")
line = re.search(r"\n\s*aw_held\s*<= 1'b0;", branch.group(1))
if not line:
    sys.exit("reset_x_bad: aw_held has no reset value")
start = branch.start(1) + line.start()
text = text[:start] + text[branch.start(1) + line.end():]
open(path, "w").write(text)
print("reset_x_bad: reset of aw_held removed from txu_axi.sv")
PATCH

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
"${MAKE:-make}" --no-print-directory reset-x \
  RESET_X_RTL="$(ls "$dir"/source/*.sv | tr '\n' ' ')" RESET_X_DIR="$dir"
status=$?
log=$dir/rtl/sim.log

if [ "$status" -ne 0 ] && grep -q '^reset_x: s_axi_awready is unknown' "$log"; then
  echo "PASS reset_x_bad: missing reset caught"
  grep '^reset_x: ' "$log" | sed 's/^/  /'
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL reset_x_bad: make ended with $status"
grep '^reset_x: ' "$log" 2>/dev/null | sed 's/^/  /'
echo "0 passed, 1 failed"
exit 1
