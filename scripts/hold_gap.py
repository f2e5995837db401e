#!/usr/bin/env python3
import argparse
import sys


def signoff_slacks(path, count):
    rows = []
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[:3] == ['slack', 'min', 'hold']:
            rows.append((float(fields[4]), fields[5]))
    if not rows:
        sys.exit(f'hold_gap: no hold slack in {path}')
    rows.sort()
    return rows[:count]


def main():
    parser = argparse.ArgumentParser(description="gap between the flow's and sign-off's hold slack")
    parser.add_argument('command', choices=['endpoints', 'compare'])
    parser.add_argument('--sta', required=True, help="sign-off's sta.tsv of func at FF")
    parser.add_argument('--flow', help='the flow slacks in ps, written by flow/top/hold_gap.tcl')
    parser.add_argument('--count', type=int, default=50)
    args = parser.parse_args()
    worst = signoff_slacks(args.sta, args.count)
    if args.command == 'endpoints':
        for _, pin in worst:
            print(pin)
        return
    flow = {}
    for line in open(args.flow):
        pin, slack = line.rstrip('\n').split('\t')
        flow[pin] = float(slack) / 1000
    gaps = []
    print(f"{'endpoint':60s} {'sign-off ps':>12s} {'flow ps':>9s} {'gap ps':>8s}")
    for slack, pin in worst:
        if pin not in flow:
            sys.exit(f'hold_gap: the flow gave no slack at {pin}')
        gap = (flow[pin] - slack) * 1000
        gaps.append(gap)
        print(f'{pin:60s} {slack * 1000:12.1f} {flow[pin] * 1000:9.1f} {gap:8.1f}')
    print(f'{len(gaps)} endpoints: gap {min(gaps):.1f} to {max(gaps):.1f} ps, mean {sum(gaps) / len(gaps):.1f} ps '
          f'(flow minus sign-off); worst sign-off hold {worst[0][0] * 1000:.1f} ps at {worst[0][1]}')


if __name__ == '__main__':
    main()
