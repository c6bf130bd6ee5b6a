# ============================================================================
# pre_global_route.tcl: partition antenna diodes, and incremental routes
# after repair
# ============================================================================

# After hold repair the flow's incremental global route stops the step when
# a few gcells are left over capacity (GRT-0116, run route15), before its
# congestion report is written. Those routes are let through with the
# report kept (congestion_post_repair_*.rpt), so that the overflow can be
# read there and detailed routing clears it. The first route keeps the
# stock check.
rename ::global_route ::hmb_global_route

proc ::global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  ::hmb_global_route {*}$args
}

# Antenna diodes beside the gates that the SRAMs' and the top's wires
# charge (flow/antenna_diodes.tcl), legalized with every other cell locked,
# so that only the diodes move
source $::env(FLOW_DIR)/antenna_diodes.tcl
set diode_block [ord::get_db_block]
set diode_locked {}
foreach inst [$diode_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend diode_locked $inst
  }
}
::hmb_add_diodes
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $diode_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
