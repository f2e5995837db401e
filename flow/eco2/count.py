#!/usr/bin/env python3
"""Cells and wires of the ECO's layout against the frozen one."""
import argparse
import collections
import re
import sys

sys.path.insert(0, sys.path[0])
from splice import net_entries  # noqa: E402

FILL = re.compile(r"(DECAPx\d+|FILLERxp5|FILLER)_ASAP7_75t_\w+$")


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
    return {line.strip().replace("+ ROUTED", "NEW") for line in entry[start:].splitlines()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True, help="nets whose pins the change touched")
    args = parser.parse_args()

    frozen_text = open(args.frozen).read()
    final_text = open(args.final).read()
    frozen = {name: cell for name, cell in components(frozen_text).items() if not FILL.match(cell[0])}
    final = {name: cell for name, cell in components(final_text).items() if not FILL.match(cell[0])}
    added = sorted(set(final) - set(frozen))
    removed = sorted(set(frozen) - set(final))
    resized = [name for name in frozen if name in final and final[name][0] != frozen[name][0]]
    moved = [name for name in frozen if name in final and final[name][1:] != frozen[name][1:]]
    print(f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved "
          f"of {len(frozen)} frozen, fill aside")

    # A spare gate is used once one of its pins is on a net that no tie cell drives. Spare flip-flops
    # sit in the scan chains from the start and are counted apart.
    _, _, frozen_nets, _ = net_entries(frozen_text)
    _, _, final_nets, _ = net_entries(final_text)
    tie = re.compile(r"spare_low_\d+$|round_keep_\d+_tie_\d+_low$")
    used = set()
    retied = set()
    for name, entry in final_nets.items():
        for instance in re.findall(r"\(\s*(spare_\d+_\S+)\s+\w+\s*\)", entry):
            if "SDFH" in instance:
                continue
            if tie.match(name):
                if not name.startswith("spare_low_"):
                    retied.add(instance)
            else:
                used.add(instance)
    gates = sorted(name for name in frozen if name.startswith("spare_") and "SDFH" not in name
                   and not name.startswith("spare_tie_"))
    kinds = collections.Counter(re.sub(r"^spare_\d+_|_\d+$", "", name) for name in used)
    removed_spares = [name for name in removed if name in gates]
    print(f"spare gates: {len(used)} used ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}), "
          f"{len(gates) - len(used) - len(removed_spares)} kept ({len(retied - used)} of them on new tie cells), "
          f"{len(removed_spares)} removed, of {len(gates)}")

    touched = {re.sub(r"([\[\]])", r"\\\1", line.strip()) for line in open(args.touched) if line.strip()}
    touched |= {line.strip() for line in open(args.touched) if line.strip()}
    changed = [name for name in frozen_nets if name in final_nets
               and wiring(frozen_nets[name]) != wiring(final_nets[name])]
    other = [name for name in changed if name not in touched]
    print(f"nets: {len(final_nets) - len(frozen_nets)} new, {len(changed)} of {len(frozen_nets)} frozen nets "
          f"rerouted: {len(changed) - len(other)} whose pins changed and {len(other)} moved to make way")
    layers = collections.Counter()
    for name in changed:
        for line in wiring(frozen_nets[name]) ^ wiring(final_nets[name]):
            via = re.search(r"\b(VIA\d+)\b", line)
            layers[via.group(1) if via else line.split()[1]] += 1
    print("segments and vias changed: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    for name in other:
        print(f"moved {name}")


if __name__ == "__main__":
    sys.exit(main())
