#!/bin/sh
set -eu
work=$1
top=$2
released=$3
patched=$4
shift 4

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/difference.txt"
mkdir -p "$work/in"
cp "$released" "$work/in/released.v"
cp "$patched" "$work/in/patched.v"
lib_args=""
for lib in $LIB_FILES; do
  lib_args="$lib_args --lib $lib"
done
for lib in "$@"; do
  cp "$lib" "$work/in/"
  lib_args="$lib_args --lib in/$(basename "$lib")"
done

# registers are paired by name, so the points that differ are the registers whose next state changed
cd "$work"
status=0
eqcheck in/released.v in/patched.v --top "$top" $lib_args --paired --clock clk --clock pclk \
  --report report.json --log difference.log --threads "$THREADS" --wall 900 > difference.out 2>&1 || status=$?
cat difference.out
if [ "$status" -eq 0 ]; then
  echo "eco difference: the two netlists are equivalent"
  exit 1
fi
if [ "$status" -ne 1 ]; then
  echo "eco difference: the checker ended with $status"
  exit 1
fi
python3 - <<'PY'
import json
report = json.load(open("report.json"))
diagnosis = report.get("diagnosis") or {}
if diagnosis.get("undecided") or diagnosis.get("open") or not (diagnosis.get("failing") or diagnosis.get("unmatched")):
    raise SystemExit("eco difference: the report names no register, or leaves some undecided")
lines = []
for point in diagnosis["failing"]:
    name, _, kind = point["candidate"].rpartition(":")
    if kind != "data" or point["golden"] != point["candidate"]:
        raise SystemExit(f"eco difference: unread point {point}")
    lines.append(f"changed {name}")
for entry in diagnosis.get("unmatched", []):
    lines.append(f"{'added' if entry['design'] == 'candidate' else 'removed'} {entry['register']}")
open("difference.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
PY
