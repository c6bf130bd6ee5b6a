# ============================================================================
# pre_cts.tcl: root gates taken off the core clock tree
# ============================================================================

# The partitions' own latency would otherwise hold every top register back
# to it (642 delay buffers, 7.6 ns of insertion in run route03). The gates
# are joined to a trunk of their own after the tree is built.
set block [ord::get_db_block]
foreach quadrant {0 1 2 3} {
  set gate [$block findInst u_cg_part$quadrant.u_icg]
  if {$gate eq "NULL"} {
    utl::error FLW 950 "root gate u_cg_part$quadrant.u_icg not found"
  }
  [$gate findITerm CLK] disconnect
}
