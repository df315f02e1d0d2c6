#!/usr/bin/env python3
"""Wire and via shapes that differ between two DEFs of one layout, by layer."""

import argparse
import re
import sys


# Read each net's routed shapes, regular and special nets, as (layer,
# text) pairs, and every component line
def read_def(path):
    shapes = {}
    components = set()
    section = None
    with open(path) as stream:
        text = stream.read()
    for statement in text.split(";"):
        words = statement.split()
        while words[:1] == ["END"]:
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "FILLS", "NONDEFAULTRULES"):
            section = words[0]
            continue
        if section == "COMPONENTS" and words[0] == "-":
            components.add(" ".join(words[1:]))
        if section not in ("NETS", "SPECIALNETS") or words[0] != "-":
            continue
        body = " ".join(words)
        start = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD)\b", body)
        entry = shapes.setdefault((section, words[1]), [])
        if not start:
            continue
        routing = body[start.start():]
        routing = re.sub(r"\+ (USE|SHAPE|WEIGHT|SOURCE|NONDEFAULTRULE|PROPERTY)\b.*?(?=\+ (ROUTED|FIXED|COVER|SHIELD)\b|$)", "",
                         routing)
        for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)\b|\bNEW\b", routing):
            segment = segment.strip()
            if not segment:
                continue
            layer = segment.split()[0]
            via = re.search(r"\)\s+([A-Za-z_]\w*)\s*$", segment)
            entry.append((via_layer(via.group(1)) if via else layer, segment))
    return shapes, components


def via_layer(name):
    found = re.search(r"(?:VIA|via)(\d)(\d)", name)
    if found:
        return f"V{found.group(1)}"
    found = re.search(r"M(\d)_M(\d)", name)
    if found:
        return f"V{found.group(1)}"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--table", help="reStructuredText table to write")
    args = parser.parse_args()
    before, cells_before = read_def(args.base)
    after, cells_after = read_def(args.changed)
    if not before or not after:
        raise SystemExit("layer_changes: a DEF holds no routed net")
    if cells_before != cells_after:
        raise SystemExit(f"layer_changes: {len(cells_before ^ cells_after)} component lines differ")

    # Count the shapes that each layer gained and lost, and the nets
    counts = {}
    nets = {}
    for key in sorted(set(before) | set(after)):
        old = sorted(before.get(key, []))
        new = sorted(after.get(key, []))
        if old == new:
            continue
        remaining = list(old)
        added = []
        for shape in new:
            if shape in remaining:
                remaining.remove(shape)
            else:
                added.append(shape)
        for kind, group in (("added", added), ("removed", remaining)):
            for layer, shape in group:
                counts.setdefault(layer, {"added": 0, "removed": 0})[kind] += 1
                nets.setdefault(layer, set()).add(key[1])
    rows = sorted(counts.items(), key=lambda item: (item[0][0] != "M", item[0]))
    print(f"layer_changes: {len(set(n for s in nets.values() for n in s))} nets with changed shapes, "
          f"{len(cells_after)} components unchanged")
    for layer, count in rows:
        print(f"layer_changes: {layer}: {count['added']} shapes added, {count['removed']} removed, "
              f"on {len(nets[layer])} nets")
    if args.table:
        lines = [".. table:: Shapes changed by layer", "", "   ======= ======= ======= ====",
                 "   layer   added   removed nets", "   ======= ======= ======= ===="]
        for layer, count in rows:
            lines.append(f"   {layer:<7} {count['added']:<7} {count['removed']:<7} {len(nets[layer])}")
        lines.append("   ======= ======= ======= ====")
        with open(args.table, "w") as stream:
            stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
