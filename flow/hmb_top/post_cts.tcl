# ============================================================================
# post_cts.tcl: top port budgets, clk_ctrl balance, then repair
# ============================================================================

# Partition clock trunk
source $::env(FLOW_DIR)/hmb_top/clock_trunk.tcl

# Gated trees' roots over the fanout limit (32 and 16 in run route05)
source $::env(FLOW_DIR)/clock_fanout.tcl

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

source $::env(FLOW_DIR)/hmb_top/flow_modes.tcl

repair_timing_helper
detailed_placement
check_placement -verbose

global_connect
