"""Crozon-CPR bit-exact arithmetic"""

import math
import random
import sys

# Integer functions


def sat12(x):
    return -2048 if x < -2048 else 2047 if x > 2047 else x


def wrap16(x):
    return x & 0xFFFF


def s16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def unsigned(x, bits):
    return x & ((1 << bits) - 1)


def wrap32(x):
    return signed(x, 32)


# Entry kinds and centres

HEADER = "header"
DATA = "data"
PILOT = "pilot"

ENTRY_LENGTH = {HEADER: 90, DATA: 90, PILOT: 36}
ENTRY_CENTRE = {HEADER: 13, DATA: 45, PILOT: 18}
ENTRY_WORDS = {HEADER: 9, DATA: 9, PILOT: 4}
SOF_SYMBOLS = 26
SLOTS_PER_PILOT = 16
MAX_ENTRIES = 128
PILOT_PERIOD = SLOTS_PER_PILOT * 90 + 36


def symbol_position(index, pilots):
    """Entry, kind and index within the entry of symbol `index` of a frame"""
    if index < 90:
        return 0, HEADER, index
    rest = index - 90
    if not pilots:
        return 1 + rest // 90, DATA, rest % 90
    block, within = divmod(rest, PILOT_PERIOD)
    if within < SLOTS_PER_PILOT * 90:
        return 1 + block * (SLOTS_PER_PILOT + 1) + within // 90, DATA, within % 90
    return 1 + block * (SLOTS_PER_PILOT + 1) + SLOTS_PER_PILOT, PILOT, within - SLOTS_PER_PILOT * 90


def entry_layout(symbols, pilots):
    """(kind, start, length) of every entry of a frame of `symbols` symbols"""
    entries = []
    start = 0
    while start < symbols:
        _, kind, _ = symbol_position(start, pilots)
        length = min(ENTRY_LENGTH[kind], symbols - start)
        entries.append((kind, start, length))
        start += length
    return entries

# Sine and cosine

SINE_TABLE = [math.floor(2047 * math.sin(math.pi * k / 512) + 0.5) for k in range(257)]


def sincos(theta):
    t = ((wrap16(theta) + 32) >> 6) % 1024
    q = t >> 8
    i = t % 256
    table = SINE_TABLE
    if q == 0:
        return table[i], table[256 - i]
    if q == 1:
        return table[256 - i], -table[i]
    if q == 2:
        return -table[i], -table[256 - i]
    return -table[256 - i], table[i]


# Derotation


def track_theta(phase, slope, offset):
    return wrap16(phase + ((s16(slope) * offset + 128) >> 8))


def rotate(yi, yq, theta):
    sin, cos = sincos(theta)
    yi2 = sat12((yi * cos + yq * sin + 1024) >> 11)
    yq2 = sat12((yq * cos - yi * sin + 1024) >> 11)
    return yi2, yq2


def derotate(yi, yq, phase, slope, offset):
    return rotate(yi, yq, track_theta(phase, slope, offset))


def bypass_component(y):
    """One output component of a bypassed frame, as the interface gives it"""
    return (2047 * y + 1024) >> 11


# Vectoring CORDIC

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


