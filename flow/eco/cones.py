#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys

import numpy as np

WORDS = 96
MAX_LOADS = 6
CONSTANT_CELLS = {"0": "TIELOx1_ASAP7_75t_R", "1": "TIEHIx1_ASAP7_75t_R"}


class PatchError(Exception):
    pass


# Liberty: the function of every output pin, and which cells hold state

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match and cell is None:
                    cell = cells.setdefault(match.group(1), {"functions": {}, "inputs": set(), "state": False})
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", stripped)
                    if match and pin is None:
                        pin = {"name": match.group(2), "direction": None, "function": None}
                        pin_depth = depth
                    elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) or \
                            re.match(r"clock_gating_integrated_cell\s*:", stripped):
                        cell["state"] = True
                    elif pin is not None:
                        match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", stripped)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", stripped)
                        if match:
                            pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "output":
                        cell["functions"][pin["name"]] = pin["function"]
                    elif pin["direction"] == "input":
                        cell["inputs"].add(pin["name"])
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONES", expression)
    code = compile(expression.strip(), text, "eval")
    return code, names


# structural Verilog as the place-and-route tool writes it, flat

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bh][0-9a-fA-F]+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\S)")


def net_name(token):
    return token.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {"input": [], "output": []}
    instances = {}
    aliases = []
    for statement in re.split(r";(?=\s)", text):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
            for name in match.group(3).split(","):
                name = net_name(name)
                if match.group(1) is None:
                    ports.setdefault(head, []).append(name)
                else:
                    high, low = int(match.group(1)), int(match.group(2))
                    step = -1 if high >= low else 1
                    ports.setdefault(head, []).extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement + " ")
            if not match:
                raise PatchError(f"{path}: unread assignment {statement[:80]}")
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise PatchError(f"{path}: unread statement {statement[:80]}")
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^)]*?)\s*\)", body):
            pin, value = connection.group(1), connection.group(2)
            if not value.strip():
                continue
            if value.startswith("{"):
                parts = [net_name(part) for part in value[1:-1].split(",")]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part
            else:
                pins[pin] = net_name(value)
        instances[name] = (cell, pins)
    return ports, instances, aliases


# values of every net over random patterns, from the state and the inputs

def leaf_value(key, column_kinds):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    words = generator.integers(0, 2 ** 63, size=(3, WORDS), dtype=np.uint64) << np.uint64(1)
    words |= generator.integers(0, 2, size=(3, WORDS), dtype=np.uint64)
    dense = words[0]
    sparse = words[0] & words[1] & words[2]
    # a third of the patterns each are mostly zeros and mostly ones, so that long runs of equal low
    # bits (exact halves after the shift) are common
    return np.where(column_kinds == 0, dense, np.where(column_kinds == 1, sparse, ~sparse))


