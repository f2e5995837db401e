#!/usr/bin/env python3

import argparse
import re
import sys

PARTITION = "pvpu_part"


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


def main():
    parser = argparse.ArgumentParser(description="outline, channels, strip and margins of the placed top")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--channel", type=float, nargs=2, required=True, metavar=("LEAST", "MOST"),
                        help="space between neighbouring partitions, um")
    parser.add_argument("--strip", type=float, nargs=2, required=True, metavar=("LEAST", "MOST"),
                        help="space from the partitions' north edges to the notch floor, um")
    parser.add_argument("--margin", type=float, required=True, help="least west and south margin, um")
    parser.add_argument("--wrap-margin", type=float, required=True, help="least margin east of u_part3, um")
    arguments = parser.parse_args()

    report = Report()
    try:
        sizes = read_sizes(arguments.lef)
        points, components = read_def(arguments.def_path)
        if PARTITION not in sizes:
            raise CheckError(f"no LEF gives {PARTITION}")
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
        least, most = arguments.strip
        strip = notch_y - (partitions[0][1] + height)
        report.check(least <= strip <= most, f"strip under the notch: {strip:.3f} um, {least} to {most}")

        # win_wrap in the margin east of u_part3
        wrap_flops = [(x, name) for name, (master, x, y, _) in components.items() if name.startswith("u_win_wrap.")]
        outside = [name for x, name in wrap_flops if x < partitions[-1][0] + width]
        report.check(bool(wrap_flops) and not outside,
                     f"{len(wrap_flops)} win_wrap cells east of u_part3 ({len(outside)} outside)")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"MISS  the check could not run: {error}")
        return 1
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
