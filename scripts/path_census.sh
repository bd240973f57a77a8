#!/bin/bash
# usage: path_census.sh --top DIR --slice DIR [--mode func|shift]... [--corner SS|FF]... [--out DIR] [--jobs N]
set -u

usage="usage: $0 --top DIR --slice DIR [--mode func|shift]... [--corner SS|FF]... [--out DIR] [--jobs N]"
root=$(cd "$(dirname "$0")/.." && pwd)
top=
slice=
out=$root/build/own_sta/census
jobs=3
modes=
corners=
while [ $# -gt 1 ]; do
  case $1 in
    --top) top=$2 ;;
    --slice) slice=$2 ;;
    --mode) modes="$modes $2" ;;
    --corner) corners="$corners $2" ;;
    --out) out=$2 ;;
    --jobs) jobs=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done
if [ $# -gt 0 ] || [ -z "$top" ] || [ -z "$slice" ]; then
  echo "$usage" >&2
  exit 2
fi
modes=${modes:-func shift}
corners=${corners:-SS FF}
mkdir -p "$out"
declare -A sdc=([func]=$root/constraints/viq_top.sdc [shift]=$root/constraints/viq_top_shift.sdc)

# each level from its sign-off run, then flat, one session a mode and corner
for level in slice top flat; do
  case $level in
    slice) run=$slice ;;
    top) run=$top ;;
    flat) run= ;;
  esac
  for mode in $modes; do
    for corner in $corners; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      CENSUS_LEVEL=$level CENSUS_MODE=$mode CENSUS_CORNER=$corner CENSUS_OUT=$out CENSUS_RUN=$run \
        FLAT_TOP_DIR=$top FLAT_SLICE_DIR=$slice FLAT_SDC=${sdc[$mode]} \
        sta -no_init -no_splash -threads 1 -exit "$root/scripts/path_census.tcl" > "$out/${level}_${mode}_$corner.log" 2>&1 &
    done
  done
done
wait

status=0
for level in slice top flat; do
  for mode in $modes; do
    for corner in $corners; do
      log=$out/${level}_${mode}_$corner.log
      grep -E '^(CENSUS|FROM|FAIL) ' "$log"
      if ! grep -q "^path census $level $mode $corner: " "$log"; then
        echo "FAIL path_census $level $mode $corner did not finish, see $log"
        grep -q '^FAIL ' "$log" || tail -n 3 "$log"
        status=1
      fi
    done
  done
done
echo "path census: $([ $status -eq 0 ] && echo complete || echo incomplete), lists in $out"
exit $status
