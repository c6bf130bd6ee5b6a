# ============================================================================
# post_cts.tcl: top port budgets, clk_ctrl balance, then repair
# ============================================================================

# Padding above the deepest unpadded branch comes out, as in the partition.
# With the packer's and ring table's root gates (power04), the tree builder
# padded nearly every top register by about 2.2 ns (189 delay buffers, in
# chains of up to 20 from the root), so that the input slice's port
# registers reached 4.1 to 4.5 ns while the latest unpadded register stood
# at 3.63 ns and the budget's top registers end at 3.6 ns (run route12,
# sign-off's extraction, slow corner): port skew 0.907 ns against 0.5.
# The partitions' root gates are off the tree here, so the trim sees the
# top's own registers alone.
source $::env(FLOW_DIR)/clock_trim.tcl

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
