#!/bin/sh
# usage: scripts/ir_map.sh [--full-load LEVELS] SLICE_RUN [TOP_RUN]   (sign-off output folders, from the repository root)
# LEVELS is the table that scripts/power_ratio.sh leaves in build/own_sim/power/levels.txt.
set -eu

full_load=""
if [ "${1:-}" = "--full-load" ]; then
  full_load=$2
  shift 2
fi
slice_run=$1
top_run=${2:-}
out=${OWN_SIM_OUT:-build/own_sim}/ir
mkdir -p "$out"

# typical corner, at which sign-off solves the grid
supply=0.70
failed=0
results=$out/drops.txt
: > "$results"

# Static drop is linear in the cell currents, and the currents scale with
# power at a fixed supply, so the drop at 1.25 times full-load power is 1.25
# times the drop that sign-off solved at full-load power. Sign-off's power is
# the average of its whole workload run, reset and drain included, so with
# the measured full-load window the factor becomes 1.25 times the window's
# power over sign-off's (the largest slice, and the whole block at the top,
# whose grid carries the slices' current too).
for level in slice top; do
  if [ "$level" = slice ]; then run=$slice_run; share=0.6; else run=$top_run; share=1.8; fi
  if [ -z "$run" ]; then
    echo "$level: no sign-off folder given"
    failed=1
    continue
  fi

  power=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
    "$run/report.json" 2>/dev/null) || power=""
  scale=1.25
  if [ -z "$power" ]; then
    echo "$level: no power_mw in $run/report.json"
    failed=1
  elif [ -n "$full_load" ]; then
    window=$(awk -v level="$level" '$1 == "workload" { print level == "slice" ? $5 : $2 }' "$full_load" 2>/dev/null || true)
    if [ -z "$window" ]; then
      echo "$level: no full-load line in $full_load"
      failed=1
    else
      scale=$(awk -v w="$window" -v p="$power" 'BEGIN { printf "%.4f", 1.25 * w / p }')
      echo "$level: drop solved at $power mW, full load $window mW, mapped at $scale times"
    fi
  else
    echo "$level: drop solved at $power mW, taken as full load, mapped at $scale times"
  fi

  # the top's map is drawn with the slices in it
  blocks=""
  if [ "$level" = top ]; then
    blocks="--block $slice_run/layout/final.def"
  fi

  for rail in VDD VSS; do
    log=$out/${level}_$rail.log
    # shellcheck disable=SC2086
    if ! python3 scripts/ir_map.py "$run/ir/$rail.voltage.csv" --rail "$rail" --supply "$supply" \
         --scale "$scale" --png "$out/${level}_$rail.png" --title "viq_$level $rail at 1.25x full load" \
         --layout "$run/layout/final.def" $blocks > "$log" 2>&1; then
      echo "$level $rail: FAILED"
      sed 's/^/  /' "$log"
      failed=1
      continue
    fi
    sed "s/^/$level $rail: /" "$log"
    awk -v level="$level" -v rail="$rail" -v share="$share" -v scale="$scale" '
      $1 == "worst" { print level, rail, $4, share, scale; found = 1 }
      END { if (!found) exit 1 }' "$log" >> "$results" || { echo "$level $rail: no worst drop"; failed=1; }
  done
done

# each level against its share, and the two levels added
# The worst drops of the two levels are added wherever they lie, which bounds
# the drop seen by any slice cell from above.
awk '
  { drop[$1 " " $2] = $3 * $5
    printf "FIGURE ir_drop_1p25_%s_%s_pct %.4f\n", $1, $2, $3 * $5
    if ($3 * $5 / 1.25 > $4) { printf "%s %s: %.4f %% at full load is over its share of %.1f %%\n", $1, $2, $3 * $5 / 1.25, $4; bad = 1 } }
  END {
    worst = -1
    for (r = 1; r <= 2; r++) {
      rail = r == 1 ? "VDD" : "VSS"
      if (!(("slice " rail) in drop) || !(("top " rail) in drop)) {
        printf "combined %s: not checked, a level is missing\n", rail
        bad = 1
        continue
      }
      sum = drop["slice " rail] + drop["top " rail]
      printf "FIGURE ir_drop_1p25_combined_%s_pct %.4f\n", rail, sum
      if (sum > worst) worst = sum
      if (sum > 3.0) { printf "combined %s: %.4f %% is over 3 %%\n", rail, sum; bad = 1 }
    }
    if (worst >= 0) printf "FIGURE ir_drop_1p25_combined_pct %.4f\n", worst
    exit bad
  }' "$results" || failed=1

if [ "$failed" -ne 0 ]; then
  echo "IR map FAILED"
  exit 1
fi
echo "IR map passed"
