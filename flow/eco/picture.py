#!/usr/bin/env python3
"""Picture of a metal-only change: the routed layout, the spares taken and the changed nets' wires."""
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\d+\s+)?\(\s*(\d+)\s+(\d+)\s*(?:\d+\s*)?\)\s*\(\s*(\S+)\s+(\S+)")


def sections(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {match.group(1).replace("\\", ""): (int(match.group(2)), int(match.group(3)))
             for match in re.finditer(r"-\s+(\S+)\s+\S+\s.*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      components)}
    nets = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in re.split(r"\n\s*(?=- )", body):
        match = re.match(r"-\s+(\S+)", entry.strip())
        if match:
            nets[match.group(1).replace("\\", "")] = entry
    return cells, nets


def pins(entry):
    return set(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", entry.split("+")[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--spares", required=True, help="the spares that the change took")
    parser.add_argument("--difference", required=True, help="the registers that the change touches, marked in green")
    parser.add_argument("--margin", type=float, default=8.0, help="um around the changed area")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, nets = sections(args.def_file)
    _, released_nets = sections(args.released_def)
    taken = [line.strip() for line in open(args.spares) if line.strip()]
    registers = [line.split()[1] for line in open(args.difference) if line.startswith("changed ")]

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    marks = {"spare": layout.layer(1001, 0), "wire": layout.layer(1000, 0), "register": layout.layer(1002, 0),
             "branch": layout.layer(1003, 0)}
    units = 1000
    scale = 1.0 / units / layout.dbu
    size = 0.6 / layout.dbu
    points = []
    for name, kind in [(name, "spare") for name in taken] + [(name, "register") for name in registers]:
        x, y = cells[name]
        points.append((x / units, y / units))
        top.shapes(marks[kind]).insert(db.Box(x * scale, y * scale, x * scale + size, y * scale + size))

    # new nets in red, released nets whose pins changed in orange, drawn wider than they are
    half = 0.15 / layout.dbu
    for net, entry in nets.items():
        if net in released_nets and pins(released_nets[net]) == pins(entry):
            continue
        mark = marks["wire"] if net not in released_nets else marks["branch"]
        for _, x0, y0, x1, y1 in SEGMENT.findall(entry):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            points.extend([(x0 / units, y0 / units), (x1 / units, y1 / units)])
            top.shapes(mark).insert(db.Box(min(x0, x1) * scale - half, min(y0, y1) * scale - half,
                                           max(x0, x1) * scale + half, max(y0, y1) * scale + half))

    marked = args.out + ".gds"
    layout.write(marked)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.load_layout(marked, True)
    view.add_missing_layers()
    colours = {1000: 0xd01010, 1001: 0x1050e0, 1002: 0x20a040, 1003: 0xf0a020, 30: 0xb0b0b0, 40: 0xc8c8c8}
    for layer in view.each_layer():
        layer.visible = layer.source_layer in colours
        if layer.visible:
            layer.fill_color = layer.frame_color = colours[layer.source_layer]
            layer.dither_pattern = 0 if layer.source_layer >= 1000 else 1
    view.max_hier()
    x0 = min(x for x, _ in points) - args.margin
    x1 = max(x for x, _ in points) + args.margin
    y0 = min(y for _, y in points) - args.margin
    y1 = max(y for _, y in points) + args.margin
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(args.out, 640, int(640 * (y1 - y0) / (x1 - x0)))
    os.remove(marked)
    print(f"picture: {len(taken)} spares, area {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um")


if __name__ == "__main__":
    main()
