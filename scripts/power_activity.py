#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

from power_data import FLOP, Failure, clock_roots, pin_activity
from power_units import analyse, simple_table


def stem(name):
    name = name.replace("/", ".")
    name = name.split("$", 1)[0]
    if name.endswith("]"):
        return name[:name.rindex("[")]
    return re.sub(r"_\d+$", "", name)


def gate_label(gate):
    if gate is None:
        return "none"
    return re.sub(r"[./]u_cell$", "", gate).replace("/", ".")


def output_rate(activity, name, pins):
    rates = [pin_activity(activity, name, pin) for pin in pins]
    rates = [figure[0] for figure in rates if figure is not None]
    return max(rates) if rates else None


def study(result, roots):
    netlist = result["netlist"]
    clocks = result["clocks"]
    activity = result["activity"]
    unit_of = result["assignment"].unit
    power = {row[0]: row[5] for row in result["rows"]}

    frequency = {}
    for clock, port in roots:
        figure = activity.get(port)
        if figure is None or figure[0] <= 0:
            raise Failure(f"no activity for the clock port {port}")
        frequency[clock] = figure[0] / 2

    problems = []
    flops = {}
    for name, cell in netlist.cell.items():
        if not FLOP.match(cell):
            continue
        net = netlist.net_of(name, "CLK")
        gate = clocks.gate_of(net) if net else "untraced"
        clock = clocks.net_clock.get(net)
        pins = [pin for pin, _ in netlist.outputs[name]]
        rate = output_rate(activity, name, pins) if pins else 0.0
        if rate is None:
            problems.append(f"no activity on the outputs of {name}")
            rate = 0.0
        change = rate / frequency[clock] if clock else 0.0
        flops[name] = {"gate": gate, "clock": clock, "change": change, "power": power.get(name, 0.0),
                       "unit": unit_of.get(name)}

    gates = {}
    for name, kind in clocks.cells.items():
        if kind != "gate":
            continue
        enable = pin_activity(activity, name, "ENA")
        gated = pin_activity(activity, name, "GCLK")
        source = pin_activity(activity, name, "CLK")
        if enable is None or gated is None or source is None:
            problems.append(f"no activity on the pins of {name}")
            continue
        gates[name] = {"enable_duty": enable[1], "passes": gated[0] / source[0] if source[0] else 0.0,
                       "flops": 0, "flop_power": 0.0, "tree_power": power.get(name, 0.0), "tree_cells": 1,
                       "units": Counter()}
    root_tree = {"cells": 0, "power": 0.0}
    for name, kind in clocks.cells.items():
        if kind != "buffer":
            continue
        upstream = clocks.gate_of(next(net for pin, net in netlist.inputs[name]))
        if upstream in gates:
            gates[upstream]["tree_power"] += power.get(name, 0.0)
            gates[upstream]["tree_cells"] += 1
        else:
            root_tree["cells"] += 1
            root_tree["power"] += power.get(name, 0.0)
    for name, flop in flops.items():
        if flop["gate"] in gates:
            entry = gates[flop["gate"]]
            entry["flops"] += 1
            entry["flop_power"] += flop["power"]
            entry["units"][flop["unit"]] += 1
    for name, entry in gates.items():
        entry["unit"] = entry["units"].most_common(1)[0][0] if entry["units"] else result["assignment"].unit.get(name)

    groups = defaultdict(lambda: {"bits": 0, "gated": 0, "gates": Counter(), "change": 0.0, "power": 0.0,
                                  "units": Counter()})
    for name, flop in flops.items():
        group = groups[stem(name)]
        group["bits"] += 1
        group["gated"] += flop["gate"] in gates
        group["gates"][flop["gate"] if flop["gate"] in gates else None] += 1
        group["change"] += flop["change"]
        group["power"] += flop["power"]
        group["units"][flop["unit"]] += 1
    for group in groups.values():
        group["unit"] = group["units"].most_common(1)[0][0]
        group["change"] /= group["bits"]
    untraced = sum(1 for flop in flops.values() if flop["gate"] == "untraced")
    return {"flops": flops, "gates": gates, "groups": dict(groups), "root_tree": root_tree,
            "frequency": frequency, "problems": problems, "untraced": untraced}


def percent(value):
    return f"{100 * value:.1f}"


def coverage_rows(result, data):
    order = result["order"]
    by_unit = defaultdict(lambda: {"flops": 0, "gated": 0, "power": 0.0, "change": 0.0})
    for flop in data["flops"].values():
        entry = by_unit[flop["unit"]]
        entry["flops"] += 1
        entry["gated"] += flop["gate"] in data["gates"]
        entry["power"] += flop["power"]
        entry["change"] += flop["change"]
    rows = []
    total = {"flops": 0, "gated": 0, "power": 0.0, "change": 0.0}
    for unit in sorted(by_unit, key=lambda unit: order.index(unit) if unit in order else len(order)):
        entry = by_unit[unit]
        rows.append([unit, str(entry["flops"]), str(entry["gated"]), percent(entry["gated"] / entry["flops"]),
                     percent(entry["change"] / entry["flops"]), f"{entry['power'] * 1e3:.3f}"])
        for key in total:
            total[key] += entry[key]
    rows.append(["total", str(total["flops"]), str(total["gated"]), percent(total["gated"] / total["flops"]),
                 percent(total["change"] / total["flops"]), f"{total['power'] * 1e3:.3f}"])
    return rows


