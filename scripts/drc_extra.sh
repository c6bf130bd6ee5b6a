#!/bin/bash
# ============================================================================
# drc_extra.sh: the kit's main rules, recommended rules included, its extra
# rules (sg13g2_maximal.drc) and an own check of TM2.bR, over a layout cut
# into tiles
# ============================================================================
#
# Usage: scripts/drc_extra.sh GDS TOPCELL OUT_DIR [JOBS] [TILE_UM]
#
# Sign-off runs the top's main rules and leaves the extra rules out over
# 10,000 cells (signoff/hmb_top.toml), and the extra rules run flat over the
# whole top outgrew the machine's memory. The kit's statement of TM2.bR
# finds no marker on two 20 um TopMetal2 straps 4 um apart, so
# scripts/tm2_wide_space.drc checks that rule too. The three decks run deep
# (hierarchical) on each tile of scripts/drc_tiles.py, JOBS tiles at a time,
# one thread each. scripts/drc_summary.py counts a marker of the tile's own
# cell or of a cell that the clip cut only in the tile whose core holds it,
# and one of an uncut cell wherever it stands; markers inside the kit's SRAM
# layout are listed apart. The kit's density rules (density.drc) are not
# run: they judge windows across the whole die, which a tile cannot.

set -euo pipefail

gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
jobs=${4:-4}
tile=${5:-500}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
here=$(cd "$(dirname "$0")" && pwd)

if [ ! -f "$gds" ]; then
  echo "drc-extra: FAIL: no layout $gds" >&2
  exit 1
fi
# A run on the same layout content and tile size resumes: the tiles and
# every deck that ended (NAME.DECK.done) are kept
digest=$( (sha1sum < "$gds"; echo "$top $tile") | sha1sum | cut -c1-40)
if [ "$(cat "$out/layout.sha1" 2> /dev/null)" != "$digest" ]; then
  rm -rf "$out"
  mkdir -p "$out"
  "$PYTHON_EXE" "$here/drc_tiles.py" "$gds" "$top" "$out" --tile "$tile" --border 60
  echo "$digest" > "$out/layout.sha1"
else
  echo "drc-extra: resuming in $out, $(ls "$out" | grep -c '\.done$') deck runs kept"
fi
echo "drc-extra: $gds ($top), tiles of $tile um, $jobs at a time, started $(date -u +%H:%M:%S)"
start=$(date +%s)

# One deck on one tile; a deck that stops leaves no report, which the
# summary counts as a failure
run_tile() {
  local tile=$1 deck=$2 script
  if [ -f "$out/$tile.$deck.done" ]; then
    return 0
  fi
  case $deck in
    main)    script=$decks/ihp-sg13g2.drc ;;
    maximal) script=$decks/rule_decks/sg13g2_maximal.drc ;;
    own)     script=$here/tm2_wide_space.drc ;;
  esac
  klayout -b -r "$script" -rd input="$out/$tile.gds" -rd topcell="$tile" \
    -rd report="$out/$tile.$deck.lyrdb" -rd run_mode=deep -rd threads=1 \
    > "$out/$tile.$deck.log" 2>&1 && touch "$out/$tile.$deck.done" \
    || { rm -f "$out/$tile.$deck.lyrdb"; echo "drc-extra: $deck on $tile stopped"; }
}
export -f run_tile
export out decks here

python3 -c "import json,sys; [print(t['name'], d) for t in json.load(open(sys.argv[1]))['tiles'] for d in ('maximal', 'main', 'own')]" \
  "$out/tiles.json" | xargs -P "$jobs" -L 1 bash -c 'run_tile "$0" "$1"'
echo "drc-extra: decks took $(( $(date +%s) - start )) s"
"$PYTHON_EXE" "$here/drc_summary.py" "$out" maximal main own | tee "$out/summary.txt"
