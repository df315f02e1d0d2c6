#!/usr/bin/env python3
"""Pass turnaround over frame shapes"""

import argparse
import contextlib
import io
import json
import multiprocessing
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel
import crozon_arith as arith
import gen_cases

SPEC_LIMIT = 60
CONSTELLATIONS = ("64apsk", "256apsk")
DESCRIPTOR = {"64apsk": 0, "256apsk": 1}
CHANNEL = {"64apsk": dict(es_n0_db=20.0, frequency_hz=3000.0),
           "256apsk": dict(es_n0_db=24.0, frequency_hz=500.0)}

FIRST_PILOT = 90 + arith.SLOTS_PER_PILOT * 90
PILOT_BLOCKS = 7
LONGEST = {True: 11142, False: 90 + (arith.MAX_ENTRIES - 1) * 90}


def pilot_start(block):
    return FIRST_PILOT + (block - 1) * arith.PILOT_PERIOD


def slot_end(slot, pilots):
    """Symbols in a frame whose last entry is data slot `slot`, full"""
    return channel.frame_symbols(pilots, slot)


# Frame shapes


def frame_lengths():
    """(pilots, symbols) of every shape, in sweep order"""
    lengths = []

    def add(pilots, symbols):
        if 0 < symbols <= LONGEST[pilots] and (pilots, symbols) not in lengths:
            lengths.append((pilots, symbols))

    # every end around the first two pilot blocks, up to two slots after each
    for block in (1, 2):
        for offset in range(-10, 36 + 180 + 1):
            add(True, pilot_start(block) + offset)

    # later blocks: every end in the block and just after, coarser around it
    for block in range(3, PILOT_BLOCKS + 1):
        offsets = [-10, -5, -1] + list(range(0, 47)) + list(range(50, 217, 10))
        for offset in offsets:
            add(True, pilot_start(block) + offset)

    # ends in the header and in the slots before the first pilot block
    header_ends = [1, 5, 6, 10, 26, 27, 47, 85, 89, 90]
    slot_ends = [1, 5, 6, 10, 11, 45, 46, 85, 86, 89, 90]
    for pilots in (True, False):
        for symbols in header_ends:
            add(pilots, symbols)
        for slot in range(1, arith.SLOTS_PER_PILOT + 1):
            for symbols in slot_ends:
                add(pilots, slot_end(slot - 1, pilots) + symbols)

    # slots between the first two pilot blocks, away from both
    for slot in range(19, 33):
        for symbols in (1, 5, 45, 86, 90):
            add(True, slot_end(slot - 1, True) + symbols)

    # every end in one slot of a frame without pilots
    for symbols in range(1521, 1631):
        add(False, symbols)

    # every full slot up to the longest frames, and the last entry partly filled
    for pilots in (True, False):
        slot = 1
        while slot_end(slot, pilots) <= LONGEST[pilots]:
            add(pilots, slot_end(slot, pilots))
            slot += 1
        for symbols in (1, 5, 45, 89):
            add(pilots, slot_end(slot - 2, pilots) + symbols)
    for name in CONSTELLATIONS:
        for pilots in (True, False):
            add(pilots, channel.normal_symbols(name, pilots))
    return lengths


def shapes(only):
    """Every sweep shape, or only the lengths given, with and without pilots"""
    lengths = frame_lengths()
    if only:
        lengths = [(pilots, symbols) for symbols in sorted(only) for pilots in (True, False)
                   if 0 < symbols <= LONGEST[pilots]]
    result = []
    for pilots, symbols in lengths:
        for name in CONSTELLATIONS:
            result.append((name, symbols, pilots))
    return result


def shape_name(shape):
    name, symbols, pilots = shape
    return "%s_%d_%s" % (name, symbols, "pilots" if pilots else "nopilots")


