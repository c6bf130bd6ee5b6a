# ============================================================================
# edge_straps.tcl: partition straps joined to the edge rings
# ============================================================================

# The top's TopMetal1 straps over the partitions end 20 um inside each
# partition, so the taps on the north and south edges reached them only
# along the 6 um ring to the channel and the die corners: a grid trial on a
# placed top dropped 5.6% on average (scripts/ir_trial.tcl). Each such strap
# is extended across the margin to the ring of its own net and joined to it
# by a via array. A strap whose extension would come near a shape of the
# other net is left as it is and counted. The via array leaves out the spans
# where the ring already has a via to TopMetal1: in run route08 a strap's
# extension ran over a top strap of the same net whose via pdngen had
# already placed on the ring, and the two arrays overlapped 0.02 um apart,
# which sign-off's DRC found as 567 TV2.a and 630 TV2.b errors (the cut
# check in grid_check.tcl now fails on such a floorplan).

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set lower  [[ord::get_db_tech] findLayer TopMetal1]
set upper  [[ord::get_db_tech] findLayer TopMetal2]
set band   [expr {int(25.0 * $dbu)}]
set reach  [expr {int(100.0 * $dbu)}]
set clear  [expr {int(2.0 * $dbu)}]

# Shapes of one net on one layer, as {xMin yMin xMax yMax shape}
proc ::supply_shapes {block net layer} {
  set found {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
        continue
      }
      lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $shape]
    }
  }
  return $found
}

# Extent of every TopMetal1 to TopMetal2 via, either net, as {xMin yMin xMax yMax}
set ring_vias {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] && [::via_top $shape] eq "TopMetal2"} {
        lappend ring_vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# Spans of x1..x2 that keep `clear` from every via in ring_vias overlapping y1..y2
proc ::free_spans {vias x1 y1 x2 y2 clear} {
  set spans [list [list $x1 $x2]]
  foreach via $vias {
    lassign $via vx1 vy1 vx2 vy2
    if {$vy1 >= $y2 || $vy2 <= $y1 || $vx1 - $clear >= $x2 || $vx2 + $clear <= $x1} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span sx1 sx2
      if {$vx2 + $clear <= $sx1 || $vx1 - $clear >= $sx2} {
        lappend next $span
        continue
      }
      if {$vx1 - $clear > $sx1} {
        lappend next [list $sx1 [expr {$vx1 - $clear}]]
      }
      if {$vx2 + $clear < $sx2} {
        lappend next [list [expr {$vx2 + $clear}] $sx2]
      }
    }
    set spans $next
  }
  return $spans
}

set added   0
set skipped 0
set shared  0
foreach net {VDD VSS} other {VSS VDD} {
  set wire    [lindex [[$block findNet $net] getSWires] 0]
  set straps  [::supply_shapes $block $net $lower]
  set blocked [concat [::supply_shapes $block $other $lower]]
  set rings   [::supply_shapes $block $net $upper]

  foreach side {south north} {
    # Ring pieces of this net along the edge
    set pieces {}
    foreach ring $rings {
      lassign $ring x1 y1 x2 y2
      if {($side eq "south" && $y2 <= [$die yMin] + $band && $y1 > [$die yMin]) ||
          ($side eq "north" && $y1 >= [$die yMax] - $band && $y2 < [$die yMax])} {
        lappend pieces $ring
      }
    }
    if {[llength $pieces] == 0} {
      utl::error FLW 971 "no $net ring on the $side edge"
    }
    set ring_y1 [lindex [lindex $pieces 0] 1]
    set ring_y2 [lindex [lindex $pieces 0] 3]

    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$y2 - $y1 < 5 * $reach} {
        continue
      }
      if {$side eq "south"} {
        if {$y1 <= $ring_y2 || $y1 > $ring_y2 + $reach} {
          continue
        }
        set box [list $x1 $ring_y1 $x2 $y1]
      } else {
        if {$y2 >= $ring_y1 || $y2 < $ring_y1 - $reach} {
          continue
        }
        set box [list $x1 $y2 $x2 $ring_y2]
      }
      lassign $box bx1 by1 bx2 by2

      # Keep clear of the other net's TopMetal1
      set conflict 0
      foreach shape $blocked {
        lassign $shape ox1 oy1 ox2 oy2
        if {$ox1 < $bx2 + $clear && $ox2 > $bx1 - $clear && $oy1 < $by2 + $clear && $oy2 > $by1 - $clear} {
          set conflict 1
          break
        }
      }
      set piece ""
      foreach ring $pieces {
        lassign $ring rx1 ry1 rx2 ry2
        if {$rx1 <= $bx1 && $rx2 >= $bx2} {
          set piece $ring
        }
      }
      if {$conflict || $piece eq ""} {
        incr skipped
        continue
      }

      odb::dbSBox_create $wire $lower $bx1 $by1 $bx2 $by2 STRIPE
      set spans [::free_spans $ring_vias $bx1 $ring_y1 $bx2 $ring_y2 $clear]
      if {[llength $spans] != 1 || [lindex $spans 0] ne [list $bx1 $bx2]} {
        incr shared
      }
      set arrays 0
      foreach span $spans {
        lassign $span vx1 vx2
        if {$vx2 - $vx1 < 3 * $dbu} {
          continue
        }
        set via [::edge_via $block [expr {$vx2 - $vx1}] [expr {$ring_y2 - $ring_y1}]]
        if {$via eq "NULL"} {
          continue
        }
        set placed [odb::dbSBox_create $wire $via [expr {($vx1 + $vx2) / 2}] [expr {($ring_y1 + $ring_y2) / 2}] STRIPE]
        lappend ring_vias [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
        incr arrays
      }
      if {$arrays == 0 && [llength $spans] == 1 && [lindex $spans 0] eq [list $bx1 $bx2]} {
        incr skipped
        continue
      }
      incr added
    }
  }
}
utl::info FLW 972 "edge straps: $added partition straps joined to the rings ($shared of them beside a via already on the ring), $skipped left"
