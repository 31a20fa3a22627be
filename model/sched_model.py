#!/usr/bin/env python3
# ============================================================================
# sched_model.py : cycle model of the tap scheduler and hit path
# ============================================================================

import argparse
import os
import random
import sys
import time
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import txu_model as txu

# ============================================================================
# Timing
# ============================================================================

WINDOW_SLOTS   = 4
OUTPUT_ENTRIES = 16
LANES          = 8
HIT_LATENCY    = 6
FREE_DELAY     = 2
FRONT_LATENCY  = 3
EMPTY_LATENCY  = 3
ECO2_AGE       = 4
WATCHDOG       = 500

# A beat whose last fetch issues in cycle c is in the issue register from
# edge c+1 and on the port in cycle c+1+HIT_LATENCY. Its entry is freed as
# the beat is loaded into the output register, and the scheduler counts the
# free FREE_DELAY cycles later.
ISSUE_TO_PORT = 1 + HIT_LATENCY
LEAVE_TO_FREE = FREE_DELAY


# ============================================================================
# Stream
# ============================================================================

@dataclass
class SimFetch:
    bank: int
    beats: list


@dataclass
class SimGroup:
    window: int
    rank: int
    line: int
    size: int
    pending: list
    wait: int = 0


@dataclass
class SimWindow:
    index: int
    beats: list
    groups: list
    built: int = None
    usable: int = None
    freed: int = None

    @property
    def pending(self):
        return sum(len(g.pending) for g in self.groups)


@dataclass
class SimBeat:
    index: int
    quad: int
    last: bool
    windows: list = field(default_factory=list)
    pending: int = 0
    delivered: int = None
    entry: int = None
    ready: int = None
    leave: int = None


