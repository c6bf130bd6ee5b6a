# ============================================================================
# grid_check.tcl: every top supply strap reaches a tap, no strap of one
# supply touches or crowds the other's, no two TopVia2 arrays crowd, and no
# strap breaks the kit's slit or wide-line spacing rules
# ============================================================================

# The cuts around the spokes can leave straps of the other net joined to the
# taps only through the Metal1 rails, which check_power_grid still accepts.
# Here TopMetal1 and TopMetal2 shapes count as joined only where they touch
# on one layer or share a via between the two, and every shape must reach a
# tap that way. GRID_CHECK_REPORT, if set, names a file for the shapes that
# do not.

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set bucket [expr {200 * [$block getDbUnitsPerMicron]}]
set um     [expr {double([$block getDbUnitsPerMicron])}]

proc ::grid_find {parent_name node} {
  upvar $parent_name parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

proc ::grid_join {parent_name a b} {
  upvar $parent_name parent
  set root_a [::grid_find parent $a]
  set root_b [::grid_find parent $b]
  if {$root_a != $root_b} {
    set parent($root_a) $root_b
  }
}

# Boxes of {net layer xMin yMin xMax yMax}, indexed by bucket of the die
proc ::grid_index {cells_name id x1 y1 x2 y2} {
  upvar $cells_name cells
  for {set bx [expr {$x1 / $::grid_bucket}]} {$bx <= $x2 / $::grid_bucket} {incr bx} {
    for {set by [expr {$y1 / $::grid_bucket}]} {$by <= $y2 / $::grid_bucket} {incr by} {
      lappend cells($bx,$by) $id
    }
  }
}

# Pairs of boxes on one layer that overlap, abut or stand closer than the
# layer's spacing (spaces: layer to spacing), of two nets only when
# other_net_only is set; each pair as a text with both boxes in um
proc ::grid_close_pairs {cells_name boxes spaces other_net_only} {
  upvar $cells_name cells
  array set space $spaces
  array set seen {}
  set pairs {}
  foreach key [array names cells] {
    set members $cells($key)
    set size [llength $members]
    for {set i 0} {$i < $size} {incr i} {
      set a [lindex $members $i]
      lassign [lindex $boxes $a] net_a layer_a ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
        set b [lindex $members $j]
        lassign [lindex $boxes $b] net_b layer_b bx1 by1 bx2 by2
        if {$layer_a ne $layer_b || ($other_net_only && $net_a eq $net_b)} {
          continue
        }
        set dx [expr {max($bx1 - $ax2, $ax1 - $bx2, 0)}]
        set dy [expr {max($by1 - $ay2, $ay1 - $by2, 0)}]
        if {$dx < $space($layer_a) && $dy < $space($layer_a)} {
          set pair [lsort -integer [list $a $b]]
          if {![info exists seen($pair)]} {
            set seen($pair) 1
            set um $::grid_um
            lappend pairs [format "%s at (%.3f, %.3f) to (%.3f, %.3f) against %s at (%.3f, %.3f) to (%.3f, %.3f) on %s" \
              $net_a [expr {$ax1 / $um}] [expr {$ay1 / $um}] [expr {$ax2 / $um}] [expr {$ay2 / $um}] \
              $net_b [expr {$bx1 / $um}] [expr {$by1 / $um}] [expr {$bx2 / $um}] [expr {$by2 / $um}] $layer_a]
          }
        }
      }
    }
  }
  return $pairs
}
set ::grid_bucket $bucket
set ::grid_um $um

