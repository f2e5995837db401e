#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

from power_data import (ClockNetwork, Failure, Layout, Netlist, clock_roots, is_fill, is_sequential,
                        lef_paths, liberty_clock_energy, pin_activity, read_activity, read_instances, read_lef,
                        read_report)

# fixed figures that sign-off adds per macro instance (power.macro_mw of the limits)
MACRO_MW = {"fakeregfile_128x64": 2.0, "fakeram7_256x32": 1.2}

GENERIC = re.compile(r"^(_\d+_|rebuffer\d+|hold\d+|remap\d+|load_slew\d+|slew_split\d+|wire\d+|split\d+|"
                     r"max_length\d+|input\d+|output\d+|port_buffer\d+)$")
NUMBER = re.compile(r"^-?[\d.]+$")
REPAIR = re.compile(r"^(rebuffer|hold|load_slew|slew_split|wire|max_length|split|input|output|port_buffer)\d+$")

# units that never take logic by connectivity
PASSIVE = {"clock tree", "clock gates", "spares", "fill and tap", "partitions", "repair buffers"}

LEVELS = {
    "part": {
        "lane_units": ["window registers", "multiply-accumulate", "accumulators", "scaler"],
        "units": ["adder tree", "register-file interface", "register-file macros", "clock tree", "clock gates",
                  "spares", "fill and tap"],
        "rules": [
            ("block", r"^u_rf\.", "register-file macros"),
            ("any", r"^g_lane\[(\d+)\]\.u_lane/u_cmac/acc_[iq]\[", "lane {0} accumulators"),
            ("any", r"^g_lane\[(\d+)\]\.u_lane/u_cmac/", "lane {0} multiply-accumulate"),
            ("any", r"^g_lane\[(\d+)\]\.u_lane/u_scaler\.", "lane {0} scaler"),
            ("any", r"^g_lane\[(\d+)\]\.u_lane/", "lane {0} window registers"),
            ("any", r"^round_keep_(\d+)_", "lane {0} scaler"),
            ("any", r"^spare_", "spares"),
            ("any", r"^u_adder_tree\.", "adder tree"),
            ("any", r"^[^/]*$", "register-file interface"),
        ],
        "attract": {"register-file macros": "register-file interface"},
    },
    "top": {
        "lane_units": [],
        "units": ["sequencer", "coefficient store", "FIFOs", "strip 0", "strip 1", "strip 2", "strip 3",
                  "window wrap", "final reduction", "APB and registers", "scan lockup latches", "repair buffers",
                  "clock tree", "clock gates", "spares", "partitions", "fill and tap"],
        "rules": [
            ("block", r"^u_part\d+$", "partitions"),
            ("buffer", REPAIR.pattern, "repair buffers"),
            ("any", r"^u_(sequencer|op_decode)\.", "sequencer"),
            ("any", r"^u_coef_store\.", "coefficient store"),
            ("any", r"^u_(smp|res)_fifo\.", "FIFOs"),
            ("any", r"^u_strip(\d+)\.", "strip {0}"),
            ("any", r"^u_win_wrap\.", "window wrap"),
            ("any", r"^u_reduce\.", "final reduction"),
            ("any", r"^u_(apb|core_regs|handshake_apb|handshake_core|core_reset_sync|apb_reset_sync)\.",
             "APB and registers"),
            ("any", r"^scan_lockup_", "scan lockup latches"),
            ("any", r"^u_part\d+_\d+$", "window wrap"),
            ("any", r"^spare_", "spares"),
            ("tie", r"^_\d+_$", "window wrap"),
        ],
        "attract": {},
    },
}


def scope_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def local_of(name):
    return name.rsplit("/", 1)[-1]


