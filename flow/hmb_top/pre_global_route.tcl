# ============================================================================
# pre_global_route.tcl: top routing capacity, antenna diodes and buffers
# ============================================================================

# The floorplan stored the partition's layer reductions in the database, and
# the top's own take their place here.
source $::env(FLOW_DIR)/hmb_top/fastroute.tcl
source $::env(FLOW_DIR)/hmb_top/part_out_buffers.tcl
source $::env(FLOW_DIR)/hmb_top/antenna_diodes.tcl
source $::env(FLOW_DIR)/hmb_top/bound_buffers.tcl
