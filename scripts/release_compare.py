#!/usr/bin/env python3

import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import deque

from check_floorplan import CheckError, read_def, read_lef_macros, utilization
from power_data import FLOP, LATCH, Failure, clock_roots, is_fill, lef_paths
from power_units import MACRO_MW, NUMBER, analyse
from timing_classes import CLASSES, classify, read_signoff, read_summary

VT_SUFFIX = re.compile(r"_(SL|L|R)$")
VT_NAMES = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
WINDOW = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns")
COUNTED = re.compile(r"each (\S+) counts with the ([\d.]+) mW of its own run")
DROP = re.compile(r"^\s*([\d.eE+-]+)\s*%")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split)\d+$")
CLASS_NAMES = list(dict.fromkeys(["window hop, flat"] + [name for name, _, _ in CLASSES[1:]]))
GRADE_OPTIONS = ("period_ns", "part_floorplan_def", "part_placed_def", "flat_endpoints")


def load_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    report["path"] = path
    return report


def figure(report, key):
    value = report.get("figures", {}).get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or math.isnan(value):
        raise Failure(f"{report['path']}: no figure {key}")
    return float(value)


def power_notes(report):
    check = report.get("checks", {}).get("power")
    if check is None:
        raise Failure(f"{report['path']}: no power check")
    return check.get("notes", [])


def window_of(report):
    for note in power_notes(report):
        match = WINDOW.search(note)
        if match:
            return float(match.group(1)), float(match.group(2))
    return None


def counted_block(report):
    for note in power_notes(report):
        match = COUNTED.search(note)
        if match:
            return match.group(1), float(match.group(2))
    raise Failure(f"{report['path']}: no note of the figure that the partitions count with")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_layout(report, def_path, digest):
    layouts = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".def")}
    if not layouts:
        raise Failure(f"{report['path']}: no DEF among the inputs")
    if digest not in layouts.values():
        raise Failure(f"{report['path']} was run on another layout than {def_path} "
                      f"(its DEFs: {', '.join(sorted(layouts))})")


def drop_by_rail(report):
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Failure(f"{report['path']}: no ir check")
    drops = {}
    for item in check.get("items", []):
        rail = item.get("name", "").partition("drop/")[2]
        if not rail:
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Failure(f"{report['path']}: unreadable drop of {rail}: {item.get('text')}")
        drops[rail] = float(match.group(1))
    for rail in ("VDD", "VSS"):
        if rail not in drops:
            raise Failure(f"{report['path']}: no drop of {rail}")
    return drops


def complete_run(window, whole):
    for report in (window, whole):
        if not report.get("not_run") and report.get("verdict") in ("PASS", "FAIL"):
            return report
    raise Failure(f"neither {window['path']} nor {whole['path']} is a complete sign-off run")


def clock_levels(netlist, clocks, roots):
    depth = {}
    queue = deque()
    ports = {port for _, port in roots}
    for net, connections in netlist.layout.nets.items():
        if any(instance == "PIN" and pin in ports for instance, pin in connections):
            depth[net] = 0
            queue.append(net)
    deepest = None
    while queue:
        net = queue.popleft()
        for instance, _ in netlist.sinks[net]:
            if instance is None:
                continue
            cell = netlist.cell[instance]
            if FLOP.match(cell) or LATCH.match(cell):
                deepest = depth[net] if deepest is None else max(deepest, depth[net])
            elif instance in clocks.cells:
                for _, out in netlist.outputs[instance]:
                    if out not in depth:
                        depth[out] = depth[net] + 1
                        queue.append(out)
    if deepest is None:
        raise Failure("the clock trace reaches no register")
    return deepest


def vt_shares(netlist):
    counts = {name: 0 for _, name in VT_NAMES}
    areas = {name: 0.0 for _, name in VT_NAMES}
    unknown = set()
    flavours = dict(VT_NAMES)
    for instance, cell in netlist.cell.items():
        if netlist.is_block(instance) or is_fill(cell):
            continue
        match = VT_SUFFIX.search(cell)
        size = netlist.library[cell]["size"]
        if not match or size is None:
            unknown.add(cell)
            continue
        counts[flavours[match.group(1)]] += 1
        areas[flavours[match.group(1)]] += size[0] * size[1]
    if unknown:
        raise Failure(f"no threshold or no size for {', '.join(sorted(unknown)[:5])}")
    cells = sum(counts.values())
    area = sum(areas.values())
    if not cells:
        raise Failure("no standard cells in the layout")
    return {name: (100.0 * counts[name] / cells, 100.0 * areas[name] / area) for _, name in VT_NAMES}