def end_position(symbols, pilots):
    """The last entry with its fill, and the end against the nearest pilot block"""
    layout = arith.entry_layout(symbols, pilots)
    kind, _, length = layout[-1]
    count = sum(1 for entry_kind, _, _ in layout if entry_kind == kind)
    label = "header" if kind == arith.HEADER else "%s %d" % ("slot" if kind == arith.DATA else "pilot", count)
    entry = "%s, %d of %d" % (label, length, arith.ENTRY_LENGTH[kind])

    # P2+5 is a frame that ends 5 symbols after the start of pilot block 2
    relative = "-"
    if pilots:
        blocks = [b for b in range(1, PILOT_BLOCKS + 1) if pilot_start(b) <= symbols + 10]
        if blocks:
            relative = "P%d%+d" % (blocks[-1], symbols - pilot_start(blocks[-1]))
    return entry, relative


# One shape through the testbench


def simulator_command():
    """The simulator as tools/tools.mk defines SIM"""
    with open(os.path.join(ROOT, "tools", "tools.mk")) as handle:
        for line in handle:
            match = re.match(r"^SIM\s*=\s*(.+)$", line.strip())
            if match:
                return shlex.split(match.group(1))
    raise SystemExit("turnaround_sweep: no SIM command in tools/tools.mk")


def write_file_list(path):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    models = sorted("tb/models/" + name for name in os.listdir(os.path.join(ROOT, "tb", "models"))
                    if name.endswith(".sv"))
    files = design["files"] + models + design["bench"]["files"]
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")


def write_case(shape, folder):
    """One frame as the bench's throughput case"""
    name, symbols, pilots = shape
    case = gen_cases.Case("throughput", gen_cases.standard_set())
    spec = gen_cases.FrameSpec(name, symbols, pilots, DESCRIPTOR[name], 10 * symbols + (5 if pilots else 0),
                               phase_deg=40.0, linewidth_hz=50.0, **CHANNEL[name])
    case.add_frame(spec, label="turnaround_sweep")
    with contextlib.redirect_stdout(io.StringIO()):
        case.write(os.path.join(folder, "throughput"))


def parse_log(text, shape):
    """TURNAROUND_MAX of one run, or the reason why there is none"""
    name, symbols, pilots = shape
    frame = re.search(r"frame 0: (\S+), (\d+) symbols, pilots (\d)", text)
    if not frame or (frame.group(1), int(frame.group(2)), frame.group(3) == "1") != (name, symbols, pilots):
        return None, "the bench did not run this frame"
    figure = re.findall(r"^FIGURE turnaround_cycles (\d+)\s*$", text, re.MULTILINE)
    if len(figure) != 1:
        return None, "no turnaround figure"
    value = int(figure[0])
    failure = re.search(r"^BENCH FAIL (.*)$", text, re.MULTILINE)
    if failure and "TURNAROUND_MAX" not in failure.group(1):
        return value, "bench failed: " + failure.group(1).strip()
    if not failure and not re.search(r"^BENCH PASS\s*$", text, re.MULTILINE):
        return value, "no bench verdict"
    return value, None


def run_shape(job):
    shape, work, command, timeout = job
    folder = os.path.join(work, shape_name(shape))
    log_path = folder + ".log"
    started = time.time()
    try:
        write_case(shape, folder)
        run = subprocess.run(command + ["+cases=" + folder], cwd=ROOT, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=timeout)
        text = run.stdout
        value, problem = parse_log(text, shape)
        if problem is None and run.returncode != 0 and "BENCH FAIL" not in text:
            problem = "simulator exit %d" % run.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        value, problem = None, "timed out after %d s" % timeout
    except Exception as error:
        text = repr(error)
        value, problem = None, "could not run: %s" % error
    with open(log_path, "w") as handle:
        handle.write(text)
    return shape, value, problem, time.time() - started


# Sweep


def describe(shape):
    name, symbols, pilots = shape
    entry, relative = end_position(symbols, pilots)
    return "%s, %d symbols, %s, ends in %s%s" % (
        name, symbols, "pilots" if pilots else "no pilots", entry, "" if relative == "-" else " (%s)" % relative)


