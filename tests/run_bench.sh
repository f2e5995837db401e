#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
simulator=${VERILATOR:-verilator}
jobs=${JOBS:-4}
period_ns=${PERIOD_NS:-0.8138}
out=${BENCH_OUT:-build/bench/run}
runs=(
  "+test=workload"
  "+test=reset_core"
  "+test=reset_apb"
  "+test=reset_both"
  "+test=backpressure"
  "+test=coef_swap"
  "+test=mixed_scale"
  "+test=short_blocks"
  "+test=lane_mask"
  "+test=back_to_back"
  "+test=random +seed=1"
  "+test=random +seed=2"
)
passed=0
failed=0
mkdir -p "$out/log"

# reference model: the schedule must match the direct FIR, and a perturbed tap must be caught
if python3 model/pvpu_model.py --self-test > "$out/log/self_test.log"; then
  passed=$((passed + 1))
else
  echo "model self-test failed"
  failed=$((failed + 1))
fi
if python3 model/pvpu_model.py --self-test --perturb-tap 37 > "$out/log/self_test_perturbed.log"; then
  echo "model self-test passed with a perturbed tap"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

# committed cases must be what the generator writes
rm -rf "$out/cases"
if python3 model/gen_cases.py --out "$out/cases" > "$out/log/gen_cases.log" && diff -rq tests/cases "$out/cases"; then
  passed=$((passed + 1))
else
  echo "tests/cases differ from model/gen_cases.py output"
  failed=$((failed + 1))
fi

# build
sources=(rtl/pvpu_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/pvpu_pkg.sv$') rtl/macros/*.sv tb/models/*.v tb/pvpu_tb.sv)
if ! $simulator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module pvpu_tb -Mdir "$out/obj" -o pvpu_tb "${sources[@]}" > "$out/log/build.log" 2>&1; then
  tail -20 "$out/log/build.log"
  echo "bench build failed"
  echo "$passed passed, $((failed + ${#runs[@]} + 1)) failed"
  exit 1
fi

# runs
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
  start=$(date +%s.%N)
  timeout 300 "$out/obj/pvpu_tb" $run +period_ns="$period_ns" > "$out/log/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$out/log/$name.log" | tail -1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error' "$out/log/$name.log"; then
    passed=$((passed + 1))
    printf '%-26s pass %6.2f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE cycles' "$out/log/$name.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-26s FAIL %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$out/log/$name.log")"
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
