#!/usr/bin/env bash
# ============================================================================
# reset_async_bad.sh : reset check must reject late or missing resets
# ============================================================================
#
# Usage: tests/reset_async_bad.sh DIR
#
# Each case runs one mode of make reset-async (sim, or late with the units'
# reset delayed) on a patched copy of the RTL, or with the units' reset
# delayed further, and passes only when that run fails with the message
# that the case names.
#
#   second_sync      the synchronizer's second flop loses its asynchronous
#                    clear and only takes the first flop's value at clock
#                    edges, so s_axi_rvalid and s_axi_bvalid stay high until
#                    the next edge of axi_clk (sim)
#   core_order       the same patch, judged at the core synchronizer, whose
#                    output is still high at the next edge of clk with its
#                    first flop already low (sim)
#   bypass_release   the synchronizer's output follows its reset directly,
#                    so core_rst_n is already high when rst_n rises (sim)
#   both_sync        both flops lose their asynchronous clear, so the AXI
#                    readies are still high after the first edge of axi_clk
#                    at which axi_rst_n is low (sim)
#   no_gate          filter_valid loses its gate by core_rst_n, so a beat
#                    held at the port stays offered until the output queue
#                    takes the late reset (late)
#   no_credit_gate   fill_credit loses its gate by core_rst_n, so the credits
#                    owed from a release that a new reset cuts reach the port
#                    until the fill unit takes the late reset (late)
#   no_port_term     the AXI slave's core_reset loses its term from the
#                    rst_n port, so it rises only with the delayed reset and
#                    is low at an axi_clk edge with rst_n low (late)
#   too_late         the RTL as it is, with the units' reset falling at the
#                    fifth edge of clk with rst_n low, so a reset held for
#                    the minimum time never reaches them and the checks
#                    after the rise see the state from before it (late)
#   ready_high       the level-of-detail unit's quad_ready flop resets to 1,
#                    so it is already high when the partition's rst_n rises
#                    (sim)
#   front_same_edge  the partition's reset register is replaced by its pin,
#                    so the partition leaves reset one edge early and
#                    quad_ready rises at the third edge after rst_n (sim)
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
    python3 - "$dir/$1/source" "$1" <<'PATCH'
import re
import sys

source, case = sys.argv[1], sys.argv[2]


def rewrite(name, pattern, new):
    path = f"{source}/{name}"
    text = open(path).read()
    found = re.search(pattern, text)
    if not found:
        sys.exit(f"reset_async_bad: {case} finds nothing to patch in {name}")
    text = text[:found.start()] + new + text[found.end():]
    open(path, "w").write(text)
    print(f"reset_async_bad: {case} patched into {name}")


synchronizer = (
    r"always_ff @\(posedge clk or negedge rst_n\) begin\n"
    r"\s*if \(!rst_n\) begin\n"
    r"\s*first_stage\s*<= 1'b0;\n"
    r"\s*rst_n_sync\s*<= 1'b0;\n"
    r"\s*end else begin\n"
    r"\s*first_stage\s*<= 1'b1;\n"
    r"\s*rst_n_sync\s*<= first_stage;\n"
    r"\s*end\n"
    r"\s*end\n")

if case in ("second_sync", "core_order"):
    rewrite("txu_reset_sync.sv", synchronizer, """always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_stage <= 1'b0;
    else
      first_stage <= 1'b1;
  end

  always_ff @(posedge clk)
    rst_n_sync <= first_stage;
""")
elif case == "bypass_release":
    rewrite("txu_reset_sync.sv", synchronizer, """always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_stage <= 1'b0;
    else
      first_stage <= 1'b1;
  end

  assign rst_n_sync = rst_n;
""")
elif case == "both_sync":
    rewrite("txu_reset_sync.sv", synchronizer, """always_ff @(posedge clk) begin
    first_stage <= rst_n;
    rst_n_sync  <= first_stage;
  end
""")
elif case == "no_gate":
    rewrite("bayfield_txu.sv",
            r"assign filter_valid = beat_valid && core_rst_n;",
            "assign filter_valid = beat_valid;")
elif case == "no_credit_gate":
    rewrite("bayfield_txu.sv",
            r"assign fill_credit  = credit_return && core_rst_n;",
            "assign fill_credit  = credit_return;")
elif case == "no_port_term":
    rewrite("txu_axi.sv",
            r"assign core_reset = !rst_n_port \|\| !rst_n \|\| !core_rst_last;",
            "assign core_reset = !rst_n || !core_rst_last;")
elif case == "ready_high":
    rewrite("txu_lod.sv",
            r"if \(!rst_n\) begin\n\s*quad_ready <= 1'b0;",
            "if (!rst_n) begin\n      quad_ready <= 1'b1;")
elif case == "front_same_edge":
    rewrite("txu_front.sv",
            r"always_ff @\(posedge clk or negedge rst_n\) begin\n"
            r"\s*if \(!rst_n\)\n"
            r"\s*reset_n <= 1'b0;\n"
            r"\s*else\n"
            r"\s*reset_n <= 1'b1;\n"
            r"\s*end\n",
            "assign reset_n = rst_n;\n")
elif case != "too_late":
    sys.exit(f"reset_async_bad: unknown case {case}")
PATCH
}

# $1 case, $2 run (sim or late), $3 pattern that the run's log must hold,
# $4 units' reset setting of the late run
run_case() {
    local case=$1 run=$2 pattern=$3 late=${4:-+late_reset}
    if ! patch_copy "$case"; then
        echo "FAIL reset_async_bad: $case could not be patched"
        failed=$((failed + 1))
        return
    fi
    "${MAKE:-make}" --no-print-directory "reset-async-$run" \
      RESET_ASYNC_RTL="$(ls "$dir/$case"/source/*.sv | tr '\n' ' ')" RESET_ASYNC_DIR="$dir/$case/run" \
      RESET_ASYNC_LATE="$late" > "$dir/$case.log" 2>&1
    local status=$?
    local log=$dir/$case/run/rtl/$run.log
    if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log" 2>/dev/null; then
        echo "PASS reset_async_bad: $case caught"
        grep -E "$pattern" "$log" | head -3 | sed 's/^/  /'
        passed=$((passed + 1))
    else
        echo "FAIL reset_async_bad: $case, make ended with $status, see $dir/$case.log"
        grep -h 'reset_async: ' "$dir/$case"/run/rtl/*.log 2>/dev/null | head -5 | sed 's/^/  /'
        failed=$((failed + 1))
    fi
}

run_case second_sync     sim  'reset_async: s_axi_[rb]valid is 1 .*100 ps after axi_rst_n fell'
run_case core_order      sim  'reset_async: u_core_reset\.rst_n_sync is 1 .*with its first flop 0'
run_case bypass_release  sim  'reset_async: core_rst_n is 1 .*when rst_n rose'
run_case both_sync       sim  'reset_async: s_axi_(aw|ar|w)ready is 1 .*after an axi_clk edge with axi_rst_n low'
run_case no_gate         late 'reset_async: filter_valid is 1 .*after a clk edge with rst_n low'
run_case no_credit_gate  late 'reset_async: fill_credit is 1 .*after a clk edge with rst_n low'
run_case no_port_term    late 'reset_async: (u_axi\.core_reset is 0 .*rst_n|.*in progress when rst_n fell answered 00)'
run_case too_late        late 'reset_async: .*after rst_n rose' '+late_reset +late_edges=5'
run_case ready_high      sim  "reset_async: u_front\.lod_quad_ready is 1 .*when u_front's rst_n rose"
run_case front_same_edge sim  'reset_async: quad_ready is 1 after clk edge 3 after rst_n rose'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
