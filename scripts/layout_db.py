# ============================================================================
# layout_db.py : shared DEF and LEF reading for the layout checks
# ============================================================================
import contextlib
import ctypes
import fnmatch
import os
import re
import signal
import subprocess
import sys
import tempfile
import traceback

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PLATFORM_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
]

TOP = "bayfield_txu"
PARTITION = "txu_front"
DATA_MACRO = "fakeram_256x64"
TAG_MACRO = "fakeram7_128x64"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

PARTITION_LEF = os.path.join(REPO, "build", PARTITION, "abstract", PARTITION + ".lef")
PARTITION_DEF = os.path.join(REPO, "build", PARTITION, "check", PARTITION + ".def")

CHILD_FLAG = "BAYFIELD_CHECK_CHILD"
LOG_FLAG = "BAYFIELD_CHECK_LOG"


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Process wrapper
# ----------------------------------------------------------------------------
def run(main):
    """Run main() in a child OpenROAD and map any abnormal end to exit 2.

    The DEF reader aborts the whole process on a syntax error, so the checks
    always run one process below the one the user started.
    """
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    if os.environ.get(CHILD_FLAG):
        try:
            code = main()
        except CannotRun as err:
            print("FAIL setup cannot run: %s" % err)
            print("0 passed, 1 failed")
            code = 2
        except SystemExit as stop:
            code = stop.code if isinstance(stop.code, int) else 2
        except Exception:
            traceback.print_exc()
            print("FAIL setup cannot run: the check stopped on an internal error")
            print("0 passed, 1 failed")
            code = 2
        sys.stdout.flush()
        os._exit(code)

    log = tempfile.NamedTemporaryFile(prefix="layout_check_", suffix=".log", delete=False)
    log.close()
    env = dict(os.environ)
    env[CHILD_FLAG] = "1"
    env[LOG_FLAG] = log.name
    script = os.path.abspath(sys.argv[0])
    command = ["openroad", "-python", "-no_splash", "-no_init", "-exit", script] + sys.argv[1:]
    try:
        code = subprocess.call(command, env=env)
    except OSError as err:
        print("FAIL setup cannot run: openroad not found (%s)" % err)
        print("0 passed, 1 failed")
        os.unlink(log.name)
        sys.exit(2)

    if code not in (0, 1, 2):
        print("FAIL setup cannot run: OpenROAD stopped while reading (exit %d)" % code)
        for line in log_errors(log.name, 6):
            print("  " + line)
        print("0 passed, 1 failed")
        code = 2
    os.unlink(log.name)
    sys.exit(code)


@contextlib.contextmanager
def tool_log():
    """Send OpenROAD's own messages to the log file while reading."""
    path = os.environ.get(LOG_FLAG) or os.devnull
    libc = ctypes.CDLL(None)
    sys.stdout.flush()
    sys.stderr.flush()
    libc.fflush(None)
    saved = os.dup(1), os.dup(2)
    with open(path, "a") as log:
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            yield path
        finally:
            libc.fflush(None)
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            os.close(saved[0])
            os.close(saved[1])


def log_errors(path, limit=5):
    """Distinct error lines of the log, the last one always among them."""
    if not path or not os.path.isfile(path):
        return []
    seen = []
    with open(path, errors="replace") as f:
        for line in f:
            line = line.strip()
            if ("ERROR" in line or "error" in line) and line not in seen:
                seen.append(line)
    if len(seen) > limit:
        seen = seen[:limit - 1] + ["(%d more)" % (len(seen) - limit)] + seen[-1:]
    return seen


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow, "platforms", "asap7")


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun("%s %s not found" % (what, path))
    if os.path.getsize(path) == 0:
        raise CannotRun("%s %s is empty" % (what, path))


