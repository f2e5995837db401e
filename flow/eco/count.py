#!/usr/bin/env python3
"""Cells, spares, wires and layers of a metal-only change against the released layout."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice import net_entries  # noqa: E402

SPARE = re.compile(r"spare_(\w+?)_([A-Z][A-Z0-9]*)x\d+_\d+$")
VIAS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6", "VIA78": "V7",
        "VIA89": "V8"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"] + sorted(set(VIAS.values())) + ["V9"]


def components(text):
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                             section):
        name, master, _, x, y, orient = match.groups()
        cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return cells


def wiring(entry):
    start = entry.find("+ ROUTED")
    if start < 0:
        return set()
    return {line.strip().replace("+ ROUTED", "NEW").rstrip(" ;") for line in entry[start:].splitlines()
            if line.strip() not in (";", "")}


def layer_of(segment):
    via = re.search(r"\b(VIA\d\d)\w*", segment)
    if via:
        return VIAS.get(via.group(1), via.group(1))
    return segment.split()[1]


def length(segments, units):
    total = 0
    for segment in segments:
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                total += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return total / units


def pins(entry):
    return [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True, help="nets whose pins the change touched")
    parser.add_argument("--spares", required=True, help="spares that the change took")
    args = parser.parse_args()

    released_text = open(args.released).read()
    final_text = open(args.final).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", final_text).group(1))
    released = components(released_text)
    final = components(final_text)
    added = sorted(set(final) - set(released))
    removed = sorted(set(released) - set(final))
    resized = [name for name in released if name in final and final[name][0] != released[name][0]]
    moved = [name for name in released if name in final and final[name][1:] != released[name][1:]]
    print(f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved "
          f"of {len(released)}, fill included")

    # spares by kind and block, and how far each stands from the cells it joins
    _, _, released_nets, _ = net_entries(released_text)
    _, _, final_nets, _ = net_entries(final_text)
    taken = [line.strip() for line in open(args.spares) if line.strip()]
    all_spares = [name for name in released if SPARE.match(name) and not SPARE.match(name).group(2).startswith("TIE")]
    by_kind = collections.Counter(SPARE.match(name).group(2) for name in taken)
    kept = collections.Counter(SPARE.match(name).group(2) for name in all_spares if name not in taken)
    blocks = collections.Counter(SPARE.match(name).group(1) for name in taken)
    print(f"spares taken: {len(taken)} ({', '.join(f'{kind} {count}' for kind, count in sorted(by_kind.items()))}) "
          f"in blocks {', '.join(f'{block} {count}' for block, count in sorted(blocks.items()))}")
    print(f"spares kept, tied: {sum(kept.values())} of {len(all_spares)} "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(kept.items()))})")
    joined = collections.defaultdict(set)
    for name, entry in final_nets.items():
        if name.startswith("spare_low_"):
            continue
        members = pins(entry)
        for cell, _ in members:
            if cell in taken:
                joined[cell] |= {other for other, _ in members if other != cell and other in final}
    for spare in taken:
        x, y = final[spare][1:3]
        others = [final[cell][1:3] for cell in joined[spare]]
        reach = max((abs(x - ox) + abs(y - oy)) / units for ox, oy in others) if others else 0.0
        outside = [cell for cell in joined[spare] if not SPARE.match(cell)]
        far = max(((abs(x - final[cell][1]) + abs(y - final[cell][2])) / units, cell) for cell in outside) \
            if outside else (0.0, "-")
        print(f"spare {spare} at ({x / units:.2f}, {y / units:.2f}) um: farthest joined cell {reach:.1f} um, "
              f"farthest released cell {far[0]:.1f} um ({far[1]})")

    # wiring: new nets, nets whose pins changed, and any other released net that the router moved
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    touched |= {re.sub(r"([\[\]])", r"\\\1", name) for name in touched}
    changed = [name for name in released_nets if name in final_nets
               and wiring(released_nets[name]) != wiring(final_nets[name])]
    other = [name for name in changed if name not in touched]
    new = [name for name in final_nets if name not in released_nets]
    print(f"nets: {len(new)} new, {len(changed) - len(other)} released nets whose pins changed rerouted, "
          f"{len(other)} other released nets moved, of {len(released_nets)}")
    layers = collections.Counter()
    for name in sorted(new + changed):
        before = wiring(released_nets[name]) if name in released_nets else set()
        after = wiring(final_nets[name])
        for segment in before ^ after:
            layers[layer_of(segment)] += 1
        print(f"net {name}: {len(pins(final_nets[name]))} pins, {length(after, units):.1f} um of wire"
              + (f" (released {length(before, units):.1f} um)" if name in released_nets else ""))
    print("segments and vias changed: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    # a via also touches the metal below and above it
    touched = set(layers)
    for layer in layers:
        if re.match(r"V\d$", layer):
            touched |= {f"M{layer[1]}", f"M{int(layer[1]) + 1}"}
    print("layers untouched by signal wiring: " + " ".join(layer for layer in LAYERS if layer not in touched))
    for name in other:
        print(f"moved {name}")
    return 0 if not (added or removed or resized or moved) else 1


if __name__ == "__main__":
    sys.exit(main())
