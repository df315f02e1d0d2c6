"""Crozon-CPR frame and channel generator"""

import cmath
import math
import random

import crozon_arith as arith

SYMBOL_RATE = 500e6

# Constellations in 12-bit symbol units, phases in 2^-16 turn.
# Each ring's points sit at offset + m / points of a turn.
CONSTELLATIONS = {
    "64apsk": {
        "radius": [229, 549, 983, 1600],
        "points": [4, 12, 20, 28],
        "offset": [8192, 2731, 1638, 1170],
        "shift": 9,
    },
    "256apsk": {
        "radius": [560, 709, 857, 1006, 1154, 1303, 1451, 1600],
        "points": [32] * 8,
        "offset": [1024] * 8,
        "shift": 7,
    },
}

# Data symbols of a normal frame
NORMAL_DATA_SYMBOLS = {"64apsk": 10800, "256apsk": 8100}


def descriptor(name, shift=None):
    spec = CONSTELLATIONS[name]
    return arith.Descriptor(len(spec["radius"]), spec["shift"] if shift is None else shift,
                            spec["radius"], spec["points"], spec["offset"])


def descriptor_points(desc):
    """Every point of a descriptor as (complex value, ring, index)"""
    result = []
    for k in range(desc.rings):
        for m in range(desc.points[k]):
            turn = (desc.offset[k] + m * 65536 / desc.points[k]) / 65536
            result.append((desc.radius[k] * cmath.exp(2j * math.pi * turn), k, m))
    return result


def rms_radius(desc):
    values = descriptor_points(desc)
    return math.sqrt(sum(abs(v) ** 2 for v, _, _ in values) / len(values))


def frame_symbols(pilots, data_slots, extra=0):
    """Symbol count of a frame with a header and data_slots full slots, plus extra symbols"""
    symbols = 90 + 90 * data_slots
    if pilots:
        symbols += 36 * ((data_slots - 1) // arith.SLOTS_PER_PILOT) if data_slots > 0 else 0
    return symbols + extra


def normal_symbols(name, pilots):
    slots = NORMAL_DATA_SYMBOLS[name] // 90
    return frame_symbols(pilots, slots)


class Frame:
    """A generated frame: what was sent, the channel's phase and the received symbols"""

    def __init__(self, constellation, desc, pilots, sent, kinds, point_index, phase, received):
        self.constellation = constellation
        self.descriptor = desc
        self.pilots = pilots
        self.sent = sent
        self.kinds = kinds
        self.point_index = point_index
        self.phase = phase
        self.received = received

    def __len__(self):
        return len(self.received)


def make_frame(constellation, symbols, pilots, seed, es_n0_db=None, phase_deg=0.0, frequency_hz=0.0,
               linewidth_hz=0.0, gain=1.0, desc=None):
    """Generate one frame of `symbols` symbols through the channel, deterministic by seed

    constellation names an entry of CONSTELLATIONS or is None with desc given.
    es_n0_db None means no noise. The phase is phase_deg at symbol 0, turns by
    frequency_hz at SYMBOL_RATE and walks with a Wiener process of the given
    linewidth.
    """
    rng = random.Random(seed)
    if desc is None:
        desc = descriptor(constellation)
    points = descriptor_points(desc)
    known_amplitude = rms_radius(desc) / math.sqrt(2)

    # transmitted symbols
    sent = []
    kinds = []
    point_index = []
    for n in range(symbols):
        _, kind, offset = arith.symbol_position(n, pilots)
        kinds.append(kind)
        if kind == arith.DATA:
            index = rng.randrange(len(points))
            point_index.append(index)
            sent.append(points[index][0])
            continue
        point_index.append(None)
        reference = arith.known_reference(kind, offset)
        if reference is None:
            s = rng.choice((1, -1))
            reference = (s, s) if offset % 2 == 0 else (-s, s)
        sent.append(known_amplitude * complex(*reference))

    # channel phase
    step = 2 * math.pi * frequency_hz / SYMBOL_RATE
    walk_sigma = math.sqrt(2 * math.pi * linewidth_hz / SYMBOL_RATE)
    phase = []
    walk = 0.0
    for n in range(symbols):
        phase.append(math.radians(phase_deg) + step * n + walk)
        if walk_sigma:
            walk += rng.gauss(0.0, walk_sigma)

    # noise, scaling and quantization
    if es_n0_db is None:
        sigma = 0.0
    else:
        es = sum(abs(v) ** 2 for v, _, _ in points) / len(points)
        sigma = math.sqrt(es / 10 ** (es_n0_db / 10) / 2)
    received = []
    for n in range(symbols):
        value = sent[n] * cmath.exp(1j * phase[n])
        if sigma:
            value += complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))
        value *= gain
        received.append((arith.sat12(math.floor(value.real + 0.5)), arith.sat12(math.floor(value.imag + 0.5))))
    return Frame(constellation, desc, pilots, sent, kinds, point_index, phase, received)


def hard_decision(points, value):
    best = None
    best_distance = None
    for index, (point, _, _) in enumerate(points):
        distance = abs(value - point)
        if best_distance is None or distance < best_distance:
            best, best_distance = index, distance
    return best


class Decider:
    """Nearest-point decisions, sped up by a coarse grid of candidate lists"""

    def __init__(self, desc, cell=64):
        self.points = descriptor_points(desc)
        self.cell = cell
        self.cache = {}

    def decide(self, value):
        key = (int(math.floor(value.real / self.cell)), int(math.floor(value.imag / self.cell)))
        candidates = self.cache.get(key)
        if candidates is None:
            centre = complex((key[0] + 0.5) * self.cell, (key[1] + 0.5) * self.cell)
            distances = sorted((abs(centre - p), i) for i, (p, _, _) in enumerate(self.points))
            limit = distances[0][0] + self.cell * math.sqrt(2)
            candidates = [i for d, i in distances if d <= limit]
            self.cache[key] = candidates
        return min(candidates, key=lambda i: abs(value - self.points[i][0]))
