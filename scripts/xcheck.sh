#!/usr/bin/env bash
# ============================================================================
# xcheck.sh: four-state reset simulation of a netlist
# ============================================================================
set -euo pipefail

# Usage: xcheck.sh LEVEL NETLIST [PARTITION_NETLIST]
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?level hmb_part or hmb_top}
netlist=${2:?netlist}
part_netlist=${3:-}
out=$root/build/sims/xcheck/$level
mkdir -p "$out"

netlists=("$netlist")
define=()
case $level in
  hmb_part) ;;
  hmb_top)
    netlists+=("${part_netlist:?the top needs the partition netlist}")
    define=(-DHMB_TOP)
    ;;
  *)
    echo "xcheck: FAIL unknown level $level" >&2
    exit 1
    ;;
esac
for file in "${netlists[@]}"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: FAIL netlist $file not found" >&2
    exit 1
  fi
done

source "$root/scripts/sim_models.sh"
start=$(date +%s)

# Build
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "${define[@]}" -DFUNCTIONAL \
  "$root/scripts/xcheck_tb.sv" "${netlists[@]}" "$cells" "$udp" "$sram" "$sram_core" \
  > "$out/build.log" 2>&1 || {
    grep -v "sorry: ifnone" "$out/build.log" | tail -20
    echo "xcheck: FAIL build, see $out/build.log"
    exit 1
  }

# Run
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
grep -v "\$finish called" "$out/run.log" | tail -n 40
end=$(date +%s)
echo "xcheck: $level in $((end - start)) s"
verdict=$(grep -E "^XCHECK (PASS|FAIL)" "$out/run.log" | tail -1)
[ "$verdict" = "XCHECK PASS" ]
