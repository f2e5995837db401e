#!/usr/bin/env python3
"""Cells, spares, wires and layers of the metal-only ECO against the released layout."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco3"))
from splice import net_entries  # noqa: E402

TIE = re.compile(r"spare_low_\d+$|round_keep_\d+_tie_\d+_low$")
SPARE = re.compile(r"\(\s*(spare_\d+_([A-Z0-9]+)x\w+)\s+\w+\s*\)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
VIAS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6", "VIA78": "V7",
        "VIA89": "V8"}


def components(text):
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                             section):
        name, master, _, x, y, orient = match.groups()
        cells[name] = (master, int(x), int(y), orient)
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


def spares_in_use(nets):
    used = {}
    for name, entry in nets.items():
        if TIE.match(name.replace("\\", "")):
            continue
        for instance, kind in SPARE.findall(entry):
            if kind != "SDFH":
                used[instance] = kind
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True, help="nets whose pins the change touched")
    args = parser.parse_args()

    released_text = open(args.released).read()
    final_text = open(args.final).read()
    released = components(released_text)
    final = components(final_text)
    added = sorted(set(final) - set(released))
    removed = sorted(set(released) - set(final))
    resized = [name for name in released if name in final and final[name][0] != released[name][0]]
    moved = [name for name in released if name in final and final[name][1:] != released[name][1:]]
    print(f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved "
          f"of {len(released)}, fill included")

    _, _, released_nets, _ = net_entries(released_text)
    _, _, final_nets, _ = net_entries(final_text)
    before = spares_in_use(released_nets)
    after = spares_in_use(final_nets)
    taken = {name: kind for name, kind in after.items() if name not in before}
    gates = {name for name in released if name.startswith("spare_") and "SDFH" not in name
             and not name.startswith("spare_tie_")}
    flops = {name for name in released if name.startswith("spare_") and "SDFH" in name}
    kinds = collections.Counter(taken.values())
    kept = collections.Counter(re.match(r"spare_\d+_([A-Z0-9]+)x", name).group(1) for name in gates
                               if name not in after)
    print(f"spare gates taken: {len(taken)} ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")
    print(f"spare gates kept, tied: {sum(kept.values())} "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(kept.items()))}); spare flip-flops kept: {len(flops)}")
    if len(before) + len(taken) != len(after):
        print("spare gates: a spare in use before the change is no longer connected")
        return 1

    touched = {re.sub(r"([\[\]])", r"\\\1", line.strip()) for line in open(args.touched) if line.strip()}
    touched |= {line.strip() for line in open(args.touched) if line.strip()}
    changed = [name for name in released_nets if name in final_nets
               and wiring(released_nets[name]) != wiring(final_nets[name])]
    other = [name for name in changed if name not in touched]
    new = [name for name in final_nets if name not in released_nets]
    print(f"nets: {len(new)} new, {len(changed)} of {len(released_nets)} released nets rerouted: "
          f"{len(changed) - len(other)} whose pins changed and {len(other)} moved to make way")
    layers = collections.Counter()
    for name in changed:
        for segment in wiring(released_nets[name]) ^ wiring(final_nets[name]):
            layers[layer_of(segment)] += 1
    for name in new:
        for segment in wiring(final_nets[name]):
            layers[layer_of(segment)] += 1
    print("segments and vias changed: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    untouched = [layer for layer in LAYERS + sorted(VIAS.values()) if layer not in layers]
    print("layers untouched by signal wiring: " + " ".join(untouched))
    for name in other:
        print(f"moved {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
