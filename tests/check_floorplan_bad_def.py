#!/usr/bin/env python3

import re
import subprocess
import sys
import tempfile

# the placed DEF, then the check script and its arguments
placed = sys.argv[1]
check = [sys.executable, *sys.argv[2:]]


def flip_macro(text):
    return re.sub(r"(u_rf\.u_rf_b0_h0\.u_macro fakeregfile_128x64 \+ FIXED \( \d+ \d+ \)) FN", r"\1 N", text, count=1)


def lift_window_pin(text):
    return re.sub(
        r"(- win_in\[5\] .*?(?:PLACED|FIXED) \( \d+ )(\d+)",
        lambda match: match.group(1) + str(int(match.group(2)) + 480),
        text,
        count=1,
        flags=re.S,
    )


def break_chain(text):
    return re.sub(r"\( (\S+) SI \)", "", text, count=1)


cases = [
    ("macro flipped", flip_macro, r"MISS  half h0"),
    ("window pin lifted", lift_window_pin, r"MISS  win_in and win_out at equal heights: bit 5"),
    ("chain broken", break_chain, r"MISS  chain \d"),
]

with open(placed) as handle:
    original = handle.read()

passed = 0
failed = 0
for name, change, expected in cases:
    changed = change(original)
    if changed == original:
        print(f"FAIL  {name}: the bad input could not be made")
        failed += 1
        continue
    with tempfile.NamedTemporaryFile("w", suffix=".def") as bad:
        bad.write(changed)
        bad.flush()
        result = subprocess.run(check + ["--placed", bad.name], capture_output=True, text=True)
    if result.returncode != 0 and re.search(expected, result.stdout):
        print(f"pass  {name}: the check fails as it should")
        passed += 1
    else:
        print(f"FAIL  {name}: exit {result.returncode}\n{result.stdout}")
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
