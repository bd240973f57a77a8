#!/bin/sh
# A register-port request left from power-up must not be performed: the
# bench's resets test, with the reg_clk side's request register held at a
# write of INJECT (kind 4 on slice 3) until four clk cycles after the clk side
# leaves reset, while reg_rst_n is still low. That is the state in which a
# random start leaves the port when reg_clk has not ticked since power-up.
# Without the reset guard the clk side performs the write and the model sees
# a flush with no error (Vilaine-IQ interface, Resets).
# usage: scripts/regport_powerup.sh --source ROOT   (from the repository root; ROOT
# holds rtl/, model/ and tb/)
set -eu

[ "${1:-}" = --source ] && [ -n "${2:-}" ] || { echo "usage: scripts/regport_powerup.sh --source ROOT"; exit 2; }
root=$2
test -d "$root/rtl" -a -f "$root/model/viq_model.sv" -a -f "$root/tb/viq_tb.sv" \
  || { echo "power-up request run FAILED: no rtl/, model/ or tb/ under $root"; exit 1; }
period_ns=$(tclsh scripts/grade_period.tcl) || { echo "no clock period for speed grade ${VIQ_GRADE:-850}"; exit 1; }
# as in the random-start runs: where the period divides reg_clk's 10 ns, clk
# runs 2 ps a cycle fast, so that the two clocks' phase drifts
period_ns=$(awk -v p="$period_ns" 'BEGIN { r = 10.0 / p; print (r == int(r)) ? p - 0.002 : p }')
out=build/tb/regport_powerup
mkdir -p "$out"
log="$out/$(echo "$root" | tr -c 'A-Za-z0-9_\n' '_').log"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

status=0
tools/sim.sh "$log" viq_tb "$root"/rtl/viq_pkg.sv "$root"/rtl/viq_clock_gate.sv "$root"/rtl/viq_sync.sv \
  "$root"/rtl/viq_reset_sync.sv "$root"/rtl/viq_slice*.sv "$root"/rtl/viq_top*.sv "$cells" \
  "$root"/model/viq_model.sv "$root"/tb/viq_tb_pkg.sv "$root"/tb/viq_tb.sv tests/sim/regport_powerup.sv \
  +test=resets +period_ns="$period_ns" || status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
if ! grep -q '^regport_powerup: request released' "$log"; then
  echo "power-up request run FAILED: the held request was never released, see $log"
  exit 1
fi
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  grep -m 3 '^ERROR' "$log" || true
  echo "power-up request run FAILED: ${verdict:-no verdict} (exit $status), see $log"
  exit 1
fi
echo "power-up request run passed: the held request was not performed"
