#!/bin/bash
# ============================================================================
# antenna_strict.sh: antenna ratios of a whole GDS, with macros' metal and
# gates, counting a diode or driver only from the metal that joins it
# ============================================================================
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]
#
# Sign-off's antenna check reads the router's view, in which an SRAM's LEF
# or the partition's abstract hides the metal and gates inside the macro.
# The kit's antenna.drc reads the GDS but counts a diode or driver that only
# a higher metal joins. This check runs a copy of that deck, written into
# OUT_DIR at run time by three substitutions: no diode flag for the net as
# a whole, the diode layer evaluated with each metal level, and a level's
# ratio taken as 0 only where a diode of more than 0.16 um2 is joined on
# that level or below. The copy's Ant.b rules then carry every gate whose
# cumulative ratio reaches the limit without a diode joined below.
# scripts/antenna_report.py reads the report; a ratio above 220 fails (the
# technology LEF's limit is 200; 200 to 220 is listed and may stand).

set -euo pipefail

gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${4:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

if [ ! -f "$gds" ]; then
  echo "antenna-strict: FAIL: no layout $gds" >&2
  exit 1
fi
mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"

# Each substitution must have acted once, else the kit's deck has changed
# and the copy would not be the stricter check
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$pattern" "$out/strict.drc"; then
    echo "antenna-strict: FAIL: the kit's antenna.drc no longer takes the substitution giving: $pattern" >&2
    exit 1
  fi
done

rm -f "$out/antenna.lyrdb"
echo "antenna-strict: $gds ($top), $threads threads, started $(date -u +%H:%M:%S)"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/antenna.log" 2>&1 || {
  tail -n 20 "$out/antenna.log"
  echo "antenna-strict: FAIL: the deck stopped (log: $out/antenna.log)" >&2
  exit 1
}
echo "antenna-strict: deck took $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" --limit 200 --allow 220 | tee "$out/summary.txt"
