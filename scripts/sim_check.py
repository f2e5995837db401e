#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)(.*)$")


def main():
    parser = argparse.ArgumentParser(description="run a self-checking bench and judge its closing lines",
                                     usage="%(prog)s [options] -- COMMAND")
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--figure", action="append", default=[], help="a figure that the bench must print")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds")
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("no command after --")

    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    start = time.monotonic()
    misses = []
    try:
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
        misses.append(f"time-out after {args.timeout:.0f} s")
    except OSError as error:
        code = None
        misses.append(f"cannot run {command[0]}: {error.strerror}")
    seconds = time.monotonic() - start

    figures = {}
    passed = False
    failures = []
    try:
        with open(args.log, errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        lines = []
        misses.append(f"cannot read {args.log}: {error.strerror}")
    for line in lines:
        if line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                misses.append(f"unparsed line: {line}")
                continue
            figures[match.group(1)] = (match.group(2), match.group(3).strip())
        elif line.startswith("CHECK FAIL"):
            failures.append(line)
        elif line == "CHECK PASS":
            passed = True

    for name in args.figure:
        if name not in figures:
            misses.append(f"no figure {name}")
            continue
        value, note = figures[name]
        print(f"{args.name} {name}: {value}{' ' + note if note else ''}")
        if value == "0":
            misses.append(f"{name} is zero, so nothing was checked")
    for line in failures[:10]:
        print(f"{args.name} {line}")
    if failures:
        misses.append(f"{len(failures)} failure lines")
    if code not in (0, None):
        misses.append(f"the simulator exited with {code}")
    if not passed:
        misses.append("no CHECK PASS line")

    print(f"{args.name} run time: {seconds:.1f} s")
    for miss in misses:
        print(f"{args.name} MISS {miss}")
    print(f"{args.name}: {'FAIL' if misses else 'PASS'} (log {args.log})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