class Design:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports, self.instances, aliases = read_netlist(path)
        self.alias = dict(aliases)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                continue
            outputs = cells[cell]["functions"]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in outputs or (base in outputs and "[" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and net not in self.driver:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise PatchError(f"{self.path}: assignment loop at {net}")
        return net

    def value(self, net, column_kinds):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = np.zeros(WORDS, np.uint64)
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = ~np.zeros(WORDS, np.uint64)
                stack.pop()
                continue
            if current not in self.driver:
                if current in self.ports["input"]:
                    self.values[current] = leaf_value("port " + current, column_kinds)
                else:
                    raise PatchError(f"{self.path}: net {current} has no driver")
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell, pins = self.instances[instance]
            library = self.cells[cell]
            function = library["functions"].get(pin)
            if library["state"] or function is None:
                self.values[current] = leaf_value(f"{instance} {pin}", column_kinds)
                stack.pop()
                continue
            code, names = library["compiled"][pin]
            inputs = [self.resolve(pins.get(name, "1'b0")) for name in names]
            missing = [item for item in inputs if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[item] for name, item in zip(names, inputs)}
            scope["ZERO"] = np.zeros(WORDS, np.uint64)
            scope["ONES"] = ~np.zeros(WORDS, np.uint64)
            self.values[current] = eval(code, {}, scope)
            stack.pop()
        return self.values[net]

    def is_register(self, name):
        cell = self.instances[name][0]
        return cell in self.cells and self.cells[cell]["state"] and "D" in self.cells[cell]["inputs"]


def read_places(path):
    places = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "PINS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[re.sub(r"\\(.)", r"\1", match.group(1))] = (int(match.group(2)), int(match.group(3)))
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    name = "port " + re.sub(r"\\(.)", r"\1", match.group(1))
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and name:
                    places[name] = (int(match.group(1)), int(match.group(2)))
    return places


def is_buffer(design, net):
    if net not in design.driver:
        return False
    return design.instances[design.driver[net][0]][0].startswith(("BUF", "HB"))


def main():
    parser = argparse.ArgumentParser(description="the changed registers' cones of a new netlist, as a patch of the frozen one")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--frozen-def", required=True, help="the frozen layout, for the places of drivers")
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="outputs that layout rewires (scan), not compared")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    for cell in cells.values():
        cell["compiled"] = {pin: compile_function(text) for pin, text in cell["functions"].items() if text}
    frozen = Design(arguments.frozen, cells)
    eco = Design(arguments.eco, cells)
    for design in (frozen, eco):
        unknown = sorted({cell for cell, _ in design.instances.values() if cell not in cells})
        unknown = [cell for cell in unknown if not re.match(r"(TAPCELL|FILLER|DECAP)", cell)]
        if unknown:
            raise PatchError(f"{design.path}: cells without Liberty: {' '.join(unknown[:5])}")
    column_kinds = np.arange(WORDS) % 3

    # registers whose next state differs
    changed = []
    for name in sorted(eco.instances):
        if not eco.is_register(name):
            continue
        if name not in frozen.instances:
            raise PatchError(f"register {name} of the new netlist is not in the frozen one")
        new_net = eco.instances[name][1].get("D")
        old_net = frozen.instances[name][1].get("D")
        if not np.array_equal(eco.value(new_net, column_kinds), frozen.value(old_net, column_kinds)):
            changed.append(name)
    missing = [name for name in frozen.instances if frozen.is_register(name) and name not in eco.instances
               and not name.startswith("spare_")]
    if missing:
        raise PatchError(f"{len(missing)} registers of the frozen netlist are gone, such as {missing[0]}")
    print(f"registers with a new next state: {len(changed)}")
    for name in changed:
        print(f"  {name}")
    if not changed:
        raise PatchError("no register changed")

    # every other register, clock gate and macro input must read what it read before
    for name, (cell, pins) in eco.instances.items():
        if cell not in cells or name in changed:
            continue
        if not cells[cell]["state"] and any(cells[cell]["functions"].values()):
            continue
        for pin, net in pins.items():
            if pin in cells[cell]["functions"] or pin.split("[")[0] in cells[cell]["functions"]:
                continue
            if eco.is_register(name) and pin != "D":
                continue
            if name not in frozen.instances or pin not in frozen.instances[name][1]:
                continue
            if not np.array_equal(eco.value(net, column_kinds), frozen.value(frozen.instances[name][1][pin], column_kinds)):
                raise PatchError(f"{name}/{pin} changes but is no register input")
    for port in eco.ports["output"]:
        if any(port.startswith(prefix) for prefix in arguments.inserted):
            continue
        if not np.array_equal(eco.value(port, column_kinds), frozen.value(port, column_kinds)):
            raise PatchError(f"output {port} changes")

    # frozen nets by their values; spare cells' tie nets are no source
    places = read_places(arguments.frozen_def)
    known = {}
    for net in list(frozen.driver) + frozen.ports["input"]:
        if net.startswith("spare_"):
            continue
        instance = frozen.driver.get(net, (None,))[0]
        if instance is not None and instance.startswith("spare_"):
            continue
        place = places.get(instance if instance is not None else "port " + net)
        if place is None:
            raise PatchError(f"the driver of frozen net {net} has no place")
        loads = len(frozen.loads.get(net, []))
        leaf = instance is None or frozen.is_register(instance)
        # A gate's output with many loads already is left alone, and the new netlist's own copy of
        # the gate is taken instead, so that no frozen path slows down.
        if not leaf and loads > MAX_LOADS:
            continue
        key = frozen.value(net, column_kinds).tobytes()
        known.setdefault(key, []).append((net, place, is_buffer(frozen, net), loads, leaf))

    # Of equal nets the one driven nearest the changed register is taken, since the lanes hold
    # copies of the same decoded shift.
    added_loads = {}

    def nearest(candidates, anchor):
        free = [item for item in candidates if item[4] or item[3] + added_loads.get(item[0], 0) < MAX_LOADS]
        if not free:
            return None
        return min(free, key=lambda item: (abs(item[1][0] - anchor[0]) + abs(item[1][1] - anchor[1]),
                                           item[2], item[3]))[0]

    # walk back from each changed register until a net that the frozen netlist already carries
    mapped = {}
    reused = {}
    new_cells = {}
    new_nets = []
    constants = {}

    def place_net(net, anchor):
        net = eco.resolve(net)
        if net in mapped:
            return mapped[net]
        if (net, anchor) in reused:
            return reused[(net, anchor)]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            level = net[-1]
            if level not in constants:
                constants[level] = f"eco_tie_{level}"
                new_cells[constants[level]] = (CONSTANT_CELLS[level], {"H" if level == "1" else "L": f"eco_tie_{level}_net"})
                new_nets.append(f"eco_tie_{level}_net")
            mapped[net] = f"eco_tie_{level}_net"
            return mapped[net]
        key = eco.value(net, column_kinds).tobytes()
        choice = nearest(known[key], anchor) if key in known else None
        if choice is not None:
            reused[(net, anchor)] = choice
            return choice
        instance, _ = eco.driver[net]
        cell, pins = eco.instances[instance]
        if cells[cell]["state"]:
            raise PatchError(f"{net} comes from register {instance}, which the frozen netlist lacks")
        name = f"eco_{len(new_cells)}"
        connections = {}
        new_cells[name] = (cell, connections)
        for pin, pin_net in pins.items():
            if pin in cells[cell]["functions"]:
                local = f"{name}_{pin}"
                mapped[eco.resolve(pin_net)] = local
                new_nets.append(local)
                connections[pin] = local
        for pin, pin_net in pins.items():
            if pin not in cells[cell]["functions"]:
                connections[pin] = place_net(pin_net, anchor)
                added_loads[connections[pin]] = added_loads.get(connections[pin], 0) + 1
        return mapped[net]

    sys.setrecursionlimit(20000)
    reconnect = []
    for register in changed:
        reconnect.append((register, "D", place_net(eco.instances[register][1]["D"], places[register])))

    # new output nets that nothing reads stay off the patch
    read = {net for _, connections in new_cells.values() for pin, net in connections.items()}
    read |= {net for _, _, net in reconnect}

    with open(arguments.out, "w") as handle:
        for name, (cell, connections) in new_cells.items():
            handle.write(f"cell {name} {cell}\n")
        for net in new_nets:
            if net in read:
                handle.write(f"net {net}\n")
        for name, (cell, connections) in new_cells.items():
            for pin, net in sorted(connections.items()):
                if net in read or pin not in cells[cell]["functions"]:
                    handle.write(f"connect {name} {pin} {net}\n")
        for register, pin, net in reconnect:
            handle.write(f"reconnect {register} {pin} {net}\n")
    kinds = {}
    for cell, _ in new_cells.values():
        kinds[cell] = kinds.get(cell, 0) + 1
    print(f"cells new: {len(new_cells)}; frozen nets reused: {len(set(reused.values()))}")
    print("cells by kind: " + ", ".join(f"{cell} {count}" for cell, count in sorted(kinds.items())))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        print(f"cones: FAIL {error}")
        sys.exit(1)
