#!/usr/bin/env python3
"""Write the cells and connections of the one-gate rounding ECO for the frozen partition."""
import argparse
import math
import re
import sys

LANES = 4
EXP_BITS = 6
DUMP_BITS = 25

# spare kinds and the functions that they can take, by the master's name without size and threshold
SPARE_FUNCTIONS = {"INV": "INVx2", "NAND2": "NAND2x1", "NOR2": "NOR2x1", "XOR2": "XOR2x1",
                   "AOI21": "AOI21x1", "OAI21": "OAI21x1"}


def function(master):
    match = re.match(r"([A-Z]+[0-9]*)x[0-9p]+_ASAP7_75t_[A-Z]+$", master)
    if not match:
        raise SystemExit(f"patch: no function in master {master}")
    return match.group(1)


def read_module(path, top):
    text = open(path).read()
    start = text.find(f"module {top}(")
    if start < 0:
        raise SystemExit(f"patch: no module {top} in {path}")
    body = text[start:text.index("endmodule", start)]
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", connections))
        if not pins:
            raise SystemExit(f"patch: cell {name} has no connection")
        for net in pins.values():
            if "'" in net:
                raise SystemExit(f"patch: constant {net} on cell {name}")
        cells.append((name, master, pins))
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit("patch: the side term's netlist has assignments")
    return cells


def read_places(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the side term, mapped")
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--tap", default="BUFx4_ASAP7_75t_R")
    parser.add_argument("--gate", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--copy", default="INVx1_ASAP7_75t_R", help="the inverter beside each dump register")
    parser.add_argument("--exp-copy", default="INVx3_ASAP7_75t_R", help="the lane's inverter of each exponent bit")
    parser.add_argument("--spare-kinds", default=",".join(SPARE_FUNCTIONS.values()),
                        help="spare kinds that the change may use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_module(args.netlist, "round_keep")
    places = read_places(args.frozen_def)
    lines = []
    used = {}

    def frozen(name):
        if name not in places:
            raise SystemExit(f"patch: {name} is not in the frozen layout")
        return name

    # the exponent's own copy: a tap beside each bit of the register, then an inverting spare a lane
    for bit in range(EXP_BITS):
        register = frozen(f"exp_p0[{bit}]$_DFF_P_")
        lines.append(f"cell exp_copy_{bit} {args.tap}")
        lines.append(f"net exp_copy_{bit}_y")
        lines.append(f"connect exp_copy_{bit} A @{register}/QN")
        lines.append(f"connect exp_copy_{bit} Y exp_copy_{bit}_y")
        lines.append(f"near exp_copy_{bit} {register}")

    for lane in range(LANES):
        prefix = f"g_lane[{lane}].u_lane/u_scaler"
        dump_places = [places[frozen(f"{prefix}.dump_{half}[{bit}]$_DFFE_PP_")][1:]
                       for half in "iq" for bit in range(DUMP_BITS)]
        centre = (sum(x for x, _ in dump_places) / len(dump_places), sum(y for _, y in dump_places) / len(dump_places))

        # the lane's spares of each kind, nearest to its dump registers first
        spares = {}
        for name, (master, x, y) in places.items():
            match = re.match(rf"spare_{lane}_([A-Za-z0-9]+)_\d+$", name)
            if match and match.group(1) in args.spare_kinds.split(","):
                spares.setdefault(match.group(1), []).append((math.hypot(x - centre[0], y - centre[1]), name))
        for kind in spares:
            spares[kind].sort()

        def take(kind):
            if not spares.get(kind):
                return None
            name = spares[kind].pop(0)[1]
            used[name] = lane
            return name

        # the lane's copy of the exponent drives the whole decode, which a spare inverter was too weak
        # for (eco2-part-1), so it is a new cell that repair may size
        exp_nets = []
        for bit in range(EXP_BITS):
            net = f"round_keep_{lane}_exp_{bit}"
            inverter = f"round_keep_{lane}_exp_inv_{bit}"
            lines.append(f"cell {inverter} {args.exp_copy}")
            lines.append(f"net {net}")
            lines.append(f"connect {inverter} A exp_copy_{bit}_y")
            lines.append(f"connect {inverter} Y {net}")
            exp_nets.append(net)

        # each dump bit that the side term reads gets an inverter beside its register, so that the
        # register's own net gains one small pin and no wire
        copies = {}

        def dump_copy(half, bit):
            if (half, bit) not in copies:
                register = frozen(f"{prefix}.dump_{half}[{bit}]$_DFFE_PP_")
                inverter = f"round_keep_{lane}_dump_{half}_{bit}"
                lines.append(f"cell {inverter} {args.copy}")
                lines.append(f"net {inverter}_y")
                lines.append(f"connect {inverter} A @{register}/QN")
                lines.append(f"connect {inverter} Y {inverter}_y")
                lines.append(f"near {inverter} {register}")
                copies[(half, bit)] = f"{inverter}_y"
            return copies[(half, bit)]

        def port(net):
            match = re.match(r"dump_([iq])\[(\d+)\]$", net)
            if match:
                return dump_copy(match.group(1), int(match.group(2)))
            match = re.match(r"block_exp\[(\d+)\]$", net)
            if match:
                return exp_nets[int(match.group(1))]
            if net in ("keep_i", "keep_q"):
                return f"round_keep_{lane}_{net}"
            if not re.match(r"_\d+_$", net):
                raise SystemExit(f"patch: unknown net {net} in the side term")
            return f"round_keep_{lane}_n{net.strip('_')}"

        nets = set()
        for name, master, pins in cells:
            kind = SPARE_FUNCTIONS.get(function(master))
            instance = take(kind) if kind else None
            if instance is None:
                instance = f"round_keep_{lane}_{name.strip('_')}"
                lines.append(f"cell {instance} {master}")
            else:
                lines.append(f"spare {instance}")
            for pin, net in pins.items():
                target = port(net)
                if target not in nets and target not in exp_nets and target not in copies.values():
                    nets.add(target)
                    lines.append(f"net {target}")
                lines.append(f"connect {instance} {pin} {target}")

        # the one gate on each bit 0: the frozen next state and the side term
        for half, bit in (("i", 0), ("q", 16)):
            register = frozen(f"{prefix}.result[{bit}]$_DFF_P_")
            gate = f"round_keep_{lane}_bit0_{half}"
            lines.append(f"cell {gate} {args.gate}")
            lines.append(f"net {gate}_y")
            lines.append(f"connect {gate} A @{register}/D")
            lines.append(f"connect {gate} B round_keep_{lane}_keep_{half}")
            lines.append(f"connect {gate} Y {gate}_y")
            lines.append(f"reconnect {register} D {gate}_y")
            lines.append(f"near {gate} {register}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    new_cells = sum(1 for line in lines if line.startswith("cell "))
    print(f"patch: {new_cells} new cells, {len(used)} spare gates used, "
          f"{sum(1 for line in lines if line.startswith('net '))} new nets")
    for lane in range(LANES):
        kinds = {}
        for name, owner in used.items():
            if owner == lane:
                kind = re.match(rf"spare_{lane}_([A-Za-z0-9]+)_", name).group(1)
                kinds[kind] = kinds.get(kind, 0) + 1
        print(f"spares of lane {lane} used: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    sys.exit(main())
