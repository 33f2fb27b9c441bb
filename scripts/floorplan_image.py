#!/usr/bin/env python3
"""Floorplan pictures of the top and the tile, drawn from their final DEF files."""

import argparse
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay

CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SRAM_MASTER = "fakeram7_64x256"
TILE_MASTER = "rxdsp_tile"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)|^fakeram")
SWAPPED = {"E", "W", "FE", "FW"}
MIRRORS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
INPUT_PINS = {"A", "CLK"}
OUTPUT_PINS = {"Y", "GCLK"}

# Drawing layers from bottom to top: name, fill, frame, dither (0 solid,
# 1 hollow) and frame width.
STYLE = [
    ("die",        0xffffff, 0x404040, 1, 1),
    ("strip",      0xfcebc0, 0xd9b45c, 0, 1),
    ("channel",    0xe3eedc, 0x9fbf8f, 0, 1),
    ("tile",       0xdfe8f5, 0x2b4f81, 0, 2),
    ("cells",      0xa0a0a0, 0xa0a0a0, 0, 0),
    ("sram",       0x7d9fcf, 0x1f3d66, 0, 2),
    ("hclk",       0x2f6fd0, 0x2f6fd0, 0, 0),
    ("leaf",       0xf5b35c, 0xf5b35c, 0, 0),
    ("tree",       0xd95f00, 0xd95f00, 0, 0),
    ("trunk",      0xc8102e, 0xc8102e, 0, 0),
    ("buffer",     0x4a0010, 0x4a0010, 0, 0),
    ("port",       0x000000, 0x000000, 0, 0),
    ("label",      0x1a1a1a, 0x1a1a1a, 0, 0),
    ("sram_label", 0xffffff, 0xffffff, 0, 0),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    """Die, components, pins and the routes of the clock nets."""
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section and words[0] == "-":
                block = [line]
                while not block[-1].rstrip().endswith(";"):
                    block.append(next(lines))
                statement = " ".join(block)
                if section == "COMPONENTS":
                    read_component(design, statement)
                elif section == "PINS":
                    read_pin(design, statement)
                elif "USE CLOCK" in statement:
                    read_net(design, statement)
    return design


def read_component(design, statement):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                     statement)
    if found:
        name, master, x, y, orient = found.groups()
        design["components"][name] = (master, int(x), int(y), orient)


def read_pin(design, statement):
    found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if found:
        design["pins"][statement.split()[1]] = (int(found.group(1)), int(found.group(2)))


def read_net(design, statement):
    head, _, routes = statement.partition("+ ROUTED")
    name = head.split()[1]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])

    # wire segments only, vias and patches are too small to show
    segments = []
    for element in routes.split(" NEW "):
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        x = y = None
        index = 0
        while index < len(tokens):
            if tokens[index] == "RECT":
                index += 7
            elif tokens[index] == "(":
                x = x if tokens[index + 1] == "*" else int(tokens[index + 1])
                y = y if tokens[index + 2] == "*" else int(tokens[index + 2])
                points.append((x, y))
                index = tokens.index(")", index) + 1
            else:
                index += 1
        segments.extend(zip(points, points[1:]))
    design["nets"][name] = {"connections": connections, "segments": segments}


def clock_domain(design, port):
    """Clock nets reached from a port through buffers and clock gates."""
    nets = design["nets"]
    by_instance = {}
    for name, net in nets.items():
        for instance, _ in net["connections"]:
            if instance != "PIN":
                by_instance.setdefault(instance, set()).add(name)
    queue = [name for name, net in nets.items() if ("PIN", port) in net["connections"]]
    reached = set(queue)
    while queue:
        for instance, _ in nets[queue.pop()]["connections"]:
            for other in by_instance.get(instance, ()):
                if other not in reached:
                    reached.add(other)
                    queue.append(other)
    if not reached:
        sys.exit(f"floorplan_image: no clock net on port {port}")
    return reached


