#!/usr/bin/env bash
# ============================================================================
# hit_latency_bad.sh : hit latency check must reject a late filter port
# ============================================================================
#
# Usage: tests/hit_latency_bad.sh DIR
#
# A copy of the RTL gets one register stage between the output queue and
# the filter port, which delays every beat by one cycle and keeps the full
# rate. The test passes only when the check fails on the RTL and reports a
# latency of 7 cycles.
set -u
cd "$(dirname "$0")/.."

dir=$(mkdir -p "$1" && cd "$1" && pwd)
rm -rf "$dir/source"
mkdir -p "$dir/source"
cp rtl/*.sv "$dir/source/"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
python3 - "$dir/source/bayfield_txu.sv" <<'PATCH' || exit 1
import re
import sys

path = sys.argv[1]
text = open(path).read()
ports = {'filter_valid': 'outq_valid', 'filter_ready': 'outq_ready',
         'filter_data': 'outq_data', 'filter_last': 'outq_last'}
queue = re.search(r'txu_outq u_outq \(.*?\);\n', text, re.S)
if not queue:
    sys.exit('hit_latency_bad: no output queue in bayfield_txu.sv')
block = queue.group(0)
for port, net in ports.items():
    block, count = re.subn(rf'(\.{port}\s*)\({port}\)', rf'\1({net})', block)
    if count != 1:
        sys.exit(f'hit_latency_bad: {port} is not connected by name')
stage = '''
  logic         outq_valid, outq_ready, outq_last;
  logic [639:0] outq_data;

  assign outq_ready = !filter_valid || filter_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)     filter_valid <= 1'b0;
    else if (outq_ready) filter_valid <= outq_valid;
  end

  always_ff @(posedge clk) begin
    if (outq_ready && outq_valid) {filter_last, filter_data} <= {outq_last, outq_data};
  end
'''
text = text[:queue.start()] + block + stage + text[queue.end():]
text, count = re.subn(r'&& !filter_valid;', '&& !filter_valid && !outq_valid;', text)
if count != 1:
    sys.exit('hit_latency_bad: cache_quiet does not read filter_valid')
open(path, 'w').write(text)
print('hit_latency_bad: register stage added in front of the filter port')
PATCH

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
HIT_LATENCY_RTL=$dir/source tests/hit_latency.sh "$dir" rtl > "$dir/check.log" 2>&1
status=$?

if [ "$status" -ne 0 ] && grep -q 'hit latency: beat .* 7 cycles after its last issue' "$dir/check.log"; then
  echo "PASS hit_latency_bad: late filter port caught"
  grep -E 'hit latency|^rtl ' "$dir/check.log" | sed 's/^/  /'
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL hit_latency_bad: check ended with $status"
sed 's/^/  /' "$dir/check.log" | tail -20
echo "0 passed, 1 failed"
exit 1
