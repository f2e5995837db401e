#!/usr/bin/env python3
"""Spare-cell connections of a metal-only change, from the synthesized difference of two RTLs."""
import argparse
import itertools
import re
import sys

from logic import Netlist, OutsideSpace, Simulator, read_liberty, register_key, support

# spare kinds that can give each function, the first one preferred; pins in the function's order
KINDS = {
    "INV": [("INVx2", ["A"]), ("NAND2x2", ["A", "B"], [0, 0]), ("NOR2x2", ["A", "B"], [0, 0])],
    "AND2": [("AND2x2", ["A", "B"]), ("OA21x2", ["A1", "A2", "B"], [0, 0, 1])],
    "OR2": [("OR2x2", ["A", "B"]), ("AO21x2", ["A1", "A2", "B"], [0, 0, 1])],
    "NOR2": [("NOR2x2", ["A", "B"]), ("AOI21x1", ["A1", "A2", "B"], [0, 0, 1])],
    "NAND2": [("NAND2x2", ["A", "B"]), ("OAI21x1", ["A1", "A2", "B"], [0, 0, 1])],
    "AO21": [("AO21x2", ["A1", "A2", "B"])],
}


def ones(value):
    return bin(value).count("1")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


class Plan:
    def __init__(self, netlist, library, places, spare_pattern):
        self.netlist = netlist
        self.library = library
        self.places = places
        self.lines = []
        self.taken = []
        self.count = 0
        self.free = {}
        self.extra_arrival = {}
        for name, (master, pins) in netlist.instances.items():
            match = re.match(spare_pattern, name)
            if not match or master.startswith("SDF"):
                continue
            inputs = [pins.get(pin) for pin in library[master]["inputs"]]
            if any(pin in pins and pins[pin] for pin in library[master]["outputs"]):
                continue
            if inputs and all(net and net.startswith("spare_low_") for net in inputs):
                self.free.setdefault(match.group(2), []).append((name, match.group(1)))

    def nearest(self, point):
        """The nearest free spare gate to a point."""
        if not point:
            return None
        spares = [self.places[name] for entries in self.free.values() for name, _ in entries if name in self.places]
        return min(spares, key=lambda place: abs(place[0] - point[0]) + abs(place[1] - point[1]))

    def place_of_net(self, net):
        if net in self.netlist.drivers:
            return self.places.get(self.netlist.drivers[net][0])
        loads = self.netlist.loads.get(net, [])
        return self.places.get(loads[0][0]) if loads else None

    def gate(self, function, inputs, label, near, block=None, focus=None):
        """Takes the nearest free spare that gives the function, and returns its output net. With a focus,
        only those points count, for a gate on a path that has little time to spare."""
        points = [point for point in (focus or near + [self.place_of_net(net) for net in inputs]) if point]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        best = None
        for option in KINDS[function]:
            kind, pins = option[0], option[1]
            for name, spare_block in self.free.get(kind, []):
                if block and spare_block != block:
                    continue
                x, y = self.places[name]
                cost = abs(x - centre[0]) + abs(y - centre[1]) + (0 if option is KINDS[function][0] else 2.0)
                if best is None or cost < best[0]:
                    best = (cost, option, name, spare_block)
        if best is None:
            raise SystemExit(f"plan: no free spare for {function} {label}")
        _, option, name, spare_block = best
        kind, pins = option[0], option[1]
        self.free[kind] = [entry for entry in self.free[kind] if entry[0] != name]
        order = option[2] if len(option) > 2 else list(range(len(pins)))
        self.count += 1
        net = f"eco_{label}_{self.count}"
        self.lines.append(f"spare {name}")
        self.lines.append(f"net {net}")
        for pin, index in zip(pins, order):
            self.lines.append(f"connect {name} {pin} {inputs[index]}")
        self.lines.append(f"connect {name} Y {net}")
        self.taken.append((name, function, label, spare_block))
        return net, spare_block


def products(literals, low, high, mask, limit=4):
    """The shortest AND of literals between low and high, greedy on the bits it leaves outside high."""
    candidates = [(key, value) for key, value in literals.items() if low & ~value & mask == 0 and value != mask]
    exact = [key for key, value in candidates if value & ~high & mask == 0]
    if exact:
        return [min(exact, key=lambda key: (key[1] == 0, key))]
    for size in (2, 3):
        pool = sorted(candidates, key=lambda item: ones(item[1] & ~high & mask))[:60]
        for combination in itertools.combinations(pool, size):
            value = mask
            for _, part in combination:
                value &= part
            if value & ~high & mask == 0:
                return [key for key, _ in combination]
    chosen = []
    value = mask
    while value & ~high & mask and len(chosen) < limit:
        key, part = min(candidates, key=lambda item: ones(value & item[1] & ~high & mask))
        chosen.append(key)
        value &= part
    return chosen if not value & ~high & mask else None


