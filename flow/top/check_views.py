#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

DESIGN = "pvpu_top"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
ACCESS_DEPTH = 0.2


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(("pass  " if passed else "MISS  ") + text)
        if not passed:
            self.misses += 1


def read_outline(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise CheckError(f"{path}: DIEAREA before UNITS")
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                points = [(values[i] / units, values[i + 1] / units) for i in range(0, len(values), 2)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return points
    raise CheckError(f"{path}: no DIEAREA")


def read_ports(path):
    ports = {}
    found = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{DESIGN}\b", line):
                found = True
                continue
            if not found:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match:
                kind, high, low, name = match.groups()
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
    if not ports:
        raise CheckError(f"{path}: no ports of module {DESIGN}")
    return ports


def read_lef(path):
    abstract = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None and not in_obstruction:
                abstract["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                abstract["pins"][pin] = {"shapes": []}
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] in ("DIRECTION", "USE") and pin is not None:
                abstract["pins"][pin][words[0]] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:]]
                points = [(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                if words[0] == "RECT":
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                if pin is not None:
                    abstract["pins"][pin]["shapes"].append((layer, points))
                elif in_obstruction:
                    abstract["obstructions"].setdefault(layer, []).append(points)
    if abstract["size"] is None:
        raise CheckError(f"{path}: no SIZE")
    return abstract


def inside(box, outline):
    # inside the L: within the bounding box and clear of the notch's open interior
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    x0, y0, x1, y1 = box
    if x0 < min(xs) or y0 < min(ys) or x1 > max(xs) or y1 > max(ys):
        return False
    for notch in notches(outline):
        if x0 < notch[2] and x1 > notch[0] and y0 < notch[3] and y1 > notch[1]:
            return False
    return True


def notches(outline):
    # bounding box less the outline, for an outline of axis-parallel edges, as boxes on the corner grid
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    found = []
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            centre = ((xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2)
            if not contains(outline, centre):
                found.append((xs[i], ys[j], xs[i + 1], ys[j + 1]))
    return found


def contains(outline, point):
    x, y = point
    crossings = 0
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        if (ya > y) != (yb > y) and x < xa + (y - ya) * (xb - xa) / (yb - ya):
            crossings += 1
    return crossings % 2 == 1


def on_edge(box, outline):
    x0, y0, x1, y1 = box
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        if xa == xb and x0 <= xa <= x1 and min(y1, max(ya, yb)) > max(y0, min(ya, yb)):
            return True
        if ya == yb and y0 <= ya <= y1 and min(x1, max(xa, xb)) > max(x0, min(xa, xb)):
            return True
    return False


def edge_distance(box, outline):
    # from a shape to the nearest edge of the outline that it faces
    x0, y0, x1, y1 = box
    distances = []
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        if xa == xb and min(y1, max(ya, yb)) > max(y0, min(ya, yb)):
            distances.append(min(abs(x0 - xa), abs(x1 - xa)))
        if ya == yb and min(x1, max(xa, xb)) > max(x0, min(xa, xb)):
            distances.append(min(abs(y0 - ya), abs(y1 - ya)))
    return min(distances) if distances else float("inf")


def access_channel(box, outline):
    # from a set-back pin to the edge of the outline that it faces, if that edge is close
    x0, y0, x1, y1 = box
    best = None
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        if xa == xb and min(ya, yb) <= y0 and y1 <= max(ya, yb):
            if 1e-6 < xa - x1 <= ACCESS_DEPTH + 1e-6:
                channel = (x1, y0, xa, y1)
            elif 1e-6 < x0 - xa <= ACCESS_DEPTH + 1e-6:
                channel = (xa, y0, x0, y1)
            else:
                continue
        elif ya == yb and min(xa, xb) <= x0 and x1 <= max(xa, xb):
            if 1e-6 < ya - y1 <= ACCESS_DEPTH + 1e-6:
                channel = (x0, y1, x1, ya)
            elif 1e-6 < y0 - ya <= ACCESS_DEPTH + 1e-6:
                channel = (x0, ya, x1, y0)
            else:
                continue
        else:
            continue
        if best is None or area(corners(channel)) < area(corners(best)):
            best = channel
    return best


def within(points, outline):
    # a polygon inside the outline's bounding box that reaches into no notch
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    x0, y0, x1, y1 = box_of(points)
    if x0 < min(xs) or y0 < min(ys) or x1 > max(xs) or y1 > max(ys):
        return False
    for notch in notches(outline):
        if contains(points, centre(notch)):
            return False
        if any(notch[0] < x < notch[2] and notch[1] < y < notch[3] for x, y in points):
            return False
    return True


def corners(box):
    x0, y0, x1, y1 = box
    return [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def area(points):
    return abs(sum(xa * yb - xb * ya for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]))) / 2


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def box_of(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def library_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                return match.group(1)
    raise CheckError(f"{path}: no library name")


def load_in_tool(tool, work, tech_lef, lef, libraries):
    # the abstract and every Liberty view as the layout and timing tool reads them
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "load_views.tcl")
    lines = [f"read_lef {tech_lef}", f"read_lef {lef}",
             f"set master [[ord::get_db] findMaster {DESIGN}]",
             'puts "lef size [$master getWidth] [$master getHeight]"',
             'foreach term [$master getMTerms] { puts "lef pin [$term getName] [$term getIoType]" }']
    for library in libraries:
        name = library_name(library)
        lines += [f"read_liberty {library}",
                  f"foreach port [get_lib_pins {name}/{DESIGN}/*] {{",
                  f'  puts "liberty {os.path.basename(library)} [get_name $port] [get_property $port direction]"',
                  "}"]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(shlex.split(tool) + [script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    with open(os.path.join(work, "load_views.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-10:])
        raise CheckError(f"the tool failed to load the views (exit {result.returncode}):\n{tail}")
    return result.stdout


def insertion(path, clock, slew=20.0):
    # min and max clock tree path of a clock pin, rising, at the input slew nearest to the one given
    text = open(path).read()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        raise CheckError(f"{path}: no pin {clock}")
    delays = []
    for kind in ("min", "max"):
        at = text.find(f"timing_type : {kind}_clock_tree_path;", start)
        if at < 0:
            raise CheckError(f"{path}: {clock} has no {kind}_clock_tree_path")
        template = re.compile(r"cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)").search(text, at)
        values = [float(value) for value in template.group(2).split(",")]
        index = re.search(rf"lu_table_template\({template.group(1)}\)\s*\{{[^}}]*?index_1\(\"([^\"]+)\"\)", text)
        slews = [float(value) for value in index.group(1).split(",")] if index else [0.0]
        nearest = min(range(len(slews)), key=lambda i: abs(slews[i] - slew))
        delays.append((values[nearest], slews[nearest]))
    return delays


def main():
    parser = argparse.ArgumentParser(description="the hand-off abstract and timing views against the top's layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF, for its outline")
    parser.add_argument("--netlist", required=True, help="the top's final netlist, for its ports")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tool", required=True, help="the command that runs a Tcl script in the layout tool")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    report = Report()

    try:
        outline = read_outline(arguments.def_file)
        ports = read_ports(arguments.netlist)
        abstract = read_lef(arguments.lef)
        loaded = load_in_tool(arguments.tool, arguments.work, arguments.tech_lef, arguments.lef, arguments.liberty)
    except (OSError, CheckError) as error:
        print(f"views: FAIL {error}")
        return 1

    # outline
    box = box_of(outline)
    width, height = box[2] - box[0], box[3] - box[1]
    size = abstract["size"]
    report.check(abs(size[0] - width) < 5e-4 and abs(size[1] - height) < 5e-4,
                 f"LEF SIZE {size[0]:g} x {size[1]:g} um, die {width:g} x {height:g} um")
    lef_size = re.search(r"^lef size (\d+) (\d+)$", loaded, flags=re.M)
    report.check(lef_size is not None and (int(lef_size.group(1)), int(lef_size.group(2)))
                 == (round(width * 1000), round(height * 1000)), "LEF read by the tool with the same size")
    holes = notches(outline)
    print(f"note  notch {' '.join(f'{value:g}' for value in holes[0])} um" if holes else "note  outline has no notch")

    # obstructions: the L on every routing layer, less an access channel to each set-back pin on its
    # layer, nothing in the notch, the Pad layer free
    obstructions = abstract["obstructions"]
    pins = abstract["pins"]
    signal_pins = {name for name in pins if name not in SUPPLIES}
    channels = {}
    for name in signal_pins:
        for layer, points in pins[name]["shapes"]:
            channel = access_channel(box_of(points), outline)
            if channel is not None:
                channels.setdefault(layer, []).append((name, channel))
    for layer in ROUTING_LAYERS:
        shapes = obstructions.get(layer, [])
        covered = sum(area(points) for points in shapes)
        open_area = sum(area(corners(channel)) for _, channel in channels.get(layer, []))
        report.check(len(shapes) == 1 and abs(covered - (area(outline) - open_area)) < 1e-6
                     and all(within(points, outline) for points in shapes),
                     f"OBS {layer} is the outline less {len(channels.get(layer, []))} pin channels "
                     f"({len(shapes)} shapes, {covered:.3f} um2)")
    blocked = [name for layer, found in channels.items() for name, channel in found
               if any(contains(points, centre(channel)) for points in obstructions.get(layer, []))]
    report.check(not blocked, f"every set-back pin's channel to the edge is free"
                 + (f"; blocked: {' '.join(sorted(blocked, key=natural)[:6])}" if blocked else ""))
    strays = [layer for layer, shapes in obstructions.items() for points in shapes if not within(points, outline)]
    report.check(not strays, f"no obstruction beyond the outline or in the notch{': ' + ' '.join(strays) if strays else ''}")
    report.check("Pad" not in obstructions, "Pad layer free for the bumps")

    # pins: every port, with its direction, at the outline's edge or within reach of it
    for name in sorted(set(ports) - signal_pins):
        report.check(False, f"pin {name}: a port of the netlist, not in the LEF")
    for name in sorted(signal_pins - set(ports)):
        report.check(False, f"pin {name}: in the LEF, no port of the netlist")
    wrong = [name for name in sorted(signal_pins & set(ports)) if pins[name].get("DIRECTION", "").lower() != ports[name]]
    report.check(not wrong, f"LEF pin directions match the netlist{': ' + ' '.join(wrong[:5]) if wrong else ''}")
    misplaced = {}
    set_back = 0
    for name in sorted(signal_pins):
        for layer, points in pins[name]["shapes"]:
            shape = box_of(points)
            if inside(shape, outline) and on_edge(shape, outline):
                continue
            if inside(shape, outline) and access_channel(shape, outline) is not None:
                set_back += 1
                continue
            misplaced[name] = max(misplaced.get(name, 0.0), edge_distance(shape, outline))
    report.check(not misplaced and all(pins[name]["shapes"] for name in signal_pins),
                 f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} signal pins at the outline's edge "
                 f"or within {ACCESS_DEPTH} um of it ({set_back} set back)"
                 + (f"; {len(misplaced)} further off, by up to {max(misplaced.values()):.3f} um: "
                    f"{' '.join(sorted(misplaced, key=natural)[:6])} ..." if misplaced else ""))
    tool_pins = set(re.findall(r"^lef pin (\S+) ", loaded, flags=re.M))
    report.check(tool_pins == set(pins), f"LEF read by the tool with the same {len(tool_pins)} pins")
    for name, use in SUPPLIES.items():
        shapes = pins.get(name, {}).get("shapes", [])
        report.check(pins.get(name, {}).get("USE") == use and shapes, f"supply pin {name} ({use}, {len(shapes)} shapes)")
        layers = sorted({layer for layer, _ in shapes})
        outside = [box_of(points) for _, points in shapes if not inside(box_of(points), outline)]
        print(f"note  {name} pin shapes on {' '.join(layers)}; {len(outside)} reach beyond the outline"
              + (f", by up to {max(max(box[0] - b[0], box[1] - b[1], b[2] - box[2], b[3] - box[3]) for b in outside):.3f} um"
                 if outside else ""))

    # Liberty views: each one loaded, every port a pin with its direction, clock tree delays present
    for library in arguments.liberty:
        label = os.path.basename(library)
        found = {name: direction for name, direction in
                 re.findall(rf"^liberty {re.escape(label)} (\S+) (\S+)$", loaded, flags=re.M)}
        missing = sorted(set(ports) - set(found))
        extra = sorted(set(found) - set(ports))
        wrong = [name for name in sorted(set(ports) & set(found)) if found[name] != ports[name]]
        report.check(not missing and not extra and not wrong,
                     f"{label}: {len(found)} pins loaded"
                     + (f"; missing {' '.join(missing[:5])}" if missing else "")
                     + (f"; extra {' '.join(extra[:5])}" if extra else "")
                     + (f"; direction {' '.join(wrong[:5])}" if wrong else ""))
        try:
            for clock in ("clk", "pclk"):
                (early, slew), (late, _) = insertion(library, clock)
                print(f"note  {label} {clock} insertion {early:.1f} to {late:.1f} ps at {slew:g} ps input slew")
        except CheckError as error:
            report.check(False, str(error))

    print(f"{len(ports)} ports, {len(signal_pins)} LEF signal pins, {len(arguments.liberty)} Liberty views")
    if report.misses:
        print(f"views: FAIL {report.misses} misses")
        return 1
    print("views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
