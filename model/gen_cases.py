"""Crozon-CPR test case generator"""

import argparse
import cmath
import math
import os
import random
import sys

import channel
import crozon_arith as arith
import crozon_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Descriptor sets, as register values


def register_set(entries):
    """Register writes for four descriptors given as (config, rings) pairs"""
    writes = []
    for index, (config, rings) in enumerate(entries):
        writes += arith.register_writes(index, config, rings)
    return writes


def standard_registers(desc):
    config, rings = arith.descriptor_to_registers(desc)
    return config, rings


def standard_set():
    apsk64 = channel.descriptor("64apsk")
    apsk256 = channel.descriptor("256apsk")
    apsk64_soft = channel.descriptor("64apsk", shift=apsk64.shift + 2)
    apsk256_hard = channel.descriptor("256apsk", shift=apsk256.shift - 2)
    return [standard_registers(d) for d in (apsk64, apsk256, apsk64_soft, apsk256_hard)]


def variant_set():
    """Descriptors that exercise the clamps and odd layouts"""
    # 64APSK with turned offsets and a softer weight
    spec = channel.CONSTELLATIONS["64apsk"]
    turned = arith.Descriptor(4, spec["shift"] + 1, spec["radius"], spec["points"],
                              [p + 300 for p in spec["offset"]])
    entry0 = standard_registers(turned)

    # 256APSK with every ring offset zero, and the bits around the shift field
    # set. Bit 31 stays clear, because it bypasses the frame.
    spec = channel.CONSTELLATIONS["256apsk"]
    config = 0x7FE0FFF0 | (spec["shift"] << 16) | 8
    rings = [(0 << 16) | (31 << 11) | r for r in spec["radius"]]
    entry1 = (config, rings)

    # one ring of 16 points, ring count written as 0
    config = (10 << 16) | 0
    rings = [(2048 << 16) | (15 << 11) | 1200] + [0] * 7
    entry2 = (config, rings)

    # ring count 15 read as 8, inner ring with a point field of 0 read as one point, shift 0
    config = (0 << 16) | 15
    rings = [(0 << 16) | (0 << 11) | 300]
    rings += [(1024 << 16) | (31 << 11) | r for r in spec["radius"][1:]]
    entry3 = (config, rings)
    return [entry0, entry1, entry2, entry3]