def format_line(shape, value, note=""):
    name, symbols, pilots = shape
    entry, relative = end_position(symbols, pilots)
    shown = "-" if value is None else str(value)
    line = "%-13s %7d  %-9s  %-20s %-7s %10s  %s" % (
        name, symbols, "pilots" if pilots else "no pilots", entry, relative, shown, note)
    return line.rstrip()


def main():
    parser = argparse.ArgumentParser(description="TURNAROUND_MAX of single frames over frame shapes")
    parser.add_argument("--limit", type=int, default=SPEC_LIMIT,
                        help="largest passing TURNAROUND_MAX (default: the specification's %d)" % SPEC_LIMIT)
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time (default 4)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "turnaround_sweep"),
                        help="folder for the cases and logs")
    parser.add_argument("--symbols", default="", help="comma-separated frame lengths to run alone")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for one simulation")
    args = parser.parse_args()

    only = {int(value) for value in args.symbols.split(",") if value.strip()}
    todo = shapes(only)
    if not todo:
        print("turnaround_sweep: no frame shape selected")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    write_file_list(os.path.join(work, "files.f"))
    command = simulator_command() + ["-f", os.path.join(work, "files.f"), "--top", "crozon_tb", "--seed", "1",
                                     "+test=throughput"]

    # Hold every simulation to as many CPUs as jobs, since the simulator
    # starts threads of its own.
    cpus = sorted(os.sched_getaffinity(0))[:max(1, args.jobs)]
    os.sched_setaffinity(0, cpus)

    print("turnaround_sweep: %d frame shapes, %d at a time on CPUs %s, limit %d, cases and logs in %s"
          % (len(todo), args.jobs, ",".join(map(str, cpus)), args.limit, work))
    print("end Pj+n: the frame ends n symbols after the first symbol of pilot block j")
    print("%-13s %7s  %-9s  %-20s %-7s %10s" % ("constellation", "symbols", "pilots", "last entry", "end",
                                                "turnaround"))
    sys.stdout.flush()

    # Run the shapes, printing each in sweep order
    started = time.time()
    results = []
    with multiprocessing.Pool(args.jobs) as pool:
        jobs = [(shape, work, command, args.timeout) for shape in todo]
        for shape, value, problem, _ in pool.imap(run_shape, jobs):
            results.append((shape, value, problem))
            note = ""
            if problem is not None:
                note = "FAIL " + problem
            elif value > args.limit:
                note = "FAIL over %d" % args.limit
            print(format_line(shape, value, note))
            sys.stdout.flush()
    elapsed = time.time() - started

    # Summarize
    measured = [(value, shape) for shape, value, problem in results if value is not None and problem is None]
    broken = [(shape, problem) for shape, value, problem in results if problem is not None]
    over = [(value, shape) for value, shape in measured if value > args.limit]
    print()
    print("turnaround_sweep: %d shapes in %.0f s, %d measured, %d without a valid figure, %d over %d"
          % (len(results), elapsed, len(measured), len(broken), len(over), args.limit))
    if measured:
        ranked = sorted(measured, key=lambda item: (-item[0], CONSTELLATIONS.index(item[1][0]), item[1][1]))
        worst = ranked[0][0]
        print("ten longest:")
        for value, shape in ranked[:10]:
            print("  " + format_line(shape, value))
        reaching = [shape for value, shape in ranked if value == worst]
        print("worst: TURNAROUND_MAX %d at %s, reached by %d shape%s"
              % (worst, describe(reaching[0]), len(reaching), "" if len(reaching) == 1 else "s"))
    for shape, problem in broken:
        print("no figure: %s: %s" % (shape_name(shape), problem))
    if broken or over or not measured:
        print("TURNAROUND_SWEEP FAIL")
        return 1
    print("TURNAROUND_SWEEP PASS worst %d, limit %d" % (worst, args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
