# ============================================================================
# taps.tcl: six supply taps per rail on TopMetal2
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set layer  [[ord::get_db_tech] findLayer TopMetal2]
set width  [expr {int([::grid_value GRID_TAP_UM 30.0] * $dbu)}]
set gap    [expr {int(3.0 * $dbu)}]
set die_dx [expr {[$die xMax] - [$die xMin]}]

# Ring segments on TopMetal2 along one die edge, nearest the edge first
proc ::edge_segments {block layer die side} {
  set found {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
          continue
        }
        if {[$shape getDX] < 0.8 * ([$die xMax] - [$die xMin])} {
          continue
        }
        set distance [expr {$side eq "north" ? [$die yMax] - [$shape yMax] : [$shape yMin] - [$die yMin]}]
        lappend found [list $distance $net $shape]
      }
    }
  }
  set found [lsort -integer -index 0 $found]
  return [lrange $found 0 1]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The taps stand at a quarter, half and three quarters of the width, VDD west
# of VSS. A tap of the inner ring's net crosses the outer segment, so that
# segment is cut around it and stays joined through the TopMetal1 straps.
foreach side {north south} {
  set segments [::edge_segments $block $layer $die $side]
  foreach fraction {0.25 0.5 0.75} {
    set center [expr {[$die xMin] + int($fraction * $die_dx)}]
    foreach net {VDD VSS} shift [list [expr {-$width}] $width] {
      set x1 [expr {$center + $shift - $width / 2}]
      set x2 [expr {$x1 + $width}]
      set own [lsearch -inline -index 1 $segments $net]
      set own_shape [lindex $own 2]
      if {$side eq "north"} {
        set y1 [$own_shape yMin]
        set y2 [$die yMax]
      } else {
        set y1 [$die yMin]
        set y2 [$own_shape yMax]
      }

      foreach segment $segments {
        lassign $segment distance other shape
        if {$other eq $net || $distance >= [lindex $own 0]} {
          continue
        }
        set wire [$shape getSWire]
        set lower [list [$shape xMin] [$shape yMin] [expr {$x1 - $gap}] [$shape yMax]]
        set upper [list [expr {$x2 + $gap}] [$shape yMin] [$shape xMax] [$shape yMax]]
        set type  [$shape getWireShapeType]
        odb::dbSBox_destroy $shape
        set pieces {}
        foreach box [list $lower $upper] {
          lassign $box bx1 by1 bx2 by2
          lappend pieces [odb::dbSBox_create $wire $layer $bx1 $by1 $bx2 $by2 $type]
        }
        set segments [lmap item $segments {
          if {[lindex $item 2] eq $shape} { list [lindex $item 0] $other [lindex $pieces 1] } else { set item }
        }]
      }

      set supply [$block findNet $net]
      set wire   [lindex [$supply getSWires] 0]
      odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
      set port [$block findBTerm $net]
      if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $supply $net]
        $port setIoType INOUT
        $port setSigType [$supply getSigType]
        $port setSpecial
      }
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
      $pin setPlacementStatus FIRM
    }
  }
}

# ----------------------------------------------------------------------------
# Spokes
# ----------------------------------------------------------------------------

# The 6 um ring alone spreads each tap's current along the edge. Each tap
# goes on as a TopMetal2 spoke across the margin and the partition to the
# spine, merging with its own net's east-west straps on the way. Straps of
# the other net are cut around the spoke, and their vias under it removed.
set spoke_length [expr {int([::grid_value GRID_SPOKE_UM \
  [expr {([$die yMax] - [$die yMin]) / 2.0 / $dbu}]] * $dbu)}]
if {$spoke_length > 0} {
  set spokes {}
  foreach side {north south} {
    foreach fraction {0.25 0.5 0.75} {
      set center [expr {[$die xMin] + int($fraction * $die_dx)}]
      foreach net {VDD VSS} shift [list [expr {-$width}] $width] {
        set x1 [expr {$center + $shift - $width / 2}]
        set x2 [expr {$x1 + $width}]
        if {$side eq "north"} {
          lappend spokes [list $net $x1 [expr {[$die yMax] - $spoke_length}] $x2 [$die yMax]]
        } else {
          lappend spokes [list $net $x1 [$die yMin] $x2 [expr {[$die yMin] + $spoke_length}]]
        }
      }
    }
  }
  foreach spoke $spokes {
    lassign $spoke net x1 y1 x2 y2
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set cx1 [expr {$x1 - $gap}]
    set cx2 [expr {$x2 + $gap}]
    foreach wire [[$block findNet $other] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape xMin] >= $cx2 || [$shape xMax] <= $cx1 || [$shape yMin] >= $y2 || [$shape yMax] <= $y1} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set top [[[$shape getTechVia] getTopLayer] getName]
          } else {
            set top [[$via getTopLayer] getName]
          }
          if {$top eq "TopMetal2"} {
            odb::dbSBox_destroy $shape
          }
          continue
        }
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        set type [$shape getWireShapeType]
        set sx1 [$shape xMin]
        set sy1 [$shape yMin]
        set sx2 [$shape xMax]
        set sy2 [$shape yMax]
        odb::dbSBox_destroy $shape
        if {$sx1 < $cx1} {
          odb::dbSBox_create $wire $layer $sx1 $sy1 $cx1 $sy2 $type
        }
        if {$sx2 > $cx2} {
          odb::dbSBox_create $wire $layer $cx2 $sy1 $sx2 $sy2 $type
        }
      }
    }
    set wire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
  }
}

source $::env(FLOW_DIR)/hmb_top/edge_straps.tcl
