"""Crozon-CPR stream model"""

import argparse
import os
import sys

import crozon_arith as arith

# Input sideband fields
IN_VALID_SHIFT = 0
IN_FRAME_START = 1 << 4
IN_PILOTS = 1 << 5
IN_DESCRIPTOR_SHIFT = 6
IN_SLOT_SHIFT = 8

# Output sideband fields
OUT_VALID_SHIFT = 0
OUT_SLOT_SHIFT = 5
OUT_KNOWN_SHIFT = 10
OUT_FRAME_START = 1 << 15
OUT_DESCRIPTOR_SHIFT = 16
OUT_NO_PILOTS = 1 << 18

LANES = 5
IN_SYMBOLS = 4


def pack_symbol(yi, yq):
    return (arith.unsigned(yq, 12) << 12) | arith.unsigned(yi, 12)


def unpack_symbol(word):
    return arith.signed(word, 12), arith.signed(word >> 12, 12)


class InputBeat:
    def __init__(self, data, user, last):
        self.data = data
        self.user = user
        self.last = last

    def symbols(self):
        return [unpack_symbol(self.data >> (24 * k)) for k in range(IN_SYMBOLS)]

    def hex(self):
        return "%028x" % ((int(self.last) << 108) | (self.user << 96) | self.data)

    @staticmethod
    def from_hex(text):
        value = int(text, 16)
        return InputBeat(value & ((1 << 96) - 1), (value >> 96) & 0xFFF, bool((value >> 108) & 1))


class OutputBeat:
    def __init__(self, data, user, last):
        self.data = data
        self.user = user
        self.last = last

    def hex(self):
        return "%035x" % ((int(self.last) << 139) | (self.user << 120) | self.data)

    @staticmethod
    def from_hex(text):
        value = int(text, 16)
        return OutputBeat(value & ((1 << 120) - 1), (value >> 120) & 0x7FFFF, bool((value >> 139) & 1))

    def __eq__(self, other):
        return (self.data, self.user, self.last) == (other.data, other.user, other.last)


# Input beats of a frame


def slot_mark(index, pilots):
    _, kind, offset = arith.symbol_position(index, pilots)
    return offset == 0 and kind in (arith.HEADER, arith.DATA)


def frame_beats(symbols, pilots, descriptor, sizes=None):
    """Input beats carrying `symbols` with correct sideband

    sizes lists the valid symbols of each beat (4 by default, the last beat
    takes the rest). Unused positions carry zero with their valid bit clear.
    """
    beats = []
    index = 0
    beat_number = 0
    while index < len(symbols):
        size = sizes[beat_number] if sizes is not None and beat_number < len(sizes) else IN_SYMBOLS
        size = min(size, len(symbols) - index)
        data = 0
        valid = 0
        slots = 0
        for k in range(size):
            data |= pack_symbol(*symbols[index + k]) << (24 * k)
            valid |= 1 << k
            if slot_mark(index + k, pilots):
                slots |= 1 << k
        user = valid | (slots << IN_SLOT_SHIFT)
        if beat_number == 0:
            user |= IN_FRAME_START | (IN_PILOTS if pilots else 0) | (descriptor << IN_DESCRIPTOR_SHIFT)
        index += size
        beats.append(InputBeat(data, user, index == len(symbols)))
        beat_number += 1
    return beats


# Frame writer


class StreamFrame:
    """A frame as the writer stores it"""

    def __init__(self, pilots, descriptor, first_beat):
        self.pilots = pilots
        self.descriptor = descriptor
        self.first_beat = first_beat
        self.symbols = []
        self.slot_error = False


class Counters:
    def __init__(self):
        self.frames = 0
        self.format_errors = 0
        self.slot_errors = 0

    def __repr__(self):
        return "frames=%d format_errors=%d slot_errors=%d" % (self.frames, self.format_errors, self.slot_errors)