def find_term(literals, low, high, mask):
    """An AND of literals between low and high, or failing that such an AND less a second AND."""
    plain = products(literals, low, high, mask)
    if plain is not None:
        return plain, []
    for size in (1, 2):
        pool = sorted(((key, value) for key, value in literals.items() if low & ~value & mask == 0 and value != mask),
                      key=lambda item: ones(item[1] & ~high & mask))[:40]
        for combination in itertools.combinations(pool, size):
            value = mask
            for _, part in combination:
                value &= part
            outside = value & ~high & mask
            removed = products(literals, outside, ~low & mask, mask)
            if removed is not None:
                return [key for key, _ in combination], removed
    return None, None


def depth_of(netlist, library):
    """Logic levels from registers, boxes and ports to each net."""
    levels = {}

    def depth(net):
        if net in levels:
            return levels[net]
        levels[net] = 0
        level = 0
        driver = netlist.drivers.get(netlist.aliases.get(net, net))
        if driver:
            master, pins = netlist.instances[driver[0]]
            cell = library.get(master)
            if cell and not cell["state"]:
                level = 1 + max((depth(pins[pin]) for pin in cell["inputs"] if pin in pins), default=0)
        levels[net] = level
        return level
    return depth


GATE_PS = 25.0
WIRE_PS_PER_UM = 1.0


def insertion(netlist, library, simulator, register, data, target, literals, mask, timing, plan):
    """The input pin of the data pin's cone where a gate with a term of literals gives the target and
    the released slack best covers the new gates and wires: the change then keeps off the critical path."""
    depth = depth_of(netlist, library)

    def arrival(net):
        driver = netlist.drivers.get(net)
        if driver and driver in timing:
            return timing[driver][0]
        return plan.extra_arrival.get(net, 0.0)

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1]) if first and second else 0.0
    cone = sorted(simulator.cone(data), key=lambda name: depth(output_net(netlist, library, name)))
    inside = set(cone)
    best = None
    sites = [(register, "D")] + [(cell, pin) for cell in cone for pin in library[netlist.instances[cell][0]]["inputs"]]
    for cell, pin in sites:
        master, pins = netlist.instances[cell]
        if cell == register:
            downstream, remaining = [], 0
        else:
            output = output_net(netlist, library, cell)
            downstream = [name for name in cone if name == cell or feeds(netlist, library, cell, name, inside)]
            remaining = depth(data) - depth(output) + 1

            # a cell whose output reaches any other register or port would change it too
            shared = [name for name in downstream if output_net(netlist, library, name) != data and any(
                load not in inside for load, _ in netlist.loads.get(output_net(netlist, library, name), []))]
            if shared:
                continue
        if True:
            net = pins.get(pin)
            if not net:
                continue
            value = simulator.value(net)
            results = []
            for forced in (0, mask):
                if cell == register:
                    results.append(forced)
                    continue
                local = {}
                for name in downstream:
                    master_d, pins_d = netlist.instances[name]
                    replaced = {pin: forced} if name == cell else {}
                    for input_pin in library[master_d]["inputs"]:
                        if pins_d[input_pin] in local:
                            replaced[input_pin] = local[pins_d[input_pin]]
                    local[output_net(netlist, library, name)] = simulator.gate(name, list(library[master_d]["outputs"])[0], replaced)
                results.append(local.get(data, simulator.value(data)))
            low_value, high_value = results
            seen = low_value ^ high_value
            if target & ~seen & mask != low_value & ~seen & mask:
                continue
            wanted = seen & ~(target ^ high_value) & mask
            for form in ("or", "and"):
                if form == "or":
                    if seen & ~wanted & value & mask:
                        continue
                    low, high = seen & wanted & ~value & mask, ~(seen & ~wanted) & mask
                else:
                    if seen & wanted & ~value & mask:
                        continue
                    low, high = seen & ~wanted & value & mask, ~(seen & wanted) & mask
                if not low:
                    continue
                term = products(literals, low, high, mask)
                if term is None:
                    continue
                if (cell, pin) not in timing:
                    continue
                site_arrival, site_slack = timing[(cell, pin)]
                site = plan.places.get(cell)
                spare = plan.nearest(site)
                source = plan.place_of_net(net)
                added = GATE_PS + WIRE_PS_PER_UM * (distance(source, spare) + distance(spare, site) - distance(source, site))
                term_gates = (len(term) > 1) + (len(term) > 2) + (len(term) > 3)
                term_arrival = max(arrival(key[0]) + WIRE_PS_PER_UM * distance(plan.place_of_net(key[0]), spare)
                                   for key in term) + GATE_PS * (term_gates + 1) + WIRE_PS_PER_UM * distance(spare, site)
                score = min(site_slack - added, site_arrival + site_slack - term_arrival)
                option = (-score, len(term), cell, pin, net, form, term)
                if best is None or option[:2] < best[:2]:
                    best = option
    if best is None:
        return None
    score, _, cell, pin, net, form, term = best
    return -score, cell, pin, net, form, term


