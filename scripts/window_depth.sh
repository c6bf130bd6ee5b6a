#!/usr/bin/env bash
# ============================================================================
# window_depth.sh: rate and drain limit at other merge-window depths
# ============================================================================
set -euo pipefail

# The partition is instantiated without parameter overrides, so each depth is
# built from a copy of the RTL whose package default is changed.
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
depths=${DEPTHS:-"8 12 16"}
status=0

for depth in $depths; do
  out=$root/build/depth/$depth
  rm -rf "$out"
  mkdir -p "$out/rtl"
  cp "$root"/rtl/*.sv "$out/rtl/"
  sed -i -E "s/(localparam int WINDOW_DEPTH +=) [0-9]+;/\1 $depth;/" "$out/rtl/hmb_pkg.sv"
  grep -q "WINDOW_DEPTH *= $depth;" "$out/rtl/hmb_pkg.sv"

  # Build
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL --top-module hmb_tb -Mdir "$out/obj" -o hmb_tb \
    "$out/rtl/hmb_pkg.sv" $(ls "$out"/rtl/*.sv | grep -v hmb_pkg.sv) \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$root/tb/hmb_tb_ref.sv" "$root/tb/hmb_tb.sv" > "$out/build.log" 2>&1

  # Run from the root, as the bench reads its case files from there
  (cd "$root" && "$out/obj/hmb_tb" +test=quadrant +period_ns=8.333) > "$out/quadrant.log" 2>&1 || true
  result=$(grep -E "^BENCH (PASS|FAIL)" "$out/quadrant.log" | tail -1 || true)
  rate=$(sed -n 's/^FIGURE quadrant_rate_pct //p' "$out/quadrant.log" | tail -1)
  printf "WINDOW_DEPTH %-3s %-11s quadrant_rate_pct %s\n" "$depth" "${result:-NO RESULT}" "${rate:-none}"
  if [ "$result" != "BENCH PASS" ] || [ -z "$rate" ] || ! awk -v r="$rate" 'BEGIN { exit !(r >= 100) }'; then
    status=1
  fi

  # Drain with the token held behind one bank, over the wide family for this
  # depth, which runs for about 620,000 cycles. The limit is the bound of the
  # design specification, section 2, below the required 2,100 cycles.
  drain_limit=2092
  (cd "$root" && "$out/obj/hmb_tb" +test=drainfamily +wide +timeout_cycles=1000000 +period_ns=8.333) \
    > "$out/drainfamily.log" 2>&1 || true
  result=$(grep -E "^BENCH (PASS|FAIL)" "$out/drainfamily.log" | tail -1 || true)
  drain=$(sed -n 's/^FIGURE drain_family_cycles //p' "$out/drainfamily.log" | tail -1)
  printf "WINDOW_DEPTH %-3s %-11s drain_family_cycles %s (limit %s)\n" "$depth" "${result:-NO RESULT}" \
    "${drain:-none}" "$drain_limit"
  if [ "$result" != "BENCH PASS" ] || ! [[ "$drain" =~ ^[0-9]+$ ]] || [ "$drain" -gt "$drain_limit" ]; then
    status=1
  fi
done

exit $status