def spares(result):
    netlist = result["netlist"]
    names = [name for name in netlist.cell if name.startswith("spare_")]
    area = 0.0
    for name in names:
        size = netlist.library[netlist.cell[name]]["size"]
        if size is None:
            raise Failure(f"no LEF size for {netlist.cell[name]}")
        area += size[0] * size[1]
    power = sum(row[5] for row in result["rows"] if row[0].startswith("spare_")) * 1e3
    return len(names), area, power


def clock_period(release):
    given = {}
    for level in ("part", "top"):
        report = load_report(release[f"{level}_signoff"])
        value = report.get("figures", {}).get("period_ns")
        valid = isinstance(value, (int, float)) and not isinstance(value, bool) and value > 0
        given[report["path"]] = float(value) if valid else None
    stated = ", ".join(f"{'none' if value is None else f'{value:g} ns'} in ``{path}``"
                       for path, value in given.items())
    if release["period_ns"] is not None:
        if not release["period_ns"] > 0:
            raise Failure(f"release {release['label']}: --period-ns {release['period_ns']} is not a period")
        return release["period_ns"], f"from --period-ns (period_ns {stated})"
    missing = [path for path, value in given.items() if value is None]
    if missing:
        raise Failure(f"{missing[0]}: no figures.period_ns, and release {release['label']} has no --period-ns")
    if len(set(given.values())) != 1:
        raise Failure(f"release {release['label']}: the levels were signed off at different periods ({stated})")
    return next(iter(given.values())), "from the sign-off reports' period_ns"


def leakage_table(out_dir):
    path = os.path.join(out_dir, "power", "instances.tsv")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
    if "leakage_w" not in header:
        raise Failure(f"{path} has no leakage column (columns {', '.join(header)}), "
                      f"so there is no leakage by threshold flavour")
    return path


def leakage_by_vt(result, report, path):
    netlist = result["netlist"]
    flavours = dict(VT_NAMES)
    sums = {name: 0.0 for _, name in VT_NAMES}
    sums["macros"] = 0.0
    unknown = set()
    for name, cell, _, _, leakage, _ in result["rows"]:
        match = VT_SUFFIX.search(cell)
        if match:
            sums[flavours[match.group(1)]] += leakage
        elif name in netlist.cell and netlist.is_block(name):
            sums["macros"] += leakage
        else:
            unknown.add(cell)
    if unknown:
        raise Failure(f"{path}: no threshold flavour for {', '.join(sorted(unknown)[:5])}")
    total = sum(sums.values()) * 1e3
    signed = figure(report, "leakage_power_mw")
    if abs(total - signed) > max(1e-3 * signed, 1e-6):
        raise Failure(f"{path}: leakage adds up to {total:.4f} mW, sign-off's leakage_power_mw is {signed:.4f}")
    return {name: value * 1e6 for name, value in sums.items()}


def repair_buffers(netlist):
    local = [name.rsplit("/", 1)[-1] for name in netlist.cell]
    holds = sum(1 for name in local if HOLD_BUFFER.match(name))
    return holds, sum(1 for name in local if REPAIR_BUFFER.match(name))


def worst_by_class(rows, path):
    worst = {}
    # timing_classes.py exits on an unparsed line or a file without a summary table
    try:
        for slack, end, start in rows:
            name = classify(re.sub(r"\$_\w+", "", end), start, "func")
            worst[name] = min(slack, worst.get(name, slack))
    except SystemExit as error:
        raise Failure(str(error.code))
    except ValueError as error:
        raise Failure(f"{path}: {error}")
    if not worst:
        raise Failure(f"{path}: no setup endpoints")
    return worst


def class_rows(worst, prefix):
    return [(f"{prefix}, {name} (ps)", worst.get(name), "class", False) for name in CLASS_NAMES]


def floorplan_utilization(path, macros):
    try:
        value = 100.0 * utilization(read_def(path), macros, path)
    except CheckError as error:
        raise Failure(str(error))
    if not 0.0 < value <= 100.0:
        raise Failure(f"{path}: utilization {value:.1f}% is not between 0 and 100%")
    return value


