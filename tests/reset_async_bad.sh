#!/usr/bin/env bash
# ============================================================================
# reset_async_bad.sh : reset check must reject two synchronizers that are
#                      too slow to assert
# ============================================================================
#
# Usage: tests/reset_async_bad.sh DIR
#
# Each case runs make reset-async on a patched copy of the RTL and passes
# only when the check fails with the message that the case names.
#
#   second_sync  the synchronizer's second flop loses its asynchronous clear
#                and only takes the first flop's value at clock edges, so
#                s_axi_rvalid and s_axi_bvalid stay high until the next edge
#                of axi_clk
#   both_sync    both flops lose their asynchronous clear, so the AXI
#                readies are still high after the first edge of axi_clk at
#                which axi_rst_n is low
set -u
cd "$(dirname "$0")/.."

dir=$1
passed=0
failed=0
rm -rf "$dir"
mkdir -p "$dir"

# $1 case; the patch reads the case from argv
patch_copy() {
    mkdir -p "$dir/$1/source"
    cp rtl/*.sv "$dir/$1/source/"
    python3 - "$dir/$1/source/txu_reset_sync.sv" "$1" <<'PATCH'
import re
import sys

path, case = sys.argv[1], sys.argv[2]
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
if case == "second_sync":
    new = """always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_stage <= 1'b0;
    else
      first_stage <= 1'b1;
  end

  always_ff @(posedge clk)
    rst_n_sync <= first_stage;
"""
else:
    new = """always_ff @(posedge clk) begin
    first_stage <= rst_n;
    rst_n_sync  <= first_stage;
  end
"""
text = text[:block.start()] + new + text[block.end():]
open(path, "w").write(text)
print(f"reset_async_bad: {case} patched into txu_reset_sync.sv")
PATCH
}

# $1 case, $2 pattern that the failing run's log must hold
run_case() {
    local case=$1 pattern=$2
    if ! patch_copy "$case"; then
        echo "FAIL reset_async_bad: $case could not be patched"
        failed=$((failed + 1))
        return
    fi
    "${MAKE:-make}" --no-print-directory reset-async \
      RESET_ASYNC_RTL="$(ls "$dir/$case"/source/*.sv | tr '\n' ' ')" RESET_ASYNC_DIR="$dir/$case/run" \
      > "$dir/$case.log" 2>&1
    local status=$?
    local log=$dir/$case/run/rtl/sim.log
    if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log"; then
        echo "PASS reset_async_bad: $case caught"
        grep -E "$pattern" "$log" | head -3 | sed 's/^/  /'
        passed=$((passed + 1))
    else
        echo "FAIL reset_async_bad: $case, make ended with $status, see $dir/$case.log"
        grep 'reset_async: ' "$log" 2>/dev/null | head -5 | sed 's/^/  /'
        failed=$((failed + 1))
    fi
}

run_case second_sync 'reset_async: s_axi_[rb]valid is 1 .*100 ps after axi_rst_n fell'
run_case both_sync   'reset_async: s_axi_(aw|ar|w)ready is 1 .*after an axi_clk edge with axi_rst_n low'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
