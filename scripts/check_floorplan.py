#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

SCAN_PREFIX = "SDFH"
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
NORTH_PORTS = re.compile(r"^(clk|srst_n|bc_\w+|up_\w+|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            value = match.group(2)
            if value.startswith("{"):
                value = value[1:-1]
            else:
                try:
                    value = float(value)
                except ValueError:
                    pass
            settings[match.group(1)] = value
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": defaultdict(list), "use": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and pin is not None:
                    macros[name]["use"][pin] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    macros[name]["pins"][pin].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": None, "rows": []}
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "ROW":
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            parse_statement(design, section, statement, path, number)
            statement = []
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = tuple(value / scale for value in design["die"])
    if not design["rows"]:
        raise CheckError(f"{path}: no ROW")
    heights = sorted({row[1] for row in design["rows"]})
    pitch = heights[1] - heights[0] if len(heights) > 1 else 0.0
    design["core"] = tuple(
        value / scale
        for value in (
            min(row[0] for row in design["rows"]),
            heights[0],
            max(row[0] + row[2] * row[3] for row in design["rows"]),
            heights[-1] + pitch,
        )
    )
    return design


def parse_statement(design, section, words, path, number):
    if section == "SPECIALNETS":
        return
    if words[0] != "-":
        raise CheckError(f"{path}:{number}: unparsed {section} statement")
    name = unescape(words[1])
    scale = design["units"]
    if section == "COMPONENTS":
        component = {"master": words[2], "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["location"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        design["components"][name] = component
    elif section == "PINS":
        pin = {"layers": [], "location": None, "box": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                if pin["box"] is None:
                    pin["box"] = tuple(float(words[index + offset]) / scale for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        design["pins"][name] = pin
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections


def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def utilization(design, macros, label):
    box = design["core"]
    core = (box[2] - box[0]) * (box[3] - box[1])
    area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in macros:
            raise CheckError(f"{label}: no LEF for {component['master']} of {name}")
        width, height = macros[component["master"]]["size"]
        area += width * height
    return area / core


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(("pass  " if passed else "MISS  ") + text)
        if not passed:
            self.misses += 1


def macro_pin_side(master, component):
    width, _ = master["size"]
    xs = [
        (rect[0] + rect[2]) / 2
        for pin, rects in master["pins"].items()
        if master["use"].get(pin, "SIGNAL") == "SIGNAL"
        for rect in rects
    ]
    west = sum(xs) / len(xs) < width / 2
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


MACRO_PLAN = {
    "b0_h0": ("FN", lambda width: 0.0),
    "b1_h0": ("N", lambda width: width / 2 - MACRO_WIDTH),
    "b0_h1": ("FN", lambda width: width / 2),
    "b1_h1": ("N", lambda width: width - MACRO_WIDTH),
}
MACRO_WIDTH = 8.36


def check_macros(design, macros, settings, report):
    master_name = settings["macro_master"]
    halo = settings["macro_halo"]
    die = design["die"]
    width = die[2] - die[0]
    row_y = die[1] + int((die[3] - die[1]) * 2 / 3 / 2.16 + 1e-9) * 2.16
    placed = {name: component for name, component in design["components"].items() if component["master"] == master_name}
    report.check(len(placed) == 4, f"register-file macros: {len(placed)} of 4")

    boxes = {}
    for name, component in placed.items():
        box = component_box(component, macros)
        boxes[name] = box
        match = re.search(r"rf_(b[01]_h[01])\b", name)
        if not match:
            report.check(False, f"{name} has no bank and half in its name")
            continue
        orient, place_x = MACRO_PLAN[match.group(1)]
        wanted_x = die[0] + place_x(width)
        report.check(
            component["orient"] == orient and abs(box[0] - wanted_x) < 0.001 and abs(box[1] - row_y) < 0.001,
            f"{name} at ({box[0]:.3f}, {box[1]:.3f}) {component['orient']}, planned ({wanted_x:.3f}, {row_y:.3f}) {orient}",
        )
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        report.check(inside, f"{name} lies inside the die")

    for first in boxes:
        for second in boxes:
            if first < second:
                report.check(not overlap(boxes[first], boxes[second]), f"{first} and {second} do not overlap")

    # keep-outs: no cell within the halo along a macro's pin edge
    for name, box in boxes.items():
        if macro_pin_side(macros[master_name], placed[name]) == "west":
            keep_out = (box[0] - halo + 0.001, box[1], box[0], box[3])
        else:
            keep_out = (box[2], box[1], box[2] + halo - 0.001, box[3])
        intruders = [
            other
            for other, component in design["components"].items()
            if component["master"] != master_name
            and component["location"] is not None
            and overlap(keep_out, component_box(component, macros))
        ]
        report.check(not intruders, f"{name} keeps {halo} um along its pin edge free ({len(intruders)} cells inside)")

    # facing pairs: in each half, the west macro shows its pins east and the east one west
    for half in ("h0", "h1"):
        pair = sorted((boxes[name][0], name) for name in boxes if re.search(rf"rf_b[01]_{half}\b", name))
        if len(pair) != 2:
            report.check(False, f"half {half}: {len(pair)} macros")
            continue
        (_, west), (_, east) = pair
        sides = (macro_pin_side(macros[master_name], placed[west]), macro_pin_side(macros[master_name], placed[east]))
        channel = boxes[east][0] - boxes[west][2]
        report.check(
            sides == ("east", "west") and channel > 2 * halo,
            f"half {half}: {west} pins {sides[0]}, {east} pins {sides[1]}, pin channel {channel:.2f} um",
        )
    return boxes


def pin_edge(pin, die):
    x, y = pin["location"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, settings, boxes, report):
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if pin["location"] is None]
    report.check(not unplaced, f"every signal pin placed ({len(unplaced)} not)")
    if unplaced:
        return

    planned = {"north": (446, settings["pin_layer_north"]), "west": (64, settings["pin_layer_side"]),
               "east": (64, settings["pin_layer_side"]), "south": (0, None)}
    edges = defaultdict(list)
    misplaced = []
    for name, pin in signal_pins.items():
        edge = pin_edge(pin, die)
        edges[edge].append(name)
        if name.startswith("win_in"):
            wanted = "west"
        elif name.startswith("win_out"):
            wanted = "east"
        elif NORTH_PORTS.match(name):
            wanted = "north"
        else:
            wanted = None
        if edge != wanted:
            misplaced.append(f"{name} on {edge}")
    report.check(not misplaced, "pin sides: " + (", ".join(misplaced[:8]) if misplaced else "as planned"))
    for edge, (count, layer) in planned.items():
        layers = {layer for name in edges[edge] for layer in signal_pins[name]["layers"]}
        report.check(
            len(edges[edge]) == count and layers <= {layer},
            f"{edge} edge: {len(edges[edge])} pins on {' '.join(sorted(layers)) or 'no layer'}, planned {count}",
        )

    macro_bottom = min(box[1] for box in boxes.values()) if boxes else die[3]
    unequal = []
    spacing = []
    high = []
    for bit in range(64):
        west = signal_pins.get(f"win_in[{bit}]")
        east = signal_pins.get(f"win_out[{bit}]")
        if west is None or east is None:
            unequal.append(f"bit {bit} missing")
            continue
        if abs(west["location"][1] - east["location"][1]) > 0.001:
            unequal.append(f"bit {bit}")
        if max(west["location"][1], east["location"][1]) > macro_bottom:
            high.append(f"bit {bit}")
        below = signal_pins.get(f"win_in[{bit - 1}]")
        if bit and below and abs(west["location"][1] - below["location"][1] - settings["win_pin_pitch"]) > 0.001:
            spacing.append(f"bit {bit}")
    report.check(not unequal, "win_in and win_out at equal heights" + (": " + ", ".join(unequal[:8]) if unequal else ""))
    report.check(not spacing, f"window pins {settings['win_pin_pitch']} um apart, bit 63 highest" + (": " + ", ".join(spacing[:8]) if spacing else ""))
    report.check(not high, f"window pins south of the macro row (y {macro_bottom:.2f})")

    centre = (die[0] + die[2]) / 2
    x = signal_pins["clk"]["location"][0]
    report.check(abs(x - centre) <= settings["strap_pitch"] / 2, f"clk at the north-edge centre (x {x:.2f}, centre {centre:.2f})")

    # north groups from west to east: lanes 0 and 1 data, common ports, lanes 2 and 3 data
    def group(name):
        match = re.fullmatch(r"(bc_wdata|up_rdata)\[(\d+)\]", name)
        if match:
            return 0 if int(match.group(2)) // 32 < 2 else 2
        return 1

    spans = defaultdict(list)
    for name in edges["north"]:
        spans[group(name)].append(signal_pins[name]["location"][0])
    ordered = all(spans[k] for k in range(3)) and max(spans[0]) < min(spans[1]) and max(spans[1]) < min(spans[2])
    report.check(ordered, "north pins in three groups: lanes 0 and 1 data, common ports, lanes 2 and 3 data")

    top = settings["route_layer_top"]
    limit = LAYER_ORDER.index(top)
    above = [name for name, pin in signal_pins.items() if any(LAYER_ORDER.index(layer) > limit for layer in pin["layers"])]
    report.check(not above, f"no signal pin above {top} ({len(above)} found)")


def check_utilization(floorplan, placed, macros, settings, report):
    target = settings["core_utilization"]
    start = utilization(floorplan, macros, "floorplan")
    report.check(target - 0.009 <= start <= target, f"starting utilization {100 * start:.1f}% (target {100 * target:.0f}%)")
    end = utilization(placed, macros, "placement")
    print(f"info  placed utilization {100 * end:.1f}%")
    die = placed["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    on_grid = on_step(width, 0.432) and on_step(height, 2.16)
    report.check(on_grid, f"outline {width:.3f} x {height:.3f} um on the 0.432 x 2.16 um grid")
    aspect = height / width
    report.check(abs(aspect - settings["core_aspect"]) <= 0.1, f"aspect {aspect:.2f} (target {settings['core_aspect']:.1f})")


def on_step(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_scan(design, settings, report):
    components = design["components"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith(SCAN_PREFIX)}
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads[net].append((instance, pin))
            net_of[(instance, pin)] = net

    def next_stage(net, seen):
        # the scan input or port that a net reaches, through buffers and inverters
        found = []
        for instance, pin in loads[net]:
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif instance in scan_flops and pin == "SI":
                found.append((instance, pin))
            elif instance != "PIN" and PASS_THROUGH.match(components[instance]["master"]) and pin == "A":
                output = net_of.get((instance, "Y"))
                if output and output not in seen:
                    seen.add(output)
                    found.extend(next_stage(output, seen))
        return found

    chains = int(settings["scan_chains"])
    on_chain = defaultdict(int)
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = net_of.get(("PIN", port))
        length = 0
        end = None
        seen = {net}
        while net is not None:
            stages = next_stage(net, seen)
            if len(stages) != 1:
                end = f"{len(stages)} scan loads after {length} flip-flops"
                break
            instance, pin = stages[0]
            if instance == "PIN":
                end = pin
                break
            on_chain[instance] += 1
            length += 1
            net = net_of.get((instance, "QN"))
            seen.add(net)
        report.check(end == f"scan_out[{chain}]", f"chain {chain}: {length} flip-flops from {port} to {end}")

    missing = [name for name in scan_flops if on_chain[name] == 0]
    repeated = [name for name, count in on_chain.items() if count > 1]
    report.check(not missing and not repeated, f"{len(scan_flops)} scan flip-flops, {len(missing)} on no chain, {len(repeated)} on several")
    plain = [name for name, component in components.items() if re.match(r"^DFF|^DHL|^DLL", component["master"])]
    report.check(not plain, f"no flip-flop without scan ({len(plain)} found)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed partition")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        macros = read_lef_macros(arguments.lef)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        check_utilization(floorplan, placed, macros, settings, report)
        boxes = check_macros(placed, macros, settings, report)
        check_pins(placed, settings, boxes, report)
        check_scan(placed, settings, report)
    except (CheckError, KeyError, ValueError, IndexError, OSError) as error:
        print(f"MISS  the check could not run: {error!r}")
        return 1
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
