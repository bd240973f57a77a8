#!/bin/sh
# usage: scripts/scan_shift.sh [--source ROOT] SLICE [TOP]   (sign-off output folders or netlists, from the
# repository root; ROOT holds tb/ and defaults to the checkout)
set -eu

root=.
if [ "${1:-}" = "--source" ]; then
  root=$2
  shift 2
fi
[ -s "$root/tb/viq_scan_tb.sv" ] || { echo "missing $root/tb/viq_scan_tb.sv"; exit 1; }

out=${OWN_SIM_OUT:-build/own_sim}/scan
mkdir -p "$out"

netlist() {
  if [ -d "$1" ]; then echo "$1/layout/final.v"; else echo "$1"; fi
}

slice=$(netlist "$1")
top=""
[ $# -ge 2 ] && top=$(netlist "$2")
for file in "$slice" $top; do
  [ -s "$file" ] || { echo "missing netlist $file"; exit 1; }
done

# scan flops, less the spares that no change has used (scan input still tied)
scan_flops() {
  awk '
    /^[[:space:]]*SDFH[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)[[:space:]]/ { inside = 1; text = "" }
    inside { text = text $0 }
    inside && /\);/ { inside = 0; if (text !~ /\.SI\(spare_[0-9]+_tie_lo\)/) count++ }
    END { print count + 0 }' "$1"
}

failed=0
passed=0
for level in slice top; do
  if [ "$level" = slice ]; then
    files=$slice
    param=TOP=0
    chains=2
    own=$(scan_flops "$slice")
    longest=$own
  else
    [ -n "$top" ] || continue
    files="$top $slice"
    param=TOP=1
    chains=19
    own=$(scan_flops "$top")
    longest=$(scan_flops "$slice")
    [ "$own" -gt "$longest" ] && longest=$own
  fi
  log=$out/$level.log
  status=0
  # shellcheck disable=SC2086
  tools/sim_own.sh --netlist --param "$param" "$log" viq_scan_tb $files "$root/tb/viq_scan_tb.sv" \
    "+max_length=$longest" || status=$?
  sed -n 's/^\(chain .*\)/'"$level"' \1/p' "$log"

  # every chain reported, all passed, and every scan flop on one of them
  problem=$(awk -v chains="$chains" -v level="$level" -v own="$own" -v slice_flops="$(scan_flops "$slice")" '
    $1 == "chain" && $NF == "ok" { ok++; length_of[$2] = $4 }
    $1 == "chain" && $3 == "FAIL:" { failed++ }
    END {
      for (k = 0; k < chains; k++) {
        if (!(k in length_of)) continue
        if (level == "top" && k < 16) slices += length_of[k]; else mine += length_of[k]
      }
      if (ok + failed != chains) printf "%d of %d chains reported\n", ok + failed, chains
      else if (failed) printf "%d of %d chains failed\n", failed, chains
      else if (mine != own) printf "chains hold %d of the %d scan flops of the %s\n", mine, own, level
      else if (level == "top" && slices != 8 * slice_flops) printf "slice chains hold %d of %d scan flops\n", slices, 8 * slice_flops
    }' "$log")
  ok=$(grep -c '^chain [0-9]* length .* ok$' "$log" || true)
  passed=$((passed + ok))

  if [ "$status" -ne 0 ] || [ -n "$problem" ]; then
    echo "$level: scan shift FAILED (exit $status${problem:+, $problem}), see $log"
    failed=1
  else
    echo "$level: $ok chains shift, with all $own scan flops of the level on them"
  fi
done

echo "FIGURE scan_chains_ok $passed"
if [ "$failed" -ne 0 ]; then
  echo "scan shift FAILED"
  exit 1
fi
echo "scan shift passed"
