#!/bin/bash
# usage: spare_distance.sh TOP_DEF_OR_ODB --limit UM [--prefixes "u_regs. u_error. ..."] [--lef FILE]... [--out FILE]
set -u

usage="usage: $0 TOP_DEF_OR_ODB --limit UM [--prefixes \"u_regs. u_error. ...\"] [--lef FILE]... [--out FILE]"
if [ $# -lt 1 ]; then
  echo "$usage" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
export SPARE_INPUT=$1
shift
export SPARE_LIMIT=
export SPARE_PREFIXES="u_regs. u_error. u_flush. u_regport."
lefs=
out=
while [ $# -gt 1 ]; do
  case $1 in
    --limit) SPARE_LIMIT=$2 ;;
    --prefixes) SPARE_PREFIXES=$2 ;;
    --lef) lefs="$lefs $2" ;;
    --out) out=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done
if [ $# -gt 0 ] || ! [[ $SPARE_LIMIT =~ ^[0-9]+(\.[0-9]+)?$ ]] || [ -z "$SPARE_PREFIXES" ]; then
  echo "$usage" >&2
  exit 2
fi

# the kit's cells and the slice's abstract, for a DEF
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
SPARE_LEFS="$lef_dir/asap7_tech_1x_201209.lef"
for vt in R L SL; do
  SPARE_LEFS="$SPARE_LEFS $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
SPARE_LEFS="$SPARE_LEFS ${lefs:-$root/build/slice_1g/viq_slice.lef}"
export SPARE_LEFS

# An .odb is read by the tool that wrote it, which the caller names in
# OPENROAD_EXE as for the flow. A DEF is read by the open tool.
case $SPARE_INPUT in
  *.odb)
    reader=${OPENROAD_EXE:-}
    inputs=$SPARE_INPUT
    if [ -z "$reader" ]; then
      echo "FAIL spare_distance $SPARE_INPUT is a database: set OPENROAD_EXE to the place-and-route tool that wrote it"
      exit 1
    fi ;;
  *)
    reader=openroad
    inputs="$SPARE_INPUT $SPARE_LEFS" ;;
esac
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "FAIL spare_distance input $file missing"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export SPARE_TABLE=$work/table
log=$work/log
"$reader" -no_init -threads 2 -exit "$root/scripts/spare_distance.tcl" > "$log" 2>&1
status=$?

# the table goes to the file if one is given, the verdict always to the screen
summary=$(grep -E '^(PASS|FAIL|FIGURE) |^spare distance: ' "$log")
if [ -n "$out" ]; then
  mkdir -p "$(dirname "$out")"
  { cat "$SPARE_TABLE" 2>/dev/null; echo "$summary"; } > "$out"
  echo "table of $(($(wc -l < "$SPARE_TABLE" 2>/dev/null || echo 1) - 1)) registers in $out"
else
  cat "$SPARE_TABLE" 2>/dev/null
fi
echo "$summary"
if ! grep -q '^spare distance: ' "$log"; then
  echo "FAIL spare_distance stopped with status $status"
  tail -n 5 "$log"
  [ $status -eq 0 ] && status=1
fi
exit $status
