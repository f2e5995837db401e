#!/usr/bin/env python3
"""The partition's abstract with its supply pins at the top's landings."""

import re
import sys
import tomllib

# the pads are as tall as the top's M8 straps that land on them
PAD_HEIGHT = 1.6


def strap_width(block):
    match = re.search(r"LAYER M5 ;\n\s+RECT\s+(\S+)\s+\S+\s+(\S+)", block)
    if not match:
        raise SystemExit("supply_pins: no M5 strap in a supply pin")
    return float(match.group(2)) - float(match.group(1))


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: supply_pins.py PARTITION.lef SOURCES.toml OUT.lef")
    lef_path, sources_path, out_path = sys.argv[1:]
    text = open(lef_path).read()
    with open(sources_path, "rb") as sources_file:
        landings = tomllib.load(sources_file)["power"]["sources"]

    # The abstract gives each M5 strap as one pin shape along the whole partition, and the top's drop
    # analysis sinks a block's current at the middle of each pin shape. The top was then judged on the
    # strap between a landing and the partition's middle, which is part of the partition's own share
    # of the drop. With one pin shape at each landing the current spreads over the landings, and the
    # top is judged up to them. The straps stay under the abstract's M5 obstruction.
    for net in ("VDD", "VSS"):
        start = text.find(f"  PIN {net}\n")
        end = text.find(f"  END {net}\n", start)
        if start < 0 or end < 0:
            raise SystemExit(f"supply_pins: no pin {net} in {lef_path}")
        block = text[start:end]
        straps = re.search(r"      LAYER M5 ;\n((?:\s+RECT [^\n]*\n)+)", block)
        if not straps:
            raise SystemExit(f"supply_pins: pin {net} has no M5 shapes")
        half_width = strap_width(block) / 2
        points = landings.get(net, [])
        if not points:
            raise SystemExit(f"supply_pins: no landings for {net} in {sources_path}")
        pads = []
        for layer, x, y in points:
            if layer != "M5":
                raise SystemExit(f"supply_pins: landing of {net} on {layer}, not M5")
            pads.append(f"        RECT  {x - half_width:.3f} {y - PAD_HEIGHT / 2:.3f} "
                        f"{x + half_width:.3f} {y + PAD_HEIGHT / 2:.3f} ;\n")
        block = block[:straps.start(1)] + "".join(pads) + block[straps.end(1):]
        text = text[:start] + block + text[end:]
        print(f"supply_pins: {net} {len(pads)} pads")

    with open(out_path, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
