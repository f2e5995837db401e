#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def share(limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        raise CheckError(f"{limits_path}: no [limits] ir_drop_pct")


def drops(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    try:
        items = report["checks"]["ir"]["items"]
    except KeyError:
        raise CheckError(f"{report_path}: no ir check in the report")
    found = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            raise CheckError(f"{report_path}: unread ir item {item.get('name')!r}")
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise CheckError(f"{report_path}: unread drop of {match.group(1)}: {item.get('text')!r}")
        found[match.group(1)] = (float(value.group(1)), item["text"])
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise CheckError(f"{report_path}: no drop for {', '.join(missing)}")
    return report.get("name", report_path), found


def main():
    parser = argparse.ArgumentParser(description="static drop of the partition and the top against their shares")
    parser.add_argument("--level", action="append", nargs=2, metavar=("REPORT", "LIMITS"), required=True,
                        help="a sign-off report.json and the limits file that gives the level's share")
    parser.add_argument("--total", type=float, required=True, help="drop allowed per rail across the levels, in %%")
    arguments = parser.parse_args()

    misses = 0
    try:
        levels = []
        for report_path, limits_path in arguments.level:
            name, found = drops(report_path)
            levels.append((name, share(limits_path), found))
        shares = sum(level_share for _, level_share, _ in levels)
        if shares > arguments.total + 1e-9:
            print(f"MISS  shares add up to {shares:.2f}%, over {arguments.total:.2f}%")
            misses += 1
        for rail in RAILS:
            total = 0.0
            for name, level_share, found in levels:
                drop, text = found[rail]
                total += drop
                passed = drop <= level_share
                misses += not passed
                print(f"{'pass' if passed else 'MISS'}  {rail} {name}: {drop:.3f}% of {level_share:.1f}% ({text})")
            passed = total <= arguments.total
            misses += not passed
            print(f"{'pass' if passed else 'MISS'}  {rail} across the levels: {total:.3f}% of {arguments.total:.1f}%")
    except (CheckError, OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"MISS  the check could not run: {error}")
        return 1
    print(f"{misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