set failures {}
foreach net {VDD VSS} {
  array unset grid_shape
  array unset grid_parent
  array unset grid_cells
  set vias {}
  set count 0

  # Shapes and vias between the two layers
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ne "TopMetal1" && $layer ne "TopMetal2"} {
        continue
      }
      set grid_shape($count) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set grid_parent($count) $count
      for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
          lappend grid_cells($bx,$by) $count
        }
      }
      incr count
    }
  }

  # Touching shapes on one layer
  foreach key [array names grid_cells] {
    set members $grid_cells($key)
    set size [llength $members]
    for {set i 0} {$i < $size} {incr i} {
      lassign $grid_shape([lindex $members $i]) layer_a ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
        lassign $grid_shape([lindex $members $j]) layer_b bx1 by1 bx2 by2
        if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
          ::grid_join grid_parent [lindex $members $i] [lindex $members $j]
        }
      }
    }
  }

  # Shapes sharing a via
  foreach via $vias {
    lassign $via vx1 vy1 vx2 vy2
    set cx [expr {($vx1 + $vx2) / 2}]
    set cy [expr {($vy1 + $vy2) / 2}]
    set found {}
    foreach member $grid_cells([expr {$cx / $bucket}],[expr {$cy / $bucket}]) {
      lassign $grid_shape($member) layer x1 y1 x2 y2
      if {$x1 <= $cx && $cx <= $x2 && $y1 <= $cy && $cy <= $y2} {
        lappend found $member
      }
    }
    for {set i 1} {$i < [llength $found]} {incr i} {
      ::grid_join grid_parent [lindex $found 0] [lindex $found $i]
    }
  }

  # Shapes under a tap
  set roots {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach pin_box [$pin getBoxes] {
      set px1 [$pin_box xMin]
      set py1 [$pin_box yMin]
      set px2 [$pin_box xMax]
      set py2 [$pin_box yMax]
      for {set id 0} {$id < $count} {incr id} {
        lassign $grid_shape($id) layer x1 y1 x2 y2
        if {$layer eq "TopMetal2" && $x1 <= $px2 && $px1 <= $x2 && $y1 <= $py2 && $py1 <= $y2} {
          lappend roots [::grid_find grid_parent $id]
        }
      }
    }
  }

  set lost 0
  for {set id 0} {$id < $count} {incr id} {
    if {[lsearch -exact $roots [::grid_find grid_parent $id]] < 0} {
      incr lost
      lappend failures "$net $grid_shape($id)"
    }
  }
  utl::info FLW 973 "$net: $count TopMetal1 and TopMetal2 shapes, [llength $vias] vias, $lost not joined to a tap"
}

