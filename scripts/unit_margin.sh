#!/bin/bash
# usage: unit_margin.sh SIGNOFF_RUN_DIR --margin PS [--units "u_regs u_error u_flush"] [--paths N] [--out FILE]
set -u

usage="usage: $0 SIGNOFF_RUN_DIR --margin PS [--units \"u_regs u_error u_flush\"] [--paths N] [--out FILE]"
if [ $# -lt 1 ]; then
  echo "$usage" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
export MARGIN_RUN=$1
shift
export MARGIN_PS=
export MARGIN_UNITS="u_regs u_error u_flush"
export MARGIN_PATHS=20
out=
while [ $# -gt 1 ]; do
  case $1 in
    --margin) MARGIN_PS=$2 ;;
    --units) MARGIN_UNITS=$2 ;;
    --paths) MARGIN_PATHS=$2 ;;
    --out) out=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done
if [ $# -gt 0 ] || ! [[ $MARGIN_PS =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || ! [[ $MARGIN_PATHS =~ ^[0-9]+$ ]] \
    || [ -z "$MARGIN_UNITS" ]; then
  echo "$usage" >&2
  exit 2
fi
if [ ! -d "$MARGIN_RUN" ]; then
  echo "FAIL unit_margin run folder $MARGIN_RUN missing"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export MARGIN_TABLE=$work/table
log=$work/log
openroad -no_init -no_splash -threads 1 -exit "$root/scripts/unit_margin.tcl" > "$log" 2>&1
status=$?

# the endpoint table goes to the file if one is given, the verdict always to the screen
summary=$(grep -E '^(PASS|FAIL|FIGURE|NOTE|PATH) |^worst |^unit margin: ' "$log")
if [ -n "$out" ]; then
  mkdir -p "$(dirname "$out")"
  { cat "$MARGIN_TABLE" 2>/dev/null; echo "$summary"; } > "$out"
  echo "table of $(($(wc -l < "$MARGIN_TABLE" 2>/dev/null || echo 1) - 1)) endpoints in $out"
else
  cat "$MARGIN_TABLE" 2>/dev/null
fi
echo "$summary"
if ! grep -q '^unit margin: ' "$log"; then
  echo "FAIL unit_margin stopped with status $status"
  tail -n 5 "$log"
  [ $status -eq 0 ] && status=1
fi
exit $status
