#!/usr/bin/env python3
# IR drop maps and tables

import argparse
import csv
import fnmatch
import math
import struct
import sys
import tomllib
import zlib

UNITS = [
    ("frame writer", ["u_writer"]),
    ("frame buffers, logic", ["u_buffer"]),
    ("pass control", ["u_control"]),
    ("derotator lanes", ["g_derotator[[]*", "u_derotator_gate", "u_rotated_group"]),
    ("demapper lanes", ["g_demapper[[]*", "u_mapped_group"]),
    ("phase detector", ["u_detector", "u_detector_gate"]),
    ("track estimator", ["u_estimator"]),
    ("output stream", ["u_output"]),
    ("registers, BIST and event links",
     ["u_registers", "u_bist", "u_bist_*", "u_frame_*", "u_slot_*", "u_format_*", "u_counter_clear"]),
    ("clock tree", ["clock tree"]),
]

PIXELS_PER_UM = 2
BIN_UM = 2.0
MARGIN = 12
TITLE = 28
BAR = 18
LABELS = 70

WHITE, BLACK, GREY, LIGHT = 0, 1, 2, 3
RAMP = 4
STEPS = 64
ANCHORS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "p": "00000 00000 11110 10001 11110 10000 10000",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "k": "10000 10000 10010 10100 11000 10100 10010",
}


def fail(message):
    print(f"ir_page: {message}", file=sys.stderr)
    sys.exit(1)


def read_summary(path):
    try:
        with open(path) as stream:
            summary = dict(line.rstrip("\n").split("\t", 1) for line in stream if line.strip())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    needed = ["database", "die_um", "supply_v", "scale", "limit_pct", "coverage_pct", "logic_mw", "macro_mw",
              "macro_liberty_mw"]
    for rail in ("VDD", "VSS"):
        needed += [f"{rail}_{key}" for key in ("drop_mv", "drop_pct", "instance", "x_um", "y_um")]
    missing = [key for key in needed if key not in summary]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}; run the IR check first")
    return summary


def read_powers(path, macro_masters):
    cells, macros = [], []
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            try:
                row["peak_w"] = float(row["peak_w"])
                row["liberty_w"] = float(row["liberty_w"])
                row["box"] = [float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um")]
            except (KeyError, TypeError, ValueError):
                fail(f"unread line {rows.line_num} in {path}")
            (macros if row["master"] in macro_masters else cells).append(row)
    if not cells or not macros:
        fail(f"{path} holds no {'cells' if not cells else 'macros'}")
    return cells, macros


def read_voltages(path, level):
    pins = []
    with open(path) as stream:
        rows = csv.reader(stream)
        next(rows, None)
        for fields in rows:
            if len(fields) != 6:
                fail(f"unread line {rows.line_num} in {path}")
            try:
                pins.append((fields[0].replace("\\", ""), float(fields[3]), float(fields[4]),
                             abs(float(fields[5]) - level)))
            except ValueError:
                fail(f"unread line {rows.line_num} in {path}")
    if not pins:
        fail(f"no pin in {path}")
    return pins


def read_bumps(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    try:
        return [(row["name"], row["net"], float(row["x_um"]), float(row["y_um"]), float(row["pad_um"]))
                for row in rows]
    except (KeyError, TypeError, ValueError):
        fail(f"unread bump table {path}")


def read_window(path):
    window = {}
    with open(path) as stream:
        for line in stream:
            name, value = line.split()
            window[name] = int(value)
    if set(window) != {"peak_from_ns", "peak_to_ns"}:
        fail(f"{path} does not hold the power window")
    return window["peak_from_ns"], window["peak_to_ns"]


def unit_name(prefix):
    for name, patterns in UNITS:
        if any(fnmatch.fnmatchcase(prefix, pattern) for pattern in patterns):
            return name
    return prefix or "not attributed"


def table(title, header, rows, align):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if side == "r" else str(value).ljust(width)
                 for value, width, side in zip(row, widths, align)]
        return ("   " + " ".join(cells)).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


# Pictures

class Picture:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(width * height)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, min(x0, x1)), min(self.width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height, max(y0, y1))
        for y in range(y0, y1):
            self.pixels[y * self.width + x0:y * self.width + x1] = bytes([colour]) * (x1 - x0)

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def ring(self, x, y, radius, colour):
        for step in range(360):
            angle = math.radians(step)
            for offset in (0, 1):
                px = int(round(x + (radius + offset) * math.cos(angle)))
                py = int(round(y + (radius + offset) * math.sin(angle)))
                if 0 <= px < self.width and 0 <= py < self.height:
                    self.pixels[py * self.width + px] = colour

    def text(self, x, y, words, colour, size=2):
        for character in words:
            rows = GLYPHS[character].split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size,
                                  colour)
            x += 6 * size

    def save(self, path, palette):
        raw = b"".join(b"\0" + bytes(self.pixels[y * self.width:(y + 1) * self.width]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"PLTE", b"".join(bytes(colour) for colour in palette))
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (150, 150, 150), (225, 225, 225)]
    for step in range(STEPS):
        position = step / (STEPS - 1) * (len(ANCHORS) - 1)
        low = min(int(position), len(ANCHORS) - 2)
        share = position - low
        colours.append(tuple(int(round(a + (b - a) * share)) for a, b in zip(ANCHORS[low], ANCHORS[low + 1])))
    return colours


