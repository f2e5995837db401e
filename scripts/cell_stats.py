#!/usr/bin/env python3

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KINDS = ("logic", "tap", "fill", "decap")
BRIDGE_UM = 5.0
NOT_INSTANCES = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                 "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}


class StatsError(Exception):
    pass


def classify(master):
    match = KIT_CELL.match(master)
    if not match:
        return None
    kind = "logic"
    for prefix, name in PHYSICAL.items():
        if match.group(1).startswith(prefix):
            kind = name
    return kind, FLAVOURS[match.group(2)]


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        try:
            handle = open(path)
        except OSError as error:
            raise StatsError(f"{path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"size": None, "class": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS":
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def read_def(path):
    design = {"units": None, "rows": [], "components": []}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise StatsError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "ROW":
                    # ROW name site x y orient DO count BY 1 STEP step 0
                    if len(words) < 12 or words[6] != "DO" or words[10] != "STEP":
                        raise StatsError(f"{path}:{number}: unparsed ROW")
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11]), words[2]))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise StatsError(f"{path}:{number}: unparsed component")
            component = {"name": statement[1], "master": statement[2], "box": None, "orient": "N", "location": None}
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["location"] = (int(statement[index + 2]), int(statement[index + 3]))
                    component["orient"] = statement[index + 5]
            design["components"].append(component)
            statement = []
    if design["units"] is None:
        raise StatsError(f"{path}: no UNITS")
    if not design["components"]:
        raise StatsError(f"{path}: no COMPONENTS")
    return design


