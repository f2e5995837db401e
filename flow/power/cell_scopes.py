#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
CELL = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(?:R|L|SL)(\s)")
WRAPPED = "_ASAP7_75t_pins"


def read_models(paths):
    models = {}
    for path in paths:
        text = open(path).read()
        for match in MODULE.finditer(text):
            base = match.group(1)
            body = text[match.end():text.find("endmodule", match.end())]
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            missing = [port for port in ports if port not in directions]
            if missing:
                sys.exit(f"cell_scopes: {base} in {path} has no direction for {' '.join(missing)}")
            models[base] = [(directions[port], port) for port in ports]
    return models


def wrapper(base, ports):
    header = ", ".join(f"{direction} {port}" for direction, port in ports)
    connections = ", ".join(f".{port}({port})" for _, port in ports)
    return (f"module {base}{WRAPPED} ({header});\n"
            f"  {base}_ASAP7_75t_R u_cell ({connections});\n"
            f"endmodule\n")


def main():
    parser = argparse.ArgumentParser(description="netlist copy with each cell in a module of its own")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-wrappers", required=True)
    args = parser.parse_args()

    models = read_models(args.models)
    used = set()
    unknown = set()

    # The simulator writes no activity inside a cell module (one with `celldefine or a specify
    # block), so each cell is placed in a plain module whose ports are the cell's pins. Every
    # threshold flavour takes the RVT model, which has the same function.
    def rename(match):
        base = match.group(2)
        if base not in models:
            unknown.add(base)
            return match.group(0)
        if not models[base]:
            return f"{match.group(1)}{base}_ASAP7_75t_R{match.group(3)}"
        used.add(base)
        return f"{match.group(1)}{base}{WRAPPED}{match.group(3)}"

    with open(args.netlist) as source, open(args.out_netlist, "w") as copy:
        for line in source:
            copy.write(CELL.sub(rename, line, count=1))
    if unknown:
        sys.exit(f"cell_scopes: no model for {' '.join(sorted(unknown))}")

    with open(args.out_wrappers, "w") as out:
        for base in sorted(used):
            out.write(wrapper(base, models[base]))
    print(f"cell_scopes: {len(used)} cells wrapped")


if __name__ == "__main__":
    main()
