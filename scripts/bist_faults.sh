#!/usr/bin/env bash
# ============================================================================
# bist_faults.sh: memory BIST fault run on RTL or netlists
# ============================================================================
set -euo pipefail

# Usage: bist_faults.sh rtl
#        bist_faults.sh netlist TOP_NETLIST PART_NETLIST
root=$(cd "$(dirname "$0")/.." && pwd)
source=${1:?rtl or netlist}
out=$root/${BIST_OUT:-build/bist_faults}/$source
threads=${BIST_THREADS:-3}
cd "$root"
mkdir -p "$out/logs"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v")
defines=(+define+FUNCTIONAL +define+HMB_BIST_FAULTS)
optimize=()
start_state=()

case $source in
  rtl)
    design=(rtl/hmb_pkg.sv $(ls rtl/*.sv | grep -v hmb_pkg.sv)
            -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
            -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    ;;
  netlist)
    top_netlist=${2:?top netlist}
    part_netlist=${3:?partition netlist}
    for file in "$top_netlist" "$part_netlist"; do
      if [ ! -f "$file" ]; then
        echo "bist_faults: FAIL netlist $file not found" >&2
        exit 1
      fi
    done

    # Verilator runs the kit's sequential UDPs with blocking updates, so the
    # netlists read the rewritten cell models that the power benches use
    "$root/scripts/power_cells.py" "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v" "$out/cells.v"

    # A reset held from time 0 gives those flops no edge, so one whose clock
    # is gated off during reset would keep its random start. Every flop with
    # a set or reset therefore also acts once at power-on.
    sed -i -E \
      -e 's/^(  always @\(posedge clk or .*)\)$/\1 or posedge power_on)/' \
      -e 's/^(module ihp_dff_(r|s|sr_0|sr_1) \(.*;)$/\1\n  bit power_on = 0;\n  initial power_on = 1;/' \
      "$out/cells.v"
    if [ "$(grep -c 'posedge power_on)$' "$out/cells.v")" -ne 4 ] \
       || [ "$(grep -c '^  initial power_on = 1;$' "$out/cells.v")" -ne 4 ]; then
      echo "bist_faults: FAIL power-on event not added to the four flop models in $out/cells.v" >&2
      exit 1
    fi
    # The bench reads the package's WINDOW_DEPTH for its drain test, so the
    # package (parameters and types only) is read ahead of the netlists
    design=(rtl/hmb_pkg.sv "$out/cells.v" "$(realpath "$top_netlist")" "$(realpath "$part_netlist")")
    defines+=(+define+HMB_NETLIST)

    # GCC spends minutes on the single large functions of a netlist at -O2
    optimize=(-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1")
    start_state=(+verilator+rand+reset+2)
    ;;
  *)
    echo "bist_faults: FAIL unknown source $source" >&2
    exit 1
    ;;
esac

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

build_start=$(date +%s)
if [ "${BUILD:-1}" = 1 ]; then
  verilator --binary --timing -j "$threads" --threads 1 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN "${defines[@]}" "${optimize[@]}" \
    --top-module hmb_tb -Mdir "$out/obj" -o hmb_tb \
    "${sram_models[@]}" "${design[@]}" tb/hmb_tb_ref.sv tb/hmb_tb.sv > "$out/logs/build.log" 2>&1 || {
      tail -n 20 "$out/logs/build.log"
      echo "bist_faults: FAIL build, see $out/logs/build.log"
      exit 1
    }
fi
echo "bist_faults: $source build $(( $(date +%s) - build_start )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The 16 banks are shared out over one run per thread. Each bank takes four
# BIST runs of about 5,200 cycles: stuck fault, clean, coupling fault, clean.
first=${FIRST_SITE:-0}
last=${LAST_SITE:-15}
sites=$(( last - first + 1 ))
runs=$(( threads < sites ? threads : sites ))
run_start=$(date +%s)
pids=()
logs=()
for (( run = 0; run < runs; run++ )); do
  low=$(( first + run * sites / runs ))
  high=$(( first + (run + 1) * sites / runs - 1 ))
  log=$out/logs/bistfault.sites$low-$high.log
  logs+=("$log")
  "$out/obj/hmb_tb" +test=bistfault +first_site=$low +last_site=$high \
    +timeout_cycles=$(( (high - low + 1) * 4 * 6000 + 20000 )) \
    "${start_state[@]}" +verilator+seed+$(( run + 1 )) +period_ns=8.333 > "$log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

status=0
checked=0
for log in "${logs[@]}"; do
  result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  count=$(grep -c ": BIST_STATUS [0-9a-f]* after" "$log" || true)
  checked=$(( checked + count ))
  printf "%-40s %-10s %3d BIST runs\n" "$(basename "$log")" "${result:-NO RESULT}" "$count"
  grep -E "ERROR|MISMATCH" "$log" | head -n 8 || true
  [ "$result" = "BENCH PASS" ] || status=1
done
echo "bist_faults: $source runs $(( $(date +%s) - run_start )) s"
if [ "$checked" -ne $(( sites * 4 )) ]; then
  echo "bist_faults: FAIL $checked BIST runs checked, expected $(( sites * 4 ))"
  status=1
fi
if [ $status = 0 ]; then
  echo "bist_faults: PASS $source, $sites banks"
else
  echo "bist_faults: FAIL $source"
fi
exit $status
