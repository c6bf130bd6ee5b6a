#!/usr/bin/env bash
# ============================================================================
# interface_compare.sh: view timing sessions and the comparison table
# ============================================================================

set -u

top_dir=${FLAT_TOP_DIR:?}
view_dir=${FLAT_VIEWS:?}
flat_dir=${FLAT_TIMING_DIR:?}
out_dir=${FLAT_OUT_DIR:-build/flat/interface}
threads=${FLAT_THREADS:-3}
export FLAT_KIT=${FLAT_KIT:-build/flow/kit}
export FLAT_TOP_DIR=$top_dir FLAT_VIEWS=$view_dir

mkdir -p "$out_dir"
status=0

view_session() {
  local name=$1 mode=$2 corner=$3 views=$4
  rm -f "$out_dir/$name.interface" "$out_dir/$name.summary"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_VIEWS=$views FLAT_OUT=$out_dir/$name \
    timeout 1800 openroad -threads "$threads" -no_init -no_splash -exit scripts/interface_views.tcl \
    > "$out_dir/$name.log" 2>&1
  local code=$?
  if [ $code -ne 0 ]; then
    echo "FAIL $name: openroad ended with $code, see $out_dir/$name.log"
    grep -m 3 -E "ERROR|Error" "$out_dir/$name.log"
    status=1
  fi
}

# One session for each mode and corner. Where the views differ from those
# that the top's sign-off read, a second session on sign-off's own views
# shows that the session still reproduces sign-off.
for mode in func shift; do
  for corner in slow fast; do
    view_session views_${mode}_${corner} $mode $corner "$view_dir"
    rm -f "$out_dir/signoff_${mode}_${corner}.interface" "$out_dir/signoff_${mode}_${corner}.summary"
    record=$(ls "$top_dir"/timing/$mode/${corner}_*/sta.tcl 2> /dev/null | head -n 1)
    signoff_lib=$(grep -m 1 '^set ::so::libs' "$record" 2> /dev/null | grep -o '[^" ]*/hmb_part_[a-z]*\.lib')
    if [ -z "$signoff_lib" ]; then
      echo "FAIL $mode $corner: no partition view named in sign-off's record ${record:-$top_dir/timing/$mode}"
      status=1
    elif ! cmp -s "$signoff_lib" "$view_dir/$(basename "$signoff_lib")"; then
      echo "views differ from sign-off's $signoff_lib: its record is checked on a session of its own"
      view_session signoff_${mode}_${corner} $mode $corner "$(dirname "$signoff_lib")"
    fi
  done
done

# Table, from the flat sessions of make flat-timing
tclsh scripts/interface_compare.tcl "$out_dir" "$flat_dir" "$top_dir" "$out_dir/compare.txt" || status=1
exit $status
