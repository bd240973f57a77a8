#!/bin/sh
# rst_n alone during register accesses, held its minimum length: the bench's
# resets, reset_edge and reset_reads runs with the register port's crossing
# check bound in (tb/viq_regport_check.sv), which fails when u_regport.result
# changes within the reg_clk period before an edge that loads reg_rdata from
# it. The check reaches inside the design, so it runs on the RTL here and not
# in the sign-off bench.
# usage: scripts/regport_reset.sh --source ROOT   (from the repository root; ROOT
# holds rtl/, model/ and tb/)
set -eu

[ "${1:-}" = --source ] && [ -n "${2:-}" ] || { echo "usage: scripts/regport_reset.sh --source ROOT"; exit 2; }
root=$2
test -d "$root/rtl" -a -f "$root/model/viq_model.sv" -a -f "$root/tb/viq_regport_check.sv" \
  || { echo "register port reset run FAILED: no rtl/, model/ or tb/viq_regport_check.sv under $root"; exit 1; }
period_ns=$(tclsh scripts/grade_period.tcl) || { echo "no clock period for speed grade ${VIQ_GRADE:-850}"; exit 1; }
out=build/tb/regport_reset
mkdir -p "$out"
log="$out/$(echo "$root" | tr -c 'A-Za-z0-9_\n' '_').log"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

status=0
tools/sim.sh "$log" viq_tb "$root"/rtl/viq_pkg.sv "$root"/rtl/viq_clock_gate.sv "$root"/rtl/viq_sync.sv \
  "$root"/rtl/viq_reset_sync.sv "$root"/rtl/viq_slice*.sv "$root"/rtl/viq_top*.sv "$cells" \
  "$root"/model/viq_model.sv "$root"/tb/viq_tb_pkg.sv "$root"/tb/viq_tb.sv "$root"/tb/viq_regport_check.sv \
  +test=resets,reset_edge,reset_reads +period_ns="$period_ns" || status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
loads=$(sed -n 's/^bound check: reg_rdata loaded from u_regport.result \([0-9]*\) times$/\1/p' "$log" | tail -1)
if [ -z "$loads" ] || [ "$loads" -eq 0 ]; then
  echo "register port reset run FAILED: the crossing check saw no load of reg_rdata, see $log"
  exit 1
fi
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  grep -m 3 -E '^ERROR|u_regport.result changed' "$log" || true
  echo "register port reset run FAILED: ${verdict:-no verdict} (exit $status), see $log"
  exit 1
fi
echo "register port reset run passed at $period_ns ns: $loads loads of reg_rdata, result stable before each"
