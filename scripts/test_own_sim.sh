#!/bin/sh
# usage: scripts/test_own_sim.sh   (from the repository root)
set -u

cases=tests/cases/own_checks
export OWN_SIM_OUT=build/own_sim/test
logs=$OWN_SIM_OUT/logs
mkdir -p "$logs"
passed=0
failed=0

result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "ok      $2"
  else
    failed=$((failed + 1))
    echo "FAILED  $2: $3"
  fi
}

# NAME PATTERN COMMAND...: the command must fail, and say PATTERN
expect_failure() {
  name=$1
  pattern=$2
  shift 2
  if "$@" > "$logs/$name.log" 2>&1; then
    result fail "$name" "passed on a bad input, see $logs/$name.log"
  elif ! grep -q -- "$pattern" "$logs/$name.log"; then
    result fail "$name" "failed without '$pattern', see $logs/$name.log"
  else
    result pass "$name"
  fi
}

# NAME COMMAND...: the command must pass
expect_pass() {
  name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    result pass "$name"
  else
    result fail "$name" "failed on a good input, see $logs/$name.log"
  fi
}

# scan: chain 0 inverts and passes, chain 1 is cut at its third flop
expect_failure scan_broken_si "chain 1 FAIL: the walking one did not arrive" \
  scripts/scan_shift.sh "$cases/scan_broken_si.v"
if grep -q "chain 0 length 3 inverted 1 .* ok" "$logs/scan_broken_si.log"; then
  result pass scan_odd_chain
else
  result fail scan_odd_chain "the inverting chain 0 did not pass, see $logs/scan_broken_si.log"
fi

# power: judged from reports, one without its slice rows, one with foreign activity
expect_pass power_reports \
  scripts/power_ratio.sh --reports "$cases/power_idle.rpt" "$cases/power_partial.rpt" "$cases/power_workload.rpt"
expect_failure power_missing_section "0 of 8 slice rows" \
  scripts/power_ratio.sh --reports "$cases/power_idle_no_slices.rpt" "$cases/power_partial.rpt" "$cases/power_workload.rpt"
expect_failure power_foreign_activity "activity names not in the netlist" \
  scripts/power_ratio.sh --reports "$cases/power_idle.rpt" "$cases/power_partial.rpt" "$cases/power_workload_foreign.rpt"

# IR: a voltage line that does not parse
expect_failure ir_bad_line "VDD.voltage.csv:4: cannot read" \
  scripts/ir_map.sh "$cases/ir_bad_line"

# power-up request: the checkout's sources have no reset guard at the
# register port, and the held request is performed
expect_failure regport_powerup_unguarded "power-up request run FAILED" \
  scripts/regport_powerup.sh --source .

echo "$passed as expected, $failed not"
[ "$failed" -eq 0 ]
