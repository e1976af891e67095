#!/bin/sh
set -e
cd "$(dirname "$0")/.."
build=${1:-build/work_bench}
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module cram_tb --build-jobs 4 \
  -Mdir "$build" -o cram_tb \
  tb/models/*.v rtl/*.v model/cram_ref.sv tb/cram_tb.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

# counter_carry writes the ring node's counters, which the sign-off's bench may not do, so it has a top of its own
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module counter_carry_tb --build-jobs 4 \
  -Mdir "$build/counter_carry" -o counter_carry_tb \
  tb/models/*.v rtl/*.v model/cram_ref.sv tb/cram_tb.sv tb/counter_carry_tb.sv > "$build/counter_carry.log" 2>&1 || {
  tail -40 "$build/counter_carry.log"
  exit 1
}

status=0
for plusargs in "+test=workload" "+test=random +seed=1" "+test=random +seed=2" "+test=ordering" \
                "+test=replay" "+test=stream" "+test=hold" "+test=core_reset" "+test=ring_reset" \
                "+test=ring" "+test=ring_release" "+test=refill"; do
  start=$(date +%s%N)
  "$build/cram_tb" $plusargs +period_ns=1.0 > "$build/run.log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$build/run.log" | tail -1)
  printf '%-24s %6d ms  %s\n' "$plusargs" "$milliseconds" "$last"
  grep -q '^BENCH PASS$' "$build/run.log" && ! grep -q 'BENCH FAIL' "$build/run.log" || status=1
done

start=$(date +%s%N)
"$build/counter_carry/counter_carry_tb" +test=counter_carry +period_ns=1.0 > "$build/run.log" 2>&1 || true
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
last=$(grep -v '^- ' "$build/run.log" | tail -1)
printf '%-24s %6d ms  %s\n' "+test=counter_carry" "$milliseconds" "$last"
grep -q '^BENCH PASS$' "$build/run.log" && ! grep -q 'BENCH FAIL' "$build/run.log" || status=1
exit $status
