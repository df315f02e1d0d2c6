# Layout stream of the routed block
# Run by KLayout: klayout -zz -r scripts/merge_gds.py -rd top=NAME -rd design_def=DEF
#   -rd out=GDS -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..." -rd blocks="MACRO ..."

import sys

import pya

PIN, DRAWN = 251, 0
OUTLINE = 235


# KLayout takes sys.exit with a message for success, so print and exit 1
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    print(f"merge_gds: reading {design_def}")
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # The technology's own LEF paths count from the DEF's folder, which would
    # lose the vias without an error. Name every LEF by its full path instead.
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False
    # Draw every cell from its LEF, so that the SRAMs, which have no layout
    # in the kit, get their outline.
    options.lefdef_config.macro_resolution_mode = 1
    layout = pya.Layout()
    layout.read(design_def, options)
    design = layout.cell(top)
    if design is None:
        fail(f"{design_def} has no cell {top}")

    # Empty the cells that the kit's GDS will fill
    # The SRAMs have no layout in the kit, so each keeps only its outline,
    # to be replaced by the memory's own layout at chip assembly. Their LEF
    # pins and supply bars are an abstract, which puts signal pins 24 nm
    # from the bars in line with them, and must not be drawn as metal.
    macros = set(blocks.split())
    outline = layout.find_layer(OUTLINE, DRAWN)
    if outline is None:
        fail(f"the LEF views gave no outline layer {OUTLINE}/{DRAWN}")
    kept = 0
    for cell in layout.each_cell():
        if cell.cell_index() == design.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.name in macros:
            for index in layout.layer_indexes():
                if index != outline:
                    cell.shapes(index).clear()
            if cell.shapes(outline).is_empty():
                fail(f"SRAM {cell.name} has no outline")
            kept += 1
            continue
        cell.clear()
    if kept != len(macros):
        fail(f"{kept} of {len(macros)} SRAM cells found in {design_def}")
    print(f"merge_gds: {kept} SRAM cells kept as their outline")
    for path in cells.split():
        print(f"merge_gds: reading {path}")
        layout.read(path)

    # Copy the block's pin shapes to drawn metal
    # The DEF reader puts them on the pin datatype alone, which the rule deck
    # does not read.
    copied = 0
    for cell in [design]:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != PIN:
                continue
            drawn = layout.layer(info.layer, DRAWN)
            for shape in cell.shapes(index).each():
                cell.shapes(drawn).insert(shape)
                copied += 1
    print(f"merge_gds: {copied} pin shapes copied to drawn metal")

    # Keep the design's own tree and check that every cell has a layout
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(design)
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    if empty:
        fail(f"{len(empty)} cells have no layout, {' '.join(empty[:10])}")
    orphans = sorted(cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0)
    if orphans:
        fail(f"{len(orphans)} cells are not placed, {' '.join(orphans[:10])}")
    result.write(out)
    print(f"merge_gds: wrote {out}, {result.cells()} cells")


main()
