#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and blocks, by KLayout's module.

Kit cells replace the DEF's LEF outlines by name. A block's layout is copied with its own
hierarchy, and its cells that the kit also has take the kit's layout. A cell named under
--empty may stay without a layout (a memory that the kit ships as a black box); any other such
cell stops the run.
"""
import argparse
import os
import sys

import klayout.db as pya


def copy_cell(source_layout, source, target_layout, made):
    """The target cell for a source cell, copied with its shapes and instances on first use."""
    name = source.name
    if name in made:
        return made[name]
    existing = target_layout.cell(name)
    if existing is not None and not existing.is_empty():
        made[name] = existing
        return existing
    target = existing if existing is not None else target_layout.create_cell(name)
    made[name] = target
    for layer in source_layout.layer_indexes():
        info = source_layout.get_info(layer)
        target.shapes(target_layout.layer(info)).insert(source.shapes(layer))
    for instance in source.each_inst():
        child = copy_cell(source_layout, instance.cell, target_layout, made)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    return target


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("design", help="routed DEF")
parser.add_argument("out", help="GDS to write")
parser.add_argument("--technology", required=True, help="KLayout technology (.lyt)")
parser.add_argument("--lef", nargs="+", default=[], help="technology and cell LEF files")
parser.add_argument("--cells", nargs="+", default=[], help="GDS files of the kit's cells")
parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks")
parser.add_argument("--empty", nargs="*", default=[], help="cells that may stay without a layout")
args = parser.parse_args()

technology = pya.Technology()
technology.load(args.technology)
options = technology.load_layout_options
# The reader takes LEF paths from the DEF's folder, so they are made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(args.design, options)
top = layout.top_cell()

# Kit cells
# The DEF gives each cell its LEF outline and pins; those that the kit's GDS holds are emptied
# and filled from it. Via cells keep the DEF's geometry.
for path in args.cells:
    kit = pya.Layout()
    kit.read(path)
    for cell in kit.each_cell():
        target = layout.cell(cell.name)
        if target is not None and target.cell_index() != top.cell_index():
            target.clear()
            copy_cell(kit, cell, layout, {})

# Blocks
for path in args.blocks:
    block = pya.Layout()
    block.read(path)
    made = {}
    for cell in block.top_cells():
        target = layout.cell(cell.name)
        if target is None:
            sys.exit(f"merge_gds: {path} holds {cell.name}, which the DEF does not place")
        target.clear()
        made[cell.name] = target
        for layer in block.layer_indexes():
            target.shapes(layout.layer(block.get_info(layer))).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            child = copy_cell(block, instance.cell, layout, made)
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            target.insert(array)

# Cells left without a layout
allowed = set(args.empty)
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.is_empty() and cell.cell_index() != top.cell_index()
                 and cell.child_cells() == 0 and cell.name not in allowed)
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# The stream gets no time stamps, so that the same layout always gives the same bytes.
writer = pya.SaveLayoutOptions()
writer.gds2_write_timestamps = False
layout.write(args.out, writer)
print(f"merge_gds: wrote {args.out} with top cell {top.name}")
