#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


class FaultError(Exception):
    pass


def replace_once(path, old, new):
    text = open(path).read()
    if text.count(old) != 1:
        raise FaultError(f"{path}: the text to change occurs {text.count(old)} times, not once")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


def missing_reset(copy):
    replace_once(os.path.join(copy, "pvpu_sequencer.sv"), "      clear_done <= 1'b0;\n", "")


def late_coefficient(copy):
    path = os.path.join(copy, "pvpu_strip.sv")
    replace_once(path, "    bc_coef <= hub_coef;\n", "    coef_late <= hub_coef;\n    bc_coef <= coef_late;\n")
    replace_once(path, "  // broadcast, edge 4", "  logic [31:0] coef_late;\n\n  // broadcast, edge 4")


def cut_scan_link(copy):
    # the scan input of the flip-flop in the middle of the netlist is tied low
    text = open(copy).read()
    flops = [match.start() for match in re.finditer(r"^\s*SDFH\w+\s", text, flags=re.M)]
    if len(flops) < 100:
        raise FaultError(f"{copy}: {len(flops)} scan flip-flops")
    start = flops[len(flops) // 2]
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise FaultError(f"{copy}: the middle scan flip-flop has {count} SI connections")
    print("negative: cut " + " ".join(text[start:end].split()[:2]))
    with open(copy, "w") as handle:
        handle.write(text[:start] + statement + text[end:])


def lost_lockup(copy):
    # the lockup latch before u_part2 on chain 3 leaves the chain file
    lines = open(copy).read().split("\n")
    if "3 scan_lockup_2_3" not in lines:
        raise FaultError(f"{copy}: no line '3 scan_lockup_2_3'")
    lines.remove("3 scan_lockup_2_3")
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))


def slvt_share(copy):
    # four of every ten logic cells become SLVT, above the 32% cap
    lines = open(copy).read().split("\n")
    count = 0
    for index, line in enumerate(lines):
        match = re.match(r"^(\s*- \S+ )(\w+_ASAP7_75t_)(L|R)( .*)$", line)
        if match and not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2)):
            if count % 10 < 4:
                lines[index] = match.group(1) + match.group(2) + "SL" + match.group(4)
            count += 1
    if count < 100:
        raise FaultError(f"{copy}: {count} logic cells")
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))


def wide_channel(copy):
    # u_part2 moves 3 um east, so one channel widens past 12 um and the next narrows below 10
    text = open(copy).read()
    match = re.search(r"^(\s*- u_part2 pvpu_part \+ (?:FIXED|PLACED) \( )(\d+)( \d+ \))", text, flags=re.M)
    if not match:
        raise FaultError(f"{copy}: no placed u_part2")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    if not units:
        raise FaultError(f"{copy}: no UNITS")
    x = int(match.group(2)) + 3 * int(units.group(1))
    with open(copy, "w") as handle:
        handle.write(text[:match.start()] + match.group(1) + str(x) + match.group(3) + text[match.end():])


def def_units(text, copy):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    if not units:
        raise FaultError(f"{copy}: no UNITS")
    return int(units.group(1))


def die_box(text, copy):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, flags=re.M)
    if not match:
        raise FaultError(f"{copy}: no rectangular DIEAREA of two points")
    return match, [int(value) for value in match.groups()]


def raised_die(copy):
    # the die's north edge rises by two 2.16 um steps, past the area goal
    text = open(copy).read()
    match, (x1, y1, x2, y2) = die_box(text, copy)
    y2 += round(2 * 2.16 * def_units(text, copy))
    with open(copy, "w") as handle:
        handle.write(text[:match.start()] + f"DIEAREA ( {x1} {y1} ) ( {x2} {y2} ) ;" + text[match.end():])


def notched_die(copy):
    # the die's upper east quarter is cut out, beside the coefficient macros
    text = open(copy).read()
    match, (x1, y1, x2, y2) = die_box(text, copy)
    x = x1 + (x2 - x1) * 3 // 4
    y = y1 + (y2 - y1) * 3 // 4
    outline = f"DIEAREA ( {x1} {y1} ) ( {x2} {y1} ) ( {x2} {y} ) ( {x} {y} ) ( {x} {y2} ) ( {x1} {y2} ) ;"
    with open(copy, "w") as handle:
        handle.write(text[:match.start()] + outline + text[match.end():])


