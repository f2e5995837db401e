"""Gate-level netlists as bit-parallel functions."""
import gzip
import random
import re
import sys

sys.setrecursionlimit(200000)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 1
            position = match.end()
            while depth:
                brace = text.find("}", position)
                opening = text.find("{", position, brace)
                if opening >= 0:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = brace + 1
            body = text[match.end():position]
            cell = {"inputs": [], "outputs": {}, "state": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat netlist: instances with their master and pin connections, and the driver of each net."""

    def __init__(self, path, top):
        text = open(path).read()
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S).group(1)
        self.inputs = set()
        self.outputs = set()
        for direction, body in re.findall(r"\b(input|output)\s+([^;]*);", module):
            bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body)
            names = [unescape(name) for name in (bus.group(3) if bus else body).split(",")]
            for name in names:
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.aliases = {}
        for left, right in re.findall(r"\bassign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", module):
            self.aliases[unescape(left)] = unescape(right)
        self.instances = {}
        pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w]*)\s*\((.*?)\);", re.S | re.M)
        for master, name, body in pattern.findall(module):
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
                if net.startswith("{"):
                    parts = [unescape(part) for part in net.strip("{} ").split(",")]
                    for bit, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{bit}]"] = part
                else:
                    pins[pin] = unescape(net)
            self.instances[unescape(name)] = (master, pins)
        self.loads = {}
        self.drivers = {}

    def apply(self, lines):
        """The patch's connections, on this netlist in memory."""
        for line in lines:
            fields = line.split()
            if fields[0] in ("connect", "reconnect"):
                _, instance, pin, net = fields
                self.instances[instance][1][pin] = net

    def index(self, library):
        self.library = library
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if not net:
                    continue
                if cell is not None and pin in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                elif cell is None and net not in self.inputs:
                    # boxes: a pin that drives a net nobody else drives is an output
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (master, pins) in self.instances.items():
            if master in library:
                continue
            for pin, net in pins.items():
                if net and net not in self.drivers and net not in self.inputs and not self.is_constant(net):
                    self.drivers[net] = (name, pin)

    @staticmethod
    def is_constant(net):
        return net in ("1'b0", "1'b1", "1'h0", "1'h1")


class OutsideSpace(Exception):
    pass


def truth_table(index, count):
    """Bit j is bit `index` of j, over 2**count patterns."""
    if index < 3:
        byte = (0xAA, 0xCC, 0xF0)[index]
        return int.from_bytes(bytes([byte]) * (1 << max(count - 3, 0)), "little") & ((1 << (1 << count)) - 1)
    run = 1 << (index - 3)
    block = bytes(run) + b"\xff" * run
    return int.from_bytes(block * (1 << (count - 1 - index)), "little")


def support(netlist, library, net, held):
    """The free variables in the combinational fan-in of a net."""
    keys = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        current = netlist.aliases.get(current, current)
        if current in seen:
            continue
        seen.add(current)
        if current in held or netlist.is_constant(current):
            continue
        if current in netlist.inputs:
            keys.add(current)
            continue
        instance, pin = netlist.drivers[current]
        master, pins = netlist.instances[instance]
        cell = library.get(master)
        if cell is None:
            keys.add(f"{instance}/{pin}")
        elif cell["state"]:
            keys.add(register_key(instance))
        else:
            stack.extend(pins[input_pin] for input_pin in cell["inputs"])
    return keys


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


class Simulator:
    """Values of nets over random patterns, one bit a pattern. Registers, latches, boxes and inputs are
    free variables named alike in both netlists; held inputs are constants."""

    def __init__(self, netlist, library, width, seed=1, held=None, space=None):
        self.netlist = netlist
        self.library = library
        self.held = held or {}
        self.seed = seed
        self.values = {}
        self.overrides = {}
        self.code = {}
        self.space = space
        self.renamed = {}
        if space is None:
            self.width = width
            self.mask = (1 << width) - 1
            self.variables = {}
        else:
            self.width = 1 << len(space)
            self.mask = (1 << self.width) - 1
            self.variables = {key: truth_table(index, len(space)) for index, key in enumerate(space)}

    def variable(self, key):
        """Bits of a bus are low-valued in half the patterns, so that decoders of small addresses fire."""
        if key not in self.variables:
            if self.space is not None:
                raise OutsideSpace(key)
            generator = random.Random(f"{self.seed}:{key}")
            value = generator.getrandbits(self.width)
            bus = re.match(r"(.*)\[(\d+)\]$", key)
            if bus:
                small = random.Random(f"{self.seed}:{bus.group(1)}:small").getrandbits(self.width)
                value &= self.mask if int(bus.group(2)) < 4 else ~small & self.mask
            self.variables[key] = value
        return self.variables[key]

    def value(self, net):
        if net in self.values:
            result = self.values[net]
            if isinstance(result, Exception):
                raise result
            return result
        try:
            result = self.evaluate(net)
        except (OutsideSpace, KeyError) as error:
            self.values[net] = error
            raise
        self.values[net] = result
        return result

    def evaluate(self, net):
        netlist = self.netlist
        if net in self.overrides:
            return self.overrides[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        if net in netlist.aliases:
            return self.value(netlist.aliases[net])
        if net in self.held:
            return self.mask if self.held[net] else 0
        if net in netlist.inputs:
            return self.variable(net)
        if net not in netlist.drivers:
            raise KeyError(f"net {net} has no driver")
        instance, pin = netlist.drivers[net]
        master, pins = netlist.instances[instance]
        cell = self.library.get(master)
        if cell is None:
            return self.variable(f"{instance}/{pin}")
        if cell["state"]:
            state = self.variable(self.renamed.get(instance, register_key(instance)))
            function = cell["outputs"].get(pin) or ""
            return (~state & self.mask) if pin.startswith("QN") or function.startswith("IQN") else state
        return self.gate(instance, pin)

    def gate(self, instance, pin, replaced=None):
        master, pins = self.netlist.instances[instance]
        cell = self.library[master]
        key = (master, pin)
        if key not in self.code:
            self.code[key] = python_function(cell["outputs"][pin])
        scope = {}
        for input_pin in cell["inputs"]:
            if replaced and input_pin in replaced:
                scope[input_pin] = replaced[input_pin]
            else:
                scope[input_pin] = self.value(pins[input_pin])
        return eval(self.code[key], {}, scope) & self.mask

    def cone(self, net, stop_at_state=True):
        """Instances in the combinational fan-in of a net."""
        seen = set()
        order = []
        stack = [net]
        while stack:
            current = stack.pop()
            current = self.netlist.aliases.get(current, current)
            if current not in self.netlist.drivers:
                continue
            instance, _ = self.netlist.drivers[current]
            if instance in seen:
                continue
            master, pins = self.netlist.instances[instance]
            cell = self.library.get(master)
            if cell is None or cell["state"]:
                continue
            seen.add(instance)
            order.append(instance)
            for input_pin in cell["inputs"]:
                stack.append(pins[input_pin])
        return order