def unit_rows(result, level):
    lanes = {}
    rows = []
    for unit in result["order"]:
        match = re.match(r"^lane (\d+) (.+)$", unit)
        if match:
            lanes.setdefault(match.group(2), []).append(result["units"][unit]["total"] * 1e3)
    rows.extend((f"{unit}, {len(values)} lanes", sum(values)) for unit, values in lanes.items())

    for unit in result["order"]:
        if unit.startswith("lane "):
            continue
        value = result["units"][unit]["total"] * 1e3
        if unit == "partitions":
            rows.append(("partitions, at their window power_mw", value + result["block_mw"]))
            continue
        rows.append((unit, value))
        for cell, macro in sorted(result["macros"].items()):
            if macro["unit"] == unit:
                rows.append((f"{unit}, fixed {macro['count']} x {MACRO_MW[cell]:g} mW",
                             MACRO_MW[cell] * macro["count"]))

    total = sum(value for _, value in rows)
    if abs(total - result["signed"]) > 1e-3 * result["signed"]:
        raise Failure(f"{level} units add up to {total:.3f} mW, sign-off's power_mw is {result['signed']:.3f}")
    return [(f"unit: {unit}", value, "mw", True) for unit, value in rows]


def level_figures(level, release, part):
    window = load_report(release[f"{level}_signoff"])
    whole = load_report(release[f"{level}_whole"])
    def_path = release[f"{level}_def"]
    digest = sha256(def_path)
    for report in (window, whole):
        same_layout(report, def_path, digest)

    span = window_of(window)
    if span is None:
        raise Failure(f"{window['path']}: power is not counted over a window")
    if window_of(whole) is not None:
        raise Failure(f"{whole['path']}: power is counted over a window, not the whole run")

    if level == "part":
        blocks = []
    else:
        blocks = [f"{part['cell']}={part['window']['path']}"]
    lef = [release["part_lef"]] if level == "top" else []
    grades = release["grades"]
    if grades:
        table_path = leakage_table(release[f"{level}_signoff"])
    result = analyse(level, release[f"{level}_signoff"], def_path, lef, blocks)
    if result["problems"]:
        raise Failure(f"power by unit of {release[f'{level}_signoff']}: " + "; ".join(result["problems"]))
    netlist = result["netlist"]

    power = figure(window, "power_mw")
    whole_power = figure(whole, "power_mw")
    rows = []
    if grades:
        rows.append(("clock period (ns)", release["period"], "ns4", False))
    if level == "top":
        # the top's runs count every partition with the figure of some partition run, which the
        # notes give to two decimals, so swap it for the partition's own whole-run figure
        cell, counted = counted_block(window)
        if cell != part["cell"] or round(part["power"], 2) != counted:
            raise Failure(f"{window['path']} counts {cell} at {counted} mW, the partition's window run "
                          f"gives {part['power']:.2f}")
        cell, counted = counted_block(whole)
        exact = [value for value in (part["power"], part["whole_power"]) if round(value, 2) == counted]
        if cell != part["cell"] or not exact:
            raise Failure(f"{whole['path']} counts {cell} at {counted} mW, which is neither partition run")
        instances = result["block_count"][part["cell"]]
        if not instances:
            raise Failure(f"{def_path} holds no {part['cell']}")
        whole_power += instances * (part["whole_power"] - exact[0])
    rows.append(("power_mw, FIR window", power, "mw", True))
    rows.append(("power_mw, whole run", whole_power, "mw", True))
    if grades:
        fixed = result["fixed"]
        name = "power_mw"
        if level == "top":
            fixed += instances * part["fixed"]
            name = "cluster, power_mw"
        rows.append((f"{name} less fixed macro figures, FIR window", power - fixed, "mw", True))
        rows.append((f"{name.replace('power_mw', 'energy per cycle')} less fixed macro figures (pJ)",
                     (power - fixed) * release["period"], "pj", True))

    macro = figure(window, "macro_power_mw")
    if level == "top":
        rows.append(("the top's own, FIR window", power - result["block_mw"], "mw", True))
    for kind in ("clock", "sequential", "combinational"):
        rows.append((kind, figure(window, f"{kind}_power_mw"), "mw", True))
    if level == "top":
        rows.append(("macro, without the partitions", macro - result["block_mw"], "mw", True))
    else:
        rows.append(("macro", macro, "mw", True))
    for kind in ("internal", "switching", "leakage"):
        rows.append((kind, figure(window, f"{kind}_power_mw"), "mw", True))
    if grades:
        for name, value in leakage_by_vt(result, window, table_path).items():
            rows.append((f"leakage of {name} (uW)", value, "uw", True))
    rows.extend(unit_rows(result, level))

    signed = complete_run(window, whole)
    setup = figure(signed, "setup_slack_ns")
    hold = figure(signed, "hold_slack_ns")
    figures = signed["figures"]
    worst_setup = min((value for key, value in figures.items() if re.match(r"setup_slack_\w+_SS_ns$", key)),
                      default=None)
    worst_hold = min((value for key, value in figures.items() if re.match(r"hold_slack_\w+_FF_ns$", key)),
                     default=None)
    if worst_setup != setup or worst_hold != hold:
        raise Failure(f"{signed['path']}: the worst setup is not at SS or the worst hold not at FF")
    rows.append(("sign-off verdict", signed["verdict"], "text", False))
    rows.append(("setup slack at SS (ps)", setup * 1e3, "ps", False))
    rows.append(("hold slack at FF (ps)", hold * 1e3, "ps", False))
    if grades:
        timing_path = os.path.join(os.path.dirname(signed["path"]), "timing", "func", "SS", "sta.tsv")
        worst = worst_by_class(read_signoff(timing_path), timing_path)
        signed_setup = figure(signed, "setup_slack_func_SS_ns") * 1e3
        if abs(min(worst.values()) - signed_setup) > 1e-3:
            raise Failure(f"{timing_path}: the worst setup endpoint has {min(worst.values()):.3f} ps, "
                          f"{signed['path']} gives {signed_setup:.3f} ps at func SS")
        rows.extend(class_rows(worst, "setup slack at SS"))

    drops = drop_by_rail(window)
    rows.append(("static drop, FIR window (%)", figure(window, "ir_drop_pct"), "pct3", False))
    rows.append(("static drop of VDD (%)", drops["VDD"], "pct3", False))
    rows.append(("static drop of VSS (%)", drops["VSS"], "pct3", False))

    rows.append(("synthesized cells", figure(signed, "synth_cells"), "count", True))
    rows.append(("placed cells", figure(signed, "placed_cells"), "count", True))
    rows.append(("cell area (um2)", figure(signed, "cell_area_um2"), "area", True))
    rows.append(("utilization (%)", figure(signed, "utilisation_pct"), "pct1", False))
    if grades and level == "part":
        for option, label in (("part_floorplan_def", "starting utilization, floorplan (%)"),
                              ("part_placed_def", "utilization after placement (%)")):
            if release[option] is not None:
                rows.append((label, floorplan_utilization(release[option], release["macros"]), "pct1", False))
    for name, (cells, area) in vt_shares(netlist).items():
        rows.append((f"{name}, share of cells (%)", cells, "pct1", False))
        rows.append((f"{name}, share of cell area (%)", area, "pct1", False))
    rows.append(("wire length (um)", figure(signed, "wire_length_um"), "count", True))
    rows.append(("vias", figure(signed, "vias"), "count", True))
    if grades:
        holds, repairs = repair_buffers(netlist)
        rows.append(("hold buffers (hold*)", holds, "count", True))
        rows.append(("repair buffers (rebuffer*, split*)", repairs, "count", True))

    clocks = result["clocks"]
    kinds = list(clocks.cells.values())
    rows.append(("clock buffers and inverters", kinds.count("buffer"), "count", True))
    rows.append(("clock gates", kinds.count("gate"), "count", True))
    rows.append(("clock cells from port to register, most",
                 clock_levels(netlist, clocks, clock_roots(release[f"{level}_signoff"])), "count", False))
    rows.append(("clock skew (ps)", figure(signed, "clock_skew_ns") * 1e3, "ps", False))
    rows.append(("mean insertion delay (ps)", figure(signed, "clock_latency_ns") * 1e3, "ps", False))
    rows.append(("port skew (ps)", figure(signed, "port_skew_ns") * 1e3, "ps", False))

    count, area, spare_power = spares(result)
    rows.append(("spare cells", count, "count", False))
    rows.append(("spare cell area (um2)", area, "area", False))
    rows.append(("spare power, FIR window", spare_power, "mw", False))

    sources = {"window": window["path"], "whole": whole["path"], "signed": signed["path"], "def": def_path,
               "span": span}
    if grades:
        sources.update({"leakage": table_path, "timing": timing_path})
    if level == "part":
        part.update({"cell": window["top"], "window": window, "power": power,
                     "whole_power": figure(whole, "power_mw"), "fixed": result["fixed"]})
    return rows, sources


