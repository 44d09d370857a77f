#!/bin/sh
# The kit's antenna deck made stricter, run on a GDS, and its items traced to
# their nets. A report, not one of the checks of make checks: it exits 0 once
# the deck has run and every item has been traced, whatever it lists.
#
#   scripts/antenna_strict.sh GDS TOP_CELL OUT_DIR
#
# The kit's deck counts any diffusion on a gate's finished net as its diode.
# The copy written to OUT_DIR counts diffusion only on the layers that join it
# to the gate: at each layer it takes the part of the net that the layers up
# to that one connect, and that part's metal counts against its gates unless
# it already holds more than 0.16 um2 of diffusion. Metal that a later layer
# joins to the driver thus counts, as during processing.
set -eu
if [ $# -ne 3 ]; then
  echo "usage: scripts/antenna_strict.sh GDS TOP_CELL OUT_DIR" >&2
  exit 2
fi
gds=$1
top=$2
out=$3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || { echo "antenna_strict: no kit deck at $decks/antenna.drc" >&2; exit 1; }
[ -f "$gds" ] || { echo "antenna_strict: no GDS $gds" >&2; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

# Run-time copy of the deck, outside the repository
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
# Each edit must have taken: three lines, besides the script folder
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "antenna_strict: the kit's deck has changed, '$pattern' not made" >&2; exit 1; }
done

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  > "$out/klayout.log" 2>&1 || { echo "antenna_strict: klayout failed, see $out/klayout.log" >&2; exit 1; }
echo "antenna_strict: deck took $(( $(date +%s) - start )) s"
[ -f "$out/antenna.lyrdb" ] || { echo "antenna_strict: no report written" >&2; exit 1; }
status=0
"$PYTHON_EXE" "$(dirname "$0")/antenna_strict.py" "$gds" "$top" "$out/antenna.lyrdb" > "$out/items.txt" 2>&1 || status=$?
cat "$out/items.txt"
exit $status
