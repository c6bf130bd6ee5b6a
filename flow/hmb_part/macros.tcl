# ============================================================================
# macros.tcl: partition SRAM rows along the north and south edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_west  [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    utl::error FLW 920 "SRAM [$inst getName] has no bank number in its name"
  }
  dict set banks $bank $inst
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  utl::error FLW 921 "expected SRAM banks 0 to 3, found [lsort [dict keys $banks]]"
}

set master [[dict get $banks 0] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set gap    $::env(SRAM_GAP_UM)

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The SRAM pins are on its south edge in R0. Banks 0 and 1 stand along the
# core's north edge in R0 and banks 2 and 3 along its south edge in MX, so
# that every pin edge faces the logic between the rows. A column of banks
# with pin channels between them overflowed global routing (run route01),
# because the bank wires left each channel only through its east mouth.
set rows [list \
  0 R0 $core_west [expr {$core_north - $height}] \
  1 R0 [expr {$core_west + $width + $gap}] [expr {$core_north - $height}] \
  2 MX $core_west $core_south \
  3 MX [expr {$core_west + $width + $gap}] $core_south]

foreach {bank orientation west south} $rows {
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $west $south] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
