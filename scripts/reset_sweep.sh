#!/bin/sh
# One bench test from many random start states, on a bench that sign-off built.
# usage: scripts/reset_sweep.sh BENCH TEST FIRST LAST [JOBS]   (BENCH is the bench binary,
# as build/signoff/NAME/bench/obj/bench; seeds FIRST to LAST)
set -eu

bench=$1
test_name=$2
first=$3
last=$4
jobs=${5:-4}
test -x "$bench" || { echo "reset sweep FAILED: no bench binary $bench"; exit 1; }
period_ns=$(tclsh scripts/grade_period.tcl) || { echo "no clock period for speed grade ${VIQ_GRADE:-850}"; exit 1; }
out=build/tb/reset_sweep/$(echo "$bench" | tr -c 'A-Za-z0-9_\n' '_')_$test_name
rm -rf "$out"
mkdir -p "$out"

# Verilator gives every register a random value from the seed
# (+verilator+rand+reset+2); each run's verdict line decides it.
seq "$first" "$last" | xargs -P "$jobs" -I SEED sh -c \
  '"$1" +verilator+rand+reset+2 +verilator+seed+SEED +test="$2" +period_ns="$3" > "$4/seed_SEED.log" 2>&1 || true' \
  sweep "$bench" "$test_name" "$period_ns" "$out"

failed=""
for seed in $(seq "$first" "$last"); do
  if [ "$(grep -E '^BENCH (PASS|FAIL)$' "$out/seed_$seed.log" | tail -1)" != "BENCH PASS" ]; then
    failed="$failed $seed"
    grep -m 1 -E "ERROR|FAIL" "$out/seed_$seed.log" | sed "s/^/seed $seed: /" || echo "seed $seed: no verdict"
  fi
done
runs=$((last - first + 1))
if [ -n "$failed" ]; then
  echo "test=$test_name failed from random starts of seeds$failed ($(echo $failed | wc -w) of $runs)"
  exit 1
fi
echo "test=$test_name passed from random starts of seeds $first to $last ($runs runs)"
