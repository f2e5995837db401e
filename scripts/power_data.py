import glob
import json
import os
import re
from collections import defaultdict

FLOP = re.compile(r"(DFF|SDF)")
LATCH = re.compile(r"(DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
FILL = re.compile(r"(FILLER|DECAP|TAPCELL)")

ACTIVITY = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def is_sequential(cell):
    return bool(FLOP.match(cell) or LATCH.match(cell) or CLOCK_GATE.match(cell))


def is_fill(cell):
    return bool(FILL.match(cell))


def is_buffer(cell):
    return bool(BUFFER.match(cell) or INVERTER.match(cell))


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": "", "pins": {}}
                cells[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                macro = None
                pin = None
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None and not macro["class"]:
                macro["class"] = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
    return cells


def lef_paths(extra):
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = sorted(glob.glob(os.path.join(home, "platforms", "asap7", "lef", "*.lef")))
    paths = [path for path in paths if "_tech_" not in path]
    if not paths:
        raise Failure(f"no LEF found under {home}/platforms/asap7/lef")
    return paths + list(extra or [])


class Layout:
    def __init__(self, path):
        self.dbu = 1000
        self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        section = None
        statement = ""
        net = None
        in_connections = False
        for line in open(path):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    self.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    self.die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement = stripped if stripped.startswith("-") else statement + " " + stripped
                if statement.endswith(";"):
                    match = PLACEMENT.match(statement)
                    if not match:
                        head = statement.split()
                        if len(head) < 3:
                            raise Failure(f"{path}: unreadable component: {statement[:80]}")
                        self.components[unescape(head[1])] = (head[2], None, None, "N")
                    else:
                        self.components[unescape(match.group(1))] = (
                            match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                    statement = ""
            elif section == "PINS":
                statement = stripped if stripped.startswith("-") else statement + " " + stripped
                if statement.endswith(";"):
                    match = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
                    self.ports[unescape(statement.split()[1])] = match.group(1) if match else "INOUT"
                    statement = ""
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = unescape(words[1])
                    self.nets[net] = []
                    in_connections = True
                    stripped = stripped[2 + len(words[1]):]
                if in_connections:
                    head = re.split(r"[+;]", stripped, maxsplit=1)
                    for instance, pin in CONNECTION.findall(head[0]):
                        self.nets[net].append((unescape(instance), unescape(pin)))
                    if len(head) > 1:
                        in_connections = False
        if not self.components or not self.nets:
            raise Failure(f"{path}: no components or no nets")

    def bounding_box(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return min(xs), min(ys), max(xs), max(ys)


class Netlist:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.cell = {name: entry[0] for name, entry in layout.components.items()}
        missing = sorted({cell for cell in self.cell.values() if cell not in library})
        if missing:
            raise Failure(f"no LEF for {', '.join(missing[:5])}; give it with --lef")
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    direction = layout.ports.get(pin, "INOUT")
                    if direction == "INPUT":
                        self.drivers[net].append((None, pin))
                    else:
                        self.sinks[net].append((None, pin))
                    continue
                if instance not in self.cell:
                    raise Failure(f"net {net} names {instance}, which is not a component")
                direction = library[self.cell[instance]]["pins"].get(pin)
                if direction is None:
                    raise Failure(f"{self.cell[instance]} has no pin {pin} (net {net})")
                if direction == "OUTPUT":
                    self.drivers[net].append((instance, pin))
                    self.outputs[instance].append((pin, net))
                else:
                    self.sinks[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))

    def is_block(self, instance):
        return self.library[self.cell[instance]]["class"] == "BLOCK"

    def net_of(self, instance, pin):
        for name, net in self.inputs[instance] + self.outputs[instance]:
            if name == pin:
                return net
        return None


class ClockNetwork:
    def __init__(self, netlist, roots):
        self.cells = {}
        self.net_gate = {}
        self.net_clock = {}
        self.stray = []
        queue = []
        for clock, port in roots:
            if not netlist.layout.ports.get(port):
                raise Failure(f"clock port {port} is not in the layout")
            for net, connections in netlist.layout.nets.items():
                if ("PIN", port) in connections:
                    self.net_gate[net] = None
                    self.net_clock[net] = clock
                    queue.append(net)
        if not queue:
            raise Failure("no clock net found at the clock ports")
        while queue:
            net = queue.pop()
            for instance, pin in netlist.sinks[net]:
                if instance is None:
                    continue
                cell = netlist.cell[instance]
                if netlist.is_block(instance) or FLOP.match(cell) or LATCH.match(cell):
                    continue
                if CLOCK_GATE.match(cell) and pin == "CLK":
                    self.cells[instance] = "gate"
                    gate = instance
                elif is_buffer(cell):
                    self.cells[instance] = "buffer"
                    gate = self.net_gate[net]
                else:
                    self.stray.append((instance, pin))
                    continue
                for _, out in netlist.outputs[instance]:
                    if out not in self.net_gate:
                        self.net_gate[out] = gate
                        self.net_clock[out] = self.net_clock[net]
                        queue.append(out)

    def gate_of(self, net):
        return self.net_gate.get(net, "untraced")


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields instead of 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unreadable power figures")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    for number, line in enumerate(open(path), start=1):
        if not line.strip():
            continue
        # the annotation loop that applies the table follows it
        if line.startswith("foreach"):
            break
        match = ACTIVITY.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unreadable line")
        activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def pin_activity(activity, instance, pin):
    return activity.get(instance.replace("/", ".") + "." + pin)


def read_report(path):
    report = json.load(open(path))
    if "power" not in report.get("checks", {}) or "power_mw" not in report.get("figures", {}):
        raise Failure(f"{path}: no power check in the report")
    return report


def clock_roots(out_dir):
    path = os.path.join(out_dir, "power", "mode.sdc")
    roots = []
    for line in open(path):
        match = re.match(r"\s*create_clock\s+.*-name\s+(\S+).*get_ports\s+\{?([^}\]\s]+)", line)
        if match:
            roots.append((match.group(1), match.group(2)))
    if not roots:
        raise Failure(f"{path}: no create_clock on a port")
    return roots


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;\n]*);?|(\w+)\s*\(([^)]*)\)\s*;?')