def gate_rows(result, data):
    order = result["order"]
    rows = []
    for name, entry in sorted(data["gates"].items(),
                              key=lambda item: (order.index(item[1]["unit"]) if item[1]["unit"] in order
                                                else len(order), item[0])):
        rows.append([gate_label(name), str(entry["unit"]), str(entry["flops"]), percent(entry["enable_duty"]),
                     percent(entry["passes"]), f"{entry['flop_power'] * 1e3:.3f}",
                     str(entry["tree_cells"]), f"{entry['tree_power'] * 1e3:.3f}"])
    root = data["root_tree"]
    ungated = [flop for flop in data["flops"].values() if flop["gate"] is None]
    rows.append(["ungated clock", "", str(len(ungated)), "", "100.0",
                 f"{sum(flop['power'] for flop in ungated) * 1e3:.3f}", str(root["cells"]),
                 f"{root['power'] * 1e3:.3f}"])
    return rows


def group_rows(result, data, count):
    order = result["order"]
    groups = data["groups"]
    ranked = sorted(groups, key=lambda key: -groups[key]["power"])
    chosen = ranked[:count] if count else ranked
    rest = [key for key in ranked if key not in set(chosen)]
    rows = []
    for key in sorted(chosen, key=lambda key: (order.index(groups[key]["unit"]) if groups[key]["unit"] in order
                                               else len(order), -groups[key]["power"])):
        group = groups[key]
        gates = [gate for gate in group["gates"] if gate is not None]
        if not gates:
            label, passes = "none", ""
        elif len(group["gates"]) == 1:
            label, passes = gate_label(gates[0]), percent(data["gates"][gates[0]]["passes"])
        else:
            label, passes = f"mixed ({len(group['gates'])})", ""
        rows.append([str(group["unit"]), key, str(group["bits"]), percent(group["gated"] / group["bits"]), label,
                     passes, percent(group["change"]), f"{group['power'] * 1e3:.3f}"])

    def summary(label, keys):
        bits = sum(groups[key]["bits"] for key in keys)
        if not bits:
            return None
        gated = sum(groups[key]["gated"] for key in keys)
        change = sum(groups[key]["change"] * groups[key]["bits"] for key in keys) / bits
        return ["all units", label, str(bits), percent(gated / bits), "", "", percent(change),
                f"{sum(groups[key]['power'] for key in keys) * 1e3:.3f}"]

    if rest:
        rows.append(summary(f"other groups ({len(rest)})", rest))
    rows.append(summary(f"total ({len(groups)} groups)", ranked))
    return rows


COVERAGE = ["Unit", "Flip-flops", "Gated", "Gated %", "Bit changes %", "Flip-flop mW"]
GATES = ["Clock gate", "Unit", "Flip-flops", "ENA high %", "Passes %", "Flip-flop mW", "Tree cells", "Tree mW"]
GROUPS = ["Unit", "Register group", "Bits", "Gated %", "Clock gate", "Passes %", "Bit changes %", "Power mW"]


def render(result, data, count, title):
    frequency = ", ".join(f"{clock} {value / 1e6:.2f} MHz" for clock, value in data["frequency"].items())
    lines = [title, "=" * len(title), "",
             f"Generated by scripts/power_activity.py from {result['out_dir']} and {result['def']}.",
             f"Clock frequencies in the activity: {frequency}. A bit change is a toggle of the register's "
             "output, given as a share of the clock's cycles, and a clock gate passes the share of cycles "
             "in which its gated clock toggles. Flip-flops are the DFF and SDF cells, and a flip-flop is "
             "gated when its clock comes from a clock gate through any buffers and inverters.", "",
             "Coverage", "--------", "", simple_table(COVERAGE, coverage_rows(result, data)), "",
             "Clock gates", "-----------", "",
             "Tree cells and tree power are the gate itself and the buffers between it and its registers.", "",
             simple_table(GATES, gate_rows(result, data)), "",
             "Register groups", "---------------", "",
             f"The {count or 'all'} groups with the most power, ordered by unit.", "",
             simple_table(GROUPS, group_rows(result, data, count)), ""]
    if data["untraced"]:
        lines.insert(6, f"{data['untraced']} flip-flops have a clock pin outside the traced clock network.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Clock-gating coverage and register activity.")
    parser.add_argument("level", choices=["part", "top"])
    parser.add_argument("out_dir")
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block-report", action="append", default=[],
                        help="CELL=report.json of a hardened block's own run")
    parser.add_argument("--top", type=int, default=40, help="register groups listed, 0 for all")
    parser.add_argument("--rst")
    parser.add_argument("--csv")
    parser.add_argument("--title")
    args = parser.parse_args()

    try:
        result = analyse(args.level, args.out_dir, args.def_path, args.lef, args.block_report)
        data = study(result, clock_roots(args.out_dir))
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"power_activity: {error}", file=sys.stderr)
        return 1

    title = args.title or f"Clock gating and activity of {result['report'].get('top', args.level)}"
    text = render(result, data, args.top, title)
    print(text)
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "register_group", "bits", "gated_pct", "clock_gate", "gate_passes_pct",
                             "bit_changes_pct", "power_mw"])
            writer.writerows(group_rows(result, data, args.top))
    problems = result["problems"] + data["problems"]
    for problem in problems:
        print(f"power_activity: {problem}", file=sys.stderr)
    if problems:
        print("POWER ACTIVITY FAIL", file=sys.stderr)
        return 1
    print("POWER ACTIVITY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
