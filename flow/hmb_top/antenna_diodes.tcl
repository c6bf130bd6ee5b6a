# ============================================================================
# antenna_diodes.tcl: diodes on the nets that cross a partition edge
# ============================================================================

# The partition's abstract carries no antenna data, so the router cannot see
# the gates inside it that a top-level wire charges, nor the partition's own
# drivers. A diode goes beside every partition input pin and beside every
# top-level gate input that a partition output drives.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set core   [$block getCoreArea]
set count  0

proc ::place_diode {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "hmb_part"} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }

    # Partition input: diode just outside the pin, on the spine side
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        continue
      }
      if {$y >= [$box yMax]} {
        set y [expr {[$box yMax] + 2 * $dbu}]
      } elseif {$y <= [$box yMin]} {
        set y [expr {[$box yMin] - 6 * $dbu}]
      }
      ::place_diode $block $diode $net $x $y antenna_in_[incr count]
      continue
    }

    # Partition output: a diode beside each top-level gate that it drives
    foreach load [$net getITerms] {
      if {[$load getInst] eq $partition || ![$load isInputSignal]} {
        continue
      }
      if {[[[$load getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      ::place_diode $block $diode $net $x $y antenna_out_[incr count]
    }
  }
}
utl::info FLW 930 "antenna diodes added on partition nets: $count"

detailed_placement
check_placement -verbose
global_connect