class Assignment:
    def __init__(self, level, netlist, clocks):
        config = LEVELS[level]
        self.netlist = netlist
        self.clocks = clocks
        lanes = sorted({int(match.group(1)) for name in netlist.cell
                        for match in [re.match(r"^g_lane\[(\d+)\]", name)] if match})
        self.units = [f"lane {lane} {part}" for lane in lanes for part in config["lane_units"]] + config["units"]
        self.rules = [(kind, re.compile(pattern), unit) for kind, pattern, unit in config["rules"]]
        self.attract = config["attract"]
        self.unit = {}
        self.how = Counter()
        floating = []
        for name, cell in netlist.cell.items():
            unit = self.direct(name, cell)
            if unit is None and self.is_floating(name, cell):
                floating.append(name)
            elif unit is not None:
                self.unit[name] = unit
        self.place_floating(floating)

    def rule(self, name, cell, kinds):
        for kind, pattern, unit in self.rules:
            if kind not in kinds:
                continue
            if kind == "block" and not self.netlist.is_block(name):
                continue
            if kind == "buffer" and not re.match(r"(BUF|INV|HB)", cell):
                continue
            if kind == "tie" and not re.match(r"TIE(HI|LO)", cell):
                continue
            match = pattern.match(name)
            if match:
                return unit.format(*match.groups())
        return None

    def direct(self, name, cell):
        if is_fill(cell):
            self.how["fill and tap by cell"] += 1
            return "fill and tap"
        kind = self.clocks.cells.get(name)
        if kind:
            self.how["clock network by tracing"] += 1
            return "clock tree" if kind == "buffer" else "clock gates"
        unit = self.rule(name, cell, ("block", "buffer", "tie"))
        if unit is not None:
            self.how["by name"] += 1
            return unit
        if self.is_floating(name, cell):
            return None
        unit = self.rule(name, cell, ("any",))
        if unit is not None:
            self.how["by name"] += 1
        return unit

    def is_floating(self, name, cell):
        return bool(GENERIC.match(local_of(name))) and not is_sequential(cell) and not self.netlist.is_block(name)

    def target(self, name):
        unit = self.unit.get(name)
        if unit is None:
            return None
        unit = self.attract.get(unit, unit)
        return None if unit in PASSIVE else unit

    def reach(self, start, forward, floating, scoped):
        netlist = self.netlist
        memo = {}
        for origin in start:
            if origin in memo:
                continue
            stack = [(origin, False)]
            while stack:
                name, done = stack.pop()
                if name in memo and not done:
                    continue
                scope = scope_of(name)
                nets = netlist.outputs[name] if forward else netlist.inputs[name]
                neighbours = []
                for _, net in nets:
                    ends = netlist.sinks[net] if forward else netlist.drivers[net]
                    neighbours.extend(other for other, _ in ends
                                      if other is not None and (not scoped or scope_of(other) == scope))
                if not done:
                    memo[name] = None
                    stack.append((name, True))
                    stack.extend((other, False) for other in neighbours
                                 if other in floating and other not in memo)
                    continue
                found = set()
                for other in neighbours:
                    if other in floating:
                        found |= memo.get(other) or set()
                    elif self.target(other):
                        found.add(other)
                memo[name] = found
        return memo

    def place_floating(self, floating):
        # repair buffers keep their own unit but pass the search through
        members = set(floating) | {name for name, unit in self.unit.items() if unit == "repair buffers"}
        passes = [("loads", True, True), ("drivers", False, True), ("loads across levels", True, False),
                  ("drivers across levels", False, False)]
        left = list(floating)
        for label, forward, scoped in passes:
            if not left:
                break
            found = self.reach(left, forward, members, scoped)
            still = []
            for name in left:
                anchors = found[name]
                if not anchors:
                    still.append(name)
                    continue
                votes = Counter(self.target(anchor) for anchor in anchors)
                best = max(votes.values())
                self.unit[name] = min((unit for unit, count in votes.items() if count == best), key=self.order)
                self.how[f"logic by its {label}"] += 1
            left = still
        for name in left:
            unit = self.rule(scope_of(name) + ("/" if scope_of(name) else "") + "_0_", self.netlist.cell[name],
                             ("any",))
            self.how["logic by its hierarchy level"] += 1
            if unit is not None:
                self.unit[name] = unit

    def order(self, unit):
        return self.units.index(unit) if unit in self.units else len(self.units)


def category(netlist, clocks, name, cell):
    if netlist.is_block(name):
        return "macro"
    if name in clocks.cells:
        return "clock"
    if is_sequential(cell):
        return "sequential"
    return "combinational"


def macro_clock_power(name, cell, energy, activity):
    total = 0.0
    for pin, edges in energy.get(cell, {}).items():
        figure = pin_activity(activity, name, pin)
        if figure is None:
            raise Failure(f"no activity for the clock pin {name}/{pin}")
        rate = figure[0]
        total += rate / 2 * (edges.get("rise", 0.0) + edges.get("fall", 0.0))
    return total


