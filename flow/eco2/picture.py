#!/usr/bin/env python3
"""Picture of the ECO's area: the routed layout, with the new cells and the spares in use marked."""
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--area", nargs=4, type=float, default=[0.0, 50.0, 63.504, 110.0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def components(path):
        text = open(path).read()
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        return {match.group(1).replace("\\", ""): (match.group(2), int(match.group(3)), int(match.group(4)))
                for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section)}

    final = components(args.def_file)
    frozen = components(args.frozen_def)
    nets = open(args.def_file).read()
    used = {name for name in re.findall(r"\(\s*(spare_\d+_INVx2_\d+)\s+A\s*\)", nets)
            if f"( {name} Y )" in nets or re.search(rf"\(\s*{re.escape(name)}\s+Y\s*\)", nets)}

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    marks = {"new": layout.layer(1000, 0), "spare": layout.layer(1001, 0)}
    scale = 1.0 / 1000 / layout.dbu
    width = 0.216 / layout.dbu
    height = 0.27 / layout.dbu
    for name, (master, x, y) in final.items():
        kind = "new" if name not in frozen and not master.startswith(("FILLER", "DECAP")) else None
        kind = "spare" if name in used else kind
        if kind:
            top.shapes(marks[kind]).insert(db.Box(x * scale, y * scale, x * scale + width, y * scale + height))

    marked = args.out + ".gds"
    layout.write(marked)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.load_layout(marked, True)
    view.add_missing_layers()
    colours = {1000: 0xd01010, 1001: 0x1050e0, 30: 0xb0b0b0, 40: 0xc8c8c8}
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


if __name__ == "__main__":
    main()
