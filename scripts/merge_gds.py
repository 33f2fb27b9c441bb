#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells, macros and blocks."""
import argparse
import os
import sys

import klayout.db as pya


def fail(reason):
    sys.exit(f"merge_gds: {reason}")


def read(layout, path, options=None):
    try:
        if options is None:
            layout.read(path)
        else:
            layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")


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


def pin_metal(box, outline, length):
    """A pin's metal grown into the macro, away from the edge that it lies on, to the given length.

    The kit's SRAM pins are 36 nm long, under the 44 nm that M4 asks of a shape, so an unused pin
    drawn as it is breaks the width rule."""
    grown = pya.Box(box.left, box.bottom, box.right, box.top)
    if box.left == outline.left and box.width() < length:
        grown.right = box.left + length
    elif box.right == outline.right and box.width() < length:
        grown.left = box.right - length
    elif box.bottom == outline.bottom and box.height() < length:
        grown.top = box.bottom + length
    elif box.top == outline.top and box.height() < length:
        grown.bottom = box.top - length
    return grown


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="routed DEF")
parser.add_argument("out", help="GDS to write")
parser.add_argument("--technology", required=True, help="KLayout technology (.lyt)")
parser.add_argument("--lef", nargs="+", default=[],
                    help="LEF files, the technology first, then cells and macros")
parser.add_argument("--cells", nargs="+", default=[], help="GDS files of the kit's cells")
parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks")
parser.add_argument("--draw", nargs="*", default=[],
                    help="macros that get a layout drawn from their LEF pins")
parser.add_argument("--pin-length", type=float, default=0.0,
                    help="least length (um) of a drawn macro's pin metal along its edge's normal")
parser.add_argument("--empty", nargs="*", default=[], help="cells that may stay without a layout")
parser.add_argument("--copy-tree", action="store_true",
                    help="write the top cell's tree from a copy in a new layout")
args = parser.parse_args()

# Inputs
for path in [args.design, args.technology] + args.lef + args.cells + args.blocks:
    if not os.path.isfile(path):
        fail(f"no file {path}")
if not os.path.isdir(os.path.dirname(os.path.abspath(args.out))):
    fail(f"no folder for {args.out}")
if args.draw and not args.lef:
    fail("--draw takes the macros from the --lef files, and none is given")

technology = pya.Technology()
technology.load(args.technology)
options = technology.load_layout_options
config = options.lefdef_config
# The reader resolves LEF paths from the DEF's folder, so they are made absolute.
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

# Design
layout = pya.Layout()
read(layout, args.design, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.design} gives {len(tops)} top cells")
top = tops[0]

# Kit cells
for path in args.cells:
    kit = pya.Layout()
    read(kit, path)
    for cell in kit.each_cell():
        target = layout.cell(cell.name)
        if target is not None and target.cell_index() != top.cell_index():
            target.clear()
            copy_cell(kit, cell, layout, {})

# Macros drawn from their pins
# The kit's SRAMs have no layout, so their LEF pins are drawn on metal to keep routes traceable.
if args.draw:
    abstracts = pya.Layout()
    read(abstracts, args.lef[0], options)
for name in args.draw:
    source = abstracts.cell(name)
    target = layout.cell(name)
    if source is None:
        fail(f"no macro {name} in the LEF files")
    if target is None:
        fail(f"{args.design} places no {name}")
    outline = source.bbox()
    for layer in list(abstracts.layer_indexes()):
        info = abstracts.get_info(layer)
        if info.name.endswith(config.pins_suffix):
            metal = pya.LayerInfo(info.layer, config.routing_datatype, info.name[:-len(config.pins_suffix)])
            shapes = source.shapes(layer)
            if args.pin_length > 0:
                shapes = [pin_metal(shape.bbox(), outline, round(args.pin_length / abstracts.dbu))
                          for shape in shapes.each() if shape.is_box() or shape.is_polygon()]
                for box in shapes:
                    source.shapes(abstracts.layer(metal)).insert(box)
            else:
                source.shapes(abstracts.layer(metal)).insert(shapes)
    target.clear()
    copy_cell(abstracts, source, layout, {})

# Blocks
for path in args.blocks:
    block = pya.Layout()
    read(block, path)
    made = {}
    for cell in block.top_cells():
        target = layout.cell(cell.name)
        if target is None:
            fail(f"{path} holds {cell.name}, which the DEF does not place")
        target.clear()
        made[cell.name] = target
        for layer in block.layer_indexes():
            target.shapes(layout.layer(block.get_info(layer))).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            child = copy_cell(block, instance.cell, layout, made)
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            target.insert(array)

# Cells without a layout
allowed = set(args.empty)
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.is_empty() and cell.cell_index() != top.cell_index()
                 and cell.child_cells() == 0 and cell.name not in allowed)
if missing:
    more = f" and {len(missing) - 20} more" if len(missing) > 20 else ""
    fail(f"no layout for {' '.join(missing[:20])}{more}")

# Stream
# No time stamps, so the bytes repeat. --copy-tree changes the instance order, so each level must
# keep the choice its released stream was made with (the tile with it, the top without).
writer = pya.SaveLayoutOptions()
writer.gds2_write_timestamps = False
if args.copy_tree:
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(args.out, writer)
else:
    layout.write(args.out, writer)
print(f"merge_gds: wrote {args.out} with top cell {top.name}")
