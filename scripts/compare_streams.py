#!/usr/bin/env python3
"""Compare an ECO stream with the released stream of its level, shape by shape."""
import argparse
import sys

import klayout.db as db


def fail(reason):
    sys.exit(f"compare_streams: {reason}")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    return layout


def shapes_of(layout, cell):
    """Shapes and labels of one cell, by layer, as comparable text."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        for shape in cell.shapes(index).each():
            if shape.is_text():
                text = f"text {shape.text}"
            elif shape.is_box():
                text = f"box {shape.box}"
            elif shape.is_path():
                text = f"path {shape.path}"
            else:
                text = f"polygon {shape.polygon}"
            found.setdefault(key, []).append(text)
    return found


def instances_of(cell):
    """Child name, placement and array steps of each instance; cell indices differ between streams."""
    found = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        found.append(f"{instance.cell.name} {array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released")
    parser.add_argument("eco")
    parser.add_argument("--macro", default="fakeram7_64x256")
    parser.add_argument("--layer", default="40/0", help="the macro's pin metal, layer/datatype")
    parser.add_argument("--pins", default="40/0", help="where the macro's pins lie in the released stream")
    args = parser.parse_args()

    released, eco = read(args.released), read(args.eco)
    if released.dbu != eco.dbu:
        fail(f"the streams' units differ ({released.dbu} and {eco.dbu})")
    names = {cell.name for cell in released.each_cell()}
    others = {cell.name for cell in eco.each_cell()}
    faults, counts = [], {}
    for name in sorted(names ^ others):
        faults.append(f"cell {name} is in one stream only")
    for name in sorted(names & others):
        before, after = released.cell(name), eco.cell(name)
        if instances_of(before) != instances_of(after):
            faults.append(f"cell {name}: instances differ")
        old, new = shapes_of(released, before), shapes_of(eco, after)
        for layer in sorted(set(old) | set(new)):
            a, b = sorted(old.get(layer, [])), sorted(new.get(layer, []))
            if a == b:
                continue
            gone = set(a) - set(b)
            added = set(b) - set(a)
            counts[(name, layer)] = (len(gone), len(added))
            if name != args.macro or layer != args.layer:
                faults.append(f"cell {name} layer {layer}: {len(gone)} shapes removed and {len(added)} added")
                continue
            # Each changed shape must be pin metal of the macro
            outline = before.bbox()
            index = released.find_layer(*map(int, args.pins.split("/")))
            pins = db.Region(before.shapes(index)) if index is not None else db.Region()
            for text in sorted(gone | added):
                shape = db.Region()
                kind, value = text.split(" ", 1)
                if kind == "box":
                    shape.insert(db.Box.from_s(value))
                elif kind == "polygon":
                    shape.insert(db.Polygon.from_s(value))
                else:
                    faults.append(f"cell {name} layer {layer}: a changed {kind} is no pin metal")
                    continue
                if not shape.inside(db.Region(outline)).count() or shape.interacting(pins).is_empty():
                    faults.append(f"cell {name} layer {layer}: a changed shape {value} lies off the macro's pins")

    for (name, layer), (gone, added) in sorted(counts.items()):
        print(f"changed  {name:20s} {layer:6s} {gone:6d} removed {added:6d} added")
    if not counts:
        faults.append("the streams hold the same shapes, so the ECO changed nothing")
    for text in faults[:20]:
        print(f"FAIL  {text}")
    if faults:
        print(f"compare_streams: FAIL, {len(faults)} differences outside {args.macro}'s pin metal")
        sys.exit(1)
    print(f"compare_streams: PASS, every difference is {args.layer} of {args.macro} at a pin")


if __name__ == "__main__":
    main()