def build_stream(keys, window_taps, quads=None, lasts=None):
    beat_count = len(keys) // txu.SLOTS
    beats = [SimBeat(index=b, quad=quads[b] if quads else b,
                     last=lasts[b] if lasts else True) for b in range(beat_count)]
    windows = []
    spans = 0

    for w, start in enumerate(range(0, len(keys), window_taps)):
        window_keys = keys[start:start + window_taps]
        covered = sorted({(start + i) // txu.SLOTS for i in range(len(window_keys))})
        window = SimWindow(index=w, beats=covered, groups=[])
        for b in covered:
            beats[b].windows.append(w)

        for rank, group in enumerate(txu.merge_window(window_keys)):
            fetches = []
            for fetch in group.fetches:
                served = sorted({(start + s) // txu.SLOTS for s in fetch.slots})
                for b in served:
                    beats[b].pending += 1
                fetches.append(SimFetch(bank=fetch.bank, beats=served))
            spans += len({b for f in fetches for b in f.beats}) > 1
            window.groups.append(SimGroup(window=w, rank=rank, line=group.line,
                                          size=group.size, pending=fetches))
        windows.append(window)

    return beats, windows, spans


def beat_keys(beats):
    return [tap.key for beat in beats for tap in beat.taps]


# ============================================================================
# Scheduler
# ============================================================================

@dataclass
class Result:
    cycles: int
    quads: int
    beats: int
    finished: bool
    first_accept: int
    last_leave: int
    worst_wait: int
    issued: int
    lookups: int
    spans: int
    max_fetches: int
    stuck: str = ""

    @property
    def per_quad(self):
        return (self.last_leave - self.first_accept + 1) / self.quads


def select(windows_by_age, forced):
    heads = [w for w in windows_by_age if w.pending][:2]
    if not heads:
        return None, None, None
    a = [g for g in heads[0].groups if g.pending][:2]
    b = [g for g in heads[1].groups if g.pending][:2] if len(heads) > 1 else []

    if not b or forced or a[0].size >= b[0].size:
        second = a[1] if len(a) > 1 else (b[0] if b else None)
        return a[0], second, a[0]
    return b[0], b[1] if len(b) > 1 else a[0], a[0]


def simulate(beats, windows, spans, policy="base", free_rule="all", entries=OUTPUT_ENTRIES):
    beat_count = len(beats)
    last_window = [max(w.beats) for w in windows]
    completes = {}
    for w, b in enumerate(last_window):
        completes.setdefault(b, []).append(w)
    capacity = max(len(v) for v in completes.values())

    slots = []
    built = []
    front = 0
    alloc = 0
    out = 0
    free = entries
    returns = {}
    age = 0
    issued_total = lookups_total = 0
    cycle = 0
    idle = 0

    while out < beat_count:
        progress = False
        free += returns.pop(cycle, 0)

        # entry allocation
        admitted = [windows[w] for w in slots if windows[w].usable <= cycle]
        if free and alloc < beat_count:
            if any(alloc in window.beats for window in admitted):
                beats[alloc].entry = cycle
                free -= 1
                alloc += 1
                progress = True

        # A window without fetches is released only once every beat it touches
        # holds an entry. At 24 taps, releasing it at its first entry strands a
        # beat that lies wholly inside it, and allocation stops for good.
        eligible = []
        for window in admitted:
            held = [beats[b].entry is not None for b in window.beats]
            if all(held):
                eligible.append(window)
            if not window.groups and (all(held) or free_rule == "first" and any(held)):
                window.freed = cycle

        # select loop
        forced = policy == "oldest" or policy == "eco2" and age >= ECO2_AGE
        first, second, head = select(eligible, forced)
        issued_windows = set()
        if first is not None:
            lookups_total += 1 + (second is not None)
            used = {f.bank for f in first.pending}
            issue = list(first.pending)
            first.pending = []
            if second is not None:
                keep = []
                for fetch in second.pending:
                    if len(issue) < LANES and fetch.bank not in used:
                        issue.append(fetch)
                        used.add(fetch.bank)
                    else:
                        keep.append(fetch)
                second.pending = keep
            for fetch in issue:
                for b in fetch.beats:
                    beats[b].pending -= 1
                    if beats[b].pending == 0:
                        beats[b].ready = cycle + ISSUE_TO_PORT
            issued_total += len(issue)
            issued_windows = {first.window} | ({second.window} if second else set())
            progress = True


        # ECO 2 age counter
        if head is not None and head.pending:
            age = min(age + 1, 7)
        else:
            age = 0

        # group waits
        if issued_windows:
            youngest = max(issued_windows)
            for window in eligible:
                if window.index < youngest:
                    for group in window.groups:
                        if group.pending and group is not first and group is not second:
                            group.wait += 1

        # slot release
        for w in list(slots):
            window = windows[w]
            if window.freed is None and window.groups and window.pending == 0:
                window.freed = cycle
            if window.freed is not None:
                slots.remove(w)
                progress = True

        # admission
        while built and len(slots) < WINDOW_SLOTS and windows[built[0]].built < cycle:
            w = built.pop(0)
            windows[w].usable = cycle + 1
            slots.append(w)
            progress = True

        # front end
        if front < beat_count:
            arriving = completes.get(front, [])
            if len(built) + len(arriving) <= capacity:
                beats[front].delivered = cycle
                for w in arriving:
                    windows[w].built = cycle
                    built.append(w)
                front += 1
                progress = True

        # fetchless beats
        for beat in beats[out:alloc]:
            if beat.pending == 0 and beat.ready is None:
                beat.ready = beat.entry + EMPTY_LATENCY

        # output port
        beat = beats[out]
        if beat.ready is not None and beat.ready <= cycle:
            beat.leave = cycle
            returns[cycle + LEAVE_TO_FREE] = returns.get(cycle + LEAVE_TO_FREE, 0) + 1
            out += 1
            progress = True

        idle = 0 if progress or returns else idle + 1
        if idle > WATCHDOG:
            break
        cycle += 1

    finished = out == beat_count
    stuck = ""
    if not finished:
        stuck = "deadlock: beat %d gets no entry, %d free, windows %s in slots" % (
            alloc, free, slots)

    first_accept = beats[0].delivered - FRONT_LATENCY
    quads = len({b.quad for b in beats})
    return Result(cycles=cycle, quads=quads, beats=beat_count, finished=finished,
                  first_accept=first_accept,
                  last_leave=beats[-1].leave if finished else cycle,
                  worst_wait=max((g.wait for w in windows for g in w.groups), default=0),
                  issued=issued_total, lookups=lookups_total, spans=spans,
                  max_fetches=max((sum(g.size for g in w.groups) for w in windows), default=0),
                  stuck=stuck)


# ============================================================================
# Workloads
# ============================================================================

WORKLOAD_DESC = txu.Descriptor(base=0, wl=6, hl=6, last=6)
WORKLOAD_COLLAPSE = 4
COLLAPSING = (1, 2, 3, 4, 12, 13, 14, 15)


def workload_quad(x, y, spacing):
    points = txu.footprint(x, y, (spacing, 0), (0, spacing))
    return txu.Quad(u=[txu.float_bits(px / 64) for px, _ in points],
                    v=[txu.float_bits(py / 64) for _, py in points],
                    desc=0, mask=0xF, bias=0, min_lod=0, max_lod=24)


def sustained_quads(rng, count):
    quads = []
    for _ in range(count):
        level = rng.randrange(3)
        fraction = rng.choice(COLLAPSING) if rng.random() < 0.5 else rng.randrange(5, 12)
        x, y = rng.randrange(64 * 256) / 256, rng.randrange(64 * 256) / 256
        quad = workload_quad(x, y, (1 << level) * (16 + fraction) / 16)
        assert txu.quad_lod(quad, WORKLOAD_DESC, WORKLOAD_COLLAPSE).lod == 16 * level + fraction
        quads.append(quad)
    return quads


def peak_quads(rng, count):
    quads = []
    for _ in range(count):
        x = 4 * rng.randrange(16) + 0.5 + rng.randrange(2 * 256) / 256
        y = 4 * rng.randrange(16) + 0.5 + rng.randrange(2 * 256) / 256
        quad = workload_quad(x, y, 1.0)
        _, beats = txu.sample_quad(quad, [WORKLOAD_DESC], WORKLOAD_COLLAPSE)
        assert len(beats) == 1 and len(txu.merge_window(beat_keys(beats))) == 1
        quads.append(quad)
    return quads


@dataclass
class Workload:
    name: str
    keys: list
    quads: list
    lasts: list


def sample_workload(name, quads, revision="a"):
    sampled = []
    for index, quad in enumerate(quads):
        _, quad_beats = txu.sample_quad(quad, [WORKLOAD_DESC], WORKLOAD_COLLAPSE, index, revision)
        sampled += quad_beats
    return Workload(name=name, keys=beat_keys(sampled),
                    quads=[b.quad for b in sampled], lasts=[b.last for b in sampled])


def quad_stream(workload, window_taps):
    return build_stream(workload.keys, window_taps, workload.quads, workload.lasts)


# ============================================================================
# Corner cases
# ============================================================================

def synthetic_stream(window_specs, window_taps):
    keys = []
    line = 0x1000
    for spec in window_specs:
        window = []
        for n, size in enumerate(spec):
            line += 1 if (line & 1) != (n & 1) else 2
            window += [(line, word) for word in range(size)]
        keys += window + [None] * (window_taps - len(window))
    keys += [None] * (-len(keys) % txu.SLOTS)
    return build_stream(keys, window_taps)


def corner_cases(window_taps):
    busy = [(6,)]
    return [
        ("2,2,1,1 then 40 x (3,3)", [(2, 2, 1, 1)] + [(3, 3)] * 40, "all"),
        ("4 x (6), 2,2,1,1, 40 x (3,3)", busy * 4 + [(2, 2, 1, 1)] + [(3, 3)] * 40, "all"),
        ("one window without fetches", busy * 9 + [()] + busy * 10, "all"),
        ("12 windows without fetches", busy * 4 + [()] * 12 + busy * 4, "all"),
        ("as above, freed at first entry", busy * 4 + [()] * 12 + busy * 4, "first"),
    ]


# ============================================================================
# Report
# ============================================================================

WINDOW_SIZES = (8, 16, 24)
POLICIES     = ("base", "eco2", "oldest")
REVISION_POLICY = {"a": "base", "b": "eco2"}


def rate_rows(workloads, policy="base", entries=OUTPUT_ENTRIES, sizes=WINDOW_SIZES):
    rows = []
    for workload in workloads:
        for size in sizes:
            start = time.time()
            result = simulate(*quad_stream(workload, size), policy=policy, entries=entries)
            rows.append((workload.name, size, result, time.time() - start))
    return rows


def print_rates(rows):
    print("%-10s %6s %9s %6s %9s %9s %9s %9s %8s" % (
        "workload", "window", "cycles/q", "worst", "lookup/c", "fetch/c",
        "max fetch", "two-beat", "seconds"))
    for name, size, result, seconds in rows:
        span = max(result.last_leave - result.first_accept, 1)
        print("%-10s %6d %9.3f %6d %9.2f %9.2f %9d %9d %8.2f" % (
            name, size, result.per_quad, result.worst_wait, result.lookups / span,
            result.issued / span, result.max_fetches, result.spans, seconds))


def print_policies(workloads):
    print("%-8s %8s %14s %8s %14s" % ("policy", "entries", "sustained c/q", "worst", "peak c/q"))
    for policy in POLICIES:
        for entries in (10, 12, 16):
            rows = rate_rows(workloads, policy, entries, sizes=(16,))
            sustained, peak = rows[0][2], rows[1][2]
            print("%-8s %8d %14.3f %8d %14.3f" % (policy, entries, sustained.per_quad,
                                                 sustained.worst_wait, peak.per_quad))


def print_corners():
    print("%-32s %6s %6s %7s %6s  %s" % ("case", "window", "beats", "cycles", "worst", "outcome"))
    for size in WINDOW_SIZES:
        for name, specs, rule in corner_cases(size):
            result = simulate(*synthetic_stream(specs, size), free_rule=rule)
            span = result.last_leave - result.first_accept + 1
            print("%-32s %6d %6d %7s %6d  %s" % (
                name, size, result.beats, span if result.finished else "-",
                result.worst_wait, "completes" if result.finished else result.stuck))


def main():
    parser = argparse.ArgumentParser(description="Bayfield-TXU scheduler cycle model")
    parser.add_argument("--quads", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--revision", choices=txu.REVISIONS, default="a",
                        help="collapse rule and select policy of the revision")
    parser.add_argument("--policy", choices=POLICIES,
                        help="select policy, overriding the revision's")
    parser.add_argument("--entries", type=int, default=OUTPUT_ENTRIES)
    parser.add_argument("--brief", action="store_true", help="rates only")
    args = parser.parse_args()

    policy = args.policy or REVISION_POLICY[args.revision]
    rng = random.Random(args.seed)
    workloads = [sample_workload("sustained", sustained_quads(rng, args.quads), args.revision),
                 sample_workload("peak", peak_quads(rng, args.quads), args.revision)]

    print("Rates, revision %s, %s policy, %d output entries, %d quads a workload" % (
        args.revision.upper(), policy, args.entries, args.quads))
    print_rates(rate_rows(workloads, policy, args.entries))
    if args.brief:
        return

    print()
    print("Select policy and output queue depth at 16 taps")
    print_policies(workloads)
    print()
    print("Corner cases, base policy")
    print_corners()


if __name__ == "__main__":
    main()
