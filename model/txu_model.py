#!/usr/bin/env python3
# ============================================================================
# txu_model.py : bit-exact reference model of the texture path
# ============================================================================

import argparse
import math
import os
import random
import struct
import sys
from dataclasses import dataclass, field

# ============================================================================
# Formats
# ============================================================================

FIXED_MIN   = -(1 << 23)
FIXED_MAX   = (1 << 23) - 1
LINE_BITS   = 39
LINE_MASK   = (1 << LINE_BITS) - 1
SLOTS       = 16
SLOT_BITS   = 40
QUAD_BITS   = 288
BEAT_BITS   = 640
LOD_ZERO    = -512

WRAP_REPEAT = 0
WRAP_MIRROR = 1
WRAP_CLAMP  = 2
WRAP_BORDER = 3

REG_CTRL    = 0x000
REG_DESC    = 0x100
REG_BASE_LO = 0x0
REG_BASE_HI = 0x4
REG_SIZE    = 0x8

GENERATOR = "model/txu_model.py"

# Revision B carries ECO 1 (collapse guard) and ECO 2 (age override)
REVISIONS   = ("a", "b")


# ============================================================================
# FP32 to s16.8
# ============================================================================

def fp32_to_fixed(bits, scale_log2):
    sign = bits >> 31 & 1
    exponent = bits >> 23 & 0xFF
    if exponent == 0:
        return 0
    if exponent == 0xFF:
        return FIXED_MIN if sign else FIXED_MAX

    magnitude = (bits & 0x7FFFFF) | 0x800000
    value = -magnitude if sign else magnitude
    shift = exponent - 150 + scale_log2 + 8
    value = value << shift if shift >= 0 else value >> -shift
    return min(max(value, FIXED_MIN), FIXED_MAX)


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# ============================================================================
# Descriptor and levels
# ============================================================================

@dataclass
class Descriptor:
    base: int = 0
    wl: int = 0
    hl: int = 0
    last: int = 0

    def width_log2(self, level):
        return max(self.wl - level, 0)

    def height_log2(self, level):
        return max(self.hl - level, 0)

    def tiles_x_log2(self, level):
        return max(self.wl - level - 2, 0)

    def tiles_y_log2(self, level):
        return max(self.hl - level - 2, 0)

    def level_base(self, level):
        offset = sum(1 << (self.tiles_x_log2(i) + self.tiles_y_log2(i))
                     for i in range(level))
        return (self.base + offset) & LINE_MASK


# ============================================================================
# Quad fields
# ============================================================================

@dataclass
class Quad:
    u: list
    v: list
    desc: int = 0
    mask: int = 0xF
    bias: int = 0
    min_lod: int = 0
    max_lod: int = 63
    wrap_u: int = WRAP_REPEAT
    wrap_v: int = WRAP_REPEAT


def decode_quad(value):
    u = [value >> (64 * p) & 0xFFFFFFFF for p in range(4)]
    v = [value >> (64 * p + 32) & 0xFFFFFFFF for p in range(4)]
    bias = value >> 264 & 0xFF
    return Quad(u=u, v=v,
                desc=value >> 256 & 0xF,
                mask=value >> 260 & 0xF,
                bias=bias - 256 if bias & 0x80 else bias,
                min_lod=value >> 272 & 0x3F,
                max_lod=value >> 278 & 0x3F,
                wrap_u=value >> 284 & 0x3,
                wrap_v=value >> 286 & 0x3)


def encode_quad(quad):
    value = 0
    for p in range(4):
        value |= (quad.u[p] & 0xFFFFFFFF) << (64 * p)
        value |= (quad.v[p] & 0xFFFFFFFF) << (64 * p + 32)
    value |= (quad.desc & 0xF) << 256
    value |= (quad.mask & 0xF) << 260
    value |= (quad.bias & 0xFF) << 264
    value |= (quad.min_lod & 0x3F) << 272
    value |= (quad.max_lod & 0x3F) << 278
    value |= (quad.wrap_u & 0x3) << 284
    value |= (quad.wrap_v & 0x3) << 286
    return value


# ============================================================================
# Level of detail and collapse
# ============================================================================

@dataclass
class Lod:
    s: list
    t: list
    len_x: int
    len_y: int
    rho: int
    lod_raw: int
    lod: int
    level: int
    fraction: int
    levels: list


def log2_sixteenths(rho):
    if rho == 0:
        return LOD_ZERO
    p = rho.bit_length() - 1
    mant = (rho << 4) >> p & 0xF
    return 16 * (p - 8) + mant


