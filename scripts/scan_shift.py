#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
KEYWORDS = {"logic", "wire", "reg", "signed", "unsigned", "var", "tri", "bit"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^(DLL|DHL)")
VT_SUFFIX = re.compile(r"(_ASAP7_75t_)(SL|L)\b")
EXTRA_BITS = 16


class ScanError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    text = re.sub(r'"[^"\n]*"', " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = []


def parse_range(words, index):
    # [msb:lsb] at words[index], or nothing
    if index < len(words) and words[index] == "[":
        close = words.index("]", index)
        inner = words[index + 1:close]
        if len(inner) == 3 and inner[1] == ":" and inner[0].isdigit() and inner[2].isdigit():
            return (int(inner[0]), int(inner[2])), close + 1
        return None, close + 1
    return (0, 0), index


def declare(module, words):
    # input/output/inout/wire declarations: a direction or type, an optional range, then names
    direction = words[0] if words[0] in ("input", "output", "inout") else None
    index = 1
    while index < len(words) and words[index] in KEYWORDS:
        index += 1
    span, index = parse_range(words, index)
    for word in words[index:]:
        if word in (",", "=") or word in KEYWORDS:
            continue
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
            break
        name = name_of(word)
        if direction:
            module.direction[name] = direction
        if span is not None:
            module.width[name] = span


def split_top(words, separator):
    # split a token list at separators outside brackets
    parts = [[]]
    depth = 0
    for word in words:
        if word in "([{":
            depth += 1
        elif word in ")]}":
            depth -= 1
        if word == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(word)
    return [part for part in parts if part]


def skip_parameters(words, index):
    # past a parameter list #( ... ) at words[index], if there is one
    if words[index] != "#":
        return index
    depth = 0
    index += 1
    while True:
        depth += {"(": 1, ")": -1}.get(words[index], 0)
        index += 1
        if depth == 0:
            return index


def parse_instance(module, words, path):
    cell = name_of(words[0])
    index = 1
    index = skip_parameters(words, index)
    instance = name_of(words[index])
    if words[index + 1] != "(" or words[-1] != ")":
        raise ScanError(f"{path}: unparsed instance {instance}")
    pins = {}
    for part in split_top(words[index + 2:-1], ","):
        if part[0] != "." or part[2] != "(" or part[-1] != ")":
            raise ScanError(f"{path}: unparsed connection of {instance}: {' '.join(part)}")
        pins[part[1]] = part[3:-1]
    module.instances[instance] = (cell, pins)


def read_verilog(paths, instances):
    modules = {}
    for path in paths:
        try:
            words = tokens_of(open(path, errors="replace").read())
        except OSError as error:
            raise ScanError(f"{path}: {error.strerror}")
        index = 0
        while index < len(words):
            if words[index] not in ("module", "primitive"):
                index += 1
                continue
            end_word = "endmodule" if words[index] == "module" else "endprimitive"
            end = words.index(end_word, index)
            if words[index] == "module":
                module = parse_module(words[index + 1:end], path, instances)
                modules[module.name] = module
            index = end + 1
    return modules


def parse_module(words, path, instances):
    module = Module(name_of(words[0]))
    index = 1
    index = skip_parameters(words, index)
    if words[index] == "(":
        depth = 1
        close = index + 1
        while depth:
            depth += {"(": 1, ")": -1}.get(words[close], 0)
            close += 1
        header = words[index + 1:close - 1]
        index = close
        # an ANSI port without a direction of its own takes the one before it
        direction = None
        for part in split_top(header, ","):
            if part[0] in ("input", "output", "inout"):
                direction = part[0]
                declare(module, part)
            elif direction:
                module.direction[name_of(part[-1])] = direction
            module.ports.append(name_of(part[-1]))
    for statement in split_top(words[index:], ";"):
        head = statement[0]
        if head in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
            declare(module, statement)
        elif head == "assign":
            for part in split_top(statement[1:], ","):
                if "=" in part:
                    equal = part.index("=")
                    module.assigns.append((part[:equal], part[equal + 1:]))
        elif instances and re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", head):
            parse_instance(module, statement, path)
    return module


def bits_of(module, expression):
    # a connection as a list of net names, most significant bit first
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        for part in split_top(expression[1:-1], ","):
            bits.extend(bits_of(module, part))
        return bits
    if re.fullmatch(r"\d+'[sS]?[bB][01xXzZ_]+", expression[0]):
        size, value = expression[0].split("'")
        value = value.lstrip("sS")[1:].replace("_", "")
        return [f"const{bit}" for bit in value.rjust(int(size), value[0] if value[0] in "xXzZ" else "0")]
    name = name_of(expression[0])
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return [f"{name}[{expression[2]}]"]
    if len(expression) == 6 and expression[1] == "[" and expression[3] == ":":
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if len(expression) == 1:
        span = module.width.get(name)
        if span is None or span == (0, 0):
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    raise ScanError(f"{module.name}: unparsed connection {' '.join(expression)}")


def pin_bits(cell_module, pin, count):
    # bit names of a cell's pin, most significant first, matching a connection of count bits
    span = cell_module.width.get(pin, (0, 0)) if cell_module else (0, 0)
    if count == 1 and span == (0, 0):
        return [pin]
    high, low = span if span != (0, 0) else (count - 1, 0)
    step = -1 if high >= low else 1
    return [f"{pin}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.driver = {}
        self.pin_net = {}
        self.cell = {}
        for name, (cell, pins) in module.instances.items():
            self.cell[name] = cell
            definition = library.get(cell) or library.get(VT_SUFFIX.sub(r"\1R", cell))
            for pin, expression in pins.items():
                nets = bits_of(module, expression)
                names = pin_bits(definition, pin, len(nets))
                if len(names) != len(nets):
                    raise ScanError(f"{module.name}: {name}.{pin} joins {len(nets)} nets to {len(names)} bits")
                direction = definition.direction.get(pin) if definition else None
                if direction is None:
                    raise ScanError(f"{module.name}: no direction for pin {pin} of {cell}")
                for bit, net in zip(names, nets):
                    self.pin_net[(name, bit)] = net
                    if direction == "output":
                        self.driver[net] = (name, bit)
        for port in module.ports:
            if module.direction.get(port) == "input":
                for net in bits_of(module, [port]):
                    self.driver[net] = ("PORT", net)
        for left, right in module.assigns:
            for target, source in zip(bits_of(module, left), bits_of(module, right)):
                self.driver[target] = ("ASSIGN", source)

    def trace(self, net):
        # back from a net through buffers and inverters to what drives it
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return ("loop", net), inversions
            seen.add(net)
            if net.startswith("const"):
                return ("constant", net), inversions
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), inversions
            instance, pin = driver
            if instance == "PORT":
                return ("port", pin), inversions
            if instance == "ASSIGN":
                net = pin
                continue
            cell = self.cell[instance]
            if PASS_THROUGH.match(cell) and pin == "Y":
                inversions += 1 if INVERTING.match(cell) else 0
                net = self.pin_net.get((instance, "A"))
                if net is None:
                    return ("open", instance), inversions
                continue
            return ("pin", instance, pin), inversions


def read_chains(path):
    chains = defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ScanError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 2 and words[0].isdigit():
            chains[int(words[0])].append(("cell", words[1].replace("\\", "")))
        elif len(words) == 4 and words[0].isdigit() and words[2] == "chain" and words[3].isdigit():
            chains[int(words[0])].append(("block", words[1].replace("\\", ""), int(words[3])))
        else:
            raise ScanError(f"{path}:{number}: unparsed line: {line}")
    return chains


class Chain:
    def __init__(self):
        self.flops = 0
        self.inversions = 0
        self.faults = []


def walk_chain(netlist, elements, chain_index, scan_in, scan_out, blocks, label):
    # each element's scan input must trace back to the element before it
    chain = Chain()
    previous = ("port", f"{scan_in}[{chain_index}]")
    for element in elements:
        if element[0] == "block":
            _, instance, inner = element
            cell = netlist.cell.get(instance)
            if cell not in blocks or inner not in blocks[cell]:
                chain.faults.append(f"{label}: {instance} is not a hardened block with a chain {inner}")
                continue
            entry = f"{scan_in}[{inner}]"
            exit_pin = f"{scan_out}[{inner}]"
            inner_chain = blocks[cell][inner]
            chain.flops += inner_chain.flops
            chain.inversions += inner_chain.inversions
            chain.faults.extend(f"{instance}: {fault}" for fault in inner_chain.faults)
        else:
            _, instance = element
            cell = netlist.cell.get(instance)
            if cell is None:
                chain.faults.append(f"{label}: {instance} is not in the netlist")
                continue
            if SCAN_FLOP.match(cell):
                entry, exit_pin = "SI", "QN"
                chain.flops += 1
                chain.inversions += 1
            elif LATCH.match(cell):
                entry, exit_pin = "D", "Q"
            else:
                chain.faults.append(f"{label}: {instance} is a {cell}, neither a scan flip-flop nor a latch")
                continue
        net = netlist.pin_net.get((instance, entry))
        reached, inversions = netlist.trace(net) if net else (("open", instance), 0)
        chain.inversions += inversions
        if reached != previous:
            chain.faults.append(f"{label}: {instance}.{entry} is reached from {describe(reached)}, "
                                f"not from {describe(previous)}")
        previous = ("pin", instance, exit_pin)
    port = f"{scan_out}[{chain_index}]"
    reached, inversions = netlist.trace(port)
    chain.inversions += inversions
    if reached != previous:
        chain.faults.append(f"{label}: {port} is reached from {describe(reached)}, not from {describe(previous)}")
    return chain


def describe(point):
    if point[0] == "pin":
        return f"{point[1]}.{point[2]}"
    return " ".join(str(word) for word in point)


def unchained(netlist, chains, name):
    # every scan flip-flop of a module lies on exactly one chain
    listed = [element[1] for elements in chains.values() for element in elements if element[0] == "cell"]
    flops = {instance for instance, cell in netlist.cell.items() if SCAN_FLOP.match(cell)}
    faults = [f"{name}: {instance} is on no chain" for instance in sorted(flops - set(listed))]
    faults += [f"{name}: {instance} is on {count} chains" for instance, count in sorted(Counter(listed).items())
               if count > 1]
    print(f"scan_shift {name}: {len(flops)} scan flip-flops, {len(flops & set(listed))} of them on the chains")
    return faults


def block_chains(netlist, chains, scan_in, scan_out, name):
    result = {}
    for index, elements in chains.items():
        result[index] = walk_chain(netlist, elements, index, scan_in, scan_out, {}, f"{name} chain {index}")
    return result


def write_bench(path, top, clocks, holds, scan_in, scan_out, cycles, chains):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        high, low = top.width.get(port) or (0, 0)
        span = f"[{high}:{low}] " if (high, low) != (0, 0) else ""
        if direction == "input":
            value = holds.get(port, "0")
            lines.append(f"  reg {span}{port} = {value};")
        else:
            lines.append(f"  wire {span}{port};")
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {top.name} dut (", ",\n".join(connections), "  );", ""]
    lines += [f"  always #5 {clock} = ~{clock};" for clock in clocks]
    lines += [
        "",
        "  // each chain shifts its own pseudo-random stream",
        f"  reg [31:0] state [0:{chains - 1}];",
        "  integer cycle;",
        "  integer chain;",
        "",
        "  initial begin",
        f"    for (chain = 0; chain < {chains}; chain = chain + 1) state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      @(negedge {clocks[0]});",
        f"      for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "        state[chain] = state[chain] ^ (state[chain] << 13);",
        "        state[chain] = state[chain] ^ (state[chain] >> 17);",
        "        state[chain] = state[chain] ^ (state[chain] << 5);",
        f"        {scan_in}[chain] = state[chain][7];",
        "      end",
        f"      $display(\"SHIFT %0d %b %b\", cycle, {scan_in}, {scan_out});",
        "    end",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a placed netlist through every chain",
                                     usage="%(prog)s [options] -- SIMULATOR (run with the top scan_shift_tb)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist, then its blocks'")
    parser.add_argument("--chains", required=True, help="the top's chain file")
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=600.0)
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    label = f"scan_shift {args.top}"
    start = time.monotonic()
    try:
        passed = run(args, command, label)
    except ScanError as error:
        print(f"{label}: FAIL {error}")
        passed = False
    except (ValueError, IndexError) as error:
        print(f"{label}: FAIL unparsed input ({error})")
        passed = False
    print(f"{label} run time: {time.monotonic() - start:.1f} s")
    return 0 if passed else 1


def run(args, command, label):
    if not command:
        raise ScanError("no simulator command after --")
    os.makedirs(args.out, exist_ok=True)
    library = read_verilog(args.models, False)
    library.update(read_verilog(args.netlist, True))
    if args.top not in library:
        raise ScanError(f"no module {args.top} in the netlists")
    top = library[args.top]

    # structure: every chain from the chain files, traced in the netlists
    blocks = {}
    faults = []
    for entry in args.block:
        name, _, path = entry.partition("=")
        if name not in library:
            raise ScanError(f"no module {name} for the block chains {path}")
        block_netlist = Netlist(library[name], library)
        block_chain_file = read_chains(path)
        faults += unchained(block_netlist, block_chain_file, name)
        blocks[name] = block_chains(block_netlist, block_chain_file, args.scan_in, args.scan_out, name)
    netlist = Netlist(top, library)
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(args.chain_count)):
        raise ScanError(f"{args.chains} lists chains {sorted(chains)}, not 0 to {args.chain_count - 1}")
    faults += unchained(netlist, chains, args.top)
    expected = {}
    for index, elements in chains.items():
        expected[index] = walk_chain(netlist, elements, index, args.scan_in, args.scan_out, blocks, f"chain {index}")
    faults += [fault for chain in expected.values() for fault in chain.faults]
    for fault in faults[:20]:
        print(f"{label} MISS {fault}")
    if len(faults) > 20:
        print(f"{label} MISS {len(faults) - 20} more structural faults")

    # netlist copies with every threshold flavour on the models' cells, which share one function
    copies = []
    for path in args.netlist:
        copy = os.path.join(args.out, os.path.basename(path))
        if os.path.abspath(copy) == os.path.abspath(path):
            raise ScanError(f"{path} is inside the output folder")
        with open(path) as source, open(copy, "w") as target:
            target.write(VT_SUFFIX.sub(r"\1R", source.read()))
        copies.append(copy)
    # a whole load of the longest chain is shifted out behind it
    cycles = 2 * max(chain.flops for chain in expected.values()) + EXTRA_BITS
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    holds = {}
    for entry in args.hold:
        port, _, value = entry.partition("=")
        holds[port] = value
    write_bench(bench, top, args.clock, holds, args.scan_in, args.scan_out, cycles, args.chain_count)

    log_path = os.path.join(args.out, "scan_shift.log")
    full = command + [bench] + copies + args.models
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(full, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"simulation time-out after {args.timeout:.0f} s (log {log_path})")
    except OSError as error:
        raise ScanError(f"cannot run {command[0]}: {error.strerror}")

    # streams: line k shows the bits applied before edge k + 1 and the outputs after edge k
    inputs, outputs = [], []
    ended = False
    for line in open(log_path, errors="replace"):
        words = line.split()
        if words[:2] == ["SHIFT", "END"]:
            ended = True
        elif words[:1] == ["SHIFT"]:
            if len(words) != 4 or int(words[1]) != len(inputs):
                raise ScanError(f"unparsed line in {log_path}: {line.strip()}")
            inputs.append(words[2])
            outputs.append(words[3])
    if result.returncode != 0 or not ended or len(inputs) != cycles:
        raise ScanError(f"the simulation exited with {result.returncode} after {len(inputs)} of {cycles} cycles "
                        f"(log {log_path})")

    misses = len(faults)
    for index in range(args.chain_count):
        chain = expected[index]
        parity = chain.inversions % 2
        bit_in = [word[-1 - index] for word in inputs]
        bit_out = [word[-1 - index] for word in outputs]
        unknown = sum(1 for k in range(chain.flops, cycles) if bit_out[k] not in "01")
        wrong = sum(1 for k in range(chain.flops, cycles)
                    if bit_out[k] in "01" and int(bit_out[k]) != int(bit_in[k - chain.flops]) ^ parity)
        observed = observe(bit_in, bit_out)
        passed = unknown == 0 and wrong == 0 and chain.flops > 0
        misses += 0 if passed else 1
        print(f"{label} chain {index}: {chain.flops} flip-flops, {'inverting' if parity else 'not inverting'}; "
              f"{cycles - chain.flops} bits out, {wrong} wrong, {unknown} unknown; observed {observed}"
              f"{'' if passed else ' MISS'}")
    total = sum(chain.flops for chain in expected.values())
    print(f"{label}: {args.chain_count} chains, {total} flip-flops, {'PASS' if misses == 0 else 'FAIL'} "
          f"(log {log_path})")
    return misses == 0


def observe(bit_in, bit_out):
    # the shortest delay and polarity that explain the whole stream after it
    cycles = len(bit_in)
    for delay in range(1, cycles - 16):
        window = range(delay, cycles)
        if any(bit_out[k] not in "01" for k in window):
            continue
        for parity in (0, 1):
            if all(int(bit_out[k]) == int(bit_in[k - delay]) ^ parity for k in window):
                return f"length {delay}, {'inverting' if parity else 'not inverting'}"
    return "no consistent shift"


if __name__ == "__main__":
    sys.exit(main())
