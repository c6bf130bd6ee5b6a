# ============================================================================
# antenna_diodes.tcl: diodes beside the gates that a hardened block's wires
# charge, at either level
# ============================================================================

# An abstract of a hardened block (the partition at the top) carries no
# antenna data, and an SRAM's own wire takes up to 41% of the limit before
# the flow's wire is counted. The router and check_antennas therefore do not
# see the whole wire that charges such a gate, and a diode that the router
# joins only over a higher metal does not protect it on the lower ones. A
# diode (sg13g2_antennanp) goes beside each such gate, where a short wire on
# the lowest metals joins it:
#   - beside each signal input pin of a macro (an SRAM, or the partition at
#     the top), just outside the macro's edge nearest the pin;
#   - beside each standard-cell input that a macro's output drives;
#   - in the partition, beside each standard-cell input on the net of an
#     input port, since the top's wire to that port charges it too.
# A target that already has a diode of its own net within DIODE_NEAR_UM is
# left as it is, so that an ECO round adds diodes only beside new gates.
# Clock, power and ground nets get none. The procedure returns the number of
# diodes added; the caller legalizes them (detailed_placement).

proc ::hmb_add_diodes {{near_um 20.0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode eq "NULL"} {
    utl::error FLW 990 "no sg13g2_antennanp master"
  }
  set near  [expr {int($near_um * $dbu)}]
  set step  [expr {int(4.0 * $dbu)}]

  # Nets that get no diode
  set skip_types {POWER GROUND CLOCK}

  # Targets as {net x y}: the place beside which a diode must stand
  set targets {}

  # Standard-cell inputs on a net, as targets at their cell's location
  proc ::hmb_gate_targets {net} {
    set found {}
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend found [list $net $x $y]
    }
    return $found
  }

  # Input ports of this level (the partition's; the top's own die pins are
  # the chip's concern)
  if {[$block getName] ne "hmb_top"} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in $skip_types} {
        continue
      }
      lappend targets {*}[::hmb_gate_targets $net]
    }
  }

  # Macros: their inputs, and the gates that their outputs drive
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in $skip_types} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          continue
        }
        # Just outside the edge nearest the pin
        set to_west  [expr {$x - [$box xMin]}]
        set to_east  [expr {[$box xMax] - $x}]
        set to_south [expr {$y - [$box yMin]}]
        set to_north [expr {[$box yMax] - $y}]
        set nearest [lindex [lsort -integer -index 1 [list [list west $to_west] [list east $to_east] \
          [list south $to_south] [list north $to_north]]] 0 0]
        switch $nearest {
          west  { set x [expr {[$box xMin] - $step}] }
          east  { set x [expr {[$box xMax] + $step / 2}] }
          south { set y [expr {[$box yMin] - $step}] }
          north { set y [expr {[$box yMax] + $step / 2}] }
        }
        lappend targets [list $net $x $y]
      } elseif {[$iterm isOutputSignal]} {
        lappend targets {*}[::hmb_gate_targets $net]
      }
    }
  }

  # Diodes already in place, by net
  array set placed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend placed([$net getId]) [list $x $y]
    }
  }

  set added 0
  set index 0
  while {[$block findInst hmb_diode_$index] ne "NULL"} {
    incr index
  }
  foreach target $targets {
    lassign $target net x y
    set id [$net getId]
    set covered 0
    if {[info exists placed($id)]} {
      foreach spot $placed($id) {
        lassign $spot dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $near} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      continue
    }
    while {[$block findInst hmb_diode_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $diode hmb_diode_$index]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed($id) [list $x $y]
    incr added
  }
  utl::info FLW 991 "antenna diodes: [llength $targets] gates and macro inputs, $added diodes added"
  return $added
}
