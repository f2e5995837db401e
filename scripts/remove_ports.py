#!/usr/bin/env python3

import re
import sys


def remove_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("remove_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1) :]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {port}")
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: remove_ports.py NETLIST OUTPUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_ports(text, ports))


if __name__ == "__main__":
    main()
