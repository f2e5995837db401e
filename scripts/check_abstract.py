#!/usr/bin/env python3

import argparse
import bisect
import json
import sys
from collections import Counter

from abstract_ref import LefError, layer_shapes, microns, reduce_lef, units

# 0.0005 um in the reduction's units
TOLERANCE = 5
SHOWN = 4

TOP_KEYS = {"generated", "source_sha256", "lef", "macro", "class", "foreign", "origin", "size", "symmetry", "site",
            "pins", "obs"}
PIN_KEYS = {"direction", "use", "shape", "ports"}
SHAPE_SIZES = {"rect": (4, 4), "array": (7, 7), "polygon": (6, None)}


class ReferenceError(Exception):
    pass


def require(condition, text):
    if not condition:
        raise ReferenceError(text)


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def number_list(value, low, high, where):
    require(isinstance(value, list) and all(is_number(item) for item in value), f"{where}: not a list of numbers")
    require(len(value) >= low and (high is None or len(value) <= high) and len(value) % 2 == low % 2,
            f"{where}: {len(value)} values")


def load_reference(path):
    with open(path) as handle:
        try:
            document = json.load(handle)
        except json.JSONDecodeError as error:
            raise ReferenceError(f"{path}: {error}")
    require(isinstance(document, dict), f"{path}: not a JSON object")
    require(set(document) == TOP_KEYS, f"{path}: keys {sorted(set(document) ^ TOP_KEYS)} missing or not understood")
    number_list(document["size"], 2, 2, "size")
    number_list(document["origin"], 2, 2, "origin")
    require(isinstance(document["pins"], dict) and isinstance(document["obs"], dict), f"{path}: pins or obs")
    for name, pin in document["pins"].items():
        require(isinstance(pin, dict) and set(pin) <= PIN_KEYS and {"direction", "use", "ports"} <= set(pin),
                f"pin {name}: keys not understood")
        for port in pin["ports"]:
            require(isinstance(port, dict) and set(port) <= {"layers", "class"} and "layers" in port,
                    f"pin {name}: port keys not understood")
            for layer, shapes in port["layers"].items():
                require(isinstance(shapes, dict) and set(shapes) <= set(SHAPE_SIZES), f"pin {name} {layer}: keys")
                for kind, items in shapes.items():
                    require(isinstance(items, list), f"pin {name} {layer} {kind}: not a list")
                    for item in items:
                        number_list(item, *SHAPE_SIZES[kind], f"pin {name} {layer} {kind}")
                        if kind == "array":
                            require(isinstance(item[6], int) and item[6] > 0, f"pin {name} {layer}: array count")
    for layer, loops in document["obs"].items():
        require(isinstance(loops, list), f"obs {layer}: not a list")
        for loop in loops:
            number_list(loop, 6, None, f"obs {layer}")
    return document


class Report:
    def __init__(self):
        self.differences = 0

    def add(self, text):
        print(text)
        self.differences += 1


def show(values):
    return " ".join(str(microns(value)) for value in values)


def close(first, second):
    return len(first) == len(second) and all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def match(reference, new):
    # exact pairs first, then pairs within the tolerance
    pairs = {}
    exact = Counter(new)
    left_reference = []
    for shape in reference:
        if exact[shape]:
            exact[shape] -= 1
            pairs.setdefault(shape, []).append(shape)
        else:
            left_reference.append(shape)
    left_new = sorted(exact.elements())
    keys = [shape[0] for shape in left_new]
    used = [False] * len(left_new)
    unmatched_reference = []
    for shape in left_reference:
        start = bisect.bisect_left(keys, shape[0] - TOLERANCE)
        end = bisect.bisect_right(keys, shape[0] + TOLERANCE)
        index = next((index for index in range(start, end) if not used[index] and close(shape, left_new[index])),
                     None)
        if index is None:
            unmatched_reference.append(shape)
        else:
            used[index] = True
            pairs.setdefault(left_new[index], []).append(shape)
    unmatched_new = [shape for shape, taken in zip(left_new, used) if not taken]
    return unmatched_reference, unmatched_new, pairs


def pin_shapes(pin):
    ports = []
    for port in pin["ports"]:
        shapes = []
        for layer, content in port["layers"].items():
            rectangles, polygons = layer_shapes(content)
            shapes.extend((layer, "rect", shape) for shape in rectangles)
            shapes.extend((layer, "polygon", shape) for shape in polygons)
        ports.append(shapes)
    return ports


def summary(shapes):
    counts = Counter(layer for layer, _, _ in shapes)
    return ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))


def listed(report, prefix, shapes):
    for layer, kind, shape in shapes[:SHOWN]:
        report.add(f"{prefix} {layer} {kind} {show(shape)}")
    if len(shapes) > SHOWN:
        report.add(f"{prefix} {len(shapes) - SHOWN} more shapes")


