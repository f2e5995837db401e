#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import sys
from decimal import Decimal

# coordinates are held as integers of 0.1 nm, so that unions and arrays are exact
UNITS_PER_MICRON = 10000
LINE_WIDTH = 140
GRID_LIMIT = 4_000_000

NUMBER = re.compile(r"-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
MACRO_CLASSES = {"COVER", "RING", "BLOCK", "PAD", "CORE", "ENDCAP"}
DIRECTIONS = {"INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK", "SCAN", "TIEOFF"}
SHAPES = {"ABUTMENT", "RING", "FEEDTHRU"}
PIN_VALUES = {"DIRECTION": DIRECTIONS, "USE": USES, "SHAPE": SHAPES}
PORT_CLASSES = {"NONE", "CORE", "BUMP"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class LefError(Exception):
    pass


class Reader:
    token_pattern = re.compile(r'"[^"]*"|#.*|;|[^\s;"#]+|"')

    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for match in self.token_pattern.finditer(line):
                    text = match.group(0)
                    if text.startswith("#"):
                        break
                    if text == '"':
                        raise LefError(f"{path}:{number}: unterminated string")
                    self.tokens.append((text, number))
        self.position = 0

    def line(self):
        if not self.tokens:
            return 0
        return self.tokens[min(self.position, len(self.tokens) - 1)][1]

    def fail(self, text, line=None):
        raise LefError(f"{self.path}:{self.line() if line is None else line}: {text}")

    def at_end(self):
        return self.position >= len(self.tokens)

    def peek(self):
        if self.at_end():
            self.fail("unexpected end of file")
        return self.tokens[self.position][0]

    def take(self):
        text = self.peek()
        self.position += 1
        return text

    def statement(self):
        # only shapes may run over several lines, so a missing ';' cannot join two statements
        line = self.line()
        words = []
        while self.peek() != ";":
            words.append(self.take())
            if self.tokens[self.position - 1][1] != line and words[0] not in ("RECT", "POLYGON"):
                self.fail(f"{words[0]} statement without ';'", line)
        self.take()
        if not words:
            self.fail("empty statement", line)
        return words, line

    def expect_end(self, name):
        line = self.line()
        words = [self.take()]
        if name is not None:
            words.append(self.take())
        if words != ["END"] + ([name] if name is not None else []):
            self.fail(f"expected END {name or ''}, found {' '.join(words)}".rstrip(), line)


def to_units(reader, text, line):
    if not NUMBER.fullmatch(text):
        reader.fail(f"'{text}' is not a number", line)
    value = Decimal(text) * UNITS_PER_MICRON
    if value != value.to_integral_value():
        reader.fail(f"{text} has more than four decimals", line)
    return int(value)


def numbers(reader, words, count, line, keyword):
    if len(words) != count:
        reader.fail(f"{keyword} takes {count} values, found {len(words)}", line)
    return [to_units(reader, word, line) for word in words]


def collinear(first, second, third):
    return (second[0] - first[0]) * (third[1] - second[1]) == (second[1] - first[1]) * (third[0] - second[0])


def simplify(points):
    result = []
    for point in points:
        if result and point == result[-1]:
            continue
        while len(result) >= 2 and collinear(result[-2], result[-1], point):
            result.pop()
        result.append(point)
    while len(result) >= 2 and result[-1] == result[0]:
        result.pop()
    while len(result) >= 3:
        if collinear(result[-2], result[-1], result[0]):
            result.pop()
        elif collinear(result[-1], result[0], result[1]):
            result.pop(0)
        else:
            break
    return result


def signed_area(points):
    return sum(points[i - 1][0] * points[i][1] - points[i][0] * points[i - 1][1] for i in range(len(points)))


def rotate_to_lowest(points):
    start = points.index(min(points))
    return points[start:] + points[:start]


def read_lef(path):
    reader = Reader(path)
    header = {}
    macros = []
    while not reader.at_end():
        line = reader.line()
        keyword = reader.peek()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            words, _ = reader.statement()
            if len(words) != 2:
                reader.fail(f"{keyword} takes one value", line)
            header[keyword.lower()] = words[1].strip('"')
        elif keyword == "UNITS":
            reader.take()
            while reader.peek() != "END":
                words, statement_line = reader.statement()
                if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3 or not words[2].isdigit():
                    reader.fail(f"UNITS statement not understood: {' '.join(words)}", statement_line)
                header["database_microns"] = int(words[2])
            reader.expect_end("UNITS")
        elif keyword == "MACRO":
            macros.append(read_macro(reader))
        elif keyword == "END":
            reader.expect_end("LIBRARY")
            if not reader.at_end():
                reader.fail("text after END LIBRARY")
        else:
            reader.fail(f"statement not understood: {keyword}", line)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, exactly one expected")
    macro = macros[0]
    macro["lef"] = header
    return macro


def read_macro(reader):
    reader.take()
    name = reader.take()
    macro = {"macro": name, "class": None, "foreign": [], "origin": [0, 0], "size": None, "symmetry": [],
             "site": [], "pins": {}, "obs": {}}
    while True:
        keyword = reader.peek()
        if keyword == "END":
            reader.expect_end(name)
            break
        if keyword == "PIN":
            line = reader.line()
            reader.take()
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                reader.fail(f"pin {pin_name} given twice", line)
            macro["pins"][pin_name] = read_pin(reader, pin_name)
            continue
        if keyword == "OBS":
            reader.take()
            for layer, content in read_shapes(reader, port=False)["layers"].items():
                merged = macro["obs"].setdefault(layer, {"rect": [], "polygon": []})
                merged["rect"].extend(content["rect"])
                merged["polygon"].extend(content["polygon"])
            continue
        words, line = reader.statement()
        if keyword == "CLASS" and 2 <= len(words) <= 3 and words[1] in MACRO_CLASSES:
            macro["class"] = " ".join(words[1:])
        elif keyword == "FOREIGN" and len(words) in (2, 4, 5):
            if len(words) == 5 and words[4] not in ORIENTATIONS:
                reader.fail(f"FOREIGN orientation {words[4]} not understood", line)
            macro["foreign"].append([words[1]] + [to_units(reader, word, line) for word in words[2:4]] + words[4:])
        elif keyword == "ORIGIN":
            macro["origin"] = numbers(reader, words[1:], 2, line, "ORIGIN")
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = numbers(reader, [words[1], words[3]], 2, line, "SIZE")
        elif keyword == "SYMMETRY" and set(words[1:]) <= {"X", "Y", "R90"}:
            macro["symmetry"] = sorted(words[1:])
        elif keyword == "SITE" and len(words) == 2:
            macro["site"].append(words[1])
        else:
            reader.fail(f"MACRO statement not understood: {' '.join(words)}", line)
    if macro["size"] is None:
        reader.fail(f"macro {name} has no SIZE")
    return macro


def read_pin(reader, name):
    pin = {"direction": None, "use": None, "shape": None, "ports": []}
    while True:
        keyword = reader.peek()
        if keyword == "END":
            reader.expect_end(name)
            return pin
        if keyword == "PORT":
            reader.take()
            pin["ports"].append(read_shapes(reader, port=True))
            continue
        words, line = reader.statement()
        value = " ".join(words[1:])
        if value in PIN_VALUES.get(keyword, ()):
            pin[keyword.lower()] = value
        else:
            reader.fail(f"PIN statement not understood: {' '.join(words)}", line)


def read_shapes(reader, port):
    shapes = {"class": None, "layers": {}}
    layer = None
    while True:
        if reader.peek() == "END":
            reader.expect_end(None)
            return shapes
        words, line = reader.statement()
        keyword = words[0]
        if keyword == "LAYER" and len(words) == 2:
            layer = shapes["layers"].setdefault(words[1], {"rect": [], "polygon": []})
        elif keyword == "CLASS" and port and len(words) == 2 and words[1] in PORT_CLASSES:
            shapes["class"] = words[1]
        elif keyword in ("RECT", "POLYGON") and layer is None:
            reader.fail(f"{keyword} before LAYER", line)
        elif keyword == "RECT":
            x1, y1, x2, y2 = numbers(reader, words[1:], 4, line, "RECT")
            layer["rect"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "POLYGON":
            if len(words) < 7 or len(words) % 2 == 0:
                reader.fail("POLYGON takes three or more points", line)
            values = numbers(reader, words[1:], len(words) - 1, line, "POLYGON")
            points = simplify(list(zip(values[0::2], values[1::2])))
            if len(points) < 3:
                reader.fail("POLYGON encloses no area", line)
            layer["polygon"].append((line, points))
        else:
            reader.fail(f"{'PORT' if port else 'OBS'} statement not understood: {' '.join(words)}", line)


def union_outline(path, layer, content):
    # union on the grid of every edge, traced into loops that keep the region on their left
    xs = set()
    ys = set()
    rectangles = [rect for rect in content["rect"] if rect[0] < rect[2] and rect[1] < rect[3]]
    for x1, y1, x2, y2 in rectangles:
        xs.update((x1, x2))
        ys.update((y1, y2))
    polygons = []
    for line, points in content["polygon"]:
        edges = []
        for index, (x, y) in enumerate(points):
            previous = points[index - 1]
            if previous[0] != x and previous[1] != y:
                raise LefError(f"{path}:{line}: obstruction polygon on {layer} is not rectilinear")
            if previous[0] == x:
                edges.append((x, min(y, previous[1]), max(y, previous[1])))
            xs.add(x)
            ys.add(y)
        polygons.append(edges)
    xs = sorted(xs)
    ys = sorted(ys)
    if len(xs) * len(ys) > GRID_LIMIT:
        raise LefError(f"{path}: obstructions on {layer} need a grid of {len(xs)} x {len(ys)}, above the limit")
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}

    filled = [[False] * max(len(xs) - 1, 0) for _ in range(max(len(ys) - 1, 0))]
    for x1, y1, x2, y2 in rectangles:
        for j in range(row[y1], row[y2]):
            filled[j][column[x1]:column[x2]] = [True] * (column[x2] - column[x1])
    for edges in polygons:
        for j in range(len(ys) - 1):
            crossings = sorted(x for x, low, high in edges if low <= ys[j] and high >= ys[j + 1])
            for start, end in zip(crossings[0::2], crossings[1::2]):
                filled[j][column[start]:column[end]] = [True] * (column[end] - column[start])

    def inside(i, j):
        return 0 <= j < len(filled) and 0 <= i < len(filled[j]) and filled[j][i]

    outgoing = {}
    for j, cells in enumerate(filled):
        for i, cell in enumerate(cells):
            if not cell:
                continue
            if not inside(i, j - 1):
                outgoing.setdefault((i, j), []).append((1, 0))
            if not inside(i + 1, j):
                outgoing.setdefault((i + 1, j), []).append((0, 1))
            if not inside(i, j + 1):
                outgoing.setdefault((i + 1, j + 1), []).append((-1, 0))
            if not inside(i - 1, j):
                outgoing.setdefault((i, j + 1), []).append((0, -1))

    # the lowest remaining vertex is never one where two loops touch, so each loop closes where it began
    loops = []
    while outgoing:
        start = min(outgoing)
        vertex = start
        direction = None
        points = []
        while True:
            choices = outgoing[vertex]
            if direction is None:
                step = choices[0]
            else:
                left = (-direction[1], direction[0])
                right = (direction[1], -direction[0])
                step = next(choice for choice in (left, direction, right) if choice in choices)
            choices.remove(step)
            if not choices:
                del outgoing[vertex]
            points.append((xs[vertex[0]], ys[vertex[1]]))
            vertex = (vertex[0] + step[0], vertex[1] + step[1])
            direction = step
            if vertex == start:
                break
        loops.append(rotate_to_lowest(simplify(points)))
    return sorted(loops)


def arrays(rectangles):
    # rows of equal rectangles at a constant step, along x first and then along y
    remaining = sorted(rectangles)
    found = []
    for along_x in (True, False):
        groups = {}
        for x1, y1, x2, y2 in remaining:
            key = (y1, y2, x2 - x1) if along_x else (x1, x2, y2 - y1)
            groups.setdefault(key, []).append((x1, y1, x2, y2))
        left = []
        for group in groups.values():
            group.sort()
            index = 0
            while index < len(group):
                end = index + 1
                step = None
                if end < len(group):
                    step = tuple(b - a for a, b in zip(group[index], group[end]))
                    while end < len(group) and tuple(b - a for a, b in zip(group[end - 1], group[end])) == step:
                        end += 1
                if step and any(step) and end - index >= 3:
                    found.append(group[index] + (step[0], step[1], end - index))
                    index = end
                else:
                    left.append(group[index])
                    index += 1
        remaining = sorted(left)
    return sorted(found), remaining


def expand(array):
    x1, y1, x2, y2, dx, dy, count = array
    return [(x1 + k * dx, y1 + k * dy, x2 + k * dx, y2 + k * dy) for k in range(count)]


def pin_order(name):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", name)]


def microns(value):
    if value % UNITS_PER_MICRON == 0:
        return value // UNITS_PER_MICRON
    return float(Decimal(value) / UNITS_PER_MICRON)


def units(value):
    return round(value * UNITS_PER_MICRON)


def flat(points):
    return [microns(value) for point in points for value in point]


def reduce_macro(path, macro):
    pins = {}
    for name in sorted(macro["pins"], key=pin_order):
        pin = macro["pins"][name]
        ports = []
        for port in pin["ports"]:
            layers = {}
            for layer in sorted(port["layers"]):
                content = port["layers"][layer]
                found, single = arrays(content["rect"])
                shapes = {}
                if single:
                    shapes["rect"] = [[microns(value) for value in rect] for rect in single]
                if found:
                    shapes["array"] = [[microns(value) for value in array[:6]] + [array[6]] for array in found]
                if content["polygon"]:
                    loops = []
                    for _, points in content["polygon"]:
                        loops.append(rotate_to_lowest(points if signed_area(points) > 0 else points[::-1]))
                    shapes["polygon"] = [flat(loop) for loop in sorted(loops)]
                layers[layer] = shapes
            entry = {"layers": layers}
            if port["class"]:
                entry["class"] = port["class"]
            ports.append(entry)
        ports.sort(key=lambda entry: json.dumps(entry, sort_keys=True))
        reduced = {"direction": pin["direction"], "use": pin["use"]}
        if pin["shape"]:
            reduced["shape"] = pin["shape"]
        reduced["ports"] = ports
        pins[name] = reduced
    obs = {layer: [flat(loop) for loop in union_outline(path, layer, macro["obs"][layer])]
           for layer in sorted(macro["obs"])}
    return {
        "lef": dict(sorted(macro["lef"].items())),
        "macro": macro["macro"],
        "class": macro["class"],
        "foreign": [[item[0]] + [microns(value) for value in item[1:3]] + item[3:] for item in macro["foreign"]],
        "origin": [microns(value) for value in macro["origin"]],
        "size": [microns(value) for value in macro["size"]],
        "symmetry": macro["symmetry"],
        "site": macro["site"],
        "pins": pins,
        "obs": obs,
    }


def reduce_lef(path):
    reduced = reduce_macro(path, read_lef(path))
    return json.loads(json.dumps(reduced))


def layer_shapes(shapes):
    rectangles = [tuple(units(value) for value in rect) for rect in shapes.get("rect", [])]
    for array in shapes.get("array", []):
        rectangles.extend(expand([units(value) for value in array[:6]] + [array[6]]))
    polygons = [tuple(units(value) for value in polygon) for polygon in shapes.get("polygon", [])]
    return sorted(rectangles), sorted(polygons)


def layout(value, indent=0):
    compact = json.dumps(value, separators=(", ", ": "))
    if len(compact) + indent <= LINE_WIDTH or not isinstance(value, (dict, list)) or not value:
        return compact
    inner = " " * (indent + 1)
    if isinstance(value, dict):
        items = [f"{inner}{json.dumps(key)}: {layout(item, indent + 1)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + " " * indent + "}"
    items = [inner + layout(item, indent + 1) for item in value]
    return "[\n" + ",\n".join(items) + "\n" + " " * indent + "]"


def main():
    parser = argparse.ArgumentParser(description="Reduce a macro LEF to a canonical JSON abstract.")
    parser.add_argument("lef")
    parser.add_argument("--output", "-o", required=True)
    parser.add_argument("--source", required=True, help="what the LEF is, written into the JSON")
    arguments = parser.parse_args()

    try:
        reduced = reduce_lef(arguments.lef)
        with open(arguments.lef, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    document = {"generated": f"by scripts/abstract_ref.py from {arguments.source}", "source_sha256": digest}
    document.update(reduced)
    with open(arguments.output, "w") as handle:
        handle.write(layout(document) + "\n")

    shapes = 0
    for pin in reduced["pins"].values():
        for port in pin["ports"]:
            for content in port["layers"].values():
                rectangles, polygons = layer_shapes(content)
                shapes += len(rectangles) + len(polygons)
    print(f"{reduced['macro']}: {len(reduced['pins'])} pins, {shapes} pin shapes, "
          f"{len(reduced['obs'])} obstruction layers, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
