#!/usr/bin/env bash
# ============================================================================
# reset_async_bad.sh : reset check must reject a synchronous clear
# ============================================================================
#
# Usage: tests/reset_async_bad.sh DIR
#
# In a copy of the RTL the second flop of the reset synchronizer loses its
# asynchronous clear and only takes the first flop's value at clock edges.
# The test passes only when the check fails and names s_axi_rvalid or
# s_axi_bvalid, which then stay high until the next edge of axi_clk.
set -u
cd "$(dirname "$0")/.."

dir=$1
rm -rf "$dir/source"
mkdir -p "$dir/source"
cp rtl/*.sv "$dir/source/"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
python3 - "$dir/source/txu_reset_sync.sv" <<'PATCH' || exit 1
import re
import sys

path = sys.argv[1]
text = open(path).read()
block = re.search(
    r"always_ff @\(posedge clk or negedge rst_n\) begin\n"
    r"\s*if \(!rst_n\) begin\n"
    r"\s*first_stage\s*<= 1'b0;\n"
    r"\s*rst_n_sync\s*<= 1'b0;\n"
    r"\s*end else begin\n"
    r"\s*first_stage\s*<= 1'b1;\n"
    r"\s*rst_n_sync\s*<= first_stage;\n"
    r"\s*end\n"
    r"\s*end\n", text)
if not block:
    sys.exit("reset_async_bad: no two-flop synchronizer in txu_reset_sync.sv")
split = """always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_stage <= 1'b0;
    else
      first_stage <= 1'b1;
  end

  always_ff @(posedge clk)
    rst_n_sync <= first_stage;
"""
text = text[:block.start()] + split + text[block.end():]
open(path, "w").write(text)
print("reset_async_bad: asynchronous clear of rst_n_sync removed from txu_reset_sync.sv")
PATCH

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
"${MAKE:-make}" --no-print-directory reset-async \
  RESET_ASYNC_RTL="$(ls "$dir"/source/*.sv | tr '\n' ' ')" RESET_ASYNC_DIR="$dir/run"
status=$?
log=$dir/run/rtl/sim.log

if [ "$status" -ne 0 ] && grep -q 'reset_async: s_axi_[rb]valid is 1' "$log"; then
  echo "PASS reset_async_bad: synchronous clear caught"
  grep 'reset_async: ' "$log" | sed 's/^/  /'
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL reset_async_bad: make ended with $status"
grep 'reset_async: ' "$log" 2>/dev/null | sed 's/^/  /'
echo "0 passed, 1 failed"
exit 1
