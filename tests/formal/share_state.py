#!/usr/bin/env python3
# ============================================================================
# share_state.py : run the mutant copy from the original's registers
# ============================================================================
"""Usage: share_state.py IN.il OUT.il TOP

Each flip-flop and free input of the copy under gate. is removed, its
output is tied to the same register of the copy under gold., and the next
states of the pair must agree. The gate copy then starts from and stays in
the gold copy's state, which holds as long as the added assertions hold.
"""

import re
import sys

source, target, top = sys.argv[1:]
lines = open(source).read().split("\n")

start = lines.index(f"module \\{top}")
end = start + lines[start:].index("end")


def blocks(body):
    """Cell blocks of the module, with their first and last line."""
    found = []
    first = None
    for number, line in enumerate(body):
        if line.startswith("  cell "):
            first = number
            while first > 0 and body[first - 1].startswith("  attribute "):
                first -= 1
            head = number
        elif line == "  end" and first is not None:
            found.append((first, head, number))
            first = None
    return found


body = lines[start + 1:end]
cells = {}
for first, head, last in blocks(body):
    kind = body[head].split()[1]
    if kind not in ("$ff", "$anyseq", "$anyinit"):
        continue
    ports = {}
    for line in body[head + 1:last]:
        match = re.match(r"    connect \\(\w+) (.*)$", line)
        if match:
            ports[match.group(1)] = match.group(2)
        match = re.match(r"    parameter \\WIDTH (\d+)$", line)
        if match:
            ports["WIDTH"] = match.group(1)
    output = ports["Y"] if kind == "$anyseq" else ports["Q"]
    cells[(kind, output)] = (first, last, ports)

gate = {key: value for key, value in cells.items() if "\\gate." in key[1]}
drop = set()
added = []
count = 0

for (kind, output), (first, last, ports) in sorted(gate.items()):
    twin = (kind, output.replace("\\gate.", "\\gold."))
    if twin not in cells:
        sys.exit(f"share_state: no gold twin for {kind} {output}")
    drop.update(range(first, last + 1))
    added.append(f"  connect {output} {twin[1]}")
    if kind == "$anyseq":
        continue
    count += 1
    width = ports["WIDTH"]
    flag = f"$share$same${count}"
    added += [
        f"  wire {flag}",
        f"  attribute \\src \"{output.replace(chr(34), '')}\"",
        f"  cell $eq $share$eq${count}",
        "    parameter \\A_SIGNED 0",
        "    parameter \\B_SIGNED 0",
        f"    parameter \\A_WIDTH {width}",
        f"    parameter \\B_WIDTH {width}",
        "    parameter \\Y_WIDTH 1",
        f"    connect \\A {ports['D']}",
        f"    connect \\B {cells[twin][2]['D']}",
        f"    connect \\Y {flag}",
        "  end",
        f"  attribute \\src \"{output.replace(chr(34), '')}\"",
        f"  cell $assert $share$assert${count}",
        f"    connect \\A {flag}",
        "    connect \\EN 1'1",
        "  end",
    ]

# Initial values belong to the gold registers alone
kept = []
for number, line in enumerate(body):
    if number in drop:
        continue
    if line.startswith("  attribute \\init "):
        following = number + 1
        while body[following].startswith("  attribute "):
            following += 1
        if "\\gate." in body[following]:
            continue
    kept.append(line)

lines[start + 1:end] = kept + added
open(target, "w").write("\n".join(lines))
print(f"share_state: {count} registers and {len(gate) - count} free inputs shared")