def compare_pin(report, name, reference, new):
    for key in ("direction", "use", "shape"):
        if reference.get(key) != new.get(key):
            report.add(f"pin {name}: {key} {reference.get(key)} in the reference, {new.get(key)} here")
    if [port.get("class") for port in reference["ports"]] != [port.get("class") for port in new["ports"]]:
        report.add(f"pin {name}: port classes differ")

    reference_ports = pin_shapes(reference)
    new_ports = pin_shapes(new)
    reference_all = [shape for port in reference_ports for shape in port]
    new_all = [shape for port in new_ports for shape in port]
    reference_layers = {layer for layer, _, _ in reference_all}
    new_layers = {layer for layer, _, _ in new_all}
    if reference_layers != new_layers:
        report.add(f"pin {name}: layers {' '.join(sorted(reference_layers)) or 'none'} in the reference, "
                   f"{' '.join(sorted(new_layers)) or 'none'} here")

    missing = []
    added = []
    pairs = {}
    for layer in sorted(reference_layers | new_layers):
        for kind in ("rect", "polygon"):
            left, right, found = match([shape for item_layer, item_kind, shape in reference_all
                                        if (item_layer, item_kind) == (layer, kind)],
                                       [shape for item_layer, item_kind, shape in new_all
                                        if (item_layer, item_kind) == (layer, kind)])
            missing.extend((layer, kind, shape) for shape in left)
            added.extend((layer, kind, shape) for shape in right)
            pairs.update({(layer, kind, shape): [(layer, kind, item) for item in items]
                          for shape, items in found.items()})
    if len(missing) == 1 and len(added) == 1 and missing[0][:2] == added[0][:2]:
        layer, kind, shape = missing[0]
        report.add(f"pin {name}: {layer} {kind} {show(shape)} moved to {show(added[0][2])}")
    elif len(missing) == 1 and len(added) == 1:
        report.add(f"pin {name}: {missing[0][0]} {missing[0][1]} {show(missing[0][2])} moved to "
                   f"{added[0][0]} {added[0][1]} {show(added[0][2])}")
    else:
        listed(report, f"pin {name}: missing", missing)
        listed(report, f"pin {name}: added", added)

    if len(reference_ports) != len(new_ports):
        report.add(f"pin {name}: {len(reference_ports)} ports in the reference, {len(new_ports)} here")
    elif len(reference_ports) > 1 and not missing and not added:
        # the same shapes may still be grouped into other ports
        grouping = Counter(tuple(sorted(port)) for port in reference_ports)
        regrouped = Counter()
        for port in new_ports:
            regrouped[tuple(sorted(pairs[shape].pop() for shape in port))] += 1
        if grouping != regrouped:
            report.add(f"pin {name}: shapes are grouped into other ports")


def compare_obs(report, reference, new):
    for layer in sorted(set(reference) | set(new)):
        if layer not in new:
            report.add(f"obs {layer}: missing")
            continue
        if layer not in reference:
            report.add(f"obs {layer}: added")
            continue
        reference_loops = [tuple(units(value) for value in loop) for loop in reference[layer]]
        new_loops = [tuple(units(value) for value in loop) for loop in new[layer]]
        left, right, _ = match(reference_loops, new_loops)
        if not left and not right:
            continue
        report.add(f"obs {layer}: outline differs, {len(reference_loops)} loops of "
                   f"{sum(len(loop) for loop in reference_loops) // 2} vertices in the reference, "
                   f"{len(new_loops)} loops of {sum(len(loop) for loop in new_loops) // 2} here")
        if len(left) == 1 and len(right) == 1:
            points = list(zip(left[0][0::2], left[0][1::2]))
            others = list(zip(right[0][0::2], right[0][1::2]))
            for index, (point, other) in enumerate(zip(points, others)):
                if not close(point, other):
                    report.add(f"obs {layer}: vertex {index} at {show(point)} in the reference, {show(other)} here")
                    break


def compare(report, reference, new):
    for key in ("lef", "macro", "class", "symmetry", "site"):
        if reference[key] != new[key]:
            report.add(f"{key}: {reference[key]} in the reference, {new[key]} here")
    for key in ("size", "origin"):
        if not close([units(value) for value in reference[key]], [units(value) for value in new[key]]):
            report.add(f"{key}: {' x '.join(map(str, reference[key]))} in the reference, "
                       f"{' x '.join(map(str, new[key]))} here")
    if len(reference["foreign"]) != len(new["foreign"]) or any(
            a[0] != b[0] or a[3:] != b[3:] or not close([units(v) for v in a[1:3]], [units(v) for v in b[1:3]])
            for a, b in zip(reference["foreign"], new["foreign"])):
        report.add(f"foreign: {reference['foreign']} in the reference, {new['foreign']} here")

    for name in reference["pins"]:
        if name not in new["pins"]:
            report.add(f"pin {name}: missing ({summary([s for p in pin_shapes(reference['pins'][name]) for s in p])})")
    for name in new["pins"]:
        if name not in reference["pins"]:
            report.add(f"pin {name}: added ({summary([s for p in pin_shapes(new['pins'][name]) for s in p])})")
    for name in reference["pins"]:
        if name in new["pins"]:
            compare_pin(report, name, reference["pins"][name], new["pins"][name])

    compare_obs(report, reference["obs"], new["obs"])


def main():
    parser = argparse.ArgumentParser(description="Compare a macro LEF with a reference abstract in JSON.")
    parser.add_argument("reference", help="JSON written by abstract_ref.py")
    parser.add_argument("lef")
    arguments = parser.parse_args()

    try:
        reference = load_reference(arguments.reference)
        new = reduce_lef(arguments.lef)
    except (ReferenceError, LefError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    print(f"reference {arguments.reference}: {reference['generated']}")
    report = Report()
    compare(report, reference, new)

    pins = len(reference["pins"])
    shapes = sum(len(port) for pin in reference["pins"].values() for port in pin_shapes(pin))
    for name, pin in reference["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            print(f"supply {name}: {summary([s for p in pin_shapes(pin) for s in p])} in the reference")
    if report.differences:
        plural = "" if report.differences == 1 else "s"
        print(f"FAIL {arguments.lef}: {report.differences} difference{plural} from the reference")
        return 1
    print(f"PASS {arguments.lef}: {pins} pins and {shapes} pin shapes, size {' x '.join(map(str, reference['size']))}, "
          f"obstructions on {len(reference['obs'])} layers as in the reference")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
