#!/usr/bin/env python3
"""Write the spare-gate connections of the symmetric-saturation ECO for the released partition."""
import argparse
import re
import sys

LANES = 4
HALF_BITS = 16
TIE_NET = re.compile(r"(spare_low_\d+|round_keep_\d+_tie_\d+_low)$")
BUFFERS = re.compile(r"(BUF|HB)")
INVERTERS = re.compile(r"INV")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        cells[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?)(?:\+|;)", section, re.S | re.M):
        name = unescape(match.group(1))
        connections = [(unescape(cell), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        nets[name] = connections
        for connection in connections:
            pins[connection] = name
    return cells, nets, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the released partition")
    parser.add_argument("--crowd-um", type=float, default=1.5, help="reach of a taken spare's penalty")
    parser.add_argument("--crowd-cost-um", type=float, default=4.0, help="penalty for each taken spare in reach")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--macro-width-um", type=float, default=8.36)
    parser.add_argument("--margin-um", type=float, default=1.5, help="distance kept from the channel's edges")
    parser.add_argument("--outside-weight", type=float, default=10.0)
    parser.add_argument("--three-input-cost-um", type=float, default=6.0)
    parser.add_argument("--hard-band", action="store_true", help="take no spare outside the channel's middle")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, nets, pins = read_def(args.def_file)
    lines = []

    # spares whose inputs are all tied and whose output is free
    free = {}
    cell_pins = {}
    for (cell, pin), net in pins.items():
        cell_pins.setdefault(cell, []).append((pin, net))
    for name, (master, x, y) in cells.items():
        match = re.match(r"spare_(\d+)_([A-Z0-9]+)x", name)
        if not match or master.startswith("SDF"):
            continue
        inputs = cell_pins.get(name, [])
        if (name, "Y") in pins or not inputs or not all(net and TIE_NET.match(net) for _, net in inputs):
            continue
        free.setdefault(int(match.group(1)), []).append((name, match.group(2), x, y))

    def flop(lane, bit):
        return f"g_lane[{lane}].u_lane/u_scaler.result[{bit}]$_DFF_P_"

    def place(name):
        if name not in cells:
            raise SystemExit(f"patch: {name} is not in the released layout")
        return cells[name][1], cells[name][2]

    # hold buffers on the way to the next register's scan input
    def scan_only(cell):
        if not BUFFERS.match(cells[cell][0]):
            return False
        loads = [(load, pin) for load, pin in nets[pins[(cell, "Y")]] if pin != "Y"]
        return all(pin == "SI" or scan_only(load) for load, pin in loads)

    # the net that carries bit 0 to the write-data select: QN, any buffers, then one inverter
    def write_pins(lane, bit):
        net = pins[(flop(lane, bit), "QN")]
        for _ in range(8):
            loads = [(cell, pin) for cell, pin in nets[net] if pin not in ("QN", "Y")]
            logic = [(cell, pin) for cell, pin in loads if pin != "SI" and not scan_only(cell)]
            if len(logic) != 1:
                raise SystemExit(f"patch: {net} of lane {lane} bit {bit} has {len(logic)} logic loads")
            cell, pin = logic[0]
            master = cells[cell][0]
            if INVERTERS.match(master):
                true_net = pins[(cell, "Y")]
                loads = [(load, load_pin) for load, load_pin in nets[true_net] if (load, load_pin) != (cell, "Y")]
                if not loads or any(BUFFERS.match(cells[load][0]) or INVERTERS.match(cells[load][0])
                                    for load, _ in loads):
                    raise SystemExit(f"patch: bit {bit} of lane {lane} reaches {true_net} with loads {loads}")
                return true_net, loads
            if not BUFFERS.match(master):
                raise SystemExit(f"patch: bit {bit} of lane {lane} meets {master} before an inverter")
            net = pins[(cell, "Y")]
        raise SystemExit(f"patch: no inverter behind bit {bit} of lane {lane}")

    # The register file's pin channel above each lane's scaler, between the edges of the macros on
    # either side. Every wire from the result registers leaves the channel at its mouth, where the
    # macros' corners leave the fewest tracks, so spares under the channel's middle are preferred.
    macro_width = args.macro_width_um * 1000
    edges = sorted({edge for master, x, y in cells.values() if master == args.macro
                    for edge in (x, x + macro_width)})

    def channel(lane):
        xs = [place(flop(lane, bit))[0] for bit in range(2 * HALF_BITS)]
        middle = sum(xs) / len(xs)
        left = max((edge for edge in edges if edge <= middle), default=0)
        right = min((edge for edge in edges if edge >= middle), default=10 ** 9)
        return left, right

    bands = {lane: channel(lane) for lane in range(LANES)}

    # The nearest free spare of a kind that can take the function. The first gate of each pair of
    # registers also keeps away from spares taken already: taken by distance alone, the gates of lanes 0
    # and 1 packed the spares' top rows, and the router found more nets than tracks there. The later
    # gates stay beside their inputs, since the path to the write data runs through them in series.
    taken = []

    def take(lane, kinds, x, y, spread=False):
        best = None
        left, right = bands[lane]
        for pool in (pool for pool in free if bands[pool] == bands[lane]):
            for index, (name, kind, spare_x, spare_y) in enumerate(free[pool]):
                if kind not in kinds:
                    continue
                outside = max(0, left + args.margin_um * 1000 - spare_x, spare_x - (right - args.margin_um * 1000))
                if outside and args.hard_band:
                    continue
                crowd = spread * sum(1 for other_x, other_y in taken if abs(other_x - spare_x) < args.crowd_um * 1000
                                     and abs(other_y - spare_y) < args.crowd_um * 1000)
                cost = (abs(spare_x - x) + abs(spare_y - y) + kinds[kind] + crowd * args.crowd_cost_um * 1000
                        + outside * args.outside_weight)
                if best is None or cost < best[0]:
                    best = (cost, pool, index)
        if best is None:
            raise SystemExit(f"patch: no free spare of {sorted(kinds)} for lane {lane}")
        name, kind, spare_x, spare_y = free[best[1]].pop(best[2])
        taken.append((spare_x, spare_y))
        lines.append(f"spare {name}")
        return name, kind, spare_x, spare_y

    # An OAI21 with both OR inputs on one net is a NAND2, and an AOI21 with both AND inputs on one net
    # a NOR2. They are taken where the two-input spares run out.
    nand_kinds = {"NAND2": 0, "OAI21": args.three_input_cost_um * 1000}
    nor_kinds = {"NOR2": 0, "AOI21": args.three_input_cost_um * 1000}

    def connect_pair(name, kind, first, second, out):
        if kind in ("NAND2", "NOR2"):
            lines.extend([f"connect {name} A {first}", f"connect {name} B {second}"])
        else:
            lines.extend([f"connect {name} A1 {first}", f"connect {name} A2 {first}", f"connect {name} B {second}"])
        lines.append(f"connect {name} Y {out}")

    used = 0
    for lane in range(LANES):
        for half in range(2):
            base = half * HALF_BITS
            prefix = f"saturate_{lane}_{'iq'[half]}"
            qn = {bit: f"@{flop(lane, base + bit)}/QN" for bit in range(HALF_BITS)}
            where = {bit: place(flop(lane, base + bit)) for bit in range(HALF_BITS)}

            # bits 14 to 1 zero, in pairs of neighbouring registers
            waiting = list(range(1, HALF_BITS - 1))
            pairs = []
            while waiting:
                first = waiting.pop(0)
                second = min(waiting, key=lambda bit: abs(where[bit][0] - where[first][0])
                             + abs(where[bit][1] - where[first][1]))
                waiting.remove(second)
                pairs.append((first, second))
            zeros = []
            for index, (first, second) in enumerate(pairs):
                x = (where[first][0] + where[second][0]) // 2
                y = (where[first][1] + where[second][1]) // 2
                name, kind, spare_x, spare_y = take(lane, nand_kinds, x, y, spread=True)
                net = f"{prefix}_pair_{index}"
                lines.append(f"net {net}")
                connect_pair(name, kind, qn[first], qn[second], net)
                zeros.append((net, spare_x, spare_y))

            # four bits each, the last with bit 15 set
            zeros.sort(key=lambda item: (item[2], item[1]))
            groups = [zeros[0:2], zeros[2:4], zeros[4:6], [zeros[6], (qn[15], *where[15])]]
            quads = []
            for index, group in enumerate(groups):
                x = sum(item[1] for item in group) // 2
                y = sum(item[2] for item in group) // 2
                name, kind, spare_x, spare_y = take(lane, nor_kinds, x, y)
                net = f"{prefix}_quad_{index}"
                lines.append(f"net {net}")
                connect_pair(name, kind, group[0][0], group[1][0], net)
                quads.append((net, spare_x, spare_y))

            halves = []
            for index in range(2):
                group = quads[2 * index:2 * index + 2]
                x = sum(item[1] for item in group) // 2
                y = sum(item[2] for item in group) // 2
                name, kind, spare_x, spare_y = take(lane, nand_kinds, x, y)
                net = f"{prefix}_half_{index}"
                lines.append(f"net {net}")
                connect_pair(name, kind, group[0][0], group[1][0], net)
                halves.append((net, spare_x, spare_y))

            # bit 0 for the write data: set where bits 15 to 1 read 100...0
            true_net, loads = write_pins(lane, base)
            select_x, select_y = place(loads[0][0])
            x = (halves[0][1] + halves[1][1] + where[0][0] + select_x) // 4
            y = (halves[0][2] + halves[1][2] + where[0][1] + select_y) // 4
            name, kind, _, _ = take(lane, {"OAI21": 0}, x, y)
            net = f"{prefix}_bit0"
            lines.extend([f"net {net}", f"connect {name} A1 {halves[0][0]}", f"connect {name} A2 {halves[1][0]}",
                          f"connect {name} B {qn[0]}", f"connect {name} Y {net}"])
            for load, pin in sorted(loads):
                lines.append(f"reconnect {load} {pin} {net}")
            used += 14

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    kinds = {}
    for line in lines:
        if line.startswith("spare "):
            kind = re.match(r"spare_\d+_([A-Z0-9]+)x", line.split()[1]).group(1)
            kinds[kind] = kinds.get(kind, 0) + 1
    for lane, (left, right) in bands.items():
        print(f"patch: lane {lane} channel {left / 1000:.3f} to {right / 1000:.3f} um")
    print(f"patch: {used} spare gates taken ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{sum(len(spares) for spares in free.values())} free spare gates left")


if __name__ == "__main__":
    sys.exit(main())