class Layout:
    """One placed design read into its own database."""

    def __init__(self, def_path, extra_lefs=()):
        import odb

        self.odb = odb
        need_file(def_path, "DEF")
        lefs = [os.path.join(platform_dir(), "lef", name) for name in PLATFORM_LEFS]
        lefs += list(extra_lefs)
        for path in lefs:
            need_file(path, "LEF")

        self.db = odb.dbDatabase.create()
        with tool_log() as log:
            for path in lefs:
                odb.read_lef(self.db, path)
            tech = self.db.getTech()
            chip = odb.read_def(tech, def_path) if tech else None
        if not tech:
            raise CannotRun("no technology read from %s" % lefs[0])
        if not chip or not chip.getBlock():
            detail = "; ".join(log_errors(log)) or "see the DEF"
            raise CannotRun("DEF %s not read: %s" % (def_path, detail))

        self.path = def_path
        self.tech = tech
        self.block = chip.getBlock()
        self.name = self.block.getName()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.insts = list(self.block.getInsts())
        if not self.insts:
            raise CannotRun("DEF %s holds no instances" % def_path)
        die = self.block.getDieArea()
        self.die = self.rect(die)
        if self.die[2] <= self.die[0] or self.die[3] <= self.die[1]:
            raise CannotRun("DEF %s has no die area" % def_path)
        if not self.block.getRows():
            raise CannotRun("DEF %s has no rows, so no core" % def_path)
        self.core = self.rect(self.block.getCoreArea())

    def um(self, value):
        return value / self.dbu

    def rect(self, r):
        return (self.um(r.xMin()), self.um(r.yMin()), self.um(r.xMax()), self.um(r.yMax()))

    def inst_rect(self, inst):
        return self.rect(inst.getBBox())

    def layer_level(self, name):
        layer = self.tech.findLayer(name)
        if layer is None:
            raise CannotRun("layer %s not in the technology" % name)
        return layer.getRoutingLevel()


def uses_master(def_path, master):
    inside = False
    with open(def_path, errors="replace") as f:
        for line in f:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return False
            elif inside and len(words) > 2 and words[0] == "-" and words[2] == master:
                return True
    return False


def block_lefs(def_path, given):
    """Extra LEFs as given, else the flow's abstract of txu_front where the DEF places it."""
    if given:
        return list(given)
    if os.path.isfile(def_path) and os.path.isfile(PARTITION_LEF) and uses_master(def_path, PARTITION):
        return [PARTITION_LEF]
    return []


def partition_defs(layout, given):
    """Placed DEFs of the hardened blocks, by default the flow's own of txu_front."""
    if given:
        return list(given)
    blocks = [i for i in layout.insts if is_macro(i.getMaster()) and not is_sram(i.getMaster())]
    return [PARTITION_DEF] if blocks and os.path.isfile(PARTITION_DEF) else []


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def is_macro(master):
    return master.getType().startswith("BLOCK")


def is_sram(master):
    return is_macro(master) and master.getName().startswith(("fakeram", "fakeregfile"))


def is_physical(master):
    """Fill, decap and tap cells, which carry no logic."""
    kind = master.getType()
    name = master.getName()
    if kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
        return True
    return name.startswith(("FILLER", "DECAP", "TAPCELL"))


def is_filler(master):
    kind = master.getType()
    return kind == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def is_standard(master):
    kind = master.getType()
    return kind.startswith("CORE") or kind.startswith("ENDCAP")


def flavour(name):
    match = FLAVOUR.search(name)
    return match.group(1) if match else None


def master_area(master, dbu):
    return master.getWidth() * master.getHeight() / float(dbu * dbu)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def width(r):
    return r[2] - r[0]


def height(r):
    return r[3] - r[1]


def area(r):
    return max(0.0, width(r)) * max(0.0, height(r))


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def overlaps(a, b):
    r = overlap(a, b)
    return r[2] > r[0] and r[3] > r[1]


def keepout_sides(layout):
    """Allowed side of the keep-out: a fifth of the short edge of the core or of the die."""
    core = min(width(layout.core), height(layout.core)) / 5.0
    die = min(width(layout.die), height(layout.die)) / 5.0
    slack = max(0.54, 0.02 * die)
    return min(core, die) - slack, max(core, die) + slack


def keepout_square(layout):
    side = min(width(layout.die), height(layout.die)) / 5.0
    x2, y2 = layout.core[2], layout.core[3]
    return (x2 - side, y2 - side, x2, y2)


def is_keepout(layout, rect):
    """rect sits in the core's northeast corner with a side in range, perhaps running out to the die."""
    low, high = keepout_sides(layout)
    slack = 0.54
    corner = rect[2] >= layout.core[2] - slack and rect[3] >= layout.core[3] - slack
    inside = rect[2] <= layout.die[2] and rect[3] <= layout.die[3]
    side_x = layout.core[2] - rect[0]
    side_y = layout.core[3] - rect[1]
    return corner and inside and low <= side_x <= high and low <= side_y <= high


