#!/usr/bin/env python3
"""Picture of the metal-only ECO's area: the routed layout, the spares taken and the new nets' wires."""
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"\(\s*(spare_\d+_[A-Z0-9]+x\w+)\s+\w+\s*\)")
TIE = re.compile(r"spare_low_\d+$|round_keep_\d+_tie_\d+_low$")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\d+\s+)?\(\s*(\d+)\s+(\d+)\s*(?:\d+\s*)?\)\s*\(\s*(\S+)\s+(\S+)")


def sections(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {match.group(1).replace("\\", ""): (match.group(2), int(match.group(3)), int(match.group(4)))
             for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      components)}
    nets = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in re.split(r"\n\s*(?=- )", body):
        match = re.match(r"-\s+(\S+)", entry.strip())
        if match:
            nets[match.group(1).replace("\\", "")] = entry
    return cells, nets


def in_use(nets):
    return {name for net, entry in nets.items() if not TIE.match(net)
            for name in SPARE.findall(entry) if "SDFH" not in name}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--area", nargs=4, type=float, default=[0.0, 70.0, 63.504, 110.0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, nets = sections(args.def_file)
    _, released_nets = sections(args.released_def)
    taken = in_use(nets) - in_use(released_nets)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    marks = {"spare": layout.layer(1001, 0), "wire": layout.layer(1000, 0), "result": layout.layer(1002, 0),
             "branch": layout.layer(1003, 0)}
    scale = 1.0 / 1000 / layout.dbu
    width = 0.216 / layout.dbu
    height = 0.27 / layout.dbu
    for name, (master, x, y) in cells.items():
        if name in taken:
            kind = "spare"
        elif re.search(r"u_scaler\.result\[\d+\]\$_DFF_P_$", name):
            kind = "result"
        else:
            continue
        top.shapes(marks[kind]).insert(db.Box(x * scale, y * scale, x * scale + width, y * scale + height))

    # the new nets' wires, and those of the released nets that gained or lost pins, drawn wider than
    # they are so that they show at this scale
    def pins(entry):
        return set(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", entry.split("+")[0]))

    half = 0.03 / layout.dbu
    for net, entry in nets.items():
        if net in released_nets and pins(released_nets[net]) == pins(entry):
            continue
        mark = marks["wire"] if net not in released_nets else marks["branch"]
        for layer, x0, y0, x1, y1 in SEGMENT.findall(entry):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            box = db.Box(min(x0, x1) * scale - half, min(y0, y1) * scale - half,
                         max(x0, x1) * scale + half, max(y0, y1) * scale + half)
            top.shapes(mark).insert(box)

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
    x0, y0, x1, y1 = args.area
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(args.out, 640, int(640 * (y1 - y0) / (x1 - x0)))
    os.remove(marked)
    print(f"picture: {len(taken)} spares taken, {sum(1 for net in nets if net not in released_nets)} new nets")


if __name__ == "__main__":
    main()
