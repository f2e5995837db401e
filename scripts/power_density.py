#!/usr/bin/env python3

import argparse
import os
import sys

from power_data import Failure, Layout, lef_paths, read_instances, read_lef, read_report
from power_units import MACRO_MW

LEVELS = 64

# viridis, sampled
ANCHORS = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)), (0.75, (94, 201, 98)),
           (1.0, (253, 231, 37))]


def colour(fraction):
    for (low, first), (high, second) in zip(ANCHORS, ANCHORS[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * mix) for a, b in zip(first, second))
            return (red << 16) | (green << 8) | blue
    return 0xfde725


def outline(library, cell, orient):
    width, height = library[cell]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def bin_power(layout, library, rows, bin_um, fixed):
    x0, y0, x1, y1 = (value / layout.dbu for value in layout.bounding_box())
    columns = max(1, round((x1 - x0) / bin_um))
    lines = max(1, round((y1 - y0) / bin_um))
    step_x = (x1 - x0) / columns
    step_y = (y1 - y0) / lines
    grid = [[0.0] * columns for _ in range(lines)]
    macros = []
    for name, cell, _, _, _, total in rows:
        if name not in layout.components:
            raise Failure(f"{name} of the power table is not in the layout")
        master, x, y, orient = layout.components[name]
        if x is None:
            raise Failure(f"{name} is not placed")
        width, height = outline(library, master, orient)
        left = x / layout.dbu - x0
        bottom = y / layout.dbu - y0
        milliwatts = total * 1e3
        if library[master]["class"] == "BLOCK":
            milliwatts += fixed.get(master, 0.0)
            macros.append((name, left, bottom, width, height, milliwatts))
            for row in range(max(0, int(bottom / step_y)), min(lines, int((bottom + height) / step_y) + 1)):
                for column in range(max(0, int(left / step_x)), min(columns, int((left + width) / step_x) + 1)):
                    overlap_x = min(left + width, (column + 1) * step_x) - max(left, column * step_x)
                    overlap_y = min(bottom + height, (row + 1) * step_y) - max(bottom, row * step_y)
                    if overlap_x > 0 and overlap_y > 0:
                        grid[row][column] += milliwatts * overlap_x * overlap_y / (width * height)
            continue
        column = min(columns - 1, max(0, int((left + width / 2) / step_x)))
        row = min(lines - 1, max(0, int((bottom + height / 2) / step_y)))
        grid[row][column] += milliwatts
    area = step_x * step_y * 1e-6
    density = [[value / area for value in row] for row in grid]
    return density, macros, (x1 - x0, y1 - y0, step_x, step_y)


def draw(path, density, macros, geometry, scale, title, caption):
    import klayout.db as db
    import klayout.lay as lay

    width, height, step_x, step_y = geometry
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density")
    units = 1 / layout.dbu

    def box(x_left, y_bottom, x_right, y_top):
        return db.Box(round(x_left * units), round(y_bottom * units), round(x_right * units), round(y_top * units))

    levels = [layout.layer(100 + level, 0) for level in range(LEVELS)]
    for row, values in enumerate(density):
        for column, value in enumerate(values):
            level = min(LEVELS - 1, int(value / scale * LEVELS))
            top.shapes(levels[level]).insert(box(column * step_x, row * step_y, (column + 1) * step_x,
                                                 (row + 1) * step_y))

    frames = layout.layer(200, 0)
    writing = layout.layer(201, 0)
    top.shapes(frames).insert(box(0, 0, width, height))
    line = height / 40

    # the view's own small font, which keeps lower case and a fixed size in pixels
    def text(string, x, y):
        top.shapes(writing).insert(db.Text(string, db.Trans(db.Vector(round(x * units), round(y * units)))))

    for name, left, bottom, macro_width, macro_height, milliwatts in macros:
        top.shapes(frames).insert(box(left, bottom, left + macro_width, bottom + macro_height))
        text(f"{milliwatts:.2f}", left + 0.5, bottom + macro_height / 2)
        text("mW", left + 0.5, bottom + macro_height / 2 - line)

    bar_left = width + 4
    bar_width = max(3.0, width / 16)
    for level in range(LEVELS):
        top.shapes(levels[level]).insert(box(bar_left, height * level / LEVELS, bar_left + bar_width,
                                             height * (level + 1) / LEVELS))
    top.shapes(frames).insert(box(bar_left, 0, bar_left + bar_width, height))
    for tick in range(5):
        text(f"{scale * tick / 4:g}", bar_left + bar_width + 1, height * tick / 4 - line / 3)
    text("mW/mm2", bar_left, height + line / 2)
    text(title, 0, height + 2 * line)
    for number, words in enumerate(caption):
        text(words, 0, -(number + 1.3) * line)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.add_missing_layers()
    for properties in view.each_layer():
        layer = properties.source_layer
        if 100 <= layer < 100 + LEVELS:
            properties.fill_color = properties.frame_color = colour((layer - 100 + 0.5) / LEVELS)
            properties.dither_pattern = 0
        elif layer == 200:
            properties.frame_color = 0xd01010
            properties.dither_pattern = 1
            properties.width = 2
        else:
            properties.fill_color = properties.frame_color = 0x000000
    view.max_hier()
    left, bottom = -line, -(len(caption) + 1.5) * line
    right, upper = bar_left + bar_width + 10 * line, height + 3.5 * line
    view.zoom_box(db.DBox(left, bottom, right, upper))
    pixels = min(7.0, 1400 / (right - left))
    view.save_image(path, round((right - left) * pixels), round((upper - bottom) * pixels))


def main():
    parser = argparse.ArgumentParser(description="Power-density picture of a layout.")
    parser.add_argument("out_dir")
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--title")
    parser.add_argument("--max", dest="scale", type=float, default=10000.0, help="top of the scale, mW/mm2")
    parser.add_argument("--bin", type=float, default=2.0, help="grid step, um")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    try:
        signed = read_report(os.path.join(args.out_dir, "report.json"))["figures"]["power_mw"]
        rows = read_instances(os.path.join(args.out_dir, "power", "instances.tsv"))
        layout = Layout(args.def_path)
        library = read_lef(lef_paths(args.lef))
        density, macros, geometry = bin_power(layout, library, rows, args.bin, MACRO_MW)
    except (Failure, OSError, KeyError) as error:
        print(f"power_density: {error}", file=sys.stderr)
        return 1

    values = [value for row in density for value in row]
    total = sum(value for value in values) * geometry[2] * geometry[3] * 1e-6
    clipped = sum(1 for value in values if value > args.scale)
    if abs(total - signed) > 1e-3 * signed:
        print(f"power_density: the picture holds {total:.3f} mW, sign-off's power_mw is {signed:.3f}",
              file=sys.stderr)
        return 1
    title = args.title or os.path.basename(args.def_path)
    caption = [f"{total:.2f} mW in {geometry[2]:.2f} x {geometry[3]:.2f} um bins, {clipped} bins above the scale"]
    fixed = sorted({MACRO_MW.get(cell, 0.0) for _, cell, *_ in rows if library[cell]["class"] == "BLOCK"})
    if fixed:
        figures = " or ".join(f"{value:.1f}" for value in fixed)
        caption.append(f"macro labels are fixed {figures} mW plus pin and leakage power")
    draw(args.png, density, macros, geometry, args.scale, title, caption)
    print(f"power_density: {args.png}: {total:.3f} mW, peak {max(values):.0f} mW/mm2, "
          f"{clipped} of {len(values)} bins above {args.scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