def write_frames(beats, counters):
    """Split an input stream into stored frames

    A beat counts at most one format error, like the writer's event pulse.
    """
    frames = []
    frame = None
    for number, beat in enumerate(beats):
        user = beat.user
        if frame is None:
            if not user & IN_FRAME_START:
                counters.format_errors += 1
                continue
            frame = StreamFrame(bool(user & IN_PILOTS), (user >> IN_DESCRIPTOR_SHIFT) & 3, number)
            error = False
        else:
            error = bool(user & IN_FRAME_START)

        # valid run from symbol 0
        valid = (user >> IN_VALID_SHIFT) & 0xF
        run = 0
        while run < IN_SYMBOLS and (valid >> run) & 1:
            run += 1
        if valid >> run:
            error = True

        # symbols and slot marks
        symbols = beat.symbols()
        for k in range(run):
            index = len(frame.symbols)
            entry, _, _ = arith.symbol_position(index, frame.pilots)
            if entry >= arith.MAX_ENTRIES:
                error = True
                continue
            if bool((user >> (IN_SLOT_SHIFT + k)) & 1) != slot_mark(index, frame.pilots):
                frame.slot_error = True
            frame.symbols.append(symbols[k])

        if error:
            counters.format_errors += 1
        if beat.last:
            if frame.slot_error:
                counters.slot_errors += 1
            frames.append(frame)
            frame = None
    return frames


# Passes


class FrameResult:
    """Outcome of the five passes over one frame"""

    def __init__(self):
        self.entries = []
        self.sums = []
        self.tracks = []
        self.bypass = False
        self.output = []
        self.beats = []


def run_pass(symbols, entries, phase, slope, soft, desc):
    sums = []
    for kind, start, length in entries:
        centre = arith.ENTRY_CENTRE[kind]
        p = phase[len(sums)]
        s = slope[len(sums)]
        total_i = total_q = 0
        for offset in range(length):
            reference = arith.known_reference(kind, offset)
            if reference is None and not (soft and kind == arith.DATA):
                continue
            yi, yq = symbols[start + offset]
            yi2, yq2 = arith.rotate(yi, yq, arith.track_theta(p, s, offset - centre))
            if reference is not None:
                ci, cq = arith.known_contribution(yi2, yq2, *reference)
            else:
                ci, cq = arith.demap(yi2, yq2, desc)
            total_i += ci
            total_q += cq
        sums.append((arith.wrap32(total_i), arith.wrap32(total_q)))
    return sums


def process_frame(symbols, pilots, descriptor_index, desc, refine_passes=3, pass1_track=arith.pass1_track):
    """Five passes over a stored frame

    refine_passes and pass1_track are only changed by the convergence check,
    to show that it fails on a wrong variant of the method.
    """
    result = FrameResult()
    entries = arith.entry_layout(len(symbols), pilots)
    result.entries = entries
    kinds = [kind for kind, _, _ in entries]
    starts = [start for _, start, _ in entries]

    # pass 1 on the known symbols
    phase = [0] * len(entries)
    slope = [0] * len(entries)
    sums = run_pass(symbols, entries, phase, slope, False, desc)
    phase, slope = pass1_track(kinds, starts, sums)
    result.sums.append(sums)
    result.tracks.append((phase, slope))

    # passes 2 to 4
    for _ in range(refine_passes):
        sums = run_pass(symbols, entries, phase, slope, True, desc)
        phase, slope = arith.update_track(phase, slope, sums)
        result.sums.append(sums)
        result.tracks.append((phase, slope))

    # pass 5, at phase zero when the copied descriptor has the bypass bit
    result.bypass = desc.bypass
    if desc.bypass:
        phase = [0] * len(entries)
        slope = [0] * len(entries)
    output = []
    for e, (kind, start, length) in enumerate(entries):
        centre = arith.ENTRY_CENTRE[kind]
        for offset in range(length):
            yi, yq = symbols[start + offset]
            output.append(arith.rotate(yi, yq, arith.track_theta(phase[e], slope[e], offset - centre)))
    result.output = output
    result.beats = output_beats(output, entries, pilots, descriptor_index)
    return result


