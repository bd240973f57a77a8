#!/bin/sh
# usage: scripts/power_ratio.sh [--source ROOT] SLICE_RUN TOP_RUN   (sign-off output folders, from the repository
#        root; ROOT holds rtl/, model/ and tb/ and defaults to the checkout)
#        scripts/power_ratio.sh --reports IDLE PARTIAL FULL          (judge power reports written before)
set -eu

root=.
if [ "${1:-}" = "--source" ]; then
  root=$2
  shift 2
fi

period_ns=$(tclsh scripts/grade_period.tcl) || { echo "no clock period for speed grade ${VIQ_GRADE:-850}"; exit 1; }

out=${OWN_SIM_OUT:-build/own_sim}/power
mkdir -p "$out"
runs="idle partial workload"

if [ "${1:-}" = "--reports" ]; then
  shift
  [ $# -eq 3 ] || { echo "three reports are needed: idle, partial and full load"; exit 1; }
  idle_report=$1
  partial_report=$2
  workload_report=$3
else
  slice_run=$1
  top_run=$2
  for file in "$slice_run/layout/final.v" "$slice_run/parasitics/TT.spef" \
              "$top_run/layout/final.v" "$top_run/parasitics/TT.spef"; do
    [ -s "$file" ] || { echo "missing $file"; exit 1; }
  done
  # what the figures come from, taken before the runs, for the table
  changed=$(git status --porcelain -- rtl tb model constraints scripts tools/sim_own.sh | awk '{ print $2 }' | tr '\n' ' ' | sed 's/ $//')
  {
    echo "Final netlists of the sign-off runs in \`\`$top_run\`\` (final.v sha256 $(sha256sum "$top_run/layout/final.v" | cut -c1-12))"
    echo "and \`\`$slice_run\`\` (final.v sha256 $(sha256sum "$slice_run/layout/final.v" | cut -c1-12)), simulated and"
    echo "analysed at the typical corner at commit $(git rev-parse --short HEAD)${changed:+ with changes in $changed}," 
    echo "with the testbench and model under \`\`$root\`\`."
    echo "Power in mW, with the ratio to the same figure at full load in parentheses."
  } | sed 's/ *$//' > "$out/provenance.txt"
  set -- "$root/rtl/viq_pkg.sv" "$top_run/layout/final.v" "$slice_run/layout/final.v" \
    "$root/model/viq_model.sv" "$root/tb/viq_tb_pkg.sv" "$root/tb/viq_tb.sv"
  for file in "$@"; do
    [ -s "$file" ] || { echo "missing $file"; exit 1; }
  done

  # Each netlist run is made twice: once whole, which must pass and prints the
  # window of its load, then again with activity kept from the window's start
  # and the run cut at its end, so that draining and the closing register
  # reads stay out of the figures. Flops and latches start from random values,
  # because from X the registers that no reset reaches stay unknown and their
  # toggles would not be counted.
  for run in $runs; do
    log=$out/$run.log
    status=0
    tools/sim_own.sh --netlist --random-start 2 "$log" viq_tb "$@" "+test=$run" +period_ns=$period_ns || status=$?
    if [ "$status" -ne 0 ] || [ "$(tail -1 "$log")" != "BENCH PASS" ]; then
      echo "$run: the testbench does not pass on the final netlists (exit $status), see $log"
      exit 1
    fi
    from=$(awk '$1 == "FIGURE" && $2 == "load_from_ns" { print $3 }' "$log")
    to=$(awk '$1 == "FIGURE" && $2 == "load_to_ns" { print $3 }' "$log")
    if [ -z "$from" ] || [ -z "$to" ]; then
      echo "$run: no load window in $log"
      exit 1
    fi
    echo "$from $to" > "$out/$run.window"
    from_ps=$(awk -v t="$from" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
    to_ps=$(awk -v t="$to" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
    if ! tools/sim_own.sh --netlist --random-start 2 --activity "$out/$run.saif" viq_tb.dut "$from_ps" --until "$to_ps" \
         "$out/$run.window.log" viq_tb "$@" "+test=$run" +period_ns=$period_ns; then
      echo "$run: the activity run did not end at $to ns, see $out/$run.window.log"
      exit 1
    fi
    echo "$run: window $from to $to ns"
  done

  # three sessions side by side, one thread each
  pids=""
  for run in $runs; do
    POWER_TOP_RUN=$top_run POWER_SLICE_RUN=$slice_run POWER_SAIF=$out/$run.saif \
      POWER_REPORT=$out/$run.rpt POWER_WINDOW="$(cat "$out/$run.window")" POWER_PERIOD_NS=$period_ns \
      sta -no_splash -no_init -threads 1 -exit scripts/power_ratio.tcl > "$out/$run.sta.log" 2>&1 &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait "$pid" || { echo "a power session failed, see $out/*.sta.log"; exit 1; }
  done
  idle_report=$out/idle.rpt
  partial_report=$out/partial.rpt
  workload_report=$out/workload.rpt
fi

# total, top and slices of one report, in mW
judge() {
  awk -v name="$1" '
    $1 == "window" { window = $2 " to " $3 " ns" }
    $1 == "activity" && $2 == "entries" {
      if (NF == 11 && $4 == "without_pins" && $6 == "unknown" && $8 == "unparsed" && $10 == "with_x") {
        entries = $3; unknown = $7; unparsed = $9; with_x = $11
      } else {
        entries = "unread"
      }
    }
    $1 == "input" { annotated = $2 }
    $1 == "unannotated" { unannotated = $2 }
    $1 == "Total" && NF == 6 { total = $5 * 1000 }
    NF == 5 && $5 ~ /^u_slice[0-7]$/ { slice[$5] = $4 * 1000 }
    END {
      if (window == "") problem = problem " no window;"
      if (entries == "") problem = problem " no activity section;"
      else if (entries == "unread") problem = problem " activity line not understood;"
      else if (unknown != 0 || unparsed != 0) problem = problem " " unknown " activity names not in the netlist, " unparsed " lines unread;"
      else if (with_x != 0) problem = problem " " with_x " nets unknown for part of the window;"
      if (annotated == "" || unannotated == "") problem = problem " no annotation counts;"
      else if (annotated < 0.95 * (annotated + unannotated)) problem = problem sprintf(" activity on %.1f %% of pins;", 100 * annotated / (annotated + unannotated))
      if (total == "") problem = problem " no design total;"
      count = 0
      for (s in slice) { count++; slices += slice[s]; if (slice[s] > largest) largest = slice[s] }
      if (count != 8) problem = problem " " count " of 8 slice rows;"
      if (problem != "") { print name ":" problem; exit 1 }
      printf "%s %.4f %.4f %.4f %.4f %s\n", name, total, total - slices, slices, largest, window
    }' "$2"
}

failed=0
: > "$out/levels.txt"
for pair in "idle $idle_report" "partial $partial_report" "workload $workload_report"; do
  set -- $pair
  if [ ! -s "$2" ]; then
    echo "$1: no report $2"
    failed=1
    continue
  fi
  if line=$(judge "$1" "$2"); then
    echo "$line" >> "$out/levels.txt"
  else
    echo "$line"
    failed=1
  fi
done
[ "$failed" -eq 0 ] || { echo "power ratios FAILED"; exit 1; }

# the table of the three loads with their activity, from a run of the benches here
if [ "$workload_report" = "$out/workload.rpt" ]; then
  tclsh scripts/power_table.tcl "$out" "$out/power_table.rst" || failed=1
fi

awk '
  BEGIN { printf "%-9s %11s %10s %10s %12s  %s\n", "run", "total (mW)", "top (mW)", "slices (mW)", "largest slice", "window" }
  { total[$1] = $2; top[$1] = $3; slices[$1] = $4
    printf "%-9s %11.3f %10.3f %10.3f %12.3f  %s %s %s %s\n", $1, $2, $3, $4, $5, $6, $7, $8, $9 }
  END {
    idle = 100 * total["idle"] / total["workload"]
    partial = 100 * total["partial"] / total["workload"]
    printf "idle / full: top %.1f %%, slices %.1f %%\n", 100 * top["idle"] / top["workload"], 100 * slices["idle"] / slices["workload"]
    printf "partial / full: top %.1f %%, slices %.1f %%\n", 100 * top["partial"] / top["workload"], 100 * slices["partial"] / slices["workload"]
    printf "FIGURE power_idle_ratio_pct %.2f\n", idle
    printf "FIGURE power_partial_ratio_pct %.2f\n", partial
    if (idle > 15) { print "idle power is over 15 % of full load"; bad = 1 }
    if (partial > 35) { print "partial-load power is over 35 % of full load"; bad = 1 }
    exit bad
  }' "$out/levels.txt" || failed=1
[ "$failed" -eq 0 ] || { echo "power ratios FAILED"; exit 1; }
echo "power ratios passed"
