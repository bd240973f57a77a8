#!/bin/sh
# Four-state reset check of viq_top: no control output is unknown after both resets.
# usage: scripts/four_state.sh [SOURCE_ROOT]   (from the repository root; the sources default to the checkout's)
set -eu

root=${1:-.}
rtl=$root/rtl
test -d "$rtl" -a -f "$root/tb/viq_four_state_tb.sv" || { echo "four-state check FAILED: no rtl/ or tb/ under $root"; exit 1; }
out=build/tb/four_state
mkdir -p "$out"
log="$out/$( [ "$root" = . ] && echo checkout || echo "$root" | tr -c 'A-Za-z0-9_\n' '_').log"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

status=0
tools/sim.sh "$log" viq_four_state_tb \
  "$rtl/viq_pkg.sv" "$rtl/viq_clock_gate.sv" "$rtl/viq_sync.sv" "$rtl/viq_reset_sync.sv" \
  "$rtl"/viq_slice*.sv "$rtl"/viq_top*.sv "$cells" "$root/tb/viq_four_state_tb.sv" || status=$?

# each unknown output with its first time and number of cycles
awk '/ is [01xz]+ at / { for (i = 1; i < NF; i++) if ($(i + 1) == "is") name = $i
                         if (!(name in first)) { first[name] = $(NF - 1); order[++n] = name }
                         count[name]++ }
     END { for (i = 1; i <= n; i++) printf "%s unknown from %s ns, in %d cycles\n", order[i], first[order[i]], count[order[i]] }' "$log"

# a run without its closing line did not finish
if [ "$status" -ne 0 ] || ! grep -q 'four-state check passed' "$log"; then
  echo "four-state check FAILED (exit $status), see $log"
  exit 1
fi
echo "four-state check passed"