def output_beats(output, entries, pilots, descriptor_index):
    beats = []
    common = (descriptor_index << OUT_DESCRIPTOR_SHIFT) | (0 if pilots else OUT_NO_PILOTS)
    for kind, start, length in entries:
        for group in range((length + LANES - 1) // LANES):
            data = 0
            user = common
            for lane in range(LANES):
                offset = group * LANES + lane
                if offset >= length:
                    continue
                data |= pack_symbol(*output[start + offset]) << (24 * lane)
                user |= 1 << (OUT_VALID_SHIFT + lane)
                if offset == 0 and kind != arith.PILOT:
                    user |= 1 << (OUT_SLOT_SHIFT + lane)
                if kind != arith.DATA:
                    user |= 1 << (OUT_KNOWN_SHIFT + lane)
            beats.append(OutputBeat(data, user, False))
    if beats:
        beats[0].user |= OUT_FRAME_START
        beats[-1].last = True
    return beats


# Whole stream


class StreamResult:
    def __init__(self):
        self.counters = Counters()
        self.frames = []
        self.results = []
        self.beats = []
        self.first_output = []


def run_stream(beats, descriptors):
    """Model a stream

    descriptors is the list of the four Descriptors, or a function of the
    frame number that gives the four that the frame's pass 1 copies.
    """
    stream = StreamResult()
    stream.frames = write_frames(beats, stream.counters)
    for number, frame in enumerate(stream.frames):
        table = descriptors(number) if callable(descriptors) else descriptors
        desc = table[frame.descriptor]
        result = process_frame(frame.symbols, frame.pilots, frame.descriptor, desc)
        stream.first_output.append(len(stream.beats))
        stream.results.append(result)
        stream.beats.extend(result.beats)
        if result.beats:
            stream.counters.frames += 1
    return stream


# Case files


def read_hex_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                lines.append(line)
    count = int(lines[0], 16)
    if count != len(lines) - 1:
        raise SystemExit("%s: header says %d lines, file has %d" % (path, count, len(lines) - 1))
    return lines[1:]


def descriptors_from_writes(writes):
    registers = {}
    for address, data in writes:
        registers[address] = data
    result = []
    for index in range(4):
        config = registers.get(arith.descriptor_address(index), 0)
        rings = [registers.get(arith.descriptor_address(index, k), 0) for k in range(arith.MAX_RINGS)]
        result.append(arith.descriptor_from_registers(config, rings))
    return result


def descriptors_by_frame(writes, frame_writes):
    """Descriptor copies of each frame, from regs.hex and the writes of writes.hex

    A write given with frame N lands after the copy of frame N - 1 and before
    that of frame N, and stays for the frames after.
    """
    def table(number):
        return descriptors_from_writes(writes + [(address, data) for frame, address, data in frame_writes
                                                 if frame <= number])
    return table


def load_case(directory):
    beats = [InputBeat.from_hex(line) for line in read_hex_lines(directory + "/input.hex")]
    writes = [(int(line, 16) >> 32, int(line, 16) & 0xFFFFFFFF)
              for line in read_hex_lines(directory + "/regs.hex")]
    expected = [OutputBeat.from_hex(line) for line in read_hex_lines(directory + "/output.hex")]
    frame_writes = []
    if os.path.exists(directory + "/writes.hex"):
        frame_writes = [(int(line, 16) >> 44, (int(line, 16) >> 32) & 0xFFF, int(line, 16) & 0xFFFFFFFF)
                        for line in read_hex_lines(directory + "/writes.hex")]
    return beats, writes, expected, frame_writes


def check_case(directory, trace=False):
    beats, writes, expected, frame_writes = load_case(directory)
    stream = run_stream(beats, descriptors_by_frame(writes, frame_writes))
    print("%s: %d input beats, %d frames, %s" % (directory, len(beats), len(stream.frames), stream.counters))
    if trace:
        for number, result in enumerate(stream.results):
            print("frame %d: %d entries%s" % (number, len(result.entries), ", bypassed" if result.bypass else ""))
            for pass_number, (phase, slope) in enumerate(result.tracks, 1):
                print("  pass %d P: %s" % (pass_number, " ".join("%04x" % p for p in phase)))
                print("  pass %d S: %s" % (pass_number, " ".join("%d" % s for s in slope)))
    mismatches = [n for n in range(max(len(expected), len(stream.beats)))
                  if n >= len(expected) or n >= len(stream.beats) or expected[n] != stream.beats[n]]
    if mismatches:
        print("  %d of %d output beats differ, first at beat %d" % (len(mismatches), len(expected), mismatches[0]))
        return False
    print("  %d output beats match" % len(expected))
    return True


def main(argv):
    parser = argparse.ArgumentParser(description="Run the stream model on a case directory")
    parser.add_argument("cases", nargs="+", help="directories holding input.hex, regs.hex and output.hex")
    parser.add_argument("--trace", action="store_true", help="print every pass's track")
    args = parser.parse_args(argv[1:])
    cases = [case.rstrip("/") for case in args.cases if os.path.isdir(case)]
    failed = [case for case in cases if not check_case(case, args.trace)]
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