def collapse_guard(len_x, len_y):
    return max(len_x, len_y) <= 2 * min(len_x, len_y)


def level_choice(level, fraction, collapse, guard=True):
    if fraction == 0:
        return [(level, 16)]
    if guard and fraction <= collapse:
        return [(level, 16)]
    if guard and fraction >= 16 - collapse:
        return [(level + 1, 16)]
    return [(level, 16 - fraction), (level + 1, fraction)]


def quad_lod(quad, desc, collapse, revision="a"):
    s = [fp32_to_fixed(quad.u[p], desc.wl) for p in range(4)]
    t = [fp32_to_fixed(quad.v[p], desc.hl) for p in range(4)]

    len_x = max(abs(s[1] - s[0]), abs(t[1] - t[0]))
    len_y = max(abs(s[2] - s[0]), abs(t[2] - t[0]))
    rho = max(len_x, len_y)
    lod_raw = log2_sixteenths(rho)

    l1 = lod_raw + quad.bias
    l2 = min(max(l1, 4 * quad.min_lod), 4 * quad.max_lod)
    lod = min(max(l2, 0), 16 * desc.last)
    level, fraction = lod >> 4, lod & 15

    guard = revision == "a" or collapse_guard(len_x, len_y)
    return Lod(s=s, t=t, len_x=len_x, len_y=len_y, rho=rho, lod_raw=lod_raw,
               lod=lod, level=level, fraction=fraction,
               levels=level_choice(level, fraction, collapse, guard))


# ============================================================================
# Taps, wrap and weights
# ============================================================================

@dataclass
class Tap:
    slot: int
    weight: int
    fetched: bool
    border: bool = False
    x: int = None
    y: int = None
    line: int = None
    word: int = None
    half: int = None

    @property
    def key(self):
        return (self.line, self.word) if self.fetched else None


@dataclass
class Beat:
    quad: int
    level: int
    level_weight: int
    last: bool
    taps: list = field(default_factory=list)


def wrap(c, size_log2, mode):
    size = 1 << size_log2
    if mode == WRAP_REPEAT:
        return c % size
    if mode == WRAP_MIRROR:
        r = c % (2 * size)
        return r if r < size else 2 * size - 1 - r
    if mode == WRAP_CLAMP:
        return min(max(c, 0), size - 1)
    return c if 0 <= c < size else None


def tap_address(desc, level, x, y):
    line = (desc.level_base(level) + (y >> 2) * (1 << desc.tiles_x_log2(level))
            + (x >> 2)) & LINE_MASK
    word = (y & 3) << 1 | (x >> 1 & 1)
    return line, word, x & 1


def level_taps(quad, desc, lod, level, level_weight):
    taps = []
    for p in range(4):
        sm = (lod.s[p] >> level) - 128
        tm = (lod.t[p] >> level) - 128
        x0, fx = sm >> 8, sm & 0xFF
        y0, fy = tm >> 8, tm & 0xFF
        ax = (16 - (fx >> 4), fx >> 4)
        ay = (16 - (fy >> 4), fy >> 4)
        active = bool(quad.mask >> p & 1)

        for k in range(4):
            i, j = k & 1, k >> 1
            slot = 4 * p + k
            if not active:
                taps.append(Tap(slot=slot, weight=0, fetched=False))
                continue

            weight = (ax[i] * ay[j] * level_weight) >> 5
            x = wrap(x0 + i, desc.width_log2(level), quad.wrap_u)
            y = wrap(y0 + j, desc.height_log2(level), quad.wrap_v)
            if x is None or y is None:
                taps.append(Tap(slot=slot, weight=weight, fetched=False,
                                border=True))
                continue

            line, word, half = tap_address(desc, level, x, y)
            taps.append(Tap(slot=slot, weight=weight, fetched=True, x=x, y=y,
                            line=line, word=word, half=half))
    return taps


def sample_quad(quad, descriptors, collapse, index=0, revision="a"):
    desc = descriptors[quad.desc]
    lod = quad_lod(quad, desc, collapse, revision)
    beats = []
    for n, (level, level_weight) in enumerate(lod.levels):
        beats.append(Beat(quad=index, level=level, level_weight=level_weight,
                          last=n == len(lod.levels) - 1,
                          taps=level_taps(quad, desc, lod, level, level_weight)))
    return lod, beats


# ============================================================================
# Memory image and beat data
# ============================================================================

def bench_texel(line, word, half):
    return (line & 0xFFFFFFF) << 4 | (word & 7) << 1 | (half & 1)