def trunk_nets(design, domain, master):
    """Nets on the way from the clock port to every pin on a master."""
    nets = design["nets"]
    components = design["components"]
    input_net = {}
    for name in domain:
        for instance, pin in nets[name]["connections"]:
            if pin in INPUT_PINS:
                input_net[instance] = name
    trunk = set()
    sinks = set()
    queue = []
    for name in domain:
        for instance, _ in nets[name]["connections"]:
            if components.get(instance, ("",))[0] == master:
                sinks.add(instance)
                queue.append(name)
    while queue:
        name = queue.pop()
        if name in trunk:
            continue
        trunk.add(name)
        for instance, pin in nets[name]["connections"]:
            if pin in OUTPUT_PINS and instance in input_net:
                queue.append(input_net[instance])
    return trunk, sinks


def box_of(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in SWAPPED:
        width, height = height, width
    dbu = design["dbu"]
    return db.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height)


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = {name: self.layout.layer(index + 1, 0) for index, (name, *_) in enumerate(STYLE)}

    def box(self, layer, box):
        self.top.shapes(self.layers[layer]).insert(box)

    def wire(self, layer, start, end, width, dbu):
        points = [db.DPoint(x / dbu, y / dbu) for x, y in (start, end)]
        self.top.shapes(self.layers[layer]).insert(db.DPath(points, width, width / 2, width / 2, True))

    def text(self, layer, string, position, height, align=1):
        text = db.DText(string, db.DTrans(db.DVector(position)))
        text.size = height
        text.halign = align
        text.valign = 1
        self.top.shapes(self.layers[layer]).insert(text)

    def boxes(self, layer):
        return [shape.dbox for shape in self.top.shapes(self.layers[layer]).each() if shape.is_box()]

    def legend(self, items, origin, height):
        """Swatches with their names in one line, left to right."""
        x = origin.x
        for layer, string in items:
            self.box(layer, db.DBox(x, origin.y - height / 2, x + 1.6 * height, origin.y + height / 2))
            self.text("label", string, db.DPoint(x + 2.1 * height, origin.y), height, align=0)
            x += (2.1 + 0.8 * len(string) + 1.8) * height

    def save(self, path, view_box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        index = view.show_layout(self.layout, False)
        view.active_cellview().cell = self.top
        view.clear_layers()
        for number, (name, fill, frame, dither, frame_width) in enumerate(STYLE):
            node = lay.LayerPropertiesNode()
            node.source = f"{number + 1}/0@{index + 1}"
            node.name = name
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = frame_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()

        # Drawn at three times the size and scaled down, with lines of 5/3 px.
        height = round(width * view_box.height() / view_box.width())
        view.save_image_with_options(path, width, height, 5, 3, 0, view_box, False)
        return width, height


def note_source(path, source):
    """Adds a comment chunk after the PNG header naming the generator and its input."""
    with open(path, "rb") as image:
        data = image.read()
    body = b"Comment\0" + f"Drawn by scripts/floorplan_image.py from {source}".encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    with open(path, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])


def draw_cells(picture, design, sizes):
    for name, (master, *_) in design["components"].items():
        if master not in (SRAM_MASTER, TILE_MASTER) and not PHYSICAL.match(master):
            picture.box("cells", box_of(design, sizes, name))


def draw_clock(picture, design, sizes, domain, trunk, widths, buffer_margin, only=None):
    dbu = design["dbu"]
    components = design["components"]
    buffers = set()
    for name in domain:
        net = design["nets"][name]
        masters = [components.get(instance, ("",))[0] for instance, _ in net["connections"]]
        if name in trunk:
            layer, width = "trunk", widths[0]
        elif any(SEQUENTIAL.match(master) for master in masters):
            layer, width = "leaf", widths[2]
        else:
            layer, width = "tree", widths[1]
        layer = only or layer
        for start, end in net["segments"]:
            picture.wire(layer, start, end, width, dbu)
        buffers.update(instance for instance, pin in net["connections"]
                       if pin in OUTPUT_PINS and components[instance][0].startswith("BUF"))
    for instance in buffers:
        picture.box("buffer", box_of(design, sizes, instance).enlarged(buffer_margin, buffer_margin))


