#!/usr/bin/env python3
import argparse
import re
import sys


def read_abstract(path):
    macro = None
    outline = {}
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}: more than one MACRO")
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "FOREIGN") and pin is None:
                outline[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"shapes": set()}
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif pin is not None and words[0] in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][words[0]] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pins[pin]["shapes"].add((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
            elif pin is not None and words[0] in ("POLYGON", "VIA"):
                pins[pin]["shapes"].add((layer, words[0], tuple(words[1:])))
    if macro is None:
        raise ValueError(f"{path}: no MACRO")
    return macro, outline, pins


def main():
    parser = argparse.ArgumentParser(description="the outline and pins of two abstracts must be identical")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    arguments = parser.parse_args()
    try:
        frozen = read_abstract(arguments.frozen)
        new = read_abstract(arguments.new)
    except (OSError, ValueError) as error:
        print(f"LEF CHECK FAIL {error}")
        return 1

    misses = []
    if frozen[0] != new[0]:
        misses.append(f"macro {new[0]}, frozen {frozen[0]}")
    for key in sorted(set(frozen[1]) | set(new[1])):
        if frozen[1].get(key) != new[1].get(key):
            misses.append(f"{key} {new[1].get(key)}, frozen {frozen[1].get(key)}")
    for pin in sorted(set(frozen[2]) - set(new[2])):
        misses.append(f"pin {pin} is gone")
    for pin in sorted(set(new[2]) - set(frozen[2])):
        misses.append(f"pin {pin} is new")
    shapes = 0
    for pin in sorted(set(frozen[2]) & set(new[2])):
        old, now = frozen[2][pin], new[2][pin]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if old.get(key) != now.get(key):
                misses.append(f"pin {pin} {key} {now.get(key)}, frozen {old.get(key)}")
        for shape in sorted(old["shapes"] - now["shapes"], key=str):
            misses.append(f"pin {pin} lost {shape}")
        for shape in sorted(now["shapes"] - old["shapes"], key=str):
            misses.append(f"pin {pin} gained {shape}")
        shapes += len(old["shapes"])

    for miss in misses:
        print(f"MISS  {miss}")
    print(f"outline {new[1].get('SIZE')}, {len(new[2])} pins, {shapes} pin shapes compared")
    if misses:
        print(f"LEF CHECK FAIL {len(misses)} differences")
        return 1
    print("LEF CHECK PASS outline and pins identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
