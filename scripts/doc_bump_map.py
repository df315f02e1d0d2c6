# Bump map picture
# Run by KLayout: klayout -zz -r scripts/doc_bump_map.py -rd gds=GDS -rd top=NAME
#   -rd bumps=CSV -rd sources=TOML -rd png=PNG -rd corner_png=PNG -rd width=PIXELS

import csv
import os
import re
import sys

import pya

M8, M9 = (80, 0), (90, 0)


# KLayout takes sys.exit with a message for success, so print and exit 1
def fail(message):
    print(f"bump_map_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_points():
    points = {"VDD": [], "VSS": []}
    net = None
    with open(sources) as file:
        for line in file:
            line = line.strip()
            if not line or line.startswith("#") or line == "[power.sources]":
                continue
            match = re.match(r"^(VDD|VSS) = \[$", line)
            if match:
                net = match.group(1)
                continue
            if line == "]":
                net = None
                continue
            match = re.match(r'^\["M9", ([\d.]+), ([\d.]+)\],?$', line)
            if not net or not match:
                fail(f"{sources}: cannot read '{line}'")
            points[net].append((float(match.group(1)), float(match.group(2))))
    return points


def main():
    # Read the top straps of the final layout
    layer_map = pya.LayerMap()
    for index, (layer, datatype) in enumerate((M8, M9)):
        layer_map.map(pya.LayerInfo(layer, datatype), index)
    options = pya.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    layout = pya.Layout()
    layout.read(gds, options)
    design = layout.cell(top)
    if design is None:
        fail(f"{gds} has no cell {top}")
    straps = {name: layout.find_layer(*pair) for name, pair in (("M8", M8), ("M9", M9))}
    for name, index in straps.items():
        if index is None or design.shapes(index).is_empty():
            fail(f"{gds} has no {name} shapes in {top}")
    print(f"bump_map_picture: read M8 and M9 of {top} from {gds}")

    # Draw the pads, their names and the supply points
    unit = layout.dbu
    pad_layers = {net: layout.layer(pya.LayerInfo(f"{net} pads")) for net in ("VDD", "VSS")}
    label_layer = layout.layer(pya.LayerInfo("names"))
    point_layer = layout.layer(pya.LayerInfo("supply points"))
    with open(bumps) as file:
        rows = list(csv.DictReader(file))
    if not rows:
        fail(f"{bumps} holds no bumps")
    for row in rows:
        x, y, half = float(row["x_um"]), float(row["y_um"]), float(row["pad_um"]) / 2
        box = pya.DBox(x - half, y - half, x + half, y + half)
        design.shapes(pad_layers[row["net"]]).insert(box.to_itype(unit))
        text = pya.DText(f"{row['name']} {row['net']}", pya.DTrans(x - half + 1.0, y + half - 4.0))
        text.size = 3.5
        design.shapes(label_layer).insert(text.to_itype(unit))
    for net, points in read_points().items():
        for x, y in points:
            design.shapes(point_layer).insert(pya.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6).to_itype(unit))

    # Set the colours and draw
    view = pya.LayoutView()
    handle = view.show_layout(layout, False)
    view.active_cellview_index = handle
    view.cellview(handle).cell = design
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    styles = [
        (straps["M8"], "#6f8fd0", 0, 0),
        (straps["M9"], "#e0a040", 0, 0),
        (pad_layers["VDD"], "#c00000", 1, 2),
        (pad_layers["VSS"], "#0000c0", 1, 2),
        (point_layer, "#000000", 0, 1),
        (label_layer, "#000000", 1, 1),
    ]
    for index, colour, dither, width in styles:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).to_s()}@{handle + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    size = int(width_pixels)
    view.zoom_box(design.dbbox())
    view.save_image(png, size, size)
    print(f"bump_map_picture: {len(rows)} pads drawn to {png}")

    # Draw the south-west corner, four pads, at a larger scale
    view.zoom_box(pya.DBox(0, 0, 95, 95))
    view.save_image(corner_png, size, size)
    print(f"bump_map_picture: south-west corner drawn to {corner_png}")


width_pixels = width
main()