def liberty_tree(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {},
                     "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise Failure("unbalanced braces in Liberty")
            stack.pop()
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][match.group(5)] = match.group(6).strip()
    return root


def liberty_clock_energy(out_dir):
    energy = {}
    for path in sorted(glob.glob(os.path.join(out_dir, "power", "macro*.lib"))):
        for library in liberty_tree(open(path).read())["groups"]:
            capacitance = re.match(r"\s*([\d.]+)\s*,\s*(\w+)", library["attributes"].get("capacitive_load_unit", ""))
            voltage = re.match(r"([\d.]+)V", library["attributes"].get("voltage_unit", ""))
            if not capacitance or not voltage:
                raise Failure(f"{path}: no capacitance or voltage unit")
            unit = {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()] * float(capacitance.group(1))
            unit *= float(voltage.group(1)) ** 2
            for cell in library["groups"]:
                if cell["type"] != "cell":
                    continue
                pins = {}
                for pin in cell["groups"]:
                    if pin["type"] != "pin" or pin["attributes"].get("clock") != "true":
                        continue
                    means = {}
                    for power in pin["groups"]:
                        for table in power["groups"] if power["type"] == "internal_power" else []:
                            values = re.sub(r'["\\\s]', "", table["attributes"].get("values", ""))
                            numbers = [float(value) for value in values.split(",") if value]
                            if numbers:
                                means[table["type"].split("_")[0]] = sum(numbers) / len(numbers) * unit
                    if means:
                        pins[pin["name"]] = means
                energy[cell["name"]] = pins
    return energy


def fixed_macro_mw(text):
    values = {}
    for item in text or []:
        cell, _, figure = item.partition("=")
        values[cell] = float(figure)
    return values
