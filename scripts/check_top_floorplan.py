#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib

PARTITION = "pvpu_part"
COEFFICIENT_MACRO = "fakeram7_256x32"


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(("pass  " if passed else "MISS  ") + text)
        if not passed:
            self.misses += 1


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return sizes


def read_def(path):
    units = None
    outline = None
    components = {}
    section = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                outline = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[0] == "COMPONENTS":
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section:
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-":
                    raise CheckError(f"{path}: unparsed component: {' '.join(statement[:6])}")
                name = statement[1].replace("\\", "")
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED"):
                        components[name] = (statement[2], float(statement[index + 2]), float(statement[index + 3]),
                                            statement[index + 5])
                        break
                else:
                    raise CheckError(f"{path}: component {name} is not placed")
                statement = []
    if units is None or outline is None or not components:
        raise CheckError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    points = [(outline[i] / units, outline[i + 1] / units) for i in range(0, len(outline), 2)]
    components = {name: (master, x / units, y / units, orient) for name, (master, x, y, orient) in components.items()}
    return points, components


def read_area_goal(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or not isinstance(goals[0].get("max"), (int, float)):
        raise CheckError(f"{path}: {len(goals)} die_area_um2 goals with a maximum, not 1")
    return float(goals[0]["max"])


def polygon_area(points):
    return abs(sum(x * next_y - next_x * y for (x, y), (next_x, next_y) in zip(points, points[1:] + points[:1]))) / 2


def overlaps(first, second):
    return first[0] < second[2] - 0.001 and second[0] < first[2] - 0.001 and \
        first[1] < second[3] - 0.001 and second[1] < first[3] - 0.001


def check_row(report, components):
    # partitions in a row along the south edge, unmirrored, west to east
    partitions = sorted((x, y, orient, name) for name, (master, x, y, orient) in components.items()
                        if master == PARTITION)
    names = [name for _, _, _, name in partitions]
    report.check(names == [f"u_part{i}" for i in range(4)], f"partitions west to east: {' '.join(names)}")
    report.check(all(orient == "N" for _, _, orient, _ in partitions),
                 "partitions unmirrored: " + " ".join(orient for _, _, orient, _ in partitions))
    bottoms = {round(y, 3) for _, y, _, _ in partitions}
    report.check(len(bottoms) == 1, f"partitions at one height: {sorted(bottoms)}")
    if len(partitions) != 4:
        raise CheckError(f"{len(partitions)} partitions, not 4")
    return partitions


def check_spacing(report, arguments, partitions, width, xs, ys):
    west, south = partitions[0][0] - xs[0], partitions[0][1] - ys[0]
    report.check(west >= arguments.margin and south >= arguments.margin,
                 f"west margin {west:.3f} um and south margin {south:.3f} um, at least {arguments.margin}")
    least, most = arguments.channel
    for (x, _, _, name), (next_x, _, _, next_name) in zip(partitions, partitions[1:]):
        channel = next_x - (x + width)
        report.check(least <= channel <= most,
                     f"channel {name} to {next_name}: {channel:.3f} um, {least} to {most}")
    wrap = xs[-1] - (partitions[-1][0] + width)
    report.check(wrap >= arguments.wrap_margin,
                 f"margin east of {partitions[-1][3]}: {wrap:.3f} um, at least {arguments.wrap_margin}")


def check_wrap(report, components, partitions, width):
    # win_wrap in the margin east of u_part3
    wrap_flops = [(x, name) for name, (master, x, y, _) in components.items() if name.startswith("u_win_wrap.")]
    outside = [name for x, name in wrap_flops if x < partitions[-1][0] + width]
    report.check(bool(wrap_flops) and not outside,
                 f"{len(wrap_flops)} win_wrap cells east of u_part3 ({len(outside)} outside)")


def check_l(report, arguments, sizes, points, components):
    width, height = sizes[PARTITION]

    # outline: an L whose notch is the upper east quadrant of its bounding box
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    report.check(len(points) == 6 and len(xs) == 3 and len(ys) == 3,
                 f"outline is an L of {len(points)} corners")
    die_width, die_height = xs[-1] - xs[0], ys[-1] - ys[0]
    notch_x, notch_y = xs[1], ys[1]
    report.check(abs(notch_x - die_width / 2) < 0.01 and abs(notch_y - die_height / 2) < 0.01,
                 f"inner corner ({notch_x:.3f}, {notch_y:.3f}) at the centre of {die_width:.3f} x {die_height:.3f} um")
    in_notch = [name for name, (master, x, y, _) in components.items()
                if x + sizes.get(master, (0, 0))[0] > notch_x + 0.001 and y + sizes.get(master, (0, 0))[1] > notch_y + 0.001
                and master in sizes]
    report.check(not in_notch, f"no macro or partition in the notch ({len(in_notch)} found)")
    in_notch_cells = [name for name, (master, x, y, _) in components.items()
                      if x >= notch_x - 0.001 and y >= notch_y - 0.001 and master not in sizes]
    report.check(not in_notch_cells, f"no cell in the notch ({len(in_notch_cells)} found)")

    partitions = check_row(report, components)
    check_spacing(report, arguments, partitions, width, xs, ys)
    least, most = arguments.strip
    strip = notch_y - (partitions[0][1] + height)
    report.check(least <= strip <= most, f"strip under the notch: {strip:.3f} um, {least} to {most}")
    check_wrap(report, components, partitions, width)


def check_rect(report, arguments, sizes, points, components):
    width, height = sizes[PARTITION]
    cell_sizes = read_sizes(arguments.cell_lef)
    area_goal = read_area_goal(arguments.limits)

    # outline: a rectangle within the area goal
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    report.check(len(points) == 4 and len(xs) == 2 and len(ys) == 2,
                 f"outline is a rectangle of {len(points)} corners")
    area = polygon_area(points)
    report.check(area <= area_goal,
                 f"die {xs[-1] - xs[0]:.3f} x {ys[-1] - ys[0]:.3f} um, area {area:.1f} um2, at most {area_goal:.1f}")

    partitions = check_row(report, components)
    check_spacing(report, arguments, partitions, width, xs, ys)
    check_wrap(report, components, partitions, width)
    boxes = [(x, y, x + width, y + height) for x, y, _, _ in partitions]

    # coefficient macros in the band above the partitions, the top's own area
    band = (xs[0], max(box[3] for box in boxes), xs[-1], ys[-1])
    if COEFFICIENT_MACRO not in sizes:
        raise CheckError(f"no LEF gives {COEFFICIENT_MACRO}")
    macros = sorted((name, x, y, orient) for name, (master, x, y, orient) in components.items()
                    if master == COEFFICIENT_MACRO)
    report.check(len(macros) == 2, f"{len(macros)} coefficient macros, 2 expected")
    for name, x, y, orient in macros:
        macro_width, macro_height = sizes[COEFFICIENT_MACRO]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        box = (x, y, x + macro_width, y + macro_height)
        inside = box[0] >= band[0] - 0.001 and box[1] >= band[1] - 0.001 and \
            box[2] <= band[2] + 0.001 and box[3] <= band[3] + 0.001
        under = [part[3] for part, part_box in zip(partitions, boxes) if overlaps(box, part_box)]
        report.check(inside and not under,
                     f"{name} at ({x:.3f}, {y:.3f}) in the band {band[1]:.3f} to {band[3]:.3f} um, "
                     f"partitions under it: {' '.join(under) or 'none'}")

    # no cell of the top over a partition
    missing = sorted({master for master, _, _, _ in components.values()
                      if master not in sizes and master not in cell_sizes})
    if missing:
        raise CheckError(f"no LEF gives {' '.join(missing[:4])}{' and more' if len(missing) > 4 else ''}")
    over = [name for name, (master, x, y, _) in components.items() if master not in sizes
            and any(overlaps((x, y, x + cell_sizes[master][0], y + cell_sizes[master][1]), box) for box in boxes)]
    cells = sum(1 for master, _, _, _ in components.values() if master not in sizes)
    report.check(not over, f"no cell of the top over a partition ({len(over)} of {cells} found"
                 f"{': ' + ' '.join(sorted(over)[:3]) if over else ''})")


def main():
    parser = argparse.ArgumentParser(description="outline, channels, strip and margins of the placed top")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", choices=("L", "rect"), default="L",
                        help="the L of the released cluster or the rectangular derivative")
    parser.add_argument("--channel", type=float, nargs=2, required=True, metavar=("LEAST", "MOST"),
                        help="space between neighbouring partitions, um")
    parser.add_argument("--strip", type=float, nargs=2, metavar=("LEAST", "MOST"),
                        help="space from the partitions' north edges to the notch floor, um (L)")
    parser.add_argument("--margin", type=float, required=True, help="least west and south margin, um")
    parser.add_argument("--wrap-margin", type=float, required=True, help="least margin east of u_part3, um")
    parser.add_argument("--limits", help="locked limits with the die_area_um2 goal (rect)")
    parser.add_argument("--cell-lef", nargs="+", help="standard cell LEFs, for the cells' sizes (rect)")
    arguments = parser.parse_args()
    needed = ["strip"] if arguments.outline == "L" else ["limits", "cell_lef"]
    for name in needed:
        if getattr(arguments, name) is None:
            parser.error(f"--{name.replace('_', '-')} is required with --outline {arguments.outline}")

    report = Report()
    try:
        sizes = read_sizes(arguments.lef)
        points, components = read_def(arguments.def_path)
        if PARTITION not in sizes:
            raise CheckError(f"no LEF gives {PARTITION}")
        if arguments.outline == "L":
            check_l(report, arguments, sizes, points, components)
        else:
            check_rect(report, arguments, sizes, points, components)
    except (CheckError, OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"MISS  the check could not run: {error}")
        return 1
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
