#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
reference=$1
lef=$2
out=$3
failed=0
mkdir -p "$out"

expect() {
  local name=$1 status=$2 file=$3 pattern=$4
  python3 scripts/check_abstract.py "$reference" "$file" > "$out/$name.log" 2>&1
  local result=$?
  if [ "$result" -eq "$status" ] && grep -qE -- "$pattern" "$out/$name.log"; then
    echo "pass  $name: exit $result, $(grep -E -m1 -- "$pattern" "$out/$name.log")"
  else
    echo "FAIL  $name: exit $result, expected $status and '$pattern' (see $out/$name.log)"
    failed=1
  fi
}

changed() {
  local name=$1
  shift
  awk "$@" "$lef" > "$out/$name.lef"
  if cmp -s "$lef" "$out/$name.lef"; then
    echo "FAIL  $name: the edit left the abstract unchanged"
    failed=1
  fi
}

expect handed_off 0 "$lef" "^PASS"

# the first shape of smp_data[0] one 0.192 um pin step north
changed pin_moved '/^  PIN smp_data\[0\]$/ { pin = 1 }
  pin && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 0.192); $5 = sprintf("%.3f", $5 + 0.192); pin = 0 }
  { print }'
expect pin_moved 1 "$out/pin_moved.lef" '^pin smp_data\[0\]: M[0-9] rect .* moved to '

# two 2.16 um steps taller
changed size_changed '$1 == "SIZE" && $3 == "BY" { $4 = sprintf("%.2f", $4 + 4.32) } { print }'
expect size_changed 1 "$out/size_changed.lef" '^size: .* in the reference, .* here$'

exit $failed