def count(names):
    return f"{len(names)} instance" + ("" if len(names) == 1 else "s")


def block_figures(items):
    figures = {}
    for item in items or []:
        cell, _, path = item.partition("=")
        if not path:
            raise Failure(f"--block-report takes CELL=REPORT, not {item}")
        figures[cell] = (read_report(path)["figures"]["power_mw"], path)
    return figures


def analyse(level, out_dir, def_path, extra_lef, block_reports):
    report = read_report(os.path.join(out_dir, "report.json"))
    rows = read_instances(os.path.join(out_dir, "power", "instances.tsv"))
    layout = Layout(def_path)
    netlist = Netlist(layout, read_lef(lef_paths(extra_lef)))
    clocks = ClockNetwork(netlist, clock_roots(out_dir))
    activity = read_activity(os.path.join(out_dir, "activity", "activity.tcl"))
    energy = liberty_clock_energy(out_dir)
    assignment = Assignment(level, netlist, clocks)

    problems = []
    names = {row[0] for row in rows}
    absent = sorted(names - set(netlist.cell))
    extra = sorted(set(netlist.cell) - names)
    if absent:
        problems.append(f"{count(absent)} of the table not in the layout (first {absent[0]})")
    if extra:
        problems.append(f"{count(extra)} of the layout not in the table (first {extra[0]})")

    fields = ("cells", "internal", "switching", "leakage", "total", "sequential", "clock", "combinational",
              "macro")
    units = {unit: dict.fromkeys(fields, 0.0) for unit in assignment.units}
    macros = defaultdict(lambda: {"count": 0, "liberty": 0.0, "clock_pins": 0.0, "unit": None})
    spares_used = 0
    unassigned = []
    groups = Counter()
    table_sum = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        table_sum += total
        unit = assignment.unit.get(name)
        if unit is None or unit not in units:
            unassigned.append(name)
            continue
        entry = units[unit]
        entry["cells"] += 1
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry["total"] += total
        kind = category(netlist, clocks, name, cell)
        entry[kind] += total
        groups[kind] += total
        if kind == "macro" and cell in MACRO_MW:
            macro = macros[cell]
            macro["count"] += 1
            macro["liberty"] += total
            macro["clock_pins"] += macro_clock_power(name, cell, energy, activity)
            macro["unit"] = unit
        if unit == "spares" and not is_sequential(cell) and any(
                other and not other.startswith("spare_")
                for _, net in netlist.outputs[name] for other, _ in netlist.sinks[net]):
            spares_used += 1
    if unassigned:
        problems.append(f"{count(unassigned)} in no unit (first {unassigned[0]})")

    unit_sum = sum(entry["total"] for entry in units.values())
    if abs(unit_sum - table_sum) > 1e-3 * abs(table_sum):
        problems.append(f"units add up to {unit_sum * 1e3:.4f} mW, the table to {table_sum * 1e3:.4f} mW")

    fixed = sum(MACRO_MW[cell] * macro["count"] for cell, macro in macros.items())
    blocks = block_figures(block_reports)
    block_count = Counter(netlist.cell[name] for name in netlist.cell if netlist.is_block(name))
    block_mw = sum(figure * block_count[cell] for cell, (figure, _) in blocks.items())
    signed = report["figures"]["power_mw"]
    reconciled = None
    for label, value in (("without hardened blocks", table_sum * 1e3 + fixed),
                         ("with hardened blocks", table_sum * 1e3 + fixed + block_mw)):
        if abs(value - signed) <= 1e-3 * signed:
            reconciled = label
            break
    if reconciled is None:
        problems.append(f"sign-off's power_mw {signed:.3f} is neither the table plus fixed macro figures "
                        f"({table_sum * 1e3 + fixed:.3f}) nor that plus the blocks ({table_sum * 1e3 + fixed + block_mw:.3f})")

    figures = report["figures"]
    expected = {"sequential": figures.get("sequential_power_mw"), "clock": figures.get("clock_power_mw"),
                "combinational": figures.get("combinational_power_mw"),
                "macro": figures.get("macro_power_mw")}
    mine = {kind: groups[kind] * 1e3 for kind in expected}
    mine["macro"] += fixed + (block_mw if reconciled == "with hardened blocks" else 0.0)
    for kind, value in expected.items():
        if value is None or abs(mine[kind] - value) > max(1e-3 * value, 1e-4):
            problems.append(f"{kind} power {mine[kind]:.4f} mW differs from sign-off's {value}")

    return {
        "level": level, "out_dir": out_dir, "def": def_path, "report": report, "units": units,
        "order": assignment.units, "macros": dict(macros), "fixed": fixed, "blocks": blocks,
        "block_count": block_count, "block_mw": block_mw, "table_sum": table_sum, "signed": signed,
        "reconciled": reconciled, "problems": problems, "how": assignment.how, "spares_used": spares_used,
        "assignment": assignment, "netlist": netlist, "clocks": clocks, "activity": activity, "rows": rows,
        "energy": energy,
    }