def shade(drop, top):
    return RAMP + min(STEPS - 1, int(drop / top * (STEPS - 1) + 0.5))


def draw_map(path, rail, pins, macros, bumps, worst, die, top, tick):
    side = int(math.ceil(die * PIXELS_PER_UM))
    width = MARGIN + side + MARGIN + BAR + LABELS
    height = TITLE + side + MARGIN
    picture = Picture(width, height)

    def px(x):
        return MARGIN + int(round(x * PIXELS_PER_UM))

    def py(y):
        return TITLE + side - int(round(y * PIXELS_PER_UM))

    # Bin the cell pins, the worst pin of each bin giving its colour
    macro_names = {macro["instance"] for macro in macros}
    bins = {}
    macro_drop = {}
    for name, x, y, drop in pins:
        if name in macro_names:
            macro_drop[name] = max(drop, macro_drop.get(name, 0.0))
            continue
        key = (int(x // BIN_UM), int(y // BIN_UM))
        bins[key] = max(drop, bins.get(key, 0.0))
    for (column, row), drop in bins.items():
        picture.fill(px(column * BIN_UM), py((row + 1) * BIN_UM), px((column + 1) * BIN_UM), py(row * BIN_UM),
                     shade(drop, top))

    # Draw each macro in the colour of its supply pins
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        colour = shade(macro_drop[macro["instance"]], top) if macro["instance"] in macro_drop else LIGHT
        picture.fill(px(x0), py(y1), px(x1), py(y0), colour)
        picture.frame(px(x0), py(y1), px(x1), py(y0), BLACK)

    # Outline the bump pads, the rail's own in black
    for name, net, x, y, pad in bumps:
        colour = BLACK if net == rail else GREY
        half = pad / 2.0
        picture.frame(px(x - half), py(y + half), px(x + half), py(y - half), colour)
        picture.fill(px(x) - 2, py(y) - 2, px(x) + 3, py(y) + 3, colour)

    # Ring the worst pin, outline the die
    picture.ring(px(worst[0]), py(worst[1]), 7, BLACK)
    picture.frame(px(0), py(die), px(die), py(0), BLACK)

    # Colour bar and labels
    left = MARGIN + side + MARGIN
    for row in range(side):
        picture.fill(left, TITLE + row, left + BAR, TITLE + row + 1, shade(top * (side - 1 - row) / (side - 1), top))
    picture.frame(left, TITLE, left + BAR, TITLE + side, BLACK)
    value = 0.0
    while value <= top + 1e-9:
        y = TITLE + side - 1 - int(round(value / top * (side - 1)))
        picture.fill(left + BAR, y, left + BAR + 4, y + 1, BLACK)
        picture.text(left + BAR + 7, y - 7, f"{value:g}", BLACK)
        value += tick
    picture.text(left + BAR + 7, TITLE - 22, "mV", BLACK)
    picture.text(MARGIN, 6, f"{rail}  {worst[2]:g} x peak", BLACK)

    picture.save(path, palette())


def main():
    parser = argparse.ArgumentParser(description="Drop maps and tables of the IR analysis")
    parser.add_argument("results", help="folder of the IR check's results")
    parser.add_argument("window", help="power window of the workload run")
    parser.add_argument("bumps", help="bump table")
    parser.add_argument("limits", help="limits file with the stated macro powers")
    parser.add_argument("run", help="run record that the figures belong to, such as r09_ir")
    parser.add_argument("out", help="folder for the pictures and the table include")
    arguments = parser.parse_args()

    print(f"ir_page: reading {arguments.results}")
    summary = read_summary(f"{arguments.results}/summary.tsv")
    with open(arguments.limits, "rb") as stream:
        stated = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    if not stated:
        fail(f"no macro_mw in {arguments.limits}")
    cells, macros = read_powers(f"{arguments.results}/power.tsv", set(stated))
    bumps = read_bumps(arguments.bumps)
    window = read_window(arguments.window)
    supply = float(summary["supply_v"])
    scale = float(summary["scale"])
    die = float(summary["die_um"])

    # Check the table against the check's own totals
    logic = sum(cell["peak_w"] for cell in cells) * 1e3
    macro_total = sum(macro["peak_w"] for macro in macros) * 1e3
    if abs(logic - float(summary["logic_mw"])) > 0.01 or abs(macro_total - float(summary["macro_mw"])) > 0.01:
        fail(f"the power table gives {logic:.3f} and {macro_total:.3f} mW, the check {summary['logic_mw']} and "
             f"{summary['macro_mw']} mW")
    peak = logic + macro_total
    print(f"ir_page: {len(cells)} cells at {logic:.1f} mW and {len(macros)} macros at {macro_total:.1f} mW")

    # Power by unit
    by_unit = {}
    for cell in cells:
        name = unit_name(cell["unit"])
        count, watts = by_unit.get(name, (0, 0.0))
        by_unit[name] = (count + 1, watts + cell["peak_w"])
    order = [name for name, patterns in UNITS] + sorted(set(by_unit) - {name for name, patterns in UNITS})
    unit_rows = []
    for name in order:
        if name in by_unit:
            count, watts = by_unit[name]
            unit_rows.append([name, f"{count:,}", f"{watts * 1e3:.2f}", f"{100 * watts * 1e3 / peak:.1f}"])
    unit_rows.append(["macros (stated powers, estimate)", f"{len(macros)}", f"{macro_total:.2f}",
                      f"{100 * macro_total / peak:.1f}"])
    unit_rows.append(["total", f"{len(cells) + len(macros):,}", f"{peak:.2f}", "100.0"])

    # Drops on every rail
    rails = {}
    for rail, level in (("VDD", supply), ("VSS", 0.0)):
        pins = read_voltages(f"{arguments.results}/{rail.lower()}.voltage.csv", level)
        worst = max(drop for name, x, y, drop in pins)
        if abs(worst * 1e3 - float(summary[f"{rail}_drop_mv"])) > 0.001:
            fail(f"the {rail} voltages give {worst * 1e3:.3f} mV, the check {summary[f'{rail}_drop_mv']} mV")
        rails[rail] = pins

    # Macros
    macro_rows = []
    for macro in sorted(macros, key=lambda macro: macro["instance"]):
        x0, y0, x1, y1 = macro["box"]
        drops = [max((drop for name, x, y, drop in rails[rail] if name == macro["instance"]), default=float("nan"))
                 for rail in ("VDD", "VSS")]
        macro_rows.append([f"``{macro['instance']}``", macro["master"], f"({x0:.1f}, {y0:.1f})",
                           f"{macro['peak_w'] * 1e3:.1f}", f"{macro['liberty_w'] * 1e3:.2f}",
                           f"{drops[0] * 1e3:.2f}", f"{drops[1] * 1e3:.2f}"])

    # Worst drop per rail, with the nearest bump of the rail
    drop_rows = []
    limit = float(summary["limit_pct"])
    for rail in ("VDD", "VSS"):
        x, y = float(summary[f"{rail}_x_um"]), float(summary[f"{rail}_y_um"])
        name, distance = min(((bump[0], math.hypot(bump[2] - x, bump[3] - y)) for bump in bumps if bump[1] == rail),
                             key=lambda pair: pair[1])
        percent = float(summary[f"{rail}_drop_pct"])
        drop_rows.append([rail, f"{float(summary[f'{rail}_drop_mv']):.2f}", f"{percent:.2f}", f"{percent / scale:.2f}",
                          f"{limit:.1f}", f"``{summary[f'{rail}_instance']}``", f"({x:.1f}, {y:.1f})",
                          f"{name}, {distance:.0f} um"])

    # Pictures on one scale for both rails
    top = max(float(summary[f"{rail}_drop_mv"]) for rail in ("VDD", "VSS"))
    tick = 1.0 if top <= 12 else 2.0 if top <= 24 else 5.0
    top = tick * math.ceil(top / tick)
    for rail in ("VDD", "VSS"):
        path = f"{arguments.out}/ir_{rail.lower()}.png"
        worst = (float(summary[f"{rail}_x_um"]), float(summary[f"{rail}_y_um"]), scale)
        draw_map(path, rail, [(name, x, y, drop * 1e3) for name, x, y, drop in rails[rail]], macros, bumps, worst,
                 die, top, tick)
        print(f"ir_page: {rail} map drawn to {path}, 0 to {top:g} mV")

    # Table include
    lines = [
        f".. Generated by scripts/ir_page.py (make ir-page) from the results of {arguments.run}; do not edit.",
        "",
        f"The figures below were made in :doc:`../runs/{arguments.run}` on the layout ``{summary['database']}``,",
        f"with the activity of the workload from {window[0]:,} ns to {window[1]:,} ns, which the dump gave for",
        f"{summary['coverage_pct']}% of the pins, and the bumps of ``{arguments.bumps}``.",
        "",
    ]
    lines += table("Power at peak load by unit (estimate)", ["unit", "instances", "mW", "%"], unit_rows,
                   "lrrr")
    lines += table("Macros at peak load (estimate)",
                   ["instance", "master", "origin (um)", "counted (mW)", "Liberty (mW)", "VDD drop (mV)",
                    "VSS drop (mV)"], macro_rows, "lllrrrr")
    lines += table(f"Worst static drop at {scale:g} times peak power (estimate)",
                   ["rail", "mV", "%", "at peak (%)", "limit (%)", "instance", "at (um)", "nearest bump"],
                   drop_rows, "lrrrrlll")
    lines += [
        f"The macro drops are taken at {scale:g} times peak power. The Liberty column gives what the SRAM views",
        f"would add, {float(summary['macro_liberty_mw']):.1f} mW in all, which is not counted.",
        "",
    ]
    for rail in ("VDD", "VSS"):
        lines += [
            f".. figure:: ir_{rail.lower()}.png",
            f"   :alt: {rail} drop map",
            "",
            f"   {rail} drop at {scale:g} times peak power, from 0 to {top:g} mV. Each {BIN_UM:g} um square shows",
            f"   its worst pin, and each macro the drop at its supply pins. The worst pin is ringed, and the",
            f"   {rail} bump pads are outlined in black, the other rail's in grey.",
            "",
        ]
    path = f"{arguments.out}/ir_figures.inc"
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    print(f"ir_page: tables written to {path}")


if __name__ == "__main__":
    main()
