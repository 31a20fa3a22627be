#!/usr/bin/env bash
# ============================================================================
# scan_bad.sh : scan flush must reject a cut chain
# ============================================================================
#
# Usage: tests/scan_bad.sh PLACED.v DIR
#
# The SI pin of a flop about halfway along chain 3 is moved to an undriven
# net in a copy of the partition netlist. The test passes only when the
# flush fails on chain 3 alone and reports that it does not flush.
set -u
cd "$(dirname "$0")/.."

placed=$1
dir=$2
chain=${SCAN_BAD_CHAIN:-3}
mkdir -p "$dir"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
python3 - "$placed" "$dir/txu_front.v" "$chain" <<'PATCH' || exit 1
import re
import sys

source, target, chain = sys.argv[1:]
text = open(source).read()

flop = re.compile(r"^ SDFH\w+ (\\\S+ |\S+) +\((.*?)\);\n", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
by_scan_input = {}
outputs = {}
for match in flop.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(2))}
    by_scan_input[pins["SI"]] = match
    outputs[match] = pins["QN"]

buffers = {}
for match in re.finditer(r"^ (?:BUF|HB|INV|CKINV)\w+ \S+ +\(\.A\(([^()]*)\),\s*\.Y\(([^()]*)\)\);", text, re.M):
    buffers.setdefault(match.group(1).strip(), []).append(match.group(2).strip())

# Flop by flop from the scan input port, through buffers and inverters
def next_flop(net, depth=0):
    if net in by_scan_input:
        return by_scan_input[net]
    for output in buffers.get(net, []) if depth < 4 else []:
        found = next_flop(output, depth + 1)
        if found:
            return found
    return None

path = []
flop = next_flop(f"scan_in[{chain}]")
while flop and len(path) < 5000:
    path.append(flop)
    flop = next_flop(outputs[flop])
if len(path) < 2:
    sys.exit(f"scan_bad: chain {chain} is too short to cut")

cut = path[len(path) // 2]
body = cut.group(2)
scan_input = re.search(r"\.SI\(([^()]*)\)", body)
patched = body[: scan_input.start(1)] + "scan_bad_open" + body[scan_input.end(1):]
text = text[: cut.start(2)] + patched + text[cut.end(2):]
open(target, "w").write(text)
print(f"scan_bad: SI of {cut.group(1).strip()} (flop {len(path) // 2 + 1} of chain {chain}) cut")
PATCH

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
"${MAKE:-make}" --no-print-directory scan-front \
  SCAN_FRONT_NETLIST="$dir/txu_front.v" SCAN_FRONT_DIR="$dir/flush"
status=$?
result=$dir/flush/result.txt
cut_line=$(awk -v chain="$chain" '$1 == chain' "$result" 2>/dev/null)
others=$(awk -v chain="$chain" '$1 ~ /^[0-9]+$/ && $2 ~ /^([0-9]+|-)$/ && $1 != chain && $NF != "pass"' "$result" 2>/dev/null)

if [ "$status" -ne 0 ] && [[ "$cut_line" == *"does not flush"* ]] && [ -z "$others" ]; then
  echo "PASS scan_bad: chain $chain rejected, the other chains flush"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL scan_bad: make ended with $status"
echo "  chain $chain: ${cut_line:-no result}"
[ -n "$others" ] && echo "  other failures: $others"
echo "0 passed, 1 failed"
exit 1
