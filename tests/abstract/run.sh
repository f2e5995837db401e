#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
out=${ABSTRACT_OUT:-build/abstract/test}
fixture=tests/abstract/fixture.lef
reference=$out/fixture.json
failed=0
mkdir -p "$out"

expect() {
  local name=$1 status=$2 json=$3 lef=$4 text=$5
  python3 scripts/check_abstract.py "$json" "$lef" > "$out/$name.log" 2>&1
  local result=$?
  if [ "$result" -eq "$status" ] && grep -qF -- "$text" "$out/$name.log"; then
    echo "pass  $name: exit $result, $(grep -F -m1 -- "$text" "$out/$name.log")"
  else
    echo "FAIL  $name: exit $result, expected $status and '$text' (see $out/$name.log)"
    failed=1
  fi
}

changed() {
  local edit=$1 name=$2
  sed "$edit" "$fixture" > "$out/$name.lef"
  if cmp -s "$fixture" "$out/$name.lef"; then
    echo "FAIL  $name: the edit left the fixture unchanged"
    failed=1
  fi
}

python3 scripts/abstract_ref.py "$fixture" -o "$reference" --source "the abstract check's test fixture" || exit 1

expect unchanged 0 "$reference" "$fixture" "PASS"

changed 's/RECT  9.82 9.0 9.904 9.024 ;/RECT  9.82 9.192 9.904 9.216 ;/' pin_moved
expect pin_moved 1 "$reference" "$out/pin_moved.lef" "pin clk: M4 rect 9.82 9 9.904 9.024 moved to 9.82 9.192 9.904 9.216"

changed 's/SIZE 20.0 BY 16.0 ;/SIZE 20.0 BY 16.2 ;/' size_changed
expect size_changed 1 "$reference" "$out/size_changed.lef" "size: 20 x 16 in the reference, 20 x 16.2 here"

# a move inside the 0.0005 um tolerance passes
changed 's/RECT  19.916 2.0 20.0 2.024 ;/RECT  19.9164 2.0 20.0 2.024 ;/' within_tolerance
expect within_tolerance 0 "$reference" "$out/within_tolerance.lef" "PASS"

changed 's/9.904 9.024 9.904 9.0 10.0 9.0/9.904 9.024 10.0 9.024 10.0 9.0/' channel_closed
expect channel_closed 1 "$reference" "$out/channel_closed.lef" "obs M4: outline differs"

changed 's/RECT  7.0 0.5 7.12 15.5 ;/RECT  7.0 0.5 7.12 15.0 ;/' strap_cut
expect strap_cut 1 "$reference" "$out/strap_cut.lef" "pin VDD: M5 rect 7 0.5 7.12 15.5 moved to 7 0.5 7.12 15"

changed 's/^    USE CLOCK ;/    USE CLOCK ;\n    ANTENNAGATEAREA 0.1 ;/' not_understood
expect not_understood 2 "$reference" "$out/not_understood.lef" "PIN statement not understood: ANTENNAGATEAREA 0.1"

# the committed references must stay readable by the checker
expect top_reference_read 1 doc/abstract/pvpu_top_1.1.json "$fixture" "FAIL"
expect part_reference_read 1 doc/abstract/pvpu_part_1.1.json "$fixture" "FAIL"
expect top_rect_reference_read 1 doc/abstract/pvpu_top_rect_4.0.json "$fixture" "FAIL"

exit $failed