def beat_data(beat, texel=bench_texel):
    data = 0
    for tap in beat.taps:
        value = texel(tap.line, tap.word, tap.half) if tap.fetched else 0
        data |= (tap.weight << 32 | value) << (SLOT_BITS * tap.slot)
    return data


def run_quads(quads, descriptors, collapse, texel=bench_texel, revision="a"):
    beats = []
    for index, quad in enumerate(quads):
        _, quad_beats = sample_quad(quad, descriptors, collapse, index, revision)
        beats += [(int(b.last), beat_data(b, texel)) for b in quad_beats]
    return beats


# ============================================================================
# Footprint merger
# ============================================================================

@dataclass
class Fetch:
    line: int
    word: int
    slots: list

    @property
    def bank(self):
        return bank_of(self.line, self.word)

    @property
    def slot_mask(self):
        return sum(1 << s for s in self.slots)


@dataclass
class Group:
    line: int
    fetches: list

    @property
    def size(self):
        return len(self.fetches)

    @property
    def first_slot(self):
        return self.fetches[0].slots[0]


def bank_of(line, word):
    return (line & 1) << 3 | word


def merge_window(keys):
    fetches = {}
    for position, key in enumerate(keys):
        if key is None:
            continue
        if key not in fetches:
            fetches[key] = Fetch(line=key[0], word=key[1], slots=[])
        fetches[key].slots.append(position)

    groups = {}
    for fetch in fetches.values():
        groups.setdefault(fetch.line, Group(line=fetch.line, fetches=[]))
        groups[fetch.line].fetches.append(fetch)

    return sorted(groups.values(), key=lambda g: (-g.size, g.first_slot))


# ============================================================================
# Register writes
# ============================================================================

def register_writes(descriptors, collapse):
    writes = [(REG_CTRL, collapse & 0xF)]
    for n, desc in enumerate(descriptors):
        address = REG_DESC + 16 * n
        size = desc.wl | desc.hl << 4 | desc.last << 8
        writes.append((address + REG_BASE_LO, desc.base & 0xFFFFFFFF))
        writes.append((address + REG_BASE_HI, desc.base >> 32 & 0x7F))
        writes.append((address + REG_SIZE, size))
    return writes


def apply_writes(writes):
    descriptors = [Descriptor() for _ in range(16)]
    collapse = 0
    shadow = 0
    for address, data in writes:
        if address == REG_CTRL:
            collapse = data & 0xF
        elif REG_DESC <= address < REG_DESC + 256:
            n, offset = (address - REG_DESC) >> 4, address & 0xF
            if offset == REG_BASE_LO:
                shadow = (shadow & ~0xFFFFFFFF) | data
            elif offset == REG_BASE_HI:
                shadow = (shadow & 0xFFFFFFFF) | (data & 0x7F) << 32
            elif offset == REG_SIZE:
                descriptors[n] = Descriptor(base=shadow, wl=data & 0xF,
                                            hl=data >> 4 & 0xF,
                                            last=data >> 8 & 0xF)
    return descriptors, collapse


# ============================================================================
# Hex files
# ============================================================================

