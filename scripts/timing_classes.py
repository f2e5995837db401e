#!/usr/bin/env python3
"""Setup or hold slack by path class, from sign-off's endpoint table or a report_checks summary."""
import argparse
import re
import sys

# first match wins, so narrow classes stand ahead of wide ones
CLASSES = [
    ('shift', None, None),
    ('clock-gate enables', r'/ENA$', None),
    ('register file into W0 and W1', r'/w[01]\[', r'u_rf\..*rdata_out'),
    ('window link into the partition', r'/w[01]\[', r'^(u_part\d/)?win_in\['),
    ('window link out of the partition', r'^win_out\[', None),
    ('win_wrap, flat', r'(u_win_wrap|u_part0/g_lane\[\d\]\.u_lane/w[01]\[)', r'(u_win_wrap|^u_part3/)'),
    ('strips into the partitions', r'^(u_part\d/)(?!.*/QN?$)', r'^u_strip\d'),
    ('broadcast inputs', None, r'^(bc_|srst_n)'),
    ('multiplier carry-save', r'u_cmac/((ii|iq|qi|qq)_(sum|carry_high)_p3|carry_bit4_p3)', None),
    ('carry-propagate and complex sums', r'u_cmac/p_(re|im)\[', None),
    ('accumulators', r'u_cmac/acc_[iq]\[', None),
    ('scaler and read-out', r'(u_scaler|^(u_part\d/)?up_(exp|rdata)\b)', None),
    ('adder tree', r'(u_adder_tree|^(u_part\d/)?up_sum\b)', None),
    ('lanes, other', r'g_lane\[\d\]', None),
    ('partition, other', r'^u_part\d/', None),
    ('top ports', None, r'^(op_|smp_|res_ready|p(sel|enable|write|addr|wdata)|scan_|rst_n|presetn)'),
    ('top ports', r'^(res_|op_ready|smp_ready|prdata|pready|pslverr|scan_out)', None),
    ('sequencer and decode', r'^(u_sequencer|u_op_decode)', None),
    ('strips', r'^u_strip\d', None),
    ('final reduction', r'^u_reduce', None),
    ('FIFOs', r'^u_(smp|res)_fifo', None),
    ('coefficient store', r'^u_coef_store', None),
    ('APB and handshake', r'^u_(apb|handshake|core_regs)', None),
    ('other', r'', None),
]


def classify(endpoint, startpoint, mode):
    if mode == 'shift':
        return 'shift'
    # flat: a window register fed from the partition before it
    ends = re.match(r'u_part(\d)/g_lane\[\d\]\.u_lane/w[01]\[', endpoint)
    starts = re.match(r'u_part(\d)/', startpoint)
    if ends and starts and ends.group(1) != starts.group(1):
        return 'window hop, flat'
    for name, end, start in CLASSES[1:]:
        if end is not None and not re.search(end, endpoint):
            continue
        if start is not None and not re.search(start, startpoint):
            continue
        return name
    return 'other'


def read_signoff(path, check='max'):
    # slack	max	setup	0	SLACK	ENDPOINT	STARTPOINT (min for hold)
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[:2] != ['slack', check]:
            continue
        if len(fields) < 7:
            sys.exit(f'timing_classes: {path}: unparsed line: {line.strip()}')
        yield float(fields[4]) * 1000.0, fields[5], fields[6]


def read_summary(path):
    # report_checks -format summary: Startpoint  Endpoint  Slack, in ps
    seen = False
    for line in open(path):
        text = line.strip()
        if text.startswith('Startpoint') and 'Endpoint' in text:
            seen = True
            continue
        if not seen or not text or set(text) <= set('-'):
            continue
        fields = re.sub(r' \([^()]*\)', '', text).split()
        if len(fields) != 3:
            sys.exit(f'timing_classes: {path}: unparsed line: {text}')
        start, end, slack = fields
        yield float(slack), end, start
    if not seen:
        sys.exit(f'timing_classes: {path}: no summary table')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report')
    parser.add_argument('--summary', action='store_true', help='the report is a report_checks summary in ps')
    parser.add_argument('--mode', default='func')
    parser.add_argument('--near', type=float, default=0.0, help='count endpoints under this slack, ps')
    parser.add_argument('--hold', action='store_true', help='hold slack of a sign-off table, in place of setup')
    args = parser.parse_args()
    if args.hold and args.summary:
        sys.exit('timing_classes: --hold reads a sign-off table only')
    rows = read_summary(args.report) if args.summary else read_signoff(args.report, 'min' if args.hold else 'max')
    table = {}
    count = 0
    for slack, end, start in rows:
        count += 1
        name = classify(re.sub(r'\$_\w+', '', end), start, args.mode)
        entry = table.setdefault(name, [0, 0, 0.0, None, ''])
        entry[0] += 1
        if entry[3] is None or slack < entry[3]:
            entry[3] = slack
            entry[4] = f'{start} -> {end}'
        if slack < args.near:
            entry[1] += 1
            entry[2] += min(slack, 0.0)
    if not count:
        sys.exit(f'timing_classes: {args.report}: no endpoints')
    print(f'{"class":34s} {"endpoints":>9s} {"under":>6s} {"TNS ps":>9s} {"worst ps":>9s}  worst path')
    for name in sorted(table, key=lambda item: table[item][3]):
        total, under, tns, worst, path = table[name]
        print(f'{name:34s} {total:9d} {under:6d} {tns:9.1f} {worst:9.1f}  {path}')


if __name__ == '__main__':
    main()
