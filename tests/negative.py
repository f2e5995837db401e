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


FAULTS = {
    "missing-reset": (missing_reset, "the register-file clear flag of the sequencer loses its reset", r"is unknown"),
    "late-coefficient": (late_coefficient, "one more coefficient register in every broadcast strip", r"after 5 edges"),
    "cut-scan-link": (cut_scan_link, "one scan flip-flop's scan input tied low", r"chain \d+: .*MISS"),
    "slvt-share": (slvt_share, "four of every ten logic cells swapped to SLVT", r"SLVT share: .*MISSED"),
    "wide-channel": (wide_channel, "u_part2 moved 3 um east", r"^MISS  channel u_part1 to u_part2"),
    "top-drop": (top_drop, "the top's VDD drop raised to 2.5%", r"^MISS  VDD pvpu_top"),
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
