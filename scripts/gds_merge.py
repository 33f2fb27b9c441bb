# Routed DEF to GDS with the kit's cell layouts, run as
#   klayout -zz -r scripts/gds_merge.py -rd design=DEF -rd top=NAME -rd out=GDS -rd platform=DIR \
#       -rd macros="LEF ..." -rd macro_gds=DIR
import glob
import os
import sys

import pya

PIN_DATATYPE = 251

tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
macro_lefs = [os.path.abspath(path) for path in macros.split()]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))


def options(lefs):
    # LEF paths in the technology count from the DEF's folder, so they are given in full here.
    result = technology.load_layout_options.dup()
    result.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    return result


# Macro layouts from their pins
# The kit has no layout of its SRAMs. Each gets one drawn from its LEF pins (metal, pin shapes
# and labels), so that the routes to its pins can be traced.
macro_files = []
for lef in macro_lefs:
    layout = pya.Layout()
    layout.read(lef, options([tech_lef]))
    for cell in [cell for cell in layout.each_cell() if not cell.name.startswith("VIA")]:
        for index in list(layout.layer_indexes()):
            info = layout.get_info(index)
            if info.datatype == PIN_DATATYPE:
                cell.shapes(layout.layer(info.layer, 0)).insert(cell.shapes(index))
        path = os.path.join(macro_gds, cell.name + ".gds")
        writer = pya.SaveLayoutOptions()
        writer.gds2_write_timestamps = False
        writer.select_cell(cell.cell_index())
        layout.write(path, writer)
        macro_files.append(path)
        print(f"macro layout {path} from {lef}")

# Design
main = pya.Layout()
main.read(design, options([tech_lef] + cell_lefs + macro_lefs))
if not main.has_cell(top):
    sys.exit(f"gds_merge: no cell {top} in {design}")
top_index = main.cell(top).cell_index()

# Cells come from their own layouts, vias stay as the DEF made them.
for cell in main.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds + macro_files:
    main.read(path)

children = [main.cell(index) for index in main.cell(top).each_child_cell()]
empty = sorted(cell.name for cell in children if cell.is_empty() and not cell.name.startswith("VIA"))
if empty:
    sys.exit(f"gds_merge: no layout for {', '.join(empty[:10])}")

result = pya.Layout()
result.dbu = main.dbu
result.create_cell(top).copy_tree(main.cell(top))
writer = pya.SaveLayoutOptions()
writer.gds2_write_timestamps = False
result.write(out, writer)
print(f"wrote {out} with {len(children)} cells")