def read_hex(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                rows.append(text.split())
    return rows


def beat_rows(beats):
    return ["%x%0*x" % (last, BEAT_BITS // 4, data) for last, data in beats]


def write_hex(path, header, rows):
    with open(path, "w") as stream:
        stream.write("// " + header + "\n")
        for row in rows:
            stream.write(row + "\n")


# ============================================================================
# Golden stimulus
# ============================================================================

GOLDEN_COLLAPSE = 4

GOLDEN_DESCRIPTORS = [
    Descriptor(base=0x0000000000, wl=6,  hl=6,  last=6),
    Descriptor(base=0x0000012345, wl=0,  hl=0,  last=0),
    Descriptor(base=0x0000100000, wl=12, hl=4,  last=12),
    Descriptor(base=0x0012000000, wl=4,  hl=12, last=12),
    Descriptor(base=0x0000003000, wl=1,  hl=0,  last=1),
    Descriptor(base=0x0000004000, wl=3,  hl=1,  last=3),
    Descriptor(base=0x7FFFFFFF00, wl=8,  hl=6,  last=8),
    Descriptor(base=0x0000005000, wl=5,  hl=5,  last=15),
    Descriptor(base=0x0000006000, wl=7,  hl=3,  last=2),
    Descriptor(base=0x0000007000, wl=0,  hl=6,  last=6),
    Descriptor(base=0x0000008000, wl=2,  hl=2,  last=2),
    Descriptor(base=0x000FFFFFF0, wl=9,  hl=9,  last=9),
    Descriptor(base=0x0000009000, wl=4,  hl=4,  last=0),
    Descriptor(base=0x000000A000, wl=11, hl=0,  last=11),
    Descriptor(base=0x000000B000, wl=6,  hl=7,  last=7),
    Descriptor(base=0x7F00000000, wl=12, hl=12, last=12),
]

SPECIAL_BITS = [
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001,
    0x7F800000, 0xFF800000,
    0x00000001, 0x80400000, 0x00000000, 0x80000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x3A800000, 0xBA800000,
]


def texel_quad(desc_index, points, **fields):
    desc = GOLDEN_DESCRIPTORS[desc_index]
    width, height = 1 << desc.wl, 1 << desc.hl
    u = [float_bits(x / width) for x, _ in points]
    v = [float_bits(y / height) for _, y in points]
    return Quad(u=u, v=v, desc=desc_index, **fields)


def footprint(x, y, dx, dy):
    return [(x, y), (x + dx[0], y + dx[1]),
            (x + dy[0], y + dy[1]), (x + dx[0] + dy[0], y + dx[1] + dy[1])]


def random_fields(rng):
    fields = {"mask": 0xF, "wrap_u": rng.randrange(4), "wrap_v": rng.randrange(4)}
    if rng.random() < 0.25:
        fields["mask"] = rng.randrange(16)
    if rng.random() < 0.3:
        fields["bias"] = rng.randrange(-128, 128)
    if rng.random() < 0.3:
        fields["min_lod"] = rng.randrange(64)
        fields["max_lod"] = rng.randrange(64)
    return fields


def golden_quads(rng):
    quads = []

    # workload texture, every fraction
    for f in range(16):
        for level in range(3):
            spacing = (1 << level) * (16 + f) / 16
            x = rng.randrange(64 * 256) / 256
            y = rng.randrange(64 * 256) / 256
            quads.append(texel_quad(0, footprint(x, y, (spacing, 0), (0, spacing)),
                                    max_lod=24))

    # random footprints over every descriptor
    for _ in range(70):
        n = rng.randrange(16)
        desc = GOLDEN_DESCRIPTORS[n]
        width, height = 1 << desc.wl, 1 << desc.hl
        x = rng.uniform(-1.5, 2.5) * width
        y = rng.uniform(-1.5, 2.5) * height
        length = 2 ** rng.uniform(-3, max(desc.wl, desc.hl) + 1)
        angle = rng.uniform(0, 2 * math.pi)
        stretch = 2 ** rng.uniform(0, 2)
        dx = (length * math.cos(angle), length * math.sin(angle))
        dy = (-length * stretch * math.sin(angle), length * stretch * math.cos(angle))
        quads.append(texel_quad(n, footprint(x, y, dx, dy), **random_fields(rng)))

    # every wrap pair at every edge
    for wrap_u in range(4):
        for wrap_v in range(4):
            for n in (10, 7):
                desc = GOLDEN_DESCRIPTORS[n]
                width, height = 1 << desc.wl, 1 << desc.hl
                x = rng.choice((-0.75, 0.25, width - 0.75, width + 0.3, -width - 0.4))
                y = rng.choice((-0.6, 0.4, height - 0.5, height + 1.7, 2 * height + 0.1))
                spacing = rng.choice((1.0, 1.5, 2.75))
                quads.append(texel_quad(n, footprint(x, y, (spacing, 0), (0, spacing)),
                                        wrap_u=wrap_u, wrap_v=wrap_v,
                                        mask=rng.choice((0xF, 0xF, 0x9, 0x6))))

    # every mask, including none
    for mask in range(16):
        x, y = rng.uniform(0, 32), rng.uniform(0, 32)
        quads.append(texel_quad(7, footprint(x, y, (1.4, 0.2), (0.1, 1.3)),
                                mask=mask, wrap_u=rng.randrange(4), wrap_v=rng.randrange(4)))

    # NaN, infinities, denormals and saturation
    for _ in range(20):
        n = rng.randrange(16)
        desc = GOLDEN_DESCRIPTORS[n]
        x, y = rng.uniform(0, 1 << desc.wl), rng.uniform(0, 1 << desc.hl)
        quad = texel_quad(n, footprint(x, y, (1.0, 0), (0, 1.0)), **random_fields(rng))
        for _ in range(rng.randrange(1, 4)):
            pixel, axis = rng.randrange(4), rng.randrange(2)
            (quad.u if axis == 0 else quad.v)[pixel] = rng.choice(SPECIAL_BITS)
        quads.append(quad)
    for n in (2, 15, 13):
        large = [float_bits(rng.choice((-1, 1)) * rng.uniform(8, 4000)) for _ in range(4)]
        quads.append(Quad(u=large, v=list(reversed(large)), desc=n,
                          wrap_u=rng.randrange(4), wrap_v=rng.randrange(4)))

    # equal pixels, bias and bounds
    for bias, min_lod, max_lod in ((0, 0, 63), (0x20, 5, 63), (-128, 0, 63),
                                   (127, 0, 63), (0, 40, 8), (0x38, 0, 30)):
        x, y = rng.uniform(0, 64), rng.uniform(0, 64)
        quads.append(texel_quad(0, footprint(x, y, (0, 0), (0, 0)),
                                bias=bias, min_lod=min_lod, max_lod=max_lod))

    return quads


def coverage(quads, descriptors, collapse, revision="a"):
    counts = {"quads": len(quads), "beats": 0, "trilinear": 0, "collapsed": 0,
              "rho zero": 0, "masked pixels": 0, "mask zero": 0, "border taps": 0,
              "special inputs": 0, "saturated": 0}
    if revision == "b":
        counts["guard failed"] = 0
    edges = set()
    for quad in quads:
        desc = descriptors[quad.desc]
        lod, beats = sample_quad(quad, descriptors, collapse, revision=revision)
        counts["beats"] += len(beats)
        counts["trilinear"] += len(beats) == 2
        counts["collapsed"] += len(beats) == 1 and lod.fraction != 0
        if revision == "b":
            unguarded = level_choice(lod.level, lod.fraction, collapse)
            counts["guard failed"] += len(unguarded) < len(lod.levels)
        counts["rho zero"] += lod.rho == 0
        counts["masked pixels"] += 4 - bin(quad.mask).count("1")
        counts["mask zero"] += quad.mask == 0
        counts["border taps"] += sum(t.border for b in beats for t in b.taps)
        counts["special inputs"] += sum((b >> 23 & 0xFF) in (0, 0xFF) for b in quad.u + quad.v)
        counts["saturated"] += sum(c in (FIXED_MIN, FIXED_MAX) for c in lod.s + lod.t)
        for beat in beats:
            for p in range(4):
                if quad.mask >> p & 1:
                    sm = ((lod.s[p] >> beat.level) - 128) >> 8
                    tm = ((lod.t[p] >> beat.level) - 128) >> 8
                    if not 0 <= sm < (1 << desc.width_log2(beat.level)) - 1:
                        edges.add(("u", quad.wrap_u))
                    if not 0 <= tm < (1 << desc.height_log2(beat.level)) - 1:
                        edges.add(("v", quad.wrap_v))
    counts["wrap modes at an edge"] = len(edges)
    return counts


def golden_beats_name(revision):
    return "golden_beats.hex" if revision == "a" else "golden_beats_%s.hex" % revision


# Revision B shares the register writes and quads of revision A and differs
# in its beats alone, so only its beat file is written.
def golden(seed, out, revision="a"):
    rng = random.Random(seed)
    quads = golden_quads(rng)
    rng.shuffle(quads)
    descriptors, collapse = GOLDEN_DESCRIPTORS, GOLDEN_COLLAPSE

    writes = register_writes(descriptors, collapse)
    assert apply_writes(writes) == (descriptors, collapse)
    beats = run_quads(quads, descriptors, collapse, revision=revision)

    os.makedirs(out, exist_ok=True)
    header = "generated by %s: python3 %s golden --seed %d%s --out %s" % (
        GENERATOR, GENERATOR, seed, "" if revision == "a" else " --revision " + revision, out)
    if revision == "a":
        write_hex(os.path.join(out, "golden_desc.hex"), header,
                  ["%03x %08x" % write for write in writes])
        write_hex(os.path.join(out, "golden_quads.hex"), header,
                  ["%0*x" % (QUAD_BITS // 4, encode_quad(q)) for q in quads])
    write_hex(os.path.join(out, golden_beats_name(revision)), header, beat_rows(beats))

    for name, value in coverage(quads, descriptors, collapse, revision).items():
        print("%-22s %6d" % (name, value))


def run_files(desc_path, quads_path, out_path, revision="a"):
    writes = [(int(a, 16), int(d, 16)) for a, d in read_hex(desc_path)]
    descriptors, collapse = apply_writes(writes)
    quads = [decode_quad(int(row[0], 16)) for row in read_hex(quads_path)]
    beats = run_quads(quads, descriptors, collapse, revision=revision)
    header = "generated by %s: python3 %s run%s %s %s %s" % (
        GENERATOR, GENERATOR, "" if revision == "a" else " --revision " + revision,
        desc_path, quads_path, out_path)
    write_hex(out_path, header, beat_rows(beats))
    print("%d quads, %d beats" % (len(quads), len(beats)))


# ============================================================================
# Worked examples
# ============================================================================

DESC_16   = Descriptor(base=0x100, wl=4, hl=4, last=4)
DESC_64   = Descriptor(base=0x000, wl=6, hl=6, last=6)
DESC_WRAP = Descriptor(base=(1 << 39) - 2, wl=4, hl=4, last=4)


def hand_quad(desc, points, **fields):
    width, height = 1 << desc.wl, 1 << desc.hl
    return Quad(u=[float_bits(x / width) for x, _ in points],
                v=[float_bits(y / height) for _, y in points], **fields)


def slot(beat, s):
    tap = beat.taps[s]
    return (tap.weight, bench_texel(tap.line, tap.word, tap.half) if tap.fetched else 0)


def example_bilinear():
    quad = hand_quad(DESC_16, footprint(5.625, 3.25, (1, 0), (0, 1)))
    lod, beats = sample_quad(quad, [DESC_16], 4)
    groups = merge_window([t.key for t in beats[0].taps])
    return [("s0, t0", (lod.s[0], lod.t[0]), (1440, 832)),
            ("rho, lod_raw, lod", (lod.rho, lod.lod_raw, lod.lod), (256, 0, 0)),
            ("levels", lod.levels, [(0, 16)]),
            ("pixel 0 weights", [t.weight for t in beats[0].taps[:4]], [28, 4, 84, 12]),
            ("slot 0", slot(beats[0], 0), (28, 0x1019)),
            ("slot 3", slot(beats[0], 3), (12, 0x101E)),
            ("slot 15", slot(beats[0], 15), (12, 0x1053)),
            ("last", beats[0].last, True),
            ("group lines", [g.line for g in groups], [0x101, 0x105]),
            ("group 0 words", [f.word for f in groups[0].fetches], [4, 5, 6, 7]),
            ("word 5 slots", groups[0].fetches[1].slot_mask, 0x0032),
            ("word 7 slots", groups[0].fetches[3].slot_mask, 0x32C8)]


def example_trilinear():
    quad = hand_quad(DESC_64, footprint(10, 20, (3, 0), (0, 3)))
    lod, beats = sample_quad(quad, [DESC_64], 4)
    return [("rho, lod_raw", (lod.rho, lod.lod_raw), (768, 24)),
            ("levels", lod.levels, [(1, 8), (2, 8)]),
            ("level bases", [DESC_64.level_base(m) for m in range(7)],
             [0, 256, 320, 336, 340, 341, 342]),
            ("fine slot 0", slot(beats[0], 0), (16, 0x1114)),
            ("fine last", beats[0].last, False),
            ("coarse slots 0, 1", (slot(beats[1], 0), slot(beats[1], 1)),
             ((32, 0x1442), (0, 0x1443))),
            ("coarse last", beats[1].last, True)]


def example_collapse_up():
    quad = hand_quad(DESC_64, footprint(10, 20, (3.625, 0), (0, 3.625)))
    lod, beats = sample_quad(quad, [DESC_64], 4)
    bounded = hand_quad(DESC_64, footprint(10, 20, (3.625, 0), (0, 3.625)), max_lod=4)
    lod_bounded, beats_bounded = sample_quad(bounded, [DESC_64], 4)
    return [("rho, lod_raw", (lod.rho, lod.lod_raw), (928, 29)),
            ("levels", lod.levels, [(2, 16)]),
            ("slot 0", slot(beats[0], 0), (64, 0x1442)),
            ("bounded lod, levels", (lod_bounded.lod, lod_bounded.levels), (16, [(1, 16)])),
            ("bounded slot 0", slot(beats_bounded[0], 0), (32, 0x1114))]


def example_repeat():
    quad = hand_quad(DESC_16, footprint(0.25, 8.5, (1, 0), (0, 1)))
    _, beats = sample_quad(quad, [DESC_16], 4)
    return [("tap 0 x, y", (beats[0].taps[0].x, beats[0].taps[0].y), (15, 8)),
            ("slot 0", slot(beats[0], 0), (32, 0x10B3)),
            ("slot 1", slot(beats[0], 1), (96, 0x1080))]


def example_mirror():
    quad = hand_quad(DESC_16, footprint(15.75, 8.5, (1, 0), (0, 1)), wrap_u=WRAP_MIRROR)
    _, beats = sample_quad(quad, [DESC_16], 4)
    return [("slot 0", slot(beats[0], 0), (96, 0x10B3)),
            ("slot 1", slot(beats[0], 1), (32, 0x10B3)),
            ("slot 5 x", beats[0].taps[5].x, 14),
            ("slot 5", slot(beats[0], 5), (32, 0x10B2)),
            ("mirror -1", wrap(-1, 4, WRAP_MIRROR), 0)]


def example_clamp():
    quad = hand_quad(DESC_16, footprint(8.5, -3, (1, 0), (0, 1)), wrap_v=WRAP_CLAMP)
    lod, beats = sample_quad(quad, [DESC_16], 4)
    return [("t0", lod.t[0], -768),
            ("slots 0 to 3", [slot(beats[0], s) for s in range(4)],
             [(64, 0x1020), (0, 0x1021), (64, 0x1020), (0, 0x1021)]),
            ("slot 8 y", beats[0].taps[8].y, 0)]


def example_border():
    quad = hand_quad(DESC_16, footprint(0.25, 8.5, (1, 0), (0, 1)), wrap_u=WRAP_BORDER)
    _, beats = sample_quad(quad, [DESC_16], 4)
    taps = beats[0].taps
    return [("slots 0 to 2", [slot(beats[0], s) for s in range(3)],
             [(32, 0), (96, 0x1080), (0, 0)]),
            ("border, fetched", [(t.border, t.fetched) for t in taps[:2]],
             [(True, False), (False, True)])]


def example_masked():
    quad = hand_quad(DESC_16, footprint(5.625, 3.25, (1, 0), (0, 1)), mask=0xE)
    lod, beats = sample_quad(quad, [DESC_16], 4)
    groups = merge_window([t.key for t in beats[0].taps])
    empty = hand_quad(DESC_64, footprint(10, 20, (3, 0), (0, 3)), mask=0)
    empty_beats = run_quads([empty], [DESC_64], 4)
    return [("lod", lod.lod, 0),
            ("slots 0 to 3", [slot(beats[0], s) for s in range(4)], [(0, 0)] * 4),
            ("slot 15", slot(beats[0], 15), (12, 0x1053)),
            ("group sizes", [g.size for g in groups], [3, 2]),
            ("group 0 words", [f.word for f in groups[0].fetches], [5, 7, 6]),
            ("mask 0 beats", empty_beats, [(0, 0), (1, 0)])]


def example_nan():
    points = [(0, 0), (1, 8), (0, 9), (1, 9)]
    quad = hand_quad(DESC_16, points)
    quad.u[0], quad.v[0] = 0x7FC00000, 0xFFC00000
    lod, beats = sample_quad(quad, [DESC_16], 4)
    groups = merge_window([t.key for t in beats[0].taps])
    return [("s0, t0", (lod.s[0], lod.t[0]), (8388607, -8388608)),
            ("lod, levels", (lod.lod, lod.levels), (64, [(4, 16)])),
            ("level 4 base", DESC_16.level_base(4), 0x116),
            ("slots 0, 1", (slot(beats[0], 0), slot(beats[0], 1)), ((36, 0x1160), (28, 0x1160))),
            ("fetches", [g.size for g in groups], [1])]


def example_saturation():
    return [("+3000.0", fp32_to_fixed(float_bits(3000.0), 4), 8388607),
            ("-3000.0", fp32_to_fixed(float_bits(-3000.0), 4), -8388608),
            ("-2048.0", fp32_to_fixed(float_bits(-2048.0), 4), -8388608),
            ("+inf, -inf", (fp32_to_fixed(0x7F800000, 0), fp32_to_fixed(0xFF800000, 0)),
             (8388607, -8388608)),
            ("+2^-20, -2^-20", (fp32_to_fixed(0x35800000, 4), fp32_to_fixed(0xB5800000, 4)),
             (0, -1)),
            ("denormals", (fp32_to_fixed(0x00000001, 15), fp32_to_fixed(0x80400000, 15)), (0, 0)),
            ("level base wraps", DESC_WRAP.level_base(1), 14)]


def example_rho_zero():
    quad = hand_quad(DESC_16, footprint(8.5, 8.5, (0, 0), (0, 0)), bias=0x20, min_lod=5)
    lod, beats = sample_quad(quad, [DESC_16], 4)
    groups = merge_window([t.key for t in beats[0].taps])
    return [("rho, lod_raw", (lod.rho, lod.lod_raw), (0, -512)),
            ("lod, L, f", (lod.lod, lod.level, lod.fraction), (20, 1, 4)),
            ("levels", lod.levels, [(1, 16)]),
            ("pixel 0 weights", [t.weight for t in beats[0].taps[:4]], [8, 24, 24, 72]),
            ("slot 0", slot(beats[0], 0), (8, 0x110F)),
            ("slot 3", slot(beats[0], 3), (72, 0x1130)),
            ("group lines", [g.line for g in groups], [0x110, 0x111, 0x112, 0x113])]


def example_guard():
    def levels(dx, dy, revision):
        quad = hand_quad(DESC_64, footprint(10, 20, dx, dy))
        lod = quad_lod(quad, DESC_64, 4, revision)
        return (lod.len_x, lod.len_y), lod.levels

    square = ((3.625, 0), (0, 3.625))
    double = ((3.625, 0), (0, 1.8125))
    long_x = ((3.625, 0), (0, 1.5))
    flat = ((3.625, 0), (0, 0))
    rho_zero = hand_quad(DESC_16, footprint(8.5, 8.5, (0, 0), (0, 0)), bias=0x20, min_lod=5)
    return [("guard edges", [collapse_guard(*pair) for pair in
                             ((0, 0), (0, 1), (1, 0), (5, 5), (5, 10), (10, 5), (5, 11),
                              ((1 << 24) - 1, 1 << 23))],
             [True, False, False, True, True, True, False, True]),
            ("square, A and B", (levels(*square, "a"), levels(*square, "b")),
             (((928, 928), [(2, 16)]), ((928, 928), [(2, 16)]))),
            ("ratio 2, B", levels(*double, "b"), ((928, 464), [(2, 16)])),
            ("ratio 2.4, A", levels(*long_x, "a"), ((928, 384), [(2, 16)])),
            ("ratio 2.4, B", levels(*long_x, "b"), ((928, 384), [(1, 3), (2, 13)])),
            ("one length zero, B", levels(*flat, "b"), ((928, 0), [(1, 3), (2, 13)])),
            ("both zero, B", quad_lod(rho_zero, DESC_16, 4, "b").levels, [(1, 16)])]


EXAMPLES = [
    ("bilinear", example_bilinear),
    ("trilinear", example_trilinear),
    ("collapse to L+1, max bound", example_collapse_up),
    ("repeat edge", example_repeat),
    ("mirror edge", example_mirror),
    ("clamp edge", example_clamp),
    ("border edge", example_border),
    ("masked pixel, mask 0", example_masked),
    ("NaN", example_nan),
    ("saturation, denormals", example_saturation),
    ("rho 0, bias, min bound", example_rho_zero),
    ("collapse guard, revision B", example_guard),
]


def show(value):
    if isinstance(value, bool):
        return str(value)
    if isinstance(value, int):
        return "%d (0x%x)" % (value, value) if value > 9 else str(value)
    if isinstance(value, (list, tuple)):
        return "(" + ", ".join(show(v) for v in value) + ")"
    return str(value)


def selftest():
    failures = 0
    for name, example in EXAMPLES:
        wrong = [(label, got, want) for label, got, want in example() if got != want]
        print("%-30s %s" % (name, "fail" if wrong else "pass"))
        for label, got, want in wrong:
            print("    %s: got %s, expected %s" % (label, show(got), show(want)))
        failures += len(wrong)
    print("%d examples, %d mismatches" % (len(EXAMPLES), failures))
    return 1 if failures else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Bayfield-TXU reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("golden", help="write the golden hex files")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--revision", choices=REVISIONS, default="a")
    command.add_argument("--out", default="tests/cases")

    command = commands.add_parser("run", help="beats for a descriptor and quad file")
    command.add_argument("--revision", choices=REVISIONS, default="a")
    command.add_argument("desc")
    command.add_argument("quads")
    command.add_argument("beats")

    commands.add_parser("selftest", help="check the worked examples")

    args = parser.parse_args()
    if args.command == "golden":
        golden(args.seed, args.out, args.revision)
    elif args.command == "run":
        run_files(args.desc, args.quads, args.beats, args.revision)
    else:
        sys.exit(selftest())


if __name__ == "__main__":
    main()
