# ============================================================================
# post_cts.tcl: top port budgets, clk_ctrl balance, then repair
# ============================================================================

# Partition clock trunk
source $::env(FLOW_DIR)/hmb_top/clock_trunk.tcl

# The SDC is read once the tree exists, so that every port delay counts from
# the registers' mean clock arrival, and read again after the clk_ctrl chain.
# Port delays that the flow's own copy of the SDC left, which count from an
# ideal clock, are removed first, or OpenSTA keeps them beside the new ones.
set ::clock_tree_built 1
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
read_sdc $::env(HMB_SDC)
estimate_parasitics -placement

source $::env(FLOW_DIR)/hmb_top/balance_ctrl.tcl

estimate_parasitics -placement
read_sdc $::env(HMB_SDC)

# Test mode is held low from here to the end of the flow. Left free, it let
# the timer join the test_mode pin, launched on clk_core, through the reset
# bypass to the clk_ctrl ports, a path of neither mode (-10 ns, run route02).
set_case_analysis 0 [get_ports test_mode]

# scan_en stays free so that shift paths get hold repair, but its setup is
# left to sign-off's shift mode, where it changes at the 50 ns shift clock.
# At the core period its paths to the root gates missed by 5.9 ns.
set_false_path -setup -from [get_ports scan_en]

repair_timing_helper
detailed_placement
check_placement -verbose

global_connect