def mark_port(picture, design, port, size, label_offset):
    dbu = design["dbu"]
    x, y = design["pins"][port]
    centre = db.DPoint(x / dbu, y / dbu)
    picture.box("port", db.DBox(centre, centre).enlarged(size / 2, size / 2))
    picture.text("label", port, centre + label_offset, 1.5 * size)


def legend_length(items):
    """Length of a legend line, in units of its text height."""
    return sum(2.1 + 0.8 * len(string) + 1.8 for _, string in items)


def label_place(box, keep_out, text, height):
    """Centre for a label inside a box, clear of the boxes to keep out and nearest the box's centre."""
    half_width, half_height = 0.4 * len(text) * height, 0.6 * height
    places = []
    for i in range(1, 12):
        for j in range(1, 12):
            centre = db.DPoint(box.left + box.width() * i / 12, box.bottom + box.height() * j / 12)
            label = db.DBox(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)
            if box.contains(label.p1) and box.contains(label.p2) and not any(label.overlaps(other) for other in keep_out):
                places.append(((centre - box.center()).length(), centre.x, centre.y))
    if not places:
        return box.center()
    _, x, y = min(places)
    return db.DPoint(x, y)


def top_picture(top, tile, sizes, path, width):
    dbu = top["dbu"]
    picture = Picture()
    die = db.DBox(*[value / dbu for value in top["die"]])
    core = die.enlarged(-1.08, -1.08)
    picture.box("die", die)

    tiles = sorted(name for name, (master, *_) in top["components"].items() if master == TILE_MASTER)
    boxes = {name: box_of(top, sizes, name) for name in tiles}
    bottom = min(box.bottom for box in boxes.values())
    south_row = sorted((box for box in boxes.values() if box.bottom == bottom), key=lambda box: box.left)
    north_row = sorted((box for box in boxes.values() if box.bottom != bottom), key=lambda box: box.left)

    # strips and channels
    south = db.DBox(core.left, core.bottom, core.right, bottom)
    north = db.DBox(core.left, north_row[0].top, core.right, core.top)
    row_channel = db.DBox(core.left, south_row[0].top, core.right, north_row[0].bottom)
    for strip in (south, north):
        picture.box("strip", strip)
    picture.box("channel", row_channel)
    for row in (south_row, north_row):
        edges = [core.left] + [edge for box in row for edge in (box.left, box.right)] + [core.right]
        for left, right in zip(edges[0::2], edges[1::2]):
            picture.box("channel", db.DBox(left, row[0].bottom, right, row[0].top))

    # tiles with their SRAMs
    tile_die = db.DBox(*[value / tile["dbu"] for value in tile["die"]])
    srams = [box_of(tile, sizes, name).moved(db.DPoint() - tile_die.p1)
             for name, (master, *_) in tile["components"].items() if master == SRAM_MASTER]
    for name in tiles:
        box = boxes[name]
        orient = top["components"][name][3]
        if orient not in MIRRORS:
            sys.exit(f"floorplan_image: {name} is placed in {orient}, only N, S, FN and FS are drawn")
        mirror_x, mirror_y = MIRRORS[orient]
        picture.box("tile", box)
        placed = db.DBox()
        for sram in srams:
            left, right = (box.width() - sram.right, box.width() - sram.left) if mirror_x else (sram.left, sram.right)
            low, high = (box.height() - sram.top, box.height() - sram.bottom) if mirror_y else (sram.bottom, sram.top)
            sram_box = db.DBox(box.left + left, box.bottom + low, box.left + right, box.bottom + high)
            picture.box("sram", sram_box)
            placed += sram_box
        sram_boxes = [sram_box for sram_box in picture.boxes("sram") if sram_box.overlaps(box)]
        picture.text("label", name, label_place(box, sram_boxes, name, 8.0), 8.0)

    # top cells and clocks
    draw_cells(picture, top, sizes)
    clk = clock_domain(top, "clk")
    trunk, sinks = trunk_nets(top, clk, TILE_MASTER)
    if sinks != set(tiles):
        sys.exit(f"floorplan_image: the clk trunk reaches {len(sinks)} of {len(tiles)} tiles")
    hclk = clock_domain(top, "hclk") - clk
    draw_clock(picture, top, sizes, hclk, set(), (0.4, 0.4, 0.4), 0.5, only="hclk")
    draw_clock(picture, top, sizes, clk, trunk, (1.4, 0.8, 0.4), 0.5)
    mark_port(picture, top, "clk", 4.0, db.DVector(10, -4.5))
    mark_port(picture, top, "hclk", 4.0, db.DVector(-14, 0))

    picture.text("label", "south strip", db.DPoint(core.right - 60, south.center().y - 3), 6.5)
    picture.text("label", "north strip", db.DPoint(core.left + 60, north.center().y), 6.5)
    picture.text("label", "row channel", db.DPoint(core.left + 3, row_channel.center().y), 5.0, align=0)

    # The legend is made smaller where the die is too narrow for it, so that none of it is cut off.
    items = [("tile", "tile"), ("sram", "SRAM"), ("cells", "top cells"),
             ("trunk", "clk trunk to the tiles"), ("tree", "clk tree"), ("leaf", "clk leaf nets"),
             ("hclk", "hclk tree"), ("buffer", "clock buffers")]
    height = min(5.5, (die.width() + 2) / legend_length(items))
    picture.legend(items, db.DPoint(die.left, die.bottom - 12), height)
    return picture.save(path, db.DBox(die.left - 26, die.bottom - 20, die.right + 4, die.top + 4), width)


