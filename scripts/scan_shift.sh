#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh: shift simulation through every scan chain
# ============================================================================
set -euo pipefail

# Usage: scan_shift.sh LEVEL NETLIST [PARTITION_NETLIST]
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?level hmb_part or hmb_top}
netlist=${2:?netlist}
part_netlist=${3:-}
out=$root/build/sims/scan_shift/$level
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
    echo "scan_shift: FAIL unknown level $level" >&2
    exit 1
    ;;
esac
for file in "${netlists[@]}"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: FAIL netlist $file not found" >&2
    exit 1
  fi
done

source "$root/scripts/sim_models.sh"
start=$(date +%s)

# Chains from the netlist
model_args=(--model "$cells" --model "$sram")
netlist_args=()
for file in "${netlists[@]}"; do
  netlist_args+=(--netlist "$file")
done
python3 "$root/scripts/scan_chains.py" --top "$level" "${netlist_args[@]}" "${model_args[@]}" \
  --out "$out/chains.txt" | tee "$out/chains.log"

# Build
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "${define[@]}" -DFUNCTIONAL \
  "$root/scripts/scan_shift_tb.sv" "${netlists[@]}" "$cells" "$udp" "$sram" "$sram_core" \
  > "$out/build.log" 2>&1 || {
    grep -v "sorry: ifnone" "$out/build.log" | tail -20
    echo "scan_shift: FAIL build, see $out/build.log"
    exit 1
  }

# Run
vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" > "$out/run.log" 2>&1 || true
grep -v "^VCD\|\$finish called" "$out/run.log" | tail -n 30
end=$(date +%s)
echo "scan_shift: $level in $((end - start)) s"
verdict=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$out/run.log" | tail -1)
[ "$verdict" = "SCAN SHIFT PASS" ]
