#!/usr/bin/env bash
# ============================================================================
# gating_bad.sh : gating cases must catch faulty gate enables
# ============================================================================
#
# Usage: tests/gating_bad.sh DIR
#
# Each copy of the RTL carries one fault. In r15 the tag gates open on the
# stage-1 lookup valid, a flag registered one cycle after the issue
# register. In r16 the data gates stay shut for replayed fetches. In
# tag_pair, copy 1's tag write and gate take pair 1 for every fill, a
# mutant that the testbench's runs do not catch. A copy passes only when
# the gating bench fails on its own texel, hit or drain checks, apart from
# the wrappers' assertion.
set -u
cd "$(dirname "$0")/.."

dir=$1
failed=0
own_checks="texel .*, expected|hit way [0-9], Z is in way|hit [01x], expected|after its fill: hit|not drained after"

check_copy() {
  local name=$1
  local source=$dir/$name/rtl
  rm -rf "$dir/$name"
  mkdir -p "$source"
  cp -r rtl/. "$source/"
  python3 - "$source" "$name" <<'PATCH' || return 1
import sys

folder, name = sys.argv[1:3]

def patch(file, old, new):
    path = f"{folder}/{file}"
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"gating_bad: {file} does not hold '{old}' exactly once")
    open(path, "w").write(text.replace(old, new))

if name == "r15":
    patch("txu_tags.sv", "tag_clock_enable[0][pair] = issue_lookup_valid[0] |",
          "tag_clock_enable[0][pair] = s1_valid[0] |")
    patch("txu_tags.sv", "tag_clock_enable[1][pair] = issue_lookup_valid[1] |",
          "tag_clock_enable[1][pair] = s1_valid[1] |")
elif name == "r16":
    patch("txu_tags.sv", "  assign idle = ~|s1_valid & ~|s2_set_valid;",
          "  logic s1_replay;\n  logic s2_replay;\n\n"
          "  always_ff @(posedge clk) begin\n    s1_replay <= rst_n & replay_valid;\n"
          "    s2_replay <= rst_n & s1_replay;\n  end\n\n"
          "  assign idle = ~|s1_valid & ~|s2_set_valid;")
    patch("txu_banks.sv", ".clock_enable (bank_enable[bank]),",
          ".clock_enable (bank_enable[bank] & ~u_tags.s2_replay),")
else:
    patch("txu_tags.sv", "tag_write[1][pair]  = fill_write & (head_way[1] == pair[0]);",
          "tag_write[1][pair]  = fill_write & (1'b1 == pair[0]);")
    patch("txu_tags.sv", "tag_clock_enable[1][pair] = issue_lookup_valid[1] | (fill_write & (head_way[1] == pair[0]));",
          "tag_clock_enable[1][pair] = issue_lookup_valid[1] | (fill_write & (1'b1 == pair[0]));")
PATCH

  GATING_RTL=$source tests/gating.sh "$dir/$name" > "$dir/$name/gating.log" 2>&1
  local status=$?
  local log=$dir/$name/sim.log
  if [ "$status" -ne 0 ] && grep -qE "$own_checks" "$log"; then
    echo "PASS gating_bad $name: caught by the bench's own checks"
    grep -m 2 -E "$own_checks" "$log" | sed 's/^/  /'
  else
    echo "FAIL gating_bad $name: exit $status, no texel, hit or drain failure reported"
    tail -5 "$dir/$name/gating.log" | sed 's/^/  /'
    failed=1
  fi
}

check_copy r15
check_copy r16
check_copy tag_pair
exit $failed
