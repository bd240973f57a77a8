#!/bin/sh
# Writes the units and the PINS section of a routed top's DEF, which the top
# flow of both grades places its pins from (flow/viq_top/pins_kept.tcl).
# Usage: scripts/kept_pins.sh FINAL_DEF LABEL > flow/viq_top/kept_pins.def
set -eu

def=$1
label=$2
test -s "$def" || { echo "kept_pins: $def is missing" >&2; exit 1; }

echo "# pins of $label, written by scripts/kept_pins.sh from its final DEF"
grep -m 1 '^UNITS DISTANCE MICRONS' "$def"
sed -n '/^PINS [0-9]* ;/,/^END PINS/p' "$def"