def find_keepout(layout):
    """The placement blockage that forms the keep-out, clipped to the core, else the planned square."""
    for blockage in layout.block.getBlockages():
        rect = layout.rect(blockage.getBBox())
        if is_keepout(layout, rect):
            return overlap(rect, layout.core), blockage
    return keepout_square(layout), None


def fmt_rect(r):
    return "(%.2f %.2f) (%.2f %.2f)" % r


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
def cell_areas(layout):
    """Standard cell area (taps in, fill and decap out) and SRAM area, in um2."""
    cells = taps = srams = 0.0
    count = 0
    blocks = []
    for inst in layout.insts:
        master = inst.getMaster()
        if is_macro(master):
            if is_sram(master):
                srams += master_area(master, layout.dbu)
            else:
                blocks.append(inst)
            continue
        if not is_standard(master) or is_filler(master):
            continue
        size = master_area(master, layout.dbu)
        cells += size
        count += 1
        if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            taps += size
    return {"cells": cells, "taps": taps, "srams": srams, "count": count, "blocks": blocks}


def check_outline(layout, partition):
    """A partition DEF must match the abstract the top was placed with."""
    master = layout.db.findMaster(partition.name)
    if master is None:
        raise CannotRun("%s from %s is not a block of %s" % (partition.name, partition.path, layout.name))
    outline = (master.getWidth() / float(layout.dbu), master.getHeight() / float(layout.dbu))
    die = (width(partition.die), height(partition.die))
    if abs(outline[0] - die[0]) > 0.01 or abs(outline[1] - die[1]) > 0.01:
        raise CannotRun("%s is %.3f x %.3f um in %s but %.3f x %.3f um in its abstract" %
                        (partition.name, die[0], die[1], partition.path, outline[0], outline[1]))


def utilization(layout, partitions=(), keepout=True):
    """Cells of every level and SRAMs over the core less the keep-out.

    A hardened block counts through the cells of its own placed DEF, one
    Layout in partitions, and never through its outline.
    """
    own = cell_areas(layout)
    by_name = {p.name: p for p in partitions}
    below = 0.0
    below_srams = 0.0
    for inst in own["blocks"]:
        master = inst.getMaster()
        name = master.getName()
        if name not in by_name:
            raise CannotRun("no placed DEF given for block %s (%s)" % (inst.getName(), name))
        check_outline(layout, by_name[name])
        inner = cell_areas(by_name[name])
        if inner["blocks"]:
            raise CannotRun("block %s holds further blocks" % name)
        below += inner["cells"]
        below_srams += inner["srams"]

    core = area(layout.core)
    removed = area(overlap(find_keepout(layout)[0], layout.core)) if keepout else 0.0
    if core - removed <= 0:
        raise CannotRun("core area is empty")
    used = own["cells"] + below + own["srams"] + below_srams
    return {
        "figure": 100.0 * used / (core - removed),
        "cells": own["cells"],
        "taps": own["taps"],
        "count": own["count"],
        "partition": below,
        "srams": own["srams"] + below_srams,
        "core": core,
        "keepout": removed,
    }


def utilization_text(u):
    parts = ["cells %.0f um2" % u["cells"]]
    if u["partition"]:
        parts.append("partition cells %.0f um2" % u["partition"])
    if u["srams"]:
        parts.append("SRAMs %.0f um2" % u["srams"])
    text = "%.1f%% (%s over core %.0f um2" % (u["figure"], ", ".join(parts), u["core"])
    if u["keepout"]:
        text += " less keep-out %.0f um2" % u["keepout"]
    return text + ")"


# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.blocked = 0

    def check(self, name, ok, detail):
        print("%s %s %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def cannot(self, name, reason):
        print("FAIL %s cannot run: %s" % (name, reason))
        self.blocked += 1

    def finish(self):
        print("%d passed, %d failed" % (self.passed, self.failed + self.blocked))
        sys.stdout.flush()
        if self.failed:
            return 1
        if self.blocked or not self.passed:
            return 2
        return 0


def port_base(name):
    return name.split("[", 1)[0]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(port_base(name), p) for p in patterns)