def read_netlist(path, top):
    # instances of each module; hierarchy is expanded later
    try:
        text = open(path).read()
    except OSError as error:
        raise StatsError(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)(?=[\s(;])(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.groups()
        header_end = body.find(";")
        instances = Counter()
        for statement in body[header_end + 1:].split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] in NOT_INSTANCES:
                continue
            if not re.fullmatch(r"[A-Za-z_][\w$]*|\\\S+", words[0]):
                raise StatsError(f"{path}: unparsed statement in {name}: {statement.strip()[:60]}")
            instances[words[0]] += 1
        modules[name] = instances
    if not modules:
        raise StatsError(f"{path}: no module")
    if top is None:
        used = {master for instances in modules.values() for master in instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise StatsError(f"{path}: {len(roots)} top modules, name one with NAME=FILE")
        top = roots[0]
    if top not in modules:
        raise StatsError(f"{path}: no module {top}")

    def flatten(name, depth):
        if depth > 32:
            raise StatsError(f"{path}: hierarchy too deep at {name}")
        masters = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    masters[leaf] += count * leaf_count
            else:
                masters[master] += count
        return masters

    return top, flatten(top, 0)


class Level:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.cells = defaultdict(Counter)
        self.macros = Counter()
        self.blocks = Counter()
        self.area = defaultdict(float)
        self.core_area = None


def count_masters(level, masters, lefs, level_names):
    for master, count in masters.items():
        if master in level_names:
            level.blocks[master] += count
            continue
        kind = classify(master)
        if kind:
            level.cells[kind[0]][kind[1]] += count
        elif master in lefs and (lefs[master]["class"] or "").startswith("BLOCK"):
            level.macros[master] += count
        elif lefs:
            raise StatsError(f"{level.path}: {master} is neither a kit cell nor a macro in the LEFs")
        else:
            level.macros[master] += count


def core_area(design, lefs, path):
    # rows are cut around macros and their keep-outs, so a band spans from its first to its last
    # row or macro, and a band cut short between two wider ones within BRIDGE_UM (keep-out rows
    # beside a macro at the core edge) takes the span that both of them share
    if not design["rows"]:
        raise StatsError(f"{path}: no ROW")
    bands = defaultdict(list)
    for x, y, count, step, _ in design["rows"]:
        bands[y].append((x, x + count * step))
    ys = sorted(bands)
    if len(ys) < 2:
        raise StatsError(f"{path}: a single row gives no row height")
    pitch = min(b - a for a, b in zip(ys, ys[1:]))
    for component in design["components"]:
        size = lefs.get(component["master"], {}).get("size")
        if classify(component["master"]) or size is None or component["location"] is None:
            continue
        width, height = (size[1], size[0]) if component["orient"] in ("E", "W", "FE", "FW") else size
        x0, y0 = component["location"]
        x1 = x0 + round(width * design["units"])
        y1 = y0 + round(height * design["units"])
        for y in ys:
            if y < y1 and y + pitch > y0:
                bands[y].append((x0, x1))
    spans = {y: (min(start for start, _ in bands[y]), max(end for _, end in bands[y])) for y in ys}

    reach = BRIDGE_UM * design["units"]
    total = 0
    for y, (low, high) in spans.items():
        below = [spans[other] for other in ys if y - reach <= other < y]
        above = [spans[other] for other in ys if y < other <= y + reach]
        if below and above:
            shared_low = max(min(span[0] for span in below), min(span[0] for span in above))
            shared_high = min(max(span[1] for span in below), max(span[1] for span in above))
            low = min(low, shared_low)
            high = max(high, shared_high)
        total += (high - low) * pitch
    return total / design["units"] ** 2


def read_level(name, path, lefs, level_names):
    level = Level(name, path)
    if path.endswith(".def"):
        if not lefs:
            raise StatsError(f"{path}: a DEF needs the LEFs")
        design = read_def(path)
        masters = Counter(component["master"] for component in design["components"])
        count_masters(level, masters, lefs, level_names)
        for master, count in masters.items():
            if master not in lefs or lefs[master]["size"] is None:
                raise StatsError(f"{path}: no LEF size for {master}")
            width, height = lefs[master]["size"]
            kind = classify(master)
            group = kind[0] if kind else ("block" if master in level_names else "macro")
            level.area[group] += count * width * height
        level.core_area = core_area(design, lefs, path)
    else:
        _, masters = read_netlist(path, name)
        count_masters(level, masters, lefs, level_names)
    if not any(level.cells["logic"].values()):
        raise StatsError(f"{path}: no logic cells")
    return level


def flat_counts(level, levels, depth=0):
    if depth > 8:
        raise StatsError(f"{level.name}: levels nest too deep")
    cells = defaultdict(Counter)
    for kind, flavours in level.cells.items():
        cells[kind].update(flavours)
    macros = Counter(level.macros)
    area = defaultdict(float, {key: value for key, value in level.area.items() if key != "block"})
    for block, count in level.blocks.items():
        inner_cells, inner_macros, inner_area = flat_counts(levels[block], levels, depth + 1)
        for kind, flavours in inner_cells.items():
            for flavour, number in flavours.items():
                cells[kind][flavour] += count * number
        for macro, number in inner_macros.items():
            macros[macro] += count * number
        for key, value in inner_area.items():
            area[key] += count * value
    return cells, macros, area


def report(label, cells, macros, area, core, cap):
    every = sum(sum(flavours.values()) for flavours in cells.values())
    slvt = sum(flavours["SLVT"] for flavours in cells.values())
    logic = sum(cells["logic"].values())
    for kind in KINDS:
        flavours = cells.get(kind, Counter())
        print(f"{label} {kind} cells: {sum(flavours.values())} "
              f"(SLVT {flavours['SLVT']}, LVT {flavours['LVT']}, RVT {flavours['RVT']})")
    print(f"{label} macros: {sum(macros.values())} "
          f"({', '.join(f'{count} {name}' for name, count in sorted(macros.items())) or 'none'})")
    print(f"{label} cells: {every} standard cells, {every + sum(macros.values())} with the macros")
    if not every or not logic:
        print(f"{label} SLVT share: MISSED, no cells")
        return False
    passed = slvt / every <= cap
    print(f"{label} SLVT share: {100 * slvt / every:.2f}% of {every} cells, cap {100 * cap:.0f}% "
          f"{'met' if passed else 'MISSED'} ({100 * cells['logic']['SLVT'] / logic:.2f}% of the logic cells alone)")
    if core is not None:
        used = area["logic"] + area["tap"] + area["macro"]
        utilization = used / core
        sound = 0 < utilization <= 1
        passed = passed and sound
        print(f"{label} utilization: {100 * utilization:.1f}% ({used:.1f} um2 of cells, taps and macros "
              f"in a core of {core:.1f} um2){'' if sound else ' MISSED, not between 0 and 100%'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="cell counts by threshold flavour, SLVT share and utilization")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="a level's DEF or netlist, named by its design")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--slvt-cap", type=float, default=0.32)
    parser.add_argument("--label", default="", help="put before every level's name")
    args = parser.parse_args()
    start = time.monotonic()
    prefix = f"{args.label} " if args.label else ""

    try:
        lefs = read_lefs(args.lef)
        named = []
        for entry in args.level:
            name, separator, path = entry.partition("=")
            if not separator or not name or not path:
                raise StatsError(f"--level {entry}: want NAME=FILE")
            named.append((name, path))
        names = {name for name, _ in named}
        levels = {name: read_level(name, path, lefs, names) for name, path in named}
    except StatsError as error:
        print(f"cell_stats: FAIL {error}")
        return 1

    print("the SLVT cap counts every cell: logic, tap, fill and decap; macros and partitions are not cells")
    passed = True
    for name, level in levels.items():
        own_macros = level.macros + level.blocks
        area = defaultdict(float, level.area)
        area["macro"] += area.pop("block", 0.0)
        passed &= report(prefix + name, level.cells, own_macros, area, level.core_area, args.slvt_cap)
        if level.blocks and level.core_area is not None:
            blocks = level.area["block"]
            used = level.area["logic"] + level.area["tap"] + level.area["macro"]
            outside = level.core_area - blocks
            sound = 0 < used <= outside
            passed &= sound
            print(f"{prefix}{name} own utilization: {100 * used / outside:.1f}% ({used:.1f} um2 of its own cells, "
                  f"taps and macros in the {outside:.1f} um2 of its core outside its {sum(level.blocks.values())} "
                  f"blocks){'' if sound else ' MISSED, not between 0 and 100%'}")

    instanced = {block for level in levels.values() for block in level.blocks}
    roots = [name for name in levels if name not in instanced]
    if len(levels) > 1:
        if len(roots) != 1:
            print(f"cell_stats: FAIL {len(roots)} levels instantiate no other, so no cluster")
            return 1
        root = levels[roots[0]]
        cells, macros, area = flat_counts(root, levels)
        core = root.core_area if all(level.core_area for level in levels.values()) else None
        passed &= report(prefix + "cluster", cells, macros, area, core, args.slvt_cap)

    print(f"cell_stats run time: {time.monotonic() - start:.1f} s")
    print(f"cell_stats: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
