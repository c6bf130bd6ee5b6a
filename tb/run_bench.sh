#!/bin/sh
# ============================================================================
# run_bench.sh: build hmb_tb with Verilator and run its tests
# ============================================================================

set -e
cd "$(dirname "$0")/.."

out=build/tb
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out/logs

# Build
if [ "${BUILD:-1}" = 1 ]; then
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL ${BENCH_DEFINES:-} --top-module hmb_tb -Mdir $out/obj -o hmb_tb \
    rtl/hmb_pkg.sv $(ls rtl/*.sv | grep -v hmb_pkg.sv) \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    tb/hmb_tb_ref.sv tb/hmb_tb.sv > $out/logs/build.log 2>&1
fi

# Runs
tests=${TESTS:-"workload quadrant quarter idle samecell fullwindow backpressure resets resetboth bist registers ringtable"}
status=0
for test in $tests; do
  start=$(date +%s.%N)
  $out/obj/hmb_tb +test=$test ${PLUSARGS:-} +period_ns=8.333 > $out/logs/$test.log 2>&1 || true
  end=$(date +%s.%N)
  result=$(grep -E "^BENCH (PASS|FAIL)" $out/logs/$test.log | tail -1)
  printf "%-14s %-11s %6.2f s\n" $test "${result:-NO RESULT}" $(echo "$end - $start" | bc)
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
