#!/usr/bin/env bash
# ============================================================================
# equiv_bad.sh : equivalence must reject a patched netlist
# ============================================================================
#
# Usage: tests/equiv_bad.sh PLACED.v DIR
#
# A refused netlist or a run that could not start (exit codes 3 to
# 5) fails this test too, so that a broken patch cannot pass for a caught
# fault.
set -u
cd "$(dirname "$0")/.."

placed=$1
dir=$2
register=${EQUIV_BAD_REGISTER:-write_q}
mkdir -p "$dir"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
python3 - "$placed" "$dir/txu_front.v" "$register" <<'EOF' || exit 1
import re
import sys

source, target, register = sys.argv[1:]
text = open(source).read()

# Flop of the register, with one pin connection a line
flop = re.compile(r"^ (SDFH\w+|DFF\w+) (\\" + re.escape(register) + r"\$\S*) +\((.*?)\);\n",
                  re.M | re.S)
match = flop.search(text)
if not match:
    sys.exit(f"equiv_bad: no flop of {register}")
pins = match.group(3)
data = re.search(r"\.D\(([^()]*)\)", pins)
if not data:
    sys.exit(f"equiv_bad: {match.group(2)} has no D pin")

net = data.group(1).strip()
patched = pins[: data.start(1)] + "equiv_bad_d" + pins[data.end(1):]
inverter = (" wire equiv_bad_d;\n"
            f" INVx1_ASAP7_75t_L equiv_bad_inv (.A({net} ),\n    .Y(equiv_bad_d));\n")
text = (text[: match.start()] + inverter + text[match.start(): match.start(3)] + patched
        + text[match.end(3):])
open(target, "w").write(text)
print(f"equiv_bad: D of {match.group(2)} inverted (was {net})")
EOF

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
"${MAKE:-make}" --no-print-directory equiv-front \
  FRONT_EQUIV_NETLIST="$dir/txu_front.v" FRONT_EQUIV_DIR="$dir/check"
status=$?
code=$(cat "$dir/check/exit_code" 2>/dev/null || echo none)

if [ "$status" -ne 0 ] && { [ "$code" = 1 ] || [ "$code" = 2 ]; }; then
  echo "PASS equiv_bad: patched netlist rejected (exit code $code)"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL equiv_bad: make ended with $status, check exit code $code"
echo "0 passed, 1 failed"
exit 1