def output_net(netlist, library, name):
    master, pins = netlist.instances[name]
    return pins[list(library[master]["outputs"])[0]]


def feeds(netlist, library, source, name, inside):
    """Whether the output of one cone cell reaches another within the cone."""
    target = output_net(netlist, library, name)
    stack = [output_net(netlist, library, source)]
    seen = set()
    while stack:
        net = stack.pop()
        if net == target:
            return True
        if net in seen:
            continue
        seen.add(net)
        for load, _ in netlist.loads.get(net, []):
            if load in inside:
                stack.append(output_net(netlist, library, load))
    return False


def plan_change(args, plan, patched, released, library, places, held, changed, added, timing):
    """Spares for the new register and for each differing register; returns the spare flip-flop taken."""
    def exhaustive(nets):
        keys = set()
        for netlist, net in nets:
            keys |= support(netlist, library, net, held)
        keys = sorted(keys)
        if len(keys) > 26:
            raise SystemExit(f"plan: {len(keys)} variables, too many to enumerate")
        return keys, Simulator(patched, library, 0, held=held, space=keys), Simulator(released, library, 0, held=held, space=keys)

    def candidates(simulator, keys, extra):
        """Nets of the released top that depend on these variables alone: register outputs and the gates between."""
        literals = {}
        for net in released.drivers:
            if net.startswith(("clknet", "spare_")):
                continue
            instance, _ = released.drivers[net]
            master = released.instances[instance][0]
            if master.startswith(("TIE", "ICG")) or instance.startswith("spare_"):
                continue
            try:
                value = simulator.value(net)
            except (OutsideSpace, KeyError):
                continue
            literals[(net, 1)] = value
            literals[(net, 0)] = ~value & simulator.mask
        literals.update(extra)
        return literals

    def build(chosen, label, near, less=()):
        """An AND of literals, less an AND of others, from spares; returns its net."""
        items = list(chosen)
        if less:
            removed = build(less, f"{label}_less", near) if len(less) > 1 else None
            items.append((removed, 0) if removed else (less[0][0], 1 - less[0][1]))
        positive = [net for net, polarity in items if polarity]
        negative = [net for net, polarity in items if not polarity]

        # a NOR of inverted pairs and negative literals, the shallowest form the spare kinds give
        inverted = []
        while len(positive) >= 2:
            pair = [positive.pop(), positive.pop()]
            if not negative and not positive and not inverted:
                net, _ = plan.gate("AND2", pair, label, near + [plan.place_of_net(net) for net in pair])
                return net
            net, _ = plan.gate("NAND2", pair, label, near + [plan.place_of_net(net) for net in pair])
            inverted.append(net)
        if positive and not negative and not inverted:
            return positive[0]
        if positive:
            net, _ = plan.gate("INV", positive, label, near + [plan.place_of_net(positive[0])])
            inverted.append(net)
        inverted.extend(negative)
        while len(inverted) > 2:
            pair = [inverted.pop(), inverted.pop()]
            net, _ = plan.gate("OR2", pair, label, near + [plan.place_of_net(net) for net in pair])
            inverted.append(net)
        if len(inverted) == 1:
            net, _ = plan.gate("INV", inverted, label, near + [plan.place_of_net(inverted[0])])
            return net
        net, _ = plan.gate("NOR2", inverted, label, near + [plan.place_of_net(net) for net in inverted])
        return net

    # the new register on a spare flip-flop, near the registers it reads and those that read it
    flag_nets = {}
    flag_flop = None
    flag_logic = None
    if added:
        register = added[0]
        data = patched.instances[register][1]["D"]
        keys, patched_simulator, released_simulator = exhaustive([(patched, data)])
        key = register_key(register)
        mask = patched_simulator.mask
        patched_simulator.variables[key] = 0
        low = patched_simulator.value(data)
        patched_simulator.variables[key] = mask
        patched_simulator.values = {}
        high = patched_simulator.value(data)
        if low & ~high & mask:
            raise SystemExit(f"plan: {register} is not monotone in its own state")
        readers = [name for name in changed if key in support(patched, library, patched.instances[name][1]["D"], held)]
        points = [places[name] for name in readers] + [places[name] for name in released.instances
                                                        if register_key(name) in keys and name in places]
        centre = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))]
        flops = [(abs(places[name][0] - centre[0][0]) + abs(places[name][1] - centre[0][1]), name)
                 for name, (master, pins) in released.instances.items()
                 if re.match(args.spares, name) and master.startswith("SDF") and pins.get("D", "").startswith("spare_low_")]
        _, flop = min(flops)
        flag_flop = flop
        block = re.match(args.spares, flop).group(1)
        state = released.instances[flop][1]["QN"]
        plan.lines.append(f"spare {flop}")
        plan.taken.append((flop, "register", key, block))
        flag_place = places[flop]
        print(f"plan: {key} on {flop}, {abs(flag_place[0] - centre[0][0]) + abs(flag_place[1] - centre[0][1]):.1f} um "
              f"from the centre of its registers\n")

        # SDFHx1 gives QN alone, which is also the chain's link, so the true state leaves by the block's inverter
        true_net, _ = plan.gate("INV", [state], "coef_flag", [flag_place], block=block)
        plan.extra_arrival[true_net] = timing.get((flop, "QN"), (0.0, 0.0))[0] + GATE_PS
        flag_nets = {(true_net, 1): None, (state, 1): None}
        flag_nets = {"true": true_net, "key": key}
        flag_logic = (keys, released_simulator, mask, low, high, flop, flag_place, true_net, register)

    # each differing register: an input moved within its cone, or a gate ahead of its data pin
    for register in changed:
        data_new = patched.instances[register][1]["D"]
        data_old = released.instances[register][1]["D"]
        keys, patched_simulator, released_simulator = exhaustive([(patched, data_new), (released, data_old)])
        mask = patched_simulator.mask
        new = patched_simulator.value(data_new)
        old = released_simulator.value(data_old)
        extra = {}
        if flag_nets and flag_nets["key"] in keys:
            extra[(flag_nets["true"], 1)] = released_simulator.variable(flag_nets["key"])
        literals = candidates(released_simulator, keys, extra)
        near = [places[register]]
        choice = insertion(released, library, released_simulator, register, data_old, new, literals, mask, timing, plan)
        if choice is None:
            raise SystemExit(f"plan: no pin of {register}'s cone takes the change")
        score, cell, pin, net_in, form, term = choice
        print(f"plan: {register}: {form} at {cell}/{pin} ({net_in}), term {term}, estimated slack {score:.1f} ps")
        focus = [places.get(cell), plan.place_of_net(net_in)]

        targets = [(cell, pin)]
        positive = [key for key in term if key[1]]
        if form == "or" and positive and len(term) > 1:
            rest = [key for key in term if key != positive[0]]
            rest_net = build(rest, f"{label(register)}_term", near)
            net, _ = plan.gate("AO21", [positive[0][0], rest_net, net_in], label(register), near, focus=focus)
        elif form == "or":
            term_net = build(term, f"{label(register)}_term", near)
            net, _ = plan.gate("OR2", [net_in, term_net], label(register), near, focus=focus)
        else:
            if len(term) == 1:
                inverse = build([(term[0][0], 1 - term[0][1])], f"{label(register)}_term", near)
            else:
                term_net = build(term, f"{label(register)}_term", near)
                inverse, _ = plan.gate("INV", [term_net], f"{label(register)}_keep", near)
            net, _ = plan.gate("AND2", [net_in, inverse], label(register), near, focus=focus)
        for target_cell, target_pin in targets:
            plan.lines.append(f"reconnect {target_cell} {target_pin} {net}")
        print(f"plan: {register}: {ones(new & ~old & mask)} patterns gained, {ones(old & ~new & mask)} lost "
              f"of {len(keys)} variables")

    # the flag's own data logic last, so that the changed registers' gates, whose paths have less time
    # to spare, take the nearest spares first
    if flag_logic:
        keys, released_simulator, mask, low, high, flop, flag_place, true_net, register = flag_logic
        literals = candidates(released_simulator, keys, {})
        print(f"plan: {len(literals) // 2} nets of the released top within the {len(keys)} variables")
        set_term, set_less = find_term(literals, low, low, mask)
        keep_term, keep_less = find_term(literals, high & ~low & mask, high, mask)
        if set_term is None or keep_term is None:
            raise SystemExit(f"plan: no terms for {register}")
        print(f"plan: set {set_term} less {set_less}, keep {keep_term} less {keep_less}")
        set_net = build(set_term, "coef_set", [flag_place], set_less)
        keep_net = build(keep_term, "coef_keep", [flag_place], keep_less)
        next_net, _ = plan.gate("AO21", [true_net, keep_net, set_net], "coef_next", [flag_place])
        plan.lines.append(f"reconnect {flop} D {next_net}")
    return flag_flop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--difference", required=True, help="registers whose next state differs between the two synthesized netlists")
    parser.add_argument("--patched", required=True, help="the synthesized netlist of the patched RTL")
    parser.add_argument("--released", required=True, help="the released top's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the released top's final DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="pvpu_top")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--spares", default=r"spare_(\w+?)_([A-Z][A-Z0-9]*x\d+)_\d+$")
    parser.add_argument("--out", help="the patch to write")
    parser.add_argument("--slack", help="arrival and slack in ps at each pin of the released top, at SS")
    parser.add_argument("--check", help="a written patch, checked against the patched RTL and not planned again")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    held = {name: int(value) for name, value in (item.split("=") for item in args.hold)}
    patched = Netlist(args.patched, args.top)
    patched.index(library)
    released = Netlist(args.released, args.top)
    released.index(library)
    places = read_def(args.def_file)
    plan = Plan(released, library, places, args.spares)

    # the registers whose next state differs, and those that only the patched RTL has
    changed = []
    added = []
    for line in open(args.difference):
        kind, name = line.split()
        if kind == "changed" and name in released.instances:
            changed.append(name)
        elif kind == "added":
            added.append(name)
        else:
            raise SystemExit(f"plan: unread difference {line.strip()}")
    if len(added) > 1:
        raise SystemExit(f"plan: more than one register added {added}")
    print(f"plan: differing registers {', '.join(changed)}; new registers {', '.join(added) or 'none'}")

    if args.check:
        plan.lines = [line.rstrip("\n") for line in open(args.check) if line.strip()]
        flops = [line.split()[1] for line in plan.lines if line.startswith("spare ") and "_SDFH" in line]
        flag_flop = flops[0] if flops else None
    else:
        timing = {}
        for line in open(args.slack):
            instance, pin, arrival, slack = line.split()
            if "inf" not in arrival + slack:
                timing[(instance, pin)] = (float(arrival), float(slack))
        flag_flop = plan_change(args, plan, patched, released, library, places, held, changed, added, timing)

    # the patched released top against the patched RTL's netlist, register by register, over every pattern
    check = Netlist(args.released, args.top)
    check.apply(plan.lines)
    check.index(library)
    for register in changed + added:
        target = released.instances[register][1]["D"] if register in changed else None
        instance = register if register in changed else flag_flop
        keys = sorted(support(patched, library, patched.instances[register][1]["D"], held)
                      | {key for key in support(check, library, check.instances[instance][1]["D"], held)
                         if key != register_key(flag_flop or "")})
        patched_simulator = Simulator(patched, library, 0, held=held, space=keys)
        check_simulator = Simulator(check, library, 0, held=held, space=keys)
        if flag_flop:
            check_simulator.renamed[flag_flop] = register_key(added[0])
        if patched_simulator.value(patched.instances[register][1]["D"]) != check_simulator.value(check.instances[instance][1]["D"]):
            raise SystemExit(f"plan: the patched layout's {register} differs from the patched RTL")
        print(f"plan: {register} on {instance} equals the patched RTL over {len(keys)} variables")

    if args.check:
        print("plan: PASS, the patch gives the patched RTL's registers")
        return 0
    with open(args.out, "w") as out:
        out.write("\n".join(plan.lines) + "\n")
    for name, function, what, block in plan.taken:
        print(f"plan: spare {name} ({function}) for {what}, block {block}")
    return 0


def label(register):
    return re.sub(r"\W+", "_", register_key(register)).strip("_")


if __name__ == "__main__":
    sys.exit(main())
