#!/bin/sh
# Every testbench run from random start states of viq_top, two seeds each.
# usage: scripts/bench_random_start.sh [--source ROOT] [SEED ...]   (from the repository root; ROOT
# holds rtl/, model/ and tb/ and defaults to the checkout)
set -eu

root=.
if [ "${1:-}" = --source ]; then
  root=$2
  shift 2
fi
test -d "$root/rtl" -a -f "$root/model/viq_model.sv" -a -f "$root/tb/viq_tb.sv" \
  || { echo "random-start runs FAILED: no rtl/, model/ or tb/ under $root"; exit 1; }
period_ns=$(tclsh scripts/grade_period.tcl) || { echo "no clock period for speed grade ${VIQ_GRADE:-850}"; exit 1; }

# The register port's 10 ns clock is asynchronous to clk. Where the period
# divides it exactly (1 GHz), the bench's two clocks keep one phase, and its
# register accesses that wait for a reg_clk edge clear of every clk edge never
# start. clk then runs 2 ps a cycle fast, the bench's 1 ps step on each half
# period, so that the phase drifts as between real asynchronous clocks.
period_ns=$(awk -v p="$period_ns" 'BEGIN { r = 10.0 / p; print (r == int(r)) ? p - 0.002 : p }')
seeds="${*:-3 8}"
out=build/tb/random_start/$( [ "$root" = . ] && echo checkout || echo "$root" | tr -c 'A-Za-z0-9_\n' '_')${VIQ_GRADE:+_$VIQ_GRADE}
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

set -- "$root"/rtl/viq_pkg.sv "$root"/rtl/viq_clock_gate.sv "$root"/rtl/viq_sync.sv "$root"/rtl/viq_reset_sync.sv \
  "$root"/rtl/viq_slice*.sv "$root"/rtl/viq_top*.sv "$cells" "$root"/model/viq_model.sv "$root"/tb/viq_tb_pkg.sv "$root"/tb/viq_tb.sv

failed=0
for seed in $seeds; do
  for run in "workload" "idle" "partial" "chains" "random +seed=1" "random +seed=2" \
             "errors" "faults" "wakeups" "flush" "registers" "resets"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log="$out/$name.start$seed.log"
    status=0
    # shellcheck disable=SC2086
    tools/sim.sh --random-start "$seed" viq_top "$log" viq_tb "$@" +test=$run +period_ns=$period_ns || status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
    if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
      failed=$((failed + 1))
      verdict="${verdict:-no verdict} (exit $status)"
    fi
    printf '%-16s start %-3s %s\n' "$run" "$seed" "$verdict"
  done
done

if [ "$failed" -ne 0 ]; then
  echo "$failed runs failed from a random start"
  exit 1
fi
echo "all runs passed from random starts"
