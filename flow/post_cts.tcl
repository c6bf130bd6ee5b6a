# ============================================================================
# post_cts.tcl: port budgets on the built tree, then repair
# ============================================================================

# Clock nets over the fanout limit, and clock gates that drive their
# registers directly, get buffers first.
source $::env(FLOW_DIR)/clock_fanout.tcl

# The SDC is read again once the tree exists, so that every port delay counts
# from the registers' mean clock arrival. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(HMB_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

global_connect
