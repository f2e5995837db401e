#!/usr/bin/env python3
"""Put the wiring of the routed nets into the patched DEF, whose other nets keep their own text."""
import argparse
import re
import sys


def net_entries(text):
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        raise SystemExit("splice: no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and not line.strip():
            continue
        if not current and not re.match(r"\s*- ", line):
            raise SystemExit(f"splice: unread line in NETS: {line.strip()}")
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            entries[name] = "".join(current)
            order.append(name)
            current = []
    if current:
        raise SystemExit("splice: the last net has no end")
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="names of the routed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    patched = open(args.patched).read()
    routed = open(args.routed).read()
    start, end, entries, order = net_entries(patched)
    _, _, routed_entries, _ = net_entries(routed)

    def escaped(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    spliced = 0
    for name in names:
        key = next((key for key in (name, escaped(name)) if key in entries), None)
        if key is None or key not in routed_entries:
            raise SystemExit(f"splice: net {name} is missing from one of the DEFs")
        if "ROUTED" not in routed_entries[key] and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_entries[key])) > 1:
            raise SystemExit(f"splice: net {name} has no wires in the routed DEF")
        entries[key] = routed_entries[key]
        spliced += 1

    text = patched[:start.end()] + "\n" + "".join(entries[name] for name in order) + patched[end.start():]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"splice: {spliced} nets with new wiring, {len(order) - spliced} kept as they were")


if __name__ == "__main__":
    sys.exit(main())
