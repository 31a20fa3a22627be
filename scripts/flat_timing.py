#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing sessions and their sign-off comparison
# ============================================================================

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}
CLASSES = {
    "reset_core_assert": "assertion of rst_n through the clears",
    "reset_axi_assert": "assertion of axi_rst_n through the clears",
    "top_to_block": "top register to partition register",
    "block_to_top": "partition register to top register",
    "inside_block": "inside the partition",
    "ports_to_block": "top input port to partition register",
    "block_to_ports": "partition register to top output port",
    "sram_reads": "SRAM macro to register",
    "sram_inputs": "register or port to SRAM macro",
}
RESET_CLASSES = ("reset_core_assert", "reset_axi_assert")
DONE = "flat_timing: session complete"


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of a top with one hardened partition.")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script, which is appended")
    parser.add_argument("--script", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="%% stands for the corner")
    parser.add_argument("--block-instance", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True, help="%% stands for the corner")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="%% stands for the corner")
    parser.add_argument("--top-signoff", help="report.json of the top's own sign-off")
    parser.add_argument("--block-signoff", help="report.json of the partition's own sign-off")
    parser.add_argument("--period-scale", default="1")
    parser.add_argument("--paths", default="10")
    return parser.parse_args()


def at_corner(pattern, corner):
    return pattern.replace("%", corner)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def missing_inputs(args, modes):
    needed = [args.script, args.top_netlist, args.block_netlist, *modes.values()]
    for corner in args.corners:
        needed += [at_corner(args.top_spef, corner), at_corner(args.block_spef, corner)]
        needed += [at_corner(lib, corner) for lib in args.libs]
    return sorted({path for path in needed if not Path(path).is_file()})


def signoff_figures(path):
    if not path or not Path(path).is_file():
        return None
    return json.loads(Path(path).read_text()).get("figures", {})


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# The constraints take the SRAM bound of the corner from its role, as in
# sign-off
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}