def table_rows(result):
    rows = []
    grand = result["table_sum"] * 1e3 + result["fixed"] + result["block_mw"]
    for unit in result["order"]:
        entry = result["units"][unit]
        rows.append([unit, int(entry["cells"])] + [entry[key] * 1e3 for key in
                    ("internal", "switching", "leakage", "total")] + [100 * entry["total"] * 1e3 / grand] +
                    [entry[key] * 1e3 for key in ("sequential", "clock", "combinational", "macro")])
        for cell, macro in result["macros"].items():
            if macro["unit"] != unit:
                continue
            clock_pins = macro["clock_pins"] * 1e3
            rest = macro["liberty"] * 1e3 - clock_pins
            rows.append([f"({cell} clock pins)", ""] + [""] * 3 + [clock_pins, 100 * clock_pins / grand] +
                        [""] * 4)
            rows.append([f"({cell} other)", ""] + [""] * 3 + [rest, 100 * rest / grand] + [""] * 4)
    total = {key: sum(entry[key] for entry in result["units"].values()) * 1e3
             for key in ("internal", "switching", "leakage", "total", "sequential", "clock", "combinational",
                         "macro")}
    cells = sum(int(entry["cells"]) for entry in result["units"].values())
    rows.append(["instances (Liberty)", cells] + [total[key] for key in ("internal", "switching", "leakage",
                 "total")] + [100 * total["total"] / grand] +
                [total[key] for key in ("sequential", "clock", "combinational", "macro")])
    for cell, macro in result["macros"].items():
        value = MACRO_MW[cell] * macro["count"]
        rows.append([f"{cell} fixed, {macro['count']} x {MACRO_MW[cell]:g}", ""] + [""] * 3 +
                    [value, 100 * value / grand] + [""] * 4)
    for cell, (figure, _) in result["blocks"].items():
        count = result["block_count"][cell]
        value = figure * count
        rows.append([f"{cell} own run, {count} x {figure:.2f}", ""] + [""] * 3 + [value, 100 * value / grand] +
                    [""] * 4)
    rows.append(["total", ""] + [""] * 3 + [grand, 100.0] + [""] * 4)
    return rows


HEADER = ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share %", "Sequential", "Clock",
          "Combinational", "Macro"]


def formatted(row):
    cells = []
    for index, value in enumerate(row):
        if isinstance(value, float):
            cells.append(f"{value:.1f}" if index == 6 else f"{value:.3f}")
        else:
            cells.append(str(value))
    return cells


