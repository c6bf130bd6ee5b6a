# ============================================================================
# keepouts.tcl: halos around the SRAMs
# ============================================================================

# These are made after the macro placer, which counts every blockage as full
# and then finds that the cells do not fit.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pin_keepout  4.0
set side_keepout [expr {$::env(SRAM_GAP_UM) / 2.0}]

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# The pin edge gets the wider halo, so that all its pins stay reachable.
# The side halos of two banks in a row fill the gap between them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set box   [$inst getBBox]
  set west  [expr {[$box xMin] / double($dbu)}]
  set east  [expr {[$box xMax] / double($dbu)}]
  set south [expr {[$box yMin] / double($dbu)}]
  set north [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list [expr {$west - $side_keepout}] $south $west $north]
  create_blockage -region [list $east $south [expr {$east + $side_keepout}] $north]
  if {[$inst getOrient] eq "R0"} {
    create_blockage -region [list $west [expr {$south - $pin_keepout}] $east $south]
    create_blockage -region [list $west $north $east [expr {$north + $side_keepout}]]
  } else {
    create_blockage -region [list $west [expr {$south - $side_keepout}] $east $south]
    create_blockage -region [list $west $north $east [expr {$north + $pin_keepout}]]
  }
}
