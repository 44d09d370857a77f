#!/bin/bash
# Scales every capacitance of a SPEF: heavy_spef.sh IN OUT FACTOR
# Ten times the wire load makes the lane miss its insertion limit in
# scripts/clock_tree.tcl and its setup in scripts/flat_timing.tcl.
awk -v factor="$3" '
  /^\*CAP/ { inside = 1; print; next }
  /^\*(RES|END|CONN)/ { inside = 0 }
  inside && NF >= 3 { $NF = $NF * factor }
  { print }
' "$1" > "$2"
