# ============================================================================
# rc_estimate.tcl: the flow's wire estimates of a level, written as SPEF
# ============================================================================
#
# Reads a global-route database of a level and writes the capacitance that
# the flow's estimates give each net, for comparison with an extraction by
# scripts/rc_compare.py. Usage (from the project root):
#   RC_DB=build/flow/results/ihp-sg13g2/hmb_part/base/5_1_grt.odb \
#   RC_OUT=build/rc/hmb_part_grt.spef openroad -exit -no_init scripts/rc_estimate.tcl
# RC_LAYERS_TCL names the wire figures (default: the platform's setRC.tcl).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layers [expr {[info exists ::env(RC_LAYERS_TCL)] ? $::env(RC_LAYERS_TCL) : "$platform/setRC.tcl"}]

read_db $::env(RC_DB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty build/flow/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
source $layers
set_routing_layers -signal Metal2-[expr {[info exists ::env(RC_MAX_LAYER)] ? $::env(RC_MAX_LAYER) : "Metal5"}]
file mkdir [file dirname $::env(RC_OUT)]
estimate_parasitics -global_routing -spef_file $::env(RC_OUT)
