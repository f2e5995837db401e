#!/usr/bin/env python3
"""Obstructions of the top's abstract as its outline."""

import argparse
import re
import sys

import klayout.db as db

# pins further back than this from the outline are not taken as edge pins
ACCESS_DEPTH = 0.2
SUPPLIES = ("VDD", "VSS")


def nm(value):
    return int(round(float(value) * 1000))


def read_outline(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                points = [db.Point(values[i] * 1000 // units, values[i + 1] * 1000 // units)
                          for i in range(0, len(values), 2)]
                if len(points) == 2:
                    return db.Polygon(db.Box(points[0], points[1]))
                return db.Polygon(points)
    raise SystemExit(f"abstract_obstruction: no UNITS or DIEAREA in {path}")


def pin_shapes(text):
    shapes = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, flags=re.M | re.S):
        if match.group(1) in SUPPLIES:
            continue
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((match.group(1), layer, db.Box(*(nm(word) for word in words[1:5]))))
    return shapes


def access_channel(box, outline):
    # from a pin to the edge of the outline that it faces, if that edge is close
    best = None
    for edge in outline.each_edge():
        if edge.p1.x == edge.p2.x:
            low, high = sorted((edge.p1.y, edge.p2.y))
            if box.bottom < low or box.top > high:
                continue
            if 0 < edge.p1.x - box.right <= nm(ACCESS_DEPTH):
                channel = db.Box(box.right, box.bottom, edge.p1.x, box.top)
            elif 0 < box.left - edge.p1.x <= nm(ACCESS_DEPTH):
                channel = db.Box(edge.p1.x, box.bottom, box.left, box.top)
            else:
                continue
        else:
            low, high = sorted((edge.p1.x, edge.p2.x))
            if box.left < low or box.right > high:
                continue
            if 0 < edge.p1.y - box.top <= nm(ACCESS_DEPTH):
                channel = db.Box(box.left, box.top, box.right, edge.p1.y)
            elif 0 < box.bottom - edge.p1.y <= nm(ACCESS_DEPTH):
                channel = db.Box(box.left, edge.p1.y, box.right, box.bottom)
            else:
                continue
        if best is None or channel.area() < best.area():
            best = channel
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF, for its outline")
    parser.add_argument("--lef", required=True, help="the abstract, rewritten in place")
    arguments = parser.parse_args()

    outline = read_outline(arguments.def_file)
    text = open(arguments.lef).read()
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        raise SystemExit(f"abstract_obstruction: no obstruction section in {arguments.lef}")
    layers = re.findall(r"^\s+LAYER (\S+) ;$", text[start:end], flags=re.M)

    # The pins on the notch's edges stand 0.096 um inside the outline, and an obstruction over that gap
    # would leave them unreachable from the notch, so a channel from each such pin to the edge stays
    # open on the pin's layer. A rectangle's pins all stand on the edge and get none.
    channels = {}
    for name, layer, box in pin_shapes(text):
        channel = access_channel(box, outline)
        if channel is not None:
            channels.setdefault(layer, []).append(channel)

    # The abstract writer blocks every layer over the bounding box, the notch included, and the kit
    # defines no OVERLAP layer, so each obstruction is drawn again as the outline. The Pad layer holds
    # nothing of the top and takes the SoC's bumps, so it is left free.
    obstruction = "\n  OBS"
    for layer in layers:
        if layer == "Pad":
            continue
        region = db.Region(outline)
        for channel in channels.get(layer, []):
            region -= db.Region(channel)
        obstruction += f"\n    LAYER {layer} ;"
        for polygon in region.each_merged():
            points = " ".join(f"{point.x / 1000:.3f} {point.y / 1000:.3f}" for point in polygon.each_point_hull())
            obstruction += f"\n     POLYGON {points} ;"
    with open(arguments.lef, "w") as out:
        out.write(text[:start] + obstruction + "\n" + text[end:])
    opened = {layer: len(boxes) for layer, boxes in channels.items()}
    print(f"abstract: obstructions of {len(layers)} layers as the outline, access channels {opened}")


if __name__ == "__main__":
    sys.exit(main())
