#!/usr/bin/env python3
import argparse
import sys

KINDS = ["internal", "switching", "leakage", "added", "power"]
LABELS = {"internal": "internal", "switching": "switching", "leakage": "leakage",
          "added": "macro figures", "power": "total"}


def read(path):
    figures = {}
    blocks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "block":
            blocks[words[1]] = int(words[2])
        elif len(words) == 2 and words[0].endswith(("_mw", "_ns")):
            figures[words[0]] = float(words[1])
        else:
            sys.exit(f"cluster: {path}:{number}: unread line: {line.rstrip()}")
    missing = [name for name in ["window_ns", "macro_mw"] + [f"{kind}_mw" for kind in KINDS] if name not in figures]
    if missing:
        sys.exit(f"cluster: {path} has no {' '.join(missing)}")
    return figures, blocks


def main():
    parser = argparse.ArgumentParser(description="the cluster's power: the top's own and each block by its own estimate")
    parser.add_argument("--top", required=True, help="figures of the top's own estimate")
    parser.add_argument("--block", required=True, nargs=2, metavar=("MASTER", "FIGURES"),
                        help="the block and the figures of its own estimate")
    args = parser.parse_args()

    top, blocks = read(args.top)
    master, block_path = args.block
    block, inner = read(block_path)
    if inner:
        sys.exit(f"cluster: {block_path} holds blocks of its own")
    if set(blocks) != {master}:
        sys.exit(f"cluster: the top's estimate holds blocks {sorted(blocks)}, not {master} alone")
    count = blocks[master]
    # both estimates must come from the same run of the workload
    if abs(top["window_ns"] - block["window_ns"]) > 1.0:
        sys.exit(f"cluster: windows differ, {top['window_ns']} ns at the top and {block['window_ns']} ns in {master}")

    print(f"cluster power in mW over {top['window_ns']:.1f} ns of activity, the top's own cells and "
          f"{count} x {master}, each from its own estimate")
    print()
    blocks_label = f"{count} x {master}"
    print(f"{'kind':<16} {'top':>10} {blocks_label:>16} {'cluster':>10}")
    for kind in KINDS:
        own = top[f"{kind}_mw"]
        inside = count * block[f"{kind}_mw"]
        if kind == "power":
            print(f"{'':<16} {'---':>10} {'---':>16} {'---':>10}")
        print(f"{LABELS[kind]:<16} {own:10.3f} {inside:16.3f} {own + inside:10.3f}")
    print()
    # sign-off's macro figure of the top holds its macros, their figures and each block's total
    macro = top["macro_mw"] + top["added_mw"] + count * block["power_mw"]
    print(f"{'macro with the blocks, as sign-off groups it':<48} {macro:10.3f} mW")


if __name__ == "__main__":
    main()