def simple_table(header, rows):
    text_rows = [header] + [formatted(row) for row in rows]
    widths = [max(len(row[index]) for row in text_rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in text_rows[1:]:
        cells = [cell.rjust(width) if index and NUMBER.match(cell) else cell.ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def notes(result):
    figures = result["report"]["figures"]
    level = result["level"]
    lines = []
    window = [note for note in result["report"]["checks"]["power"].get("notes", []) if "counted from" in note]
    lines.append(f"Sign-off's power of {result['out_dir']} is {result['signed']:.3f} mW"
                 + (f" ({window[0]})" if window else "") + ".")
    lines.append(f"It equals the instances' Liberty power ({result['table_sum'] * 1e3:.3f} mW) plus the fixed "
                 f"macro figures ({result['fixed']:.3f} mW), {result['reconciled']}.")
    if result["blocks"]:
        lines.append("The hardened blocks are added here from their own runs: " + ", ".join(
            f"{cell} {figure:.3f} mW ({path})" for cell, (figure, path) in result["blocks"].items()) + ".")
    lines.append(f"Sequential, clock, combinational and macro sums equal sign-off's groups "
                 f"({figures['sequential_power_mw']:.3f}, {figures['clock_power_mw']:.3f}, "
                 f"{figures['combinational_power_mw']:.3f} and {figures['macro_power_mw']:.3f} mW).")
    for cell, macro in result["macros"].items():
        pins = result["energy"].get(cell, {})
        described = ", ".join(f"{pin} {1e12 * (edges.get('rise', 0) + edges.get('fall', 0)) / 2:.3f} pJ"
                              for pin, edges in pins.items())
        lines.append(f"The clock pins of {cell} take the Liberty energy per edge ({described}) at their toggle "
                     f"rate in the activity; the rest of its Liberty power is listed as other.")
    lines.append("Cells found by tracing from the clock ports through buffers, inverters and clock gates form "
                 "the clock tree and clock gates, whatever their names.")
    stray = result["clocks"].stray
    if stray:
        lines.append(f"The clock reaches {len(stray)} logic pins (first {stray[0][0]}/{stray[0][1]}); the "
                     "trace stops there and those cells stay with their unit.")
    if level == "part":
        lines.append("Registers go to their unit by name: ``acc_i`` and ``acc_q`` of each ``u_cmac`` are the "
                     "accumulators, the other ``u_cmac`` registers the multiply-accumulate, ``u_scaler`` "
                     "registers and the ``round_keep`` cells of the lane's rounding change the scaler, and "
                     "``w0`` and ``w1`` the window registers. Partition-level registers and cells belong to the "
                     "register-file interface.")
    else:
        lines.append("Registers go to their unit by the module in their name. Buffers that timing repair "
                     "added at the top level (``rebuffer``, ``hold``, ``load_slew``, ``slew_split``, ``input``, ``output`` and similar) "
                     "form the "
                     "repair buffers, and the search below passes through them. Tie cells named after a partition "
                     "hold its unused window input and count as the window wrap.")
    lines.append("Logic without a module in its name (synthesis and repair cells such as ``_1234_``, "
                 "``rebuffer``, ``hold``, ``remap``) goes to the unit whose registers it feeds, counted over the first registers "
                 "reached within its own hierarchy level, the unit with most registers winning. Logic that "
                 "feeds no register of its level goes to the unit of the registers that drive it, then the "
                 "same two steps are taken across levels, and logic feeding a macro counts toward the "
                 "macro's interface.")
    lines.append(f"Counts of the rules: " + ", ".join(f"{key} {value}" for key, value in
                                                       sorted(result["how"].items())) + ".")
    if "spares" in result["units"] and result["units"]["spares"]["cells"]:
        lines.append(f"{result['spares_used']} spare gates drive functional cells, because an ECO took them; "
                     f"their power stays in the spares row.")
    return lines


def write_rst(path, result, title):
    body = [title, "=" * len(title), ""]
    body.append(f"Generated by scripts/power_units.py from {result['out_dir']} and {result['def']}. "
                "Figures are in mW.")
    body.append("")
    body.append(simple_table(HEADER, table_rows(result)))
    body.append("")
    for line in notes(result):
        body.append(f"* {line}")
    body.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(body))


def write_csv(path, result):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct",
                         "sequential_mw", "clock_mw", "combinational_mw", "macro_mw"])
        for row in table_rows(result):
            writer.writerow([row[0]] + [f"{value:.6f}" if isinstance(value, float) else value
                                                 for value in row[1:]])


def main():
    parser = argparse.ArgumentParser(description="Power of each unit from sign-off's power output.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("out_dir")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block-report", action="append", default=[],
                        help="CELL=REPORT.json of a hardened block's own run")
    parser.add_argument("--rst")
    parser.add_argument("--csv")
    parser.add_argument("--title")
    args = parser.parse_args()

    def_path = args.def_path or os.path.join(args.out_dir, "layout", "final.def")
    try:
        result = analyse(args.level, args.out_dir, def_path, args.lef, args.block_report)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"power_units: {error}", file=sys.stderr)
        return 1

    print(simple_table(HEADER, table_rows(result)))
    for line in notes(result):
        print("note: " + line.replace("``", ""))
    title = args.title or f"Power by unit of {result['report'].get('top', args.level)}"
    if args.rst:
        write_rst(args.rst, result, title)
    if args.csv:
        write_csv(args.csv, result)
    for problem in result["problems"]:
        print(f"power_units: {problem}", file=sys.stderr)
    if result["problems"]:
        print("POWER UNITS FAIL", file=sys.stderr)
        return 1
    print("POWER UNITS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