# Shapes of VDD and VSS on one layer that overlap, abut or stand closer than
# the layer's minimum spacing. Run route07's spokes from the north and south
# taps met end to end at the die centre, VDD against VSS on TopMetal2, which
# sign-off's routing check found as a short and the check above could not.
array unset short_cells
set short_shapes {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ne "TopMetal1" && $layer ne "TopMetal2"} {
        continue
      }
      set id [llength $short_shapes]
      lappend short_shapes [list $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      ::grid_index short_cells $id [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
set shorts [::grid_close_pairs short_cells $short_shapes \
  [list TopMetal1 [[$tech findLayer TopMetal1] getSpacing] TopMetal2 [[$tech findLayer TopMetal2] getSpacing]] 1]
utl::info FLW 976 "[llength $short_shapes] TopMetal1 and TopMetal2 shapes, [llength $shorts] pairs of VDD and VSS closer than the layer's spacing"
foreach short $shorts {
  lappend failures "short: $short"
}

# Two of the kit's rules that pdngen does not know, checked shape by shape
# (a shape is a rectangle here, so a union of shapes of one net can still be
# wider; the kit's DRC judges the merged layout). TopMetal1 and TopMetal2
# wider than 30 um need slits (Slt.c.TM1, Slt.c.TM2). Two TopMetal2 shapes
# of which one is wider than 5 um and that face each other over more than
# 50 um stand at least 5 um apart (TM2.bR).
set slit_width [expr {int(30.0 * $um)}]
set wide_width [expr {int(5.0 * $um)}]
set wide_space [expr {int(5.0 * $um)}]
set wide_run   [expr {int(50.0 * $um)}]
set too_wide {}
foreach shape $short_shapes {
  lassign $shape net layer x1 y1 x2 y2
  if {min($x2 - $x1, $y2 - $y1) > $slit_width} {
    lappend too_wide [format "%s at (%.3f, %.3f) to (%.3f, %.3f) on %s, %.3f um wide" $net \
      [expr {$x1 / $um}] [expr {$y1 / $um}] [expr {$x2 / $um}] [expr {$y2 / $um}] $layer \
      [expr {min($x2 - $x1, $y2 - $y1) / $um}]]
  }
}
set wide_pairs {}
array unset wide_seen
foreach key [array names short_cells] {
  set members $short_cells($key)
  set size [llength $members]
  for {set i 0} {$i < $size} {incr i} {
    set a [lindex $members $i]
    lassign [lindex $short_shapes $a] net_a layer_a ax1 ay1 ax2 ay2
    if {$layer_a ne "TopMetal2"} {
      continue
    }
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set b [lindex $members $j]
      lassign [lindex $short_shapes $b] net_b layer_b bx1 by1 bx2 by2
      set pair [join [lsort -integer [list $a $b]] ,]
      if {$layer_b ne "TopMetal2" || [info exists wide_seen($pair)]} {
        continue
      }
      set wide_seen($pair) 1
      if {max(min($ax2 - $ax1, $ay2 - $ay1), min($bx2 - $bx1, $by2 - $by1)) <= $wide_width} {
        continue
      }
      # Space across one axis, run along the other
      set dx  [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
      set dy  [expr {max($by1 - $ay2, $ay1 - $by2)}]
      set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
      set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
      if {($dx > 0 && $dx < $wide_space && $run_y > $wide_run) ||
          ($dy > 0 && $dy < $wide_space && $run_x > $wide_run)} {
        lappend wide_pairs [format "%s at (%.3f, %.3f) to (%.3f, %.3f) against %s at (%.3f, %.3f) to (%.3f, %.3f), %.3f um apart" \
          $net_a [expr {$ax1 / $um}] [expr {$ay1 / $um}] [expr {$ax2 / $um}] [expr {$ay2 / $um}] \
          $net_b [expr {$bx1 / $um}] [expr {$by1 / $um}] [expr {$bx2 / $um}] [expr {$by2 / $um}] \
          [expr {max($dx, $dy) / $um}]]
      }
    }
  }
}
utl::info FLW 980 "[llength $too_wide] TopMetal1 and TopMetal2 shapes wider than 30 um, [llength $wide_pairs] pairs of wide TopMetal2 shapes closer than 5 um over more than 50 um"
foreach item $too_wide {
  lappend failures "slit: $item"
}
foreach pair $wide_pairs {
  lappend failures "wide spacing: $pair"
}

# Cut arrays between TopMetal1 and TopMetal2, of either net, whose cuts
# overlap or stand closer than the cut layer's spacing. In run route08 an
# edge strap's via array lay over a via that pdngen had put on the ring,
# 0.02 um apart, and sign-off's DRC found 567 TV2.a and 630 TV2.b errors
# that the checks above could not see.
set cut_layer [$tech findLayer TopVia2]
set cut_space [$cut_layer getSpacing]
array unset cut_cells
set cut_arrays {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getTopLayer] getName] ne "TopMetal2"} {
        continue
      }
      # The via's boxes stand relative to its origin; the shape's bounding
      # box is their union moved to the origin.
      set min_x ""
      set min_y ""
      set cut_box ""
      foreach part [$via getBoxes] {
        set min_x [expr {$min_x eq "" ? [$part xMin] : min($min_x, [$part xMin])}]
        set min_y [expr {$min_y eq "" ? [$part yMin] : min($min_y, [$part yMin])}]
        if {[$part getTechLayer] ne "NULL" && [[$part getTechLayer] getName] eq "TopVia2"} {
          if {$cut_box eq ""} {
            set cut_box [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          } else {
            lassign $cut_box cx1 cy1 cx2 cy2
            set cut_box [list [expr {min($cx1, [$part xMin])}] [expr {min($cy1, [$part yMin])}] \
              [expr {max($cx2, [$part xMax])}] [expr {max($cy2, [$part yMax])}]]
          }
        }
      }
      if {$cut_box eq ""} {
        utl::error FLW 979 "via [$via getName] of $net has no TopVia2 cut"
      }
      set origin_x [expr {[$box xMin] - $min_x}]
      set origin_y [expr {[$box yMin] - $min_y}]
      lassign $cut_box cx1 cy1 cx2 cy2
      set id [llength $cut_arrays]
      set x1 [expr {$cx1 + $origin_x}]
      set y1 [expr {$cy1 + $origin_y}]
      set x2 [expr {$cx2 + $origin_x}]
      set y2 [expr {$cy2 + $origin_y}]
      lappend cut_arrays [list $net TopVia2 $x1 $y1 $x2 $y2]
      ::grid_index cut_cells $id $x1 $y1 $x2 $y2
    }
  }
}
set crowded [::grid_close_pairs cut_cells $cut_arrays [list TopVia2 $cut_space] 0]
utl::info FLW 978 "[llength $cut_arrays] TopVia2 cut arrays, [llength $crowded] pairs closer than [expr {$cut_space / $um}] um"
foreach pair $crowded {
  lappend failures "cuts: $pair"
}

if {[info exists ::env(GRID_CHECK_REPORT)]} {
  set report [open $::env(GRID_CHECK_REPORT) w]
  puts $report [join $failures "\n"]
  close $report
}
if {[llength $shorts] > 0} {
  utl::error FLW 977 "[llength $shorts] pairs of VDD and VSS shapes closer than the layer's spacing, first: [lindex $shorts 0]"
}
if {[llength $crowded] > 0} {
  utl::error FLW 978 "[llength $crowded] pairs of TopVia2 cut arrays closer than the cut spacing, first: [lindex $crowded 0]"
}
if {[llength $too_wide] > 0} {
  utl::error FLW 981 "[llength $too_wide] supply shapes wider than 30 um without slits, first: [lindex $too_wide 0]"
}
if {[llength $wide_pairs] > 0} {
  utl::error FLW 982 "[llength $wide_pairs] pairs of wide TopMetal2 shapes closer than 5 um, first: [lindex $wide_pairs 0]"
}
if {[llength $failures] > 0} {
  utl::error FLW 974 "[llength $failures] supply shapes reach no tap over TopMetal1 and TopMetal2, first: [lindex $failures 0]"
}
