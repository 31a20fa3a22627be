#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : copy a netlist with named ports made wires
# ============================================================================
"""Copy a flat Verilog netlist, turning the named ports of its first module
into internal wires. Their drivers stay, so nothing else changes.

    drop_ports.py IN.v OUT.v [PORT ...]
"""

import re
import sys


def drop_ports(text, ports):
    if not ports:
        return text
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        pattern = re.compile(
            r"^(\s*)(?:input|output|inout)(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
            re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};",
                                   text, count=1)
        if not count:
            sys.exit(f"drop_ports: no declaration of {port}")
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    source, target, *ports = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(drop_ports(text, ports))


if __name__ == "__main__":
    main()
