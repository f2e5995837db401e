#!/usr/bin/env python3
"""Setup of each lockup latch's two hops."""
import argparse
import re
import sys

LATCH = re.compile(r"^scan_lockup_(\d+)_(\d+)$")


def read_hops(path):
    # slack	max	KIND	COUNT	SLACK	ENDPOINT	STARTPOINT, in ns
    hops = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"lockup_hops: {path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "max"]:
                continue
            if len(fields) < 7:
                sys.exit(f"lockup_hops: {path}: unparsed line: {line.strip()}")
            kind, _, slack, end, start = fields[2:7]
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"lockup_hops: {path}: unparsed line: {line.strip()}")
            into = end.endswith("/D") and LATCH.match(end[:-2])
            out = start.endswith("/Q") and LATCH.match(start[:-2])
            if into:
                name = end[:-2]
                if kind != "latch setup":
                    sys.exit(f"lockup_hops: {path}: {end} is timed as {kind}, not as a latch")
                hops.setdefault(name, {})["into"] = (1000 * slack, start)
            elif out:
                name = start[:-2]
                hops.setdefault(name, {})["out"] = (1000 * slack, end)
    return hops


# A latch that borrows shows a setup slack of 0 into its D pin. The table gives no amount, so the
# largest borrow is read from the setup report beside it.
def largest_borrow(path):
    report = path.rsplit("/", 1)[0] + "/setup.rpt" if "/" in path else "setup.rpt"
    try:
        text = open(report).read()
    except OSError as error:
        sys.exit(f"lockup_hops: {report}: {error.strerror}")
    if "Startpoint" not in text:
        sys.exit(f"lockup_hops: {report}: no path in the setup report")
    borrows = [float(value) for value in re.findall(r"^actual time borrow\s+(-?[0-9.]+)", text, re.M)]
    return 1000 * max(borrows, default=0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sta", action="append", required=True, metavar="LABEL=FILE",
                        help="a sign-off timing table (timing/func/SS/sta.tsv), with its label")
    parser.add_argument("--latches", type=int, default=32, help="latches that each table must hold")
    args = parser.parse_args()

    tables = []
    for entry in args.sta:
        label, separator, path = entry.partition("=")
        if not separator:
            sys.exit(f"lockup_hops: --sta {entry}: want LABEL=FILE")
        hops = read_hops(path)
        complete = [name for name, hop in hops.items() if "into" in hop and "out" in hop]
        if len(hops) != args.latches or len(complete) != args.latches:
            sys.exit(f"lockup_hops: {path}: {len(complete)} latches with both hops, {args.latches} wanted")
        tables.append((label, hops, largest_borrow(path)))

    names = sorted(tables[0][1], key=lambda name: tuple(int(part) for part in LATCH.match(name).groups()))
    print("setup slack at SS in ps, into each latch's D and from its Q into the partition's scan input")
    print("latch            " + "".join(f"{label + ' into':>14}{'out':>8}" for label, _, _ in tables))
    for name in names:
        row = f"{name:17s}"
        for _, hops, _ in tables:
            if name not in hops:
                sys.exit(f"lockup_hops: {name} is missing from a table")
            row += f"{hops[name]['into'][0]:14.1f}{hops[name]['out'][0]:8.1f}"
        print(row)
    for label, hops, borrow in tables:
        into = min(hop["into"][0] for hop in hops.values())
        out = min(hop["out"][0] for hop in hops.values())
        borrowing = sorted(name for name, hop in hops.items() if hop["into"][0] <= 0)
        print(f"{label}: worst setup into a latch {into:.1f} ps, out of a latch {out:.1f} ps; "
              f"{len(borrowing)} latches at 0 ({', '.join(borrowing) or 'none'}); "
              f"largest borrow in the setup report {borrow:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
