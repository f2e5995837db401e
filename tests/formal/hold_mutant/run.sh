#!/usr/bin/env bash
set -euo pipefail

# the build folder, relative to the checkout
out=$1
cd "$(dirname "$0")"
root=../../..

copy() {
  mkdir -p "$root/$out/$1"
  sed -e 's/^module pvpu_handshake_core (/module pvpu_handshake_core_mutant (/' -e "$2" \
    "$root/rtl/pvpu_handshake_core.sv" > "$root/$out/$1/handshake_core_mutant.sv"
  grep -qF "$3" "$root/$out/$1/handshake_core_mutant.sv"
}

copy mutant_copy 's/ || busy) \&\& !hold;/ || busy) \&\& !1'"'"'b0;/' "|| busy) && !1'b0;"
for run in bench_test bench_notest cover_bench_test; do
  if ! sby -f -d "$root/$out/$run" "$run.sby" > "$root/$out/$run.log" 2>&1; then
    tail -5 "$root/$out/$run.log"
    echo "mutant-proof: $run failed"
    exit 1
  fi
  grep "DONE (PASS" "$root/$out/$run.log"
done

# the same proof on a copy with a bit of the read data inverted must fail
copy negative_copy 's/resp_rdata <= result_rdata;/resp_rdata <= result_rdata ^ 32'"'"'h1;/' "result_rdata ^ 32'h1;"
if sby -f -d "$root/$out/negative" negative.sby > "$root/$out/negative.log" 2>&1; then
  echo "mutant-proof: the proof passed with a bit of the read data inverted"
  exit 1
fi
grep "DONE (FAIL" "$root/$out/negative.log"
