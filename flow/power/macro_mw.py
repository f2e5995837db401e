#!/usr/bin/env python3
import argparse
import sys
import tomllib


def figures(path, seen):
    if path in seen:
        sys.exit(f"macro_mw: {path} is included twice")
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for master, value in figures(name, seen).items():
            if master in found:
                sys.exit(f"macro_mw: {master} has a figure in {name} and in another file of {path}")
            found[master] = value
    return found


def main():
    parser = argparse.ArgumentParser(description="the fixed power of each macro that a sign-off configuration adds")
    parser.add_argument("config", help="signoff/NAME.toml, read from the project's root with its includes")
    args = parser.parse_args()

    found = figures(args.config, set())
    if not found:
        sys.exit(f"macro_mw: no [power] macro_mw in {args.config} or its includes")
    for master, value in sorted(found.items()):
        if not isinstance(value, (int, float)) or value < 0:
            sys.exit(f"macro_mw: {master} has no figure in mW ({value!r})")
        print(master, value)


if __name__ == "__main__":
    main()