def cordic(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return x, z % 65536


# Constellation descriptor

MAX_RINGS = 8
MAX_POINTS = 32
REGISTER_BASE = 0x100
DESCRIPTOR_STRIDE = 0x40


def clamp_rings(count):
    return 1 if count == 0 else MAX_RINGS if count > MAX_RINGS else count


def clamp_points(count):
    return 1 if count == 0 else MAX_POINTS if count > MAX_POINTS else count


MAX_SHIFT = 31
BYPASS_BIT = 31
SPACING = [0] + [round(2 * math.pi * 4096 / n) for n in range(1, MAX_POINTS + 1)]


def point_spacing(radius, count):
    return min((radius * SPACING[clamp_points(count)] + 2048) >> 12, 4095)


class Descriptor:
    """Constellation descriptor as the core copies it"""

    def __init__(self, rings, shift, radius, points, offset, bypass=False):
        self.rings = clamp_rings(rings)
        self.shift = unsigned(shift, 5)
        self.radius = [unsigned(r, 12) for r in radius] + [0] * (MAX_RINGS - len(radius))
        self.points = [clamp_points(unsigned(n, 6)) for n in points]
        self.points += [1] * (MAX_RINGS - len(points))
        self.offset = [wrap16(p) for p in offset] + [0] * (MAX_RINGS - len(offset))
        self.spacing = [point_spacing(r, n) for r, n in zip(self.radius, self.points)]
        self.bypass = bool(bypass)

    def __repr__(self):
        return "Descriptor(rings=%d, shift=%d, radius=%r, points=%r, offset=%r, bypass=%r)" % (
            self.rings, self.shift, self.radius, self.points, self.offset, self.bypass)

    def packed(self):
        """constellation_t of rtl/crozon_pkg.sv as an integer, rings in the MSBs

        The bypass bit is left out, because the demapper does not use it.
        """
        value = self.rings
        value = (value << 5) | self.shift
        for field, bits in ((self.radius, 12), (self.points, 6), (self.spacing, 12), (self.offset, 16)):
            for k in reversed(range(MAX_RINGS)):
                value = (value << bits) | unsigned(field[k], bits)
        return value


PACKED_DESCRIPTOR_BITS = 4 + 5 + 8 * (12 + 6 + 12 + 16)


def descriptor_from_registers(config_word, ring_words):
    ring_words = list(ring_words) + [0] * (MAX_RINGS - len(ring_words))
    return Descriptor(
        rings=config_word & 0xF,
        shift=(config_word >> 16) & 0x1F,
        radius=[w & 0x7FF for w in ring_words],
        points=[((w >> 11) & 0x1F) + 1 for w in ring_words],
        offset=[(w >> 16) & 0xFFFF for w in ring_words],
        bypass=(config_word >> BYPASS_BIT) & 1)


def descriptor_to_registers(desc):
    config_word = (int(desc.bypass) << BYPASS_BIT) | (desc.shift << 16) | desc.rings
    ring_words = [(wrap16(desc.offset[k]) << 16) | ((desc.points[k] - 1) << 11) | (desc.radius[k] & 0x7FF)
                  for k in range(MAX_RINGS)]
    return config_word, ring_words


def descriptor_address(index, ring=None):
    base = REGISTER_BASE + DESCRIPTOR_STRIDE * index
    return base if ring is None else base + 4 + 4 * ring


def register_writes(index, config_word, ring_words):
    writes = [(descriptor_address(index), config_word)]
    writes += [(descriptor_address(index, k), w) for k, w in enumerate(ring_words)]
    return writes


# Soft demapper

ARC_LIMIT = 2047


def clamp_arc(x):
    return -ARC_LIMIT if x < -ARC_LIMIT else ARC_LIMIT if x > ARC_LIMIT else x


def demap(yi, yq, desc, trace=None):
    # polar form
    x, alpha = cordic(4 * yi, 4 * yq)
    rho = (x * 1244 + 4096) >> 13

    # two nearest rings
    rings = desc.rings
    radius = desc.radius
    j = sum(1 for k in range(rings) if radius[k] <= rho)
    if j == 0:
        ring_pair = (0, min(1, rings - 1))
    elif j == rings:
        ring_pair = (max(rings - 2, 0), rings - 1)
    else:
        ring_pair = (j - 1, j)

    # nearest point on each ring
    nearest = []
    for k in ring_pair:
        u = wrap16(alpha - desc.offset[k]) * desc.points[k]
        f = u % 65536
        ea = (f * desc.spacing[k] + 32768) >> 16
        e0 = ea if f < 32768 else ea - desc.spacing[k]
        dr = clamp_arc(rho - radius[k])
        nearest.append((k, e0, dr * dr + clamp_arc(e0) ** 2))

    # the nearer ring's point and both its neighbours, and the other ring's
    # point, left out when the pair is one ring
    even = 0 if ring_pair[0] % 2 == 0 else 1
    near = even if nearest[even][2] <= nearest[1 - even][2] else 1 - even
    k, e0, _ = nearest[near]
    candidates = [(k, e0), (k, e0 - desc.spacing[k]), (k, e0 + desc.spacing[k])]
    if ring_pair[0] != ring_pair[1]:
        candidates.append(nearest[1 - near][:2])

    # distances
    arcs = []
    distances = []
    for k, e in candidates:
        dr = clamp_arc(rho - radius[k])
        arc = clamp_arc(e)
        arcs.append(arc)
        distances.append(dr * dr + arc * arc)
    dmin = min(distances)

    # weights relative to the nearest candidate
    weights = []
    for d2 in distances:
        t = min((d2 - dmin) >> desc.shift, 255)
        weights.append((255 - 8 * (t % 16)) >> (t >> 4))

    # normalization
    total_w = sum(weights)
    total_n = sum(w * arc for w, arc in zip(weights, arcs))
    lead = total_w.bit_length() - 1
    a_out = (rho * total_w) >> lead
    b_out = total_n >> lead
    if trace is not None:
        trace.update(rho=rho, alpha=alpha, rings=ring_pair, candidates=candidates, distances=distances,
                     dmin=dmin, weights=weights, w=total_w, n=total_n, lead=lead)
    return a_out, b_out


# Known symbols

SOF_WORD = 0x18D2E82
PILOT_REFERENCE = (1, 1)


def known_reference(kind, index):
    """Reference of a known symbol, or None for a symbol of weight zero"""
    if kind == PILOT:
        return PILOT_REFERENCE
    if kind == HEADER and 0 <= index < SOF_SYMBOLS:
        s = 1 - 2 * ((SOF_WORD >> (25 - index)) & 1)
        return (s, s) if index % 2 == 0 else (-s, s)
    return None


def known_contribution(yi, yq, xi, xq):
    return yi * xi + yq * xq, yq * xi - yi * xq


def contribution(yi, yq, kind, index, soft, desc):
    """Contribution of one derotated symbol of an entry, pad positions excluded"""
    reference = known_reference(kind, index)
    if reference is not None:
        return known_contribution(yi, yq, *reference)
    if kind == DATA and soft:
        return demap(yi, yq, desc)
    return 0, 0


# Arctangent


def arctangent(si, sq):
    if si == 0 and sq == 0:
        return None
    bits = max(abs(si), abs(sq)).bit_length()
    if bits > 13:
        si, sq = si >> (bits - 13), sq >> (bits - 13)
    elif bits < 13:
        si, sq = si << (13 - bits), sq << (13 - bits)
    return cordic(si, sq)[1]


# Track

SPACING_RECIPROCAL = {1535: 10930, 1476: 11367}


def pass1_track(kinds, starts, sums):
    """Track after pass 1 from the entry kinds, absolute starts and pass 1 sums

    Returns the lists P and S. An anchor whose sum is (0, 0) takes the
    estimate 0, the phase of the all-zero track that pass 1 derotates with.
    """
    anchors = [e for e, kind in enumerate(kinds) if kind in (HEADER, PILOT)]
    estimates = []
    for e in anchors:
        theta = arctangent(*sums[e])
        estimates.append(0 if theta is None else theta)
    centres = [starts[e] + ENTRY_CENTRE[kinds[e]] for e in range(len(kinds))]

    phase = [0] * len(kinds)
    slope = [0] * len(kinds)
    segment_slope = 0
    for j, first in enumerate(anchors):
        if j + 1 < len(anchors):
            spacing = centres[anchors[j + 1]] - centres[first]
            d = s16(estimates[j + 1] - estimates[j])
            segment_slope = (d * SPACING_RECIPROCAL[spacing] + 32768) >> 16
            last = anchors[j + 1]
        else:
            last = len(kinds)
        for e in range(first, last):
            slope[e] = segment_slope
            phase[e] = wrap16(estimates[j] + ((segment_slope * (centres[e] - centres[first]) + 128) >> 8))
    return phase, slope


def update_track(phase, slope, sums):
    """Track after passes 2 to 4: residual of every entry with a nonzero sum added"""
    new_phase = list(phase)
    for e, (si, sq) in enumerate(sums):
        theta = arctangent(si, sq)
        if theta is not None:
            new_phase[e] = wrap16(phase[e] + theta)
    return new_phase, list(slope)


# Unit test vectors


def hex_line(fields):
    value = 0
    width = 0
    for field, bits in fields:
        value = (value << bits) | unsigned(field, bits)
        width += bits
    return "%0*x" % ((width + 3) // 4, value)


def field_header(unit, inputs, outputs):
    names = ", ".join("%s[%d:0]" % (name, bits - 1) for name, bits in inputs + outputs)
    inputs_text = " ".join(name for name, _ in inputs)
    outputs_text = " ".join(name for name, _ in outputs)
    return ["// %s vectors, one hex number per line, fields from the MSB: %s" % (unit, names),
            "// inputs: %s; expected outputs: %s; signed fields in two's complement" % (inputs_text, outputs_text)]


def random_symbol(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice((-2048, 2047, 0, -1, 1)), rng.choice((-2048, 2047, 0, -1, 1))
    if choice < 0.25:
        angle = rng.random() * 2 * math.pi
        magnitude = rng.uniform(2400, 2900)
        return (max(-2048, min(2047, round(magnitude * math.cos(angle)))),
                max(-2048, min(2047, round(magnitude * math.sin(angle)))))
    if choice < 0.35:
        return rng.randint(-40, 40), rng.randint(-40, 40)
    return rng.randint(-2048, 2047), rng.randint(-2048, 2047)


def random_theta(rng):
    choice = rng.random()
    if choice < 0.2:
        quadrant = rng.randrange(8) * 8192
        return wrap16(quadrant + rng.randint(-40, 40))
    return rng.randrange(65536)


def standard_descriptors():
    """The 64APSK and 256APSK descriptors of the channel model"""
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import channel
    return [channel.descriptor(name) for name in channel.CONSTELLATIONS]


def random_descriptor(rng):
    choice = rng.random()
    if choice < 0.3:
        base = rng.choice(standard_descriptors())
        shift = base.shift if rng.random() < 0.7 else rng.choice((0, MAX_SHIFT, rng.randrange(32)))
        return Descriptor(base.rings, shift, base.radius, base.points, base.offset)
    rings = rng.choice((0, 1, 1, 2, 3, 4, 5, 6, 7, 8, 8, 9, 15))
    radius = sorted(rng.randrange(4096) for _ in range(8))
    if rng.random() < 0.1:
        rng.shuffle(radius)
    points = [rng.choice((0, 1, 2, 4, 8, 12, 16, 20, 28, 32, 33, 63, rng.randrange(64))) for _ in range(8)]
    offset = [rng.randrange(65536) for _ in range(8)]
    shift = rng.choice((0, 1, 4, 7, 8, 9, 12, 20, MAX_SHIFT, rng.randrange(32)))
    return Descriptor(rings, shift, radius, points, offset)


def polar_symbol(magnitude, turn):
    angle = 2 * math.pi * turn / 65536
    return sat12(round(magnitude * math.cos(angle))), sat12(round(magnitude * math.sin(angle)))


def tied_symbol(desc, rng):
    """A symbol whose two least candidate distances are equal but from different candidates"""
    for _ in range(100000):
        k = rng.randrange(desc.rings)
        turn = desc.offset[k] + (rng.randrange(desc.points[k]) + 0.5) * 65536 / desc.points[k]
        yi, yq = polar_symbol(desc.radius[k] + rng.randint(-30, 30), turn + rng.randint(-30, 30))
        trace = {}
        demap(yi, yq, desc, trace)
        nearest = [c for c, d in zip(trace["candidates"], trace["distances"]) if d == trace["dmin"]]
        if len(set(nearest)) > 1:
            return yi, yq
    raise SystemExit("no symbol with tied distances found")


def demap_edge_cases():
    """(symbol I, symbol Q, descriptor) at the corners of the demapper"""
    rng = random.Random(1)
    apsk64, apsk256 = standard_descriptors()
    radius, points, offset = apsk64.radius, apsk64.points, apsk64.offset
    cases = []

    # ring counts 1, 0 and 15
    single = Descriptor(1, apsk64.shift, [983], [20], [1638])
    cases += [polar_symbol(983, 1638 + 1000) + (single,), polar_symbol(700, 1638 + 1638) + (single,),
              polar_symbol(1900, 100) + (single,)]
    cases.append(polar_symbol(549, 2731 + 2000) + (Descriptor(0, apsk64.shift, radius, points, offset),))
    cases.append(polar_symbol(1500, 1170 + 900) + (Descriptor(15, apsk256.shift, apsk256.radius,
                                                                apsk256.points, apsk256.offset),))

    # one point per ring, so the arcs reach their clamp
    lone = Descriptor(2, apsk64.shift, [800, 1600], [0, 1], [0, 16384])
    cases += [polar_symbol(1200, 32768) + (lone,), polar_symbol(1600, 16000) + (lone,),
              polar_symbol(800, 49152) + (lone,)]
    wide = Descriptor(2, 8, [1600, 2047], [2, 3], [0, 0])
    cases += [polar_symbol(1800, 16384) + (wide,), polar_symbol(2000, 8000) + (wide,)]

    # magnitude beyond the outer ring and inside the inner ring
    for yi, yq in ((2047, 2047), (-2048, -2048), (-2048, 2047), (0, 0), (1, 0), (0, -1), (40, -25)):
        cases += [(yi, yq, apsk64), (yi, yq, apsk256)]

    # radial distance at its clamp
    far = Descriptor(2, 6, [0, 4095], [4, 8], [0, 4096])
    cases += [(2047, 2047, far), (-3, 5, far), (1200, -900, far)]

    # shifts 0 and 31
    for shift in (0, MAX_SHIFT):
        for desc in (apsk64, apsk256):
            sharp = Descriptor(desc.rings, shift, desc.radius, desc.points, desc.offset)
            k = desc.rings - 2
            cases.append(polar_symbol((desc.radius[k] + desc.radius[k + 1]) // 2,
                                      desc.offset[k] + 32768 // desc.points[k]) + (sharp,))
            cases.append(polar_symbol(desc.radius[k] + 20, desc.offset[k] + 600) + (sharp,))

    # ties in the least distance
    for desc in (apsk64, apsk256, Descriptor(4, 0, radius, points, offset)):
        cases.append(tied_symbol(desc, rng) + (desc,))

    # ties between the two rings' points, where the even ring is the nearer
    # one, with the even ring outside and inside the pair
    wide64 = Descriptor(apsk64.rings, 12, radius, points, offset)
    wide256 = Descriptor(apsk256.rings, 12, apsk256.radius, apsk256.points, apsk256.offset)
    cases += [(-779, 80, wide256), (-1217, 195, wide256), (-358, 50, wide64)]
    return cases


def vectors(unit, count, seed):
    rng = random.Random(seed)
    lines = []
    if unit == "sincos":
        lines += field_header(unit, [("theta", 16)], [("sin", 12), ("cos", 12)])
        thetas = [0, 1, 31, 32, 16383, 16384, 32768, 49152, 65504, 65535]
        for n in range(count):
            theta = thetas[n] if n < len(thetas) else random_theta(rng)
            sin, cos = sincos(theta)
            lines.append(hex_line([(theta, 16), (sin, 12), (cos, 12)]))
    elif unit == "rotate":
        lines += field_header(unit, [("symbol_q", 12), ("symbol_i", 12), ("theta", 16)],
                              [("out_q", 12), ("out_i", 12)])
        for n in range(count):
            yi, yq = random_symbol(rng)
            theta = random_theta(rng)
            yi2, yq2 = rotate(yi, yq, theta)
            lines.append(hex_line([(yq, 12), (yi, 12), (theta, 16), (yq2, 12), (yi2, 12)]))
    elif unit == "derotate":
        lines += field_header(unit, [("phase", 16), ("slope", 16), ("offset", 8), ("symbol_q", 12),
                                     ("symbol_i", 12)],
                              [("theta", 16), ("out_q", 12), ("out_i", 12)])
        for n in range(count):
            yi, yq = random_symbol(rng)
            phase = random_theta(rng)
            choice = rng.random()
            if choice < 0.1:
                slope = rng.choice((-32768, 32767, -1, 0, 1))
            elif choice < 0.7:
                slope = rng.randint(-5700, 5700)
            else:
                slope = rng.randint(-32768, 32767)
            offset = rng.choice((-128, 127, -45, 44, -13, 76, -18, 17)) if rng.random() < 0.2 \
                else rng.randint(-45, 76)
            theta = track_theta(phase, slope, offset)
            yi2, yq2 = rotate(yi, yq, theta)
            lines.append(hex_line([(phase, 16), (slope, 16), (offset, 8), (yq, 12), (yi, 12),
                                   (theta, 16), (yq2, 12), (yi2, 12)]))
    elif unit == "demap":
        lines += field_header(unit, [("symbol_q", 12), ("symbol_i", 12),
                                     ("constellation", PACKED_DESCRIPTOR_BITS)],
                              [("corr_i", 18), ("corr_q", 18), ("rho", 12), ("alpha", 16)])
        lines.append("// constellation is constellation_t as copied by pass control: ring and point "
                     "counts clamped, spacing computed")
        edges = demap_edge_cases()
        for n in range(count):
            desc = random_descriptor(rng)
            if n < len(edges):
                yi, yq, desc = edges[n]
            elif rng.random() < 0.4:
                # symbol near a constellation point
                k = rng.randrange(desc.rings)
                angle = (desc.offset[k] + rng.randrange(desc.points[k]) * 65536 / desc.points[k]
                         + rng.gauss(0, 300)) * 2 * math.pi / 65536
                magnitude = desc.radius[k] + rng.gauss(0, 40)
                yi = sat12(round(magnitude * math.cos(angle)))
                yq = sat12(round(magnitude * math.sin(angle)))
            else:
                yi, yq = random_symbol(rng)
            trace = {}
            a_out, b_out = demap(yi, yq, desc, trace)
            lines.append(hex_line([(yq, 12), (yi, 12), (desc.packed(), PACKED_DESCRIPTOR_BITS),
                                   (a_out, 18), (b_out, 18), (trace["rho"], 12), (trace["alpha"], 16)]))
    elif unit == "arctangent":
        lines += field_header(unit, [("sum_q", 32), ("sum_i", 32)], [("valid", 4), ("theta", 16)])
        fixed = [(0, 0), (1, 0), (0, 1), (-1, 0), (0, -1), (-1, -1), (2 ** 31 - 1, 0),
                 (-2 ** 31, -2 ** 31), (-2 ** 31, 2 ** 31 - 1), (4095, 4096), (8191, -8192)]
        for n in range(count):
            if n < len(fixed):
                si, sq = fixed[n]
            else:
                bits = rng.randint(0, 31)
                si = rng.randint(-(1 << bits), (1 << bits) - 1)
                sq = rng.randint(-(1 << bits), (1 << bits) - 1)
                if rng.random() < 0.1:
                    si, sq = rng.choice(((si, 0), (0, sq), (si, si), (si, -si)))
            theta = arctangent(si, sq)
            lines.append(hex_line([(sq, 32), (si, 32), (0 if theta is None else 1, 4),
                                   (0 if theta is None else theta, 16)]))
    else:
        raise SystemExit("unknown unit %s: use sincos, rotate, derotate, demap or arctangent" % unit)
    return lines


def main(argv):
    if len(argv) != 5 or argv[1] != "vectors":
        raise SystemExit("usage: crozon_arith.py vectors UNIT COUNT SEED")
    print("\n".join(vectors(argv[2], int(argv[3], 0), int(argv[4], 0))))


if __name__ == "__main__":
    main(sys.argv)