def sunk_macro(copy):
    # coefficient bank 1 moves 20 um south, down over u_part2
    text = open(copy).read()
    match = re.search(r"^(\s*- u_coef_store\.u_bank1\.u_ram fakeram7_256x32 \+ (?:FIXED|PLACED) \( \d+ )(\d+)( \))",
                      text, flags=re.M)
    if not match:
        raise FaultError(f"{copy}: no placed u_coef_store.u_bank1.u_ram")
    y = int(match.group(2)) - 20 * def_units(text, copy)
    with open(copy, "w") as handle:
        handle.write(text[:match.start()] + match.group(1) + str(y) + match.group(3) + text[match.end():])


def stray_cell(copy):
    # the first strip register of u_part1 moves into the middle of u_part1
    text = open(copy).read()
    part = re.search(r"^\s*- u_part1 pvpu_part \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, flags=re.M)
    cell = re.search(r"^(\s*- u_strip1\.\S+ SDFH\w+ \+ PLACED \( )(\d+) (\d+)( \))", text, flags=re.M)
    if not part or not cell:
        raise FaultError(f"{copy}: no placed u_part1 or strip register of u_part1")
    units = def_units(text, copy)
    x = int(part.group(1)) + 30 * units
    y = int(part.group(2)) + 60 * units
    print("negative: moved " + cell.group(1).split()[1])
    with open(copy, "w") as handle:
        handle.write(text[:cell.start()] + cell.group(1) + f"{x} {y}" + cell.group(4) + text[cell.end():])


def moved_landing(copy):
    # the fifth VDD landing on the partitions' straps moves one 0.54 um row north
    text = open(copy).read()
    line = re.search(r"^sources\.VDD = .*$", text, flags=re.M)
    points = list(re.finditer(r'\["M5", ([0-9.]+), ([0-9.]+)\]', line.group(0))) if line else []
    if len(points) < 5:
        raise FaultError(f"{copy}: {len(points)} VDD landings")
    point = points[4]
    moved = f'["M5", {point.group(1)}, {float(point.group(2)) + 0.54:.3f}]'
    print(f"negative: VDD landing {point.group(0)} moved to {moved}")
    start = line.start() + point.start()
    end = line.start() + point.end()
    with open(copy, "w") as handle:
        handle.write(text[:start] + moved + text[end:])


def top_drop(copy):
    # the top's drop on VDD reads 2.5%, over its 2.0% share
    report = json.load(open(copy))
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            item["text"] = re.sub(r"^\s*[0-9.]+ %", "2.5 %", item["text"])
            break
    else:
        raise FaultError(f"{copy}: no drop/VDD item")
    with open(copy, "w") as handle:
        json.dump(report, handle)


def lost_top_pin(copy):
    # the abstract of the top loses the pin of op_data[40]
    text = open(copy).read()
    match = re.search(r"^  PIN op_data\[40\]\n.*?^  END op_data\[40\]\n", text, flags=re.M | re.S)
    if not match:
        raise FaultError(f"{copy}: no pin op_data[40]")
    with open(copy, "w") as handle:
        handle.write(text[:match.start()] + text[match.end():])


def swapped_spare_pins(copy):
    # the first AO21 that the patch takes gets its A1 and B inputs swapped
    lines = open(copy).read().split("\n")
    spares = [line.split()[1] for line in lines if line.startswith("spare ") and "_AO21x" in line]
    if not spares:
        raise FaultError(f"{copy}: the patch takes no AO21")
    first = {line.split()[2]: index for index, line in enumerate(lines)
             if line.startswith(f"connect {spares[0]} ") and line.split()[2] in ("A1", "B")}
    if len(first) != 2:
        raise FaultError(f"{copy}: {spares[0]} lacks A1 or B")
    a1, b = lines[first["A1"]].split(), lines[first["B"]].split()
    a1[3], b[3] = b[3], a1[3]
    lines[first["A1"]], lines[first["B"]] = " ".join(a1), " ".join(b)
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))