def ring_geometry_set(rings, shift):
    """One descriptor of (radius, points) rings, each turned by half its spacing"""
    config = (shift << 16) | len(rings)
    words = [(65536 // (2 * points) << 16) | ((points - 1) << 11) | radius for radius, points in rings]
    return config, words + [0] * (arith.MAX_RINGS - len(words))


POINTS_64APSK = [(214, 4), (514, 12), (921, 20), (1500, 28)]
POINTS_256APSK = [(350 + 170 * k, 32) for k in range(8)]


def on_points_set():
    """64APSK and 256APSK at a weight shift of 12, and 64APSK at 4"""
    return [ring_geometry_set(POINTS_64APSK, 12), ring_geometry_set(POINTS_256APSK, 12),
            ring_geometry_set(POINTS_64APSK, 4)]


def descriptors_of(entries):
    return [arith.descriptor_from_registers(config, rings) for config, rings in entries]


# Frames


class FrameSpec:
    def __init__(self, constellation, symbols, pilots, descriptor, seed, es_n0_db=24.0, phase_deg=0.0,
                 frequency_hz=0.0, linewidth_hz=0.0, gain=1.0):
        self.constellation = constellation
        self.symbols = symbols
        self.pilots = pilots
        self.descriptor = descriptor
        self.seed = seed
        self.es_n0_db = es_n0_db
        self.phase_deg = phase_deg
        self.frequency_hz = frequency_hz
        self.linewidth_hz = linewidth_hz
        self.gain = gain

    def make(self, descriptors):
        desc = descriptors[self.descriptor] if self.constellation is None else None
        return channel.make_frame(self.constellation, self.symbols, self.pilots, self.seed, self.es_n0_db,
                                  self.phase_deg, self.frequency_hz, self.linewidth_hz, self.gain, desc)

    def describe(self):
        return "es_n0=%s phase=%g freq=%g linewidth=%g gain=%g seed=%d" % (
            self.es_n0_db, self.phase_deg, self.frequency_hz, self.linewidth_hz, self.gain, self.seed)


class ExactFrameSpec(FrameSpec):
    """A frame without noise, turned by a fixed phase, with known symbols of a given amplitude"""

    def __init__(self, name, symbols, descriptor, seed, turn, known_amplitude):
        super().__init__(name, symbols, True, descriptor, seed, es_n0_db=None, phase_deg=360.0 * turn)
        self.turn = turn
        self.known_amplitude = known_amplitude

    def make(self, descriptors):
        desc = descriptors[self.descriptor]
        points = channel.descriptor_points(desc)
        rng = random.Random(self.seed)
        rotation = cmath.exp(2j * math.pi * self.turn)
        sent = []
        kinds = []
        point_index = []
        for n in range(self.symbols):
            _, kind, offset = arith.symbol_position(n, self.pilots)
            kinds.append(kind)
            if kind == arith.DATA:
                index = rng.randrange(len(points))
                point_index.append(index)
                sent.append(points[index][0])
                continue

            # known symbols, and the PLS code as random pi/2-BPSK
            point_index.append(None)
            reference = arith.known_reference(kind, offset)
            if reference is None:
                s = rng.choice((1, -1))
                reference = (s, s) if offset % 2 == 0 else (-s, s)
            sent.append(self.known_amplitude * complex(*reference))
        received = []
        for value in sent:
            value *= rotation
            received.append((arith.sat12(math.floor(value.real + 0.5)), arith.sat12(math.floor(value.imag + 0.5))))
        phase = [2 * math.pi * self.turn] * self.symbols
        return channel.Frame(self.constellation, desc, self.pilots, sent, kinds, point_index, phase, received)

    def describe(self):
        return "es_n0=none phase=%g freq=0 linewidth=0 known=%d seed=%d" % (
            self.phase_deg, self.known_amplitude, self.seed)


SHORT_SLOTS = 20


def short_symbols(pilots, extra=0):
    return channel.frame_symbols(pilots, SHORT_SLOTS, extra)


# Case writing


def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write("%x\n" % len(lines))
        for line in lines:
            handle.write(line + "\n")


def check_bypassed(stream):
    """Hold every bypassed frame to the closed form of its output"""
    for number, (frame, result) in enumerate(zip(stream.frames, stream.results)):
        if not result.bypass:
            continue
        for (yi, yq), output in zip(frame.symbols, result.output):
            if output != (arith.bypass_component(yi), arith.bypass_component(yq)):
                raise SystemExit("frame %d: bypassed output %r for input %r" % (number, output, (yi, yq)))


def half_distances_squared(points):
    """Squared half-distance from each point to the nearest other point"""
    result = []
    for index, (value, _, _) in enumerate(points):
        nearest = min(abs(value - other) ** 2 for number, (other, _, _) in enumerate(points) if number != index)
        result.append(nearest / 4)
    return result


class Case:
    def __init__(self, name, registers, points=False):
        self.name = name
        self.registers = registers
        self.descriptors = descriptors_of(registers)
        self.points = points
        self.beats = []
        self.notes = []
        self.labels = []
        self.changes = []
        self.made = {}

    def write_register(self, address, data):
        """A register write that the next frame's descriptor copy takes"""
        self.changes.append((len(self.beats), address, data))

    def junk_beats(self, count, seed):
        """Beats without frame_start, as seen between frames"""
        rng = __import__("random").Random(seed)
        for _ in range(count):
            data = rng.getrandbits(96)
            self.beats.append(model.InputBeat(data, 0xF | (rng.getrandbits(4) << 8), False))

    def add_frame(self, spec, sizes=None, edit=None, label=""):
        frame = spec.make(self.descriptors)
        beats = model.frame_beats(frame.received, spec.pilots, spec.descriptor, sizes)
        if edit is not None:
            edit(beats)
        self.labels.append((len(self.beats), spec, label))
        self.made[len(self.beats)] = frame
        self.beats.extend(beats)
        return frame

    def frame_writes(self):
        """Register writes during traffic, each with the first frame that takes it"""
        frames = model.write_frames(self.beats, model.Counters())
        result = []
        for beat, address, data in self.changes:
            number = next(n for n, frame in enumerate(frames) if frame.first_beat >= beat)
            result.append((number, address, data))
        return result

    def point_lines(self, stream):
        """Sent point of every output symbol position, one line for each line of output.hex"""
        lines = []
        for frame, result in zip(stream.frames, stream.results):
            made = self.made[frame.first_beat]
            if list(made.received) != frame.symbols:
                raise SystemExit("%s: frame at beat %d was not stored as sent" % (self.name, frame.first_beat))
            points = channel.descriptor_points(made.descriptor)
            half = half_distances_squared(points)
            for kind, start, length in result.entries:
                for group in range((length + model.LANES - 1) // model.LANES):
                    value = 0
                    for lane in range(model.LANES):
                        offset = group * model.LANES + lane
                        if offset >= length or made.point_index[start + offset] is None:
                            continue
                        index = made.point_index[start + offset]
                        point, ring, number = points[index]
                        field = (8 | ring) << 56 | number << 48
                        field |= arith.unsigned(math.floor(point.real + 0.5), 12) << 36
                        field |= arith.unsigned(math.floor(point.imag + 0.5), 12) << 24
                        field |= math.floor(half[index])
                        value |= field << (60 * lane)
                    lines.append("%075x" % value)
        if len(lines) != len(stream.beats):
            raise SystemExit("%s: %d point lines for %d output beats" % (self.name, len(lines), len(stream.beats)))
        return lines

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        initial = register_set(self.registers)
        frame_writes = self.frame_writes()
        stream = model.run_stream(self.beats, model.descriptors_by_frame(initial, frame_writes))
        check_bypassed(stream)
        write_hex(os.path.join(directory, "input.hex"), [beat.hex() for beat in self.beats])
        write_hex(os.path.join(directory, "output.hex"), [beat.hex() for beat in stream.beats])
        write_hex(os.path.join(directory, "regs.hex"), ["%03x%08x" % (address, data) for address, data in initial])
        if self.points:
            write_hex(os.path.join(directory, "points.hex"), self.point_lines(stream))
        if frame_writes:
            write_hex(os.path.join(directory, "writes.hex"),
                      ["%02x%03x%08x" % (frame, address, data) for frame, address, data in frame_writes])

        # frame table
        lines = ["# made by model/gen_cases.py (python3 model/gen_cases.py %s); line numbers count the "
                 "count line of input.hex and output.hex as line 1" % self.name,
                 "# frame constellation symbols pilots descriptor input_line output_line channel note"]
        by_first_beat = {first: (spec, label) for first, spec, label in self.labels}
        for number, frame in enumerate(stream.frames):
            spec, label = by_first_beat.get(frame.first_beat, (None, "unlabelled"))
            name = spec.constellation if spec is not None and spec.constellation else "descriptor%d" % frame.descriptor
            lines.append("%d %s %d %d %d %d %d %s %s" % (
                number, name, len(frame.symbols), int(frame.pilots), frame.descriptor,
                frame.first_beat + 2, stream.first_output[number] + 2,
                spec.describe() if spec is not None else "-", label or "-"))
        counters = stream.counters
        lines.append("# counters frames=%d format_errors=%d slot_errors=%d" % (
            counters.frames, counters.format_errors, counters.slot_errors))
        with open(os.path.join(directory, "info.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("%s: %d frames, %d input beats, %d output beats, %s" % (
            self.name, len(stream.frames), len(self.beats), len(stream.beats), counters))
        return stream


# Cases


def case_workload():
    case = Case("workload", standard_set())
    symbols = channel.normal_symbols("256apsk", True)
    for number in range(3):
        case.add_frame(FrameSpec("256apsk", symbols, True, 1, 100 + number, es_n0_db=24.0,
                                 phase_deg=(37.0, 150.0, -95.0)[number], frequency_hz=5000.0, linewidth_hz=100.0))
    return case


def case_throughput():
    case = Case("throughput", standard_set())
    case.add_frame(FrameSpec("64apsk", channel.normal_symbols("64apsk", True), True, 0, 200, es_n0_db=20.0,
                             phase_deg=-60.0, frequency_hz=3000.0, linewidth_hz=100.0))
    for number in range(2):
        case.add_frame(FrameSpec("256apsk", channel.normal_symbols("256apsk", False), False, 1, 201 + number,
                                 es_n0_db=24.0, phase_deg=(20.0, 170.0)[number],
                                 frequency_hz=(300.0, -400.0)[number]))
    return case


def case_short():
    case = Case("short", standard_set())
    frames = [
        ("64apsk", False, 0, 20.0, 10.0, 800.0),
        ("256apsk", True, 1, 24.0, 150.0, 5000.0),
        ("64apsk", True, 2, 20.0, -120.0, -3000.0),
        ("256apsk", False, 3, 26.0, 75.0, -600.0),
        ("64apsk", True, 0, 22.0, 179.0, 8000.0),
        ("256apsk", True, 1, 24.0, -170.0, -5000.0),
    ]
    for number, (name, pilots, descriptor, es_n0, phase, frequency) in enumerate(frames):
        case.add_frame(FrameSpec(name, short_symbols(pilots), pilots, descriptor, 300 + number, es_n0_db=es_n0,
                                 phase_deg=phase, frequency_hz=frequency, linewidth_hz=100.0))
    return case


def case_nopilot():
    case = Case("nopilot", standard_set())
    case.add_frame(FrameSpec("256apsk", channel.normal_symbols("256apsk", False), False, 1, 400, es_n0_db=24.0,
                             phase_deg=-30.0, frequency_hz=500.0))
    return case


def clear_slot_mark(beat_number, position):
    def edit(beats):
        beats[beat_number].user &= ~(1 << (model.IN_SLOT_SHIFT + position))
    return edit


def set_slot_mark(beat_number, position):
    def edit(beats):
        beats[beat_number].user |= 1 << (model.IN_SLOT_SHIFT + position)
    return edit


def valid_gap(beat_number):
    """Beat with symbols 0 and 1, a clear valid bit and a stray valid symbol 3"""
    def edit(beats):
        beat = beats[beat_number]
        assert beat.user & 0xF == 0x3
        beat.data |= model.pack_symbol(-1500, 900) << 72 | model.pack_symbol(700, 700) << 48
        beat.user |= 1 << 3 | 1 << (model.IN_SLOT_SHIFT + 3)
    return edit


def late_frame_start(beat_number):
    def edit(beats):
        beats[beat_number].user |= model.IN_FRAME_START | model.IN_PILOTS | 3 << model.IN_DESCRIPTOR_SHIFT
    return edit


def empty_beat(beat_number):
    """A beat with no valid symbol inserted before beat_number"""
    def edit(beats):
        beats.insert(beat_number, model.InputBeat(0x123456789ABCDEF, 0x0, False))
    return edit


def case_errors():
    case = Case("errors", standard_set())
    no_pilots = short_symbols(False)
    with_pilots = short_symbols(True)

    # beats before the first frame
    case.junk_beats(2, 500)

    # slot 5 unmarked: symbol 90 * 6 = 540 is in beat 135 at position 0
    case.add_frame(FrameSpec("64apsk", no_pilots, False, 0, 501, es_n0_db=22.0, phase_deg=40.0, frequency_hz=500.0),
                   edit=clear_slot_mark(135, 0), label="slot_mark_missing")

    # a mark on a pilot symbol: 1530 + 1 is in beat 382 at position 3
    case.add_frame(FrameSpec("256apsk", with_pilots, True, 1, 502, phase_deg=-100.0, frequency_hz=4000.0),
                   edit=set_slot_mark(382, 3), label="slot_mark_extra")

    # valid gap: beat 100 takes two symbols and carries a stray third
    sizes = [4] * 100 + [2]
    case.add_frame(FrameSpec("256apsk", with_pilots, True, 1, 503, phase_deg=120.0, frequency_hz=-2000.0),
                   sizes=sizes, edit=valid_gap(100), label="valid_gap")

    # a beat without frame_start between frames
    case.junk_beats(1, 504)

    # frame_start repeated on beat 50, an empty beat at 70
    def repeat_and_empty(beats):
        late_frame_start(50)(beats)
        empty_beat(70)(beats)
    case.add_frame(FrameSpec("64apsk", with_pilots, True, 0, 505, phase_deg=10.0, frequency_hz=1000.0),
                   edit=repeat_and_empty, label="late_frame_start_and_empty_beat")

    # last beats with 1, 2 and 3 valid symbols
    for number, extra in enumerate((-1, 0, 1)):
        symbols = short_symbols(False, extra)
        case.add_frame(FrameSpec("256apsk", symbols, False, 1, 506 + number, phase_deg=60.0 * number,
                                 frequency_hz=300.0), label="last_beat_%d" % (symbols % 4))

    # frames that end in a pilot block, at the last slot before one, and in the header
    case.add_frame(FrameSpec("64apsk", channel.frame_symbols(True, 16, 21), True, 0, 510, phase_deg=-150.0,
                             frequency_hz=6000.0), label="ends_in_pilot_block")
    case.add_frame(FrameSpec("256apsk", channel.frame_symbols(True, 16), True, 1, 511, phase_deg=90.0,
                             frequency_hz=3000.0), label="pilots_flag_without_block")
    case.add_frame(FrameSpec("64apsk", 47, True, 0, 512, phase_deg=-45.0), label="header_only")

    # invalid symbols only after the first clear valid bit
    def stray_only(beats):
        beats[30].user = (beats[30].user & ~0xF0F) | 0x4
    case.add_frame(FrameSpec("256apsk", short_symbols(True), True, 1, 513, phase_deg=5.0, frequency_hz=-4000.0),
                   sizes=[4] * 30 + [0], edit=stray_only, label="stray_valid_only")
    return case


def case_descriptors():
    case = Case("descriptors", variant_set())
    frames = [
        (True, 0, 22.0, 30.0, 2000.0, 1.0, "64apsk_turned_offsets"),
        (False, 1, 24.0, -80.0, 400.0, 1.0, "256apsk_zero_offsets"),
        (True, 2, 18.0, 140.0, -3000.0, 1.0, "one_ring_16_points"),
        (False, 3, 24.0, 10.0, 200.0, 1.0, "ring_count_15_single_point_ring"),
        (True, 3, 24.0, -160.0, 5000.0, 1.0, "ring_count_15_with_pilots"),
        (True, 2, 30.0, 0.0, 0.0, 1.8, "one_ring_gain_1.8_saturated"),
        # every entry sum under 13 bits, so that the arctangent scales them up
        (True, 0, 24.0, -130.0, 1500.0, 0.02, "64apsk_gain_0.02_low_level"),
    ]
    for number, (pilots, descriptor, es_n0, phase, frequency, gain, label) in enumerate(frames):
        case.add_frame(FrameSpec(None, short_symbols(pilots), pilots, descriptor, 600 + number, es_n0_db=es_n0,
                                 phase_deg=phase, frequency_hz=frequency, linewidth_hz=100.0, gain=gain),
                       label=label)
    return case


def bypass_set():
    """The standard set with descriptors 1 and 2 bypassed

    Descriptor 2 also has bits 30:21 set, which must change nothing.
    """
    entries = standard_set()
    config, rings = entries[1]
    entries[1] = (config | 1 << arith.BYPASS_BIT, rings)
    config, rings = entries[2]
    entries[2] = (config | 0xFFE00000, rings)
    return entries


def case_bypass():
    case = Case("bypass", bypass_set())
    frames = [
        ("64apsk", True, 0, 20.0, 50.0, 3000.0, 1.0, "corrected_first"),
        ("256apsk", True, 1, 24.0, -120.0, -4000.0, 1.0, "bypassed_after_corrected"),
        ("256apsk", False, 1, 24.0, 100.0, 600.0, 1.6, "bypassed_no_pilots_saturated"),
        ("256apsk", True, 3, 26.0, 160.0, 5000.0, 1.0, "corrected_after_bypassed"),
        ("64apsk", False, 2, 22.0, -70.0, -500.0, 1.0, "bypassed_unused_bits_set"),
        ("64apsk", True, 0, 20.0, -150.0, -3000.0, 1.0, "corrected_after_unused_bits"),
    ]
    for number, (name, pilots, descriptor, es_n0, phase, frequency, gain, label) in enumerate(frames):
        case.add_frame(FrameSpec(name, short_symbols(pilots), pilots, descriptor, 700 + number, es_n0_db=es_n0,
                                 phase_deg=phase, frequency_hz=frequency, linewidth_hz=100.0, gain=gain),
                       label=label)
    return case


def case_bypass_write():
    case = Case("bypass_write", standard_set())
    config, _ = case.registers[1]
    address = arith.descriptor_address(1)

    # set in pass 1 of a long frame while a short one waits, then cleared
    case.add_frame(FrameSpec("256apsk", short_symbols(True), True, 1, 800, phase_deg=45.0, frequency_hz=4000.0,
                             linewidth_hz=100.0), label="set_in_pass_1")
    case.write_register(address, config | 1 << arith.BYPASS_BIT)
    case.add_frame(FrameSpec("256apsk", channel.frame_symbols(False, 6), False, 1, 801, phase_deg=-135.0,
                             frequency_hz=700.0), label="bypassed_after_set")
    case.write_register(address, config)
    case.add_frame(FrameSpec("256apsk", channel.frame_symbols(True, 6), True, 1, 802, phase_deg=80.0,
                             frequency_hz=-2000.0), label="corrected_after_clearing")

    # one short frame as copied before and after a write of the bit
    spec = FrameSpec("256apsk", channel.frame_symbols(True, 3), True, 1, 803, phase_deg=-60.0, frequency_hz=1000.0)
    case.add_frame(spec, label="copy_before_write")
    case.write_register(address, config | 1 << arith.BYPASS_BIT)
    case.add_frame(spec, label="copy_after_write")
    return case


def case_bypass_status():
    case = Case("bypass_status", bypass_set())
    frames = [
        ("256apsk", 3, 0, 26.0, 30.0, 2000.0, "corrected_even_full"),
        ("256apsk", 1, 5, 24.0, -110.0, -3000.0, "bypassed_odd_partial"),
        ("64apsk", 2, 8, 22.0, 70.0, 1500.0, "bypassed_even_partial"),
        ("64apsk", 0, 5, 20.0, -40.0, 800.0, "corrected_odd_partial"),
    ]
    for number, (name, descriptor, extra, es_n0, phase, frequency, label) in enumerate(frames):
        case.add_frame(FrameSpec(name, channel.frame_symbols(False, 3, extra), False, descriptor, 900 + number,
                                 es_n0_db=es_n0, phase_deg=phase, frequency_hz=frequency), label=label)

    # one frame as copied before and after lite_rst_n zeroes descriptor 1
    spec = FrameSpec("256apsk", channel.frame_symbols(False, 3), False, 1, 904, phase_deg=120.0, frequency_hz=-1000.0)
    case.add_frame(spec, label="bypassed_even_full")
    for address, _ in arith.register_writes(1, 0, [0] * 8):
        case.write_register(address, 0)
    case.add_frame(spec, label="zeroed_copy")
    return case


def case_on_points():
    case = Case("on_points", on_points_set(), points=True)
    frames = [
        ("64apsk", channel.normal_symbols("64apsk", True), 0, 1000, "64apsk_shift_12"),
        ("256apsk", channel.normal_symbols("256apsk", True), 1, 1001, "256apsk_shift_12"),
        ("64apsk", channel.normal_symbols("64apsk", True), 2, 1000, "64apsk_shift_4_control"),
    ]
    for name, symbols, descriptor, seed, label in frames:
        case.add_frame(ExactFrameSpec(name, symbols, descriptor, seed, 0.1, 636), label=label)
    return case


CASES = {
    "workload": case_workload,
    "throughput": case_throughput,
    "short": case_short,
    "nopilot": case_nopilot,
    "errors": case_errors,
    "descriptors": case_descriptors,
    "bypass": case_bypass,
    "bypass_write": case_bypass_write,
    "bypass_status": case_bypass_status,
    "on_points": case_on_points,
}


def main(argv):
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="directory of the cases")
    args = parser.parse_args(argv[1:])
    names = args.cases or list(CASES)
    for name in names:
        if name not in CASES:
            raise SystemExit("unknown case %s, known: %s" % (name, " ".join(CASES)))
        CASES[name]().write(os.path.join(args.out, name))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