def tile_picture(tile, sizes, path, width):
    dbu = tile["dbu"]
    picture = Picture()
    die = db.DBox(*[value / dbu for value in tile["die"]])
    picture.box("tile", die)
    draw_cells(picture, tile, sizes)
    for name, (master, *_) in tile["components"].items():
        if master == SRAM_MASTER:
            box = box_of(tile, sizes, name)
            picture.box("sram", box)
            picture.text("sram_label", f"{name.split('.')[0].removeprefix('u_')} SRAM", box.center(), 3.0)
    clk = clock_domain(tile, "clk")
    draw_clock(picture, tile, sizes, clk, set(), (0.3, 0.3, 0.08), 0.1)
    mark_port(picture, tile, "clk", 1.2, db.DVector(2.5, -1.2))

    picture.legend([("sram", "SRAM"), ("cells", "cells"), ("tree", "clock tree"),
                    ("leaf", "leaf nets"),
                    ("buffer", "clock buffers")],
                   db.DPoint(die.left, die.bottom - 4), 1.8)
    return picture.save(path, db.DBox(die.left - 1, die.bottom - 7, die.right + 1, die.top + 1), width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", default="build/rxdsp/final.def")
    parser.add_argument("--tile-def", default="build/rxdsp_tile/final.def")
    parser.add_argument("--tile-lef", default="build/rxdsp_tile/views/rxdsp_tile.lef")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--out", default="build/images")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    lefs = [os.path.join(args.platform, "lef", name) for name in CELL_LEFS + [SRAM_MASTER + ".lef"]]
    for path in lefs + [args.tile_lef, args.top_def, args.tile_def]:
        if not os.path.isfile(path):
            sys.exit(f"floorplan_image: missing {path}")
    sizes = read_lef_sizes(lefs + [args.tile_lef])
    os.makedirs(args.out, exist_ok=True)

    start = time.time()
    tile = read_def(args.tile_def)
    top = read_def(args.top_def)
    for name, draw, inputs in (("rxdsp_tile", tile_picture, (tile,)), ("rxdsp", top_picture, (top, tile))):
        path = os.path.join(args.out, f"{name}.png")
        width, height = draw(*inputs, sizes, path, args.width)
        note_source(path, args.tile_def if name == "rxdsp_tile" else args.top_def)
        print(f"{path}: {width} x {height} px, {os.path.getsize(path) // 1024} kB")
    print(f"floorplan_image: {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