def flag_without_reset(copy):
    # the spare flip-flop of ERROR.COEF_ACTIVE takes its own value back, so no reset reaches it
    text = open(copy).read()
    data = re.findall(r"\.D\((eco_coef_next_\d+)\)", text)
    state = re.findall(r"\.Y\((eco_coef_flag_\d+)\)", text)
    if len(data) != 1 or len(state) != 1:
        raise FaultError(f"{copy}: {len(data)} flag data nets and {len(state)} flag nets")
    replace_once(copy, f".D({data[0]})", f".D({state[0]})")


FAULTS = {
    "missing-reset": (missing_reset, "the register-file clear flag of the sequencer loses its reset", r"is unknown"),
    "late-coefficient": (late_coefficient, "one more coefficient register in every broadcast strip", r"after 5 edges"),
    "cut-scan-link": (cut_scan_link, "one scan flip-flop's scan input tied low", r"chain \d+: .*MISS"),
    "lost-lockup": (lost_lockup, "the lockup latch before u_part2 on chain 3 left out of the chain file",
                    r"^top-scan: MISS u_part2 chain 3 without a lockup latch"),
    "slvt-share": (slvt_share, "four of every ten logic cells swapped to SLVT", r"SLVT share: .*MISSED"),
    "wide-channel": (wide_channel, "u_part2 moved 3 um east", r"^MISS  channel u_part1 to u_part2"),
    "raised-die": (raised_die, "the die's north edge raised by 4.32 um", r"^MISS  die .* um2, at most"),
    "notched-die": (notched_die, "the die's upper east quarter cut out", r"^MISS  outline is a rectangle of 6 corners"),
    "sunk-macro": (sunk_macro, "coefficient bank 1 moved 20 um south",
                   r"^MISS  u_coef_store\.u_bank1\.u_ram at .*partitions under it: u_part2$"),
    "stray-cell": (stray_cell, "a strip register moved into u_part1", r"^MISS  no cell of the top over a partition \(1 of"),
    "moved-landing": (moved_landing, "one VDD landing moved 0.54 um north", r"^landings: MISS VDD"),
    "top-drop": (top_drop, "the top's VDD drop raised to 2.5%", r"^MISS  VDD pvpu_top"),
    "swapped-spare-pins": (swapped_spare_pins, "the A1 and B inputs of an AO21 of the change swapped",
                           r"differs from the patched RTL"),
    "flag-without-reset": (flag_without_reset, "the flag of refused coefficient accesses without its reset",
                           r"ERROR reads [0-9a-f]*[xX]"),
    "lost-top-pin": (lost_top_pin, "the top's abstract without the pin of op_data[40]",
                     r"^MISS  pin op_data\[40\]: a port of the netlist, not in the LEF"),
}


def main():
    parser = argparse.ArgumentParser(description="plant a fault in a copy of a check's input and see the check fail")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--source", required=True, help="the file or folder that the copy replaces")
    parser.add_argument("--out", required=True)
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    plant, description, expected = FAULTS[args.fault]

    try:
        source = os.path.normpath(args.source)
        copy = os.path.join(args.out, os.path.basename(source))
        if os.path.exists(copy):
            shutil.rmtree(copy) if os.path.isdir(copy) else os.remove(copy)
        os.makedirs(args.out, exist_ok=True)
        if os.path.isdir(source):
            shutil.copytree(source, copy)
        elif os.path.isfile(source):
            shutil.copyfile(source, copy)
        else:
            raise FaultError(f"{source} does not exist")
        plant(copy)
    except (FaultError, OSError) as error:
        print(f"negative {args.fault}: FAIL {error}")
        return 1

    pattern = re.compile(r"(^|=)" + re.escape(source) + r"(?=/|$)")
    changed = [pattern.sub(lambda match: match.group(1) + copy, word) for word in command]
    if changed == command:
        print(f"negative {args.fault}: FAIL the command never names {source}")
        return 1
    print(f"negative {args.fault}: {description}")
    result = subprocess.run(changed, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    if result.returncode == 0:
        print(f"negative {args.fault}: FAIL the check passed with the fault in place")
        return 1
    if not re.search(expected, result.stdout, flags=re.M):
        print(f"negative {args.fault}: FAIL the check failed, but without '{expected}'")
        return 1
    print(f"negative {args.fault}: PASS, the check failed as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