def run_session(args, mode, sdc, corner):
    session = args.out / mode / corner
    session.mkdir(parents=True, exist_ok=True)
    for old in session.iterdir():
        old.unlink()
    environment = dict(
        os.environ,
        FLAT_SESSION_DIR=str(session.resolve()),
        FLAT_TOP=args.top,
        FLAT_TOP_NETLIST=args.top_netlist,
        FLAT_TOP_SPEF=at_corner(args.top_spef, corner),
        FLAT_BLOCK_INSTANCE=args.block_instance,
        FLAT_BLOCK_NETLIST=args.block_netlist,
        FLAT_BLOCK_SPEF=at_corner(args.block_spef, corner),
        FLAT_SDC=sdc,
        SIGNOFF_ROLE=ROLES[corner],
        FLAT_LIBS=" ".join(at_corner(lib, corner) for lib in args.libs),
        FLAT_PERIOD_SCALE=args.period_scale,
        FLAT_PATH_COUNT=args.paths,
    )
    start = time.monotonic()
    with open(session / "session.log", "w") as log:
        code = subprocess.call(shlex.split(args.timer) + [args.script], env=environment,
                               stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    seconds = time.monotonic() - start
    text = (session / "session.log").read_text(errors="replace")
    complete = code == 0 and DONE in text and (session / "figures.tsv").is_file()
    result = {"mode": mode, "corner": corner, "seconds": round(seconds, 1), "exit_code": code,
              "complete": complete}
    if not complete:
        result["error"] = [line for line in text.splitlines() if line.startswith("flat_timing:")][-1:] \
            or text.splitlines()[-3:]
        return result
    for line in (session / "figures.tsv").read_text().splitlines():
        name, value = line.split("\t")
        result[name] = float(value)
    for name in CLASSES:
        for side in SIDES:
            result[f"{name}_{side}"] = worst_path(session / f"{name}_{side}.json")
    return result


def worst_path(path):
    if not path.is_file() or not path.read_text().strip().startswith("{"):
        return None
    checks = json.loads(path.read_text()).get("checks", [])
    if not checks:
        return None
    worst = min(checks, key=lambda check: check["slack"])
    return {"slack": worst["slack"] * 1e12, "from": worst["startpoint"], "to": worst["endpoint"],
            "from_clock": worst.get("source_clock", ""), "to_clock": worst.get("target_clock", "")}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def ps(value):
    return "-" if value is None else f"{value + 0.0:.1f}".replace("-0.0", "0.0")


def signoff_ps(figures, side, mode, corner):
    if figures is None:
        return None
    value = figures.get(f"{side}_slack_{mode}_{corner}_ns")
    return None if value is None else value * 1000


def slack_of(path):
    return None if path is None else path["slack"]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines


def report(args, results, top_figures, block_figures):
    lines = [f"Flat timing of {args.top} with the partition at {args.block_instance}, "
             f"periods scaled by {args.period_scale} (slack in ps)", ""]
    done = [result for result in results if result["complete"]]

    lines.append("1. Flat run against the top's own sign-off (partition by its Liberty view)")
    lines.append("")
    rows = []
    for result in results:
        mode, corner = result["mode"], result["corner"]
        flat = [ps(result.get(key)) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")]
        own = [ps(signoff_ps(top_figures, side, mode, corner)) for side in ("setup", "hold")]
        state = "ok" if result["complete"] else "ERROR"
        rows.append([mode, corner, *flat, *own, f"{result['seconds']:.0f} s", state])
    lines += table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
                    "top setup", "top hold", "time", "session"], rows)
    if top_figures is None:
        lines.append(f"The top's own sign-off figures were not found ({args.top_signoff}).")
    lines.append("")

    lines.append("2. Worst slack by path class")
    lines.append("")
    rows = []
    for result in done:
        row = [result["mode"], result["corner"]]
        for name in CLASSES:
            row += [ps(slack_of(result[f"{name}_max"])), ps(slack_of(result[f"{name}_min"]))]
        rows.append(row)
    header = ["mode", "corner"]
    for name in CLASSES:
        header += [f"{name} setup", "hold"]
    lines += table(header, rows)
    lines.append("")

    lines.append("3. Inside the partition, flat against the partition's own sign-off")
    lines.append("")
    rows = []
    for result in done:
        mode, corner = result["mode"], result["corner"]
        flat_setup = slack_of(result["inside_block_max"])
        flat_hold = slack_of(result["inside_block_min"])
        alone_setup = signoff_ps(block_figures, "setup", mode, corner)
        alone_hold = signoff_ps(block_figures, "hold", mode, corner)
        change = None if None in (flat_hold, alone_hold) else flat_hold - alone_hold
        rows.append([mode, corner, ps(alone_setup), ps(flat_setup), ps(alone_hold), ps(flat_hold), ps(change)])
    lines += table(["mode", "corner", "alone setup", "flat setup", "alone hold", "flat hold", "hold change"],
                   rows)
    if block_figures is None:
        lines.append(f"The partition's own sign-off figures were not found ({args.block_signoff}).")
    lines.append("")

    lines.append("4. Worst paths across the partition boundary, through the SRAM macros and from")
    lines.append("   each reset through its clears, over every mode and corner")
    lines.append("")
    for name in ("top_to_block", "block_to_top", "ports_to_block", "block_to_ports",
                 "sram_reads", "sram_inputs", *RESET_CLASSES):
        for side, check in SIDES.items():
            found = [(result[f"{name}_{side}"], result) for result in done if result[f"{name}_{side}"]]
            if not found:
                lines.append(f"{CLASSES[name]}, {check}: no path")
                continue
            path, result = min(found, key=lambda item: item[0]["slack"])
            lines.append(f"{CLASSES[name]}, {check}: {path['slack']:.1f} ps in {result['mode']} "
                         f"{result['corner']}, {path['from']} ({path['from_clock']}) to "
                         f"{path['to']} ({path['to_clock']})")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    args = arguments()
    modes = dict(item.split("=", 1) for item in args.mode)
    args.out.mkdir(parents=True, exist_ok=True)

    missing = missing_inputs(args, modes)
    if missing:
        print("flat timing: FAIL, missing inputs:")
        print("\n".join(f"  {path}" for path in missing))
        (args.out / "summary.json").write_text(json.dumps({"verdict": "FAIL", "missing": missing}, indent=1))
        return 1

    results = []
    for mode, sdc in modes.items():
        for corner in args.corners:
            result = run_session(args, mode, sdc, corner)
            print(f"flat timing: {mode} {corner} {'done' if result['complete'] else 'ERROR'} "
                  f"in {result['seconds']:.0f} s", flush=True)
            results.append(result)

    failures = []
    for result in results:
        where = f"{result['mode']} {result['corner']}"
        if not result["complete"]:
            failures.append(f"{where}: session error (exit {result['exit_code']}): "
                            + " / ".join(result["error"]))
            continue
        for key in ("setup_wns", "hold_wns"):
            if result[key] < 0:
                failures.append(f"{where}: {key} {result[key]:.1f} ps")
        # The assertion of each reset is timed through the registers' clears
        # only with the timer's preset and clear arcs enabled; a session that
        # finds no such path has not timed it.
        for name in RESET_CLASSES:
            for side, check in SIDES.items():
                if result[f"{name}_{side}"] is None:
                    failures.append(f"{where}: {name} {check}: no path")

    lines = report(args, results, signoff_figures(args.top_signoff), signoff_figures(args.block_signoff))
    lines.append("")
    lines.append("flat timing: " + ("PASS" if not failures else "FAIL"))
    lines += [f"  {failure}" for failure in failures]
    text = "\n".join(lines) + "\n"
    (args.out / "summary.txt").write_text(text)
    (args.out / "summary.json").write_text(json.dumps(
        {"verdict": "FAIL" if failures else "PASS", "failures": failures, "sessions": results}, indent=1))
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