FORMATS = {"mw": "{:,.3f}", "ps": "{:,.1f}", "pct1": "{:.1f}", "pct3": "{:.3f}", "count": "{:,.0f}",
           "area": "{:,.1f}", "uw": "{:,.3f}", "pj": "{:,.3f}", "ns4": "{:.4f}", "class": "{:,.1f}"}


def instant(value):
    return f"{value:,.3f}".rstrip("0").rstrip(".")


def shown(value, kind):
    if value is None and kind == "class":
        return "none listed"
    if value is None:
        raise Failure("a figure is missing")
    if kind == "text":
        return str(value)
    return FORMATS[kind].format(value)


def change(old, new, kind, relative):
    if kind == "text":
        return "same" if old == new else "changed"
    if old is None or new is None:
        return "n/a"
    difference = FORMATS[kind].format(new - old)
    if not difference.startswith("-"):
        difference = "+" + difference
    if relative and old:
        difference += f" ({100.0 * (new - old) / old:+.1f}%)"
    return difference


def simple_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [cell.rjust(width) if index > 1 and NUMBER.match(cell.replace(",", "").lstrip("+")) else
                 cell.ljust(width) for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def release_parser():
    parser = argparse.ArgumentParser(prog="release_compare.py --label LABEL", add_help=False)
    parser.add_argument("--label", required=True)
    for level in ("part", "top"):
        parser.add_argument(f"--{level}-signoff", required=True)
        parser.add_argument(f"--{level}-whole", required=True)
        parser.add_argument(f"--{level}-def", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--flat", nargs="+", default=[])
    parser.add_argument("--period-ns", type=float, help="clock period, instead of the sign-off reports' period_ns")
    parser.add_argument("--part-floorplan-def", help="partition DEF after floorplan, for starting utilization")
    parser.add_argument("--part-placed-def", help="partition DEF after placement")
    parser.add_argument("--flat-endpoints", help="flat run's endpoints in report_checks summary format, func SS")
    return parser


def grade_parser():
    parser = argparse.ArgumentParser(prog="release_compare.py", add_help=False)
    parser.add_argument("--grades", action="store_true",
                        help="the two releases are speed grades, different or the same: each counts power over its own "
                             "window, and energy per cycle, leakage by threshold, repair buffers, utilization "
                             "and setup by path class are added")
    return parser


def split_releases(argv):
    starts = [index for index, word in enumerate(argv) if word == "--label"]
    if len(starts) != 2:
        raise Failure("give exactly two releases, each starting with --label")
    return argv[:starts[0]], [argv[starts[0]:starts[1]], argv[starts[1]:]]


def main():
    if any(word in ("-h", "--help") for word in sys.argv[1:]):
        grade_parser().print_help()
        print()
        release_parser().print_help()
        return 0
    try:
        options, words = split_releases(sys.argv[1:])
        grades = grade_parser().parse_args(options).grades
        releases = [vars(release_parser().parse_args(release)) for release in words]
        macros = None
        for release in releases:
            given = [option.replace("_", "-") for option in GRADE_OPTIONS if release[option] is not None]
            if given and not grades:
                raise Failure(f"release {release['label']}: --{given[0]} goes with --grades only")
            release["grades"] = grades
            if grades:
                release["period"], release["period_source"] = clock_period(release)
            if release["part_floorplan_def"] or release["part_placed_def"]:
                macros = macros or read_lef_macros(lef_paths([]))
            release["macros"] = macros

        table = {}
        order = []
        sources = []
        for release in releases:
            part = {}
            found = {}
            levels = [(level, name, None) for level, name in (("part", "partition"), ("top", "top"))]
            if release["flat_endpoints"] is not None:
                levels.append((None, "flat", release["flat_endpoints"]))
            for level, name, path in levels:
                if level is None:
                    rows = class_rows(worst_by_class(read_summary(path), path), "flat setup slack")
                else:
                    rows, source = level_figures(level, release, part)
                    sources.append((release["label"], name, source))
                for label, value, kind, relative in rows:
                    key = (label, name)
                    if key not in order:
                        order.append(key)
                    found[key] = (value, kind, relative)
            table[release["label"]] = found
            for path in release["flat"]:
                with open(path) as handle:
                    release.setdefault("flat_text", []).append((path, handle.read().rstrip("\n")))
                if not release["flat_text"][-1][1].strip():
                    raise Failure(f"{path} is empty")

        first, second = (release["label"] for release in releases)
        for label in (first, second):
            missing = [key for key in order if key not in table[label]]
            if missing:
                raise Failure(f"release {label} has no figure {missing[0][0]} ({missing[0][1]})")
        if grades:
            windows = {}
            for label, _, source in sources:
                windows.setdefault(label, set()).add(source["span"])
            for label, spans in windows.items():
                if len(spans) != 1:
                    raise Failure(f"the levels of release {label} count power over different windows: "
                                  f"{sorted(spans)}")
        else:
            spans = {source["span"] for _, _, source in sources}
            if len(spans) != 1:
                raise Failure(f"the releases count power over different windows: {sorted(spans)}")

        body = []
        for key in order:
            old, kind, relative = table[first][key]
            new = table[second][key][0]
            if kind == "class" and old is None and new is None:
                continue
            body.append([key[0], key[1], shown(old, kind), shown(new, kind), change(old, new, kind, relative)])
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"release_compare: {error}", file=sys.stderr)
        return 1

    if grades:
        described = []
        for release in releases:
            start, end = windows[release["label"]].pop()
            period = release["period"]
            described.append(f"{instant(start)} to {instant(end)} ns ({(end - start) / period:,.0f} cycles of "
                             f"{period:.4f} ns) for release {release['label']}")
        periods = {release["period"] for release in releases}
        kind = ("are different speed grades, so power is" if len(periods) > 1 else
                "are the same speed grade, compared with the rows for grades, and power is")
        print(f"Generated by scripts/release_compare.py. The releases {kind} "
              f"in mW at TT over each one's own FIR window of the bench's workload run, "
              f"{' and '.join(described)}, except the whole-run rows. Energy per cycle is that power less the "
              f"fixed macro figures, times the clock period. Change is release {second} less release {first} "
              f"in the row's unit, with the relative change in parentheses for power, energy, leakage, counts, "
              f"area and wires.")
    else:
        start, end = spans.pop()
        print(f"Generated by scripts/release_compare.py. Power is in mW at TT over the FIR window, "
              f"{start:,.0f} to {end:,.0f} ns of the bench's workload run, except the whole-run rows. "
              f"Change is release {second} less release {first} in the row's unit, with the relative change "
              f"in parentheses for power, counts, area and wires.")
    print()
    print(simple_table(["Figure", "Level", f"Release {first}", f"Release {second}", "Change"], body))
    print()
    print("Sources:")
    print()
    by_label = {release["label"]: release for release in releases}
    for label, name, source in sources:
        line = (f"* Release {label}, {name}: FIR window ``{source['window']}``, whole run ``{source['whole']}``, "
                f"timing, size, wires and skew ``{source['signed']}``, layout ``{source['def']}``")
        if grades:
            release = by_label[label]
            line += (f", clock period {release['period']:.4f} ns {release['period_source']}, leakage "
                     f"``{source['leakage']}``, setup by path class ``{source['timing']}``")
            if name == "partition":
                for option, stage in (("part_floorplan_def", "floorplan"), ("part_placed_def", "placement")):
                    if release[option] is not None:
                        line += f", {stage} ``{release[option]}``"
        print(line + ".")
    if grades:
        for release in releases:
            if release["flat_endpoints"] is not None:
                print(f"* Release {release['label']}, flat: setup by path class "
                      f"``{release['flat_endpoints']}``.")
    print()
    print("At the top, the whole run counts every partition with the partition's own whole-run power_mw. "
          "Units follow scripts/power_units.py, with the lanes of each unit summed.")
    if grades:
        print()
        print("The fixed macro figures are sign-off's power.macro_mw of each register-file and coefficient "
              "macro, and the cluster's include those of all four partitions. Leakage by threshold flavour sums "
              "the leakage column of sign-off's per-instance power table, with the macros apart, and adds up "
              "to sign-off's leakage_power_mw. Hold buffers are the final DEF's instances named hold and a "
              "number, repair buffers those named rebuffer or split and a number, at every hierarchy level. "
              "Starting and placed utilization are the cell and macro area over the rows' core area, as "
              "scripts/check_floorplan.py computes them. Setup by path class is the worst slack of each class "
              "of scripts/timing_classes.py among sign-off's func SS endpoints, and among the worst endpoints "
              "that the flat file lists. None listed means that no endpoint of the class is there.")
    for release in releases:
        for path, text in release.get("flat_text", []):
            print()
            print(f"Flat timing of release {release['label']}, from ``{path}``::")
            print()
            for line in text.split("\n"):
                print(f"   {line}".rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
