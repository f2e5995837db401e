#!/usr/bin/env python3
import argparse
import sys

SECTIONS = ("commands", "samples", "operations", "results")


def read_case(path):
    words = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        try:
            words.append(int(line, 16))
        except ValueError:
            sys.exit(f"compare_cases: {path}:{number}: not a hex word: {line}")
    if not words:
        sys.exit(f"compare_cases: {path}: empty")
    header = words[0]
    counts = [(header >> 72) & 0xFFFFFF, (header >> 48) & 0xFFFFFF, (header >> 24) & 0xFFFFFF, header & 0xFFFFFF]
    if 1 + sum(counts) != len(words):
        sys.exit(f"compare_cases: {path}: the header counts {sum(counts)} words and the file holds {len(words) - 1}")
    sections = {}
    start = 1
    for name, count in zip(SECTIONS, counts):
        sections[name] = words[start:start + count]
        start += count
    return sections


def main():
    parser = argparse.ArgumentParser(description="stimulus and expected results of two case files")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = read_case(args.before)
    after = read_case(args.after)
    stimulus_equal = True
    for name in SECTIONS:
        old, new = before[name], after[name]
        changed = sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))
        print(f"{name:12s} {len(old):5d} -> {len(new):5d} words, {changed} differ")
        if name != "results" and changed:
            stimulus_equal = False
    if not stimulus_equal:
        print("FAIL: the stimulus differs")
        sys.exit(1)
    print("PASS: commands (with the coefficient writes), samples and operations are equal; only results may differ")


if __name__ == "__main__":
    main()
