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

# The taps stand near a quarter, half and three quarters of the width, VDD west
# of VSS on the north edge and east of it on the south edge. A tap of the
# inner ring's net crosses the outer segment, so that segment is cut around
# it and stays joined through the TopMetal1 straps.
# The middle pair stands 120 um east of the centre, over u_part1 and u_part3
# rather than the channel, whose short rails reach only the channel's own
# straps, which a spoke would cut off.
set tap_centres [list [expr {[$die xMin] + $die_dx / 4}] [expr {[$die xMin] + $die_dx / 2 + int(120 * $dbu)}] \
  [expr {[$die xMin] + 3 * $die_dx / 4}]]
set tap_order(north) {VDD VSS}
set tap_order(south) {VSS VDD}
foreach side {north south} {
  set segments [::edge_segments $block $layer $die $side]
  foreach center $tap_centres {
    foreach net $tap_order($side) shift [list [expr {-$width}] $width] {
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
# die centre, merging with its own net's east-west straps on the way. Straps
# of the other net are cut around the spoke, and their vias under it removed.
# The order of the taps differs between the edges, so that no net's straps are
# cut from edge to edge: the north spokes cut the other net only in the north
# half, and the spine's TopMetal1 straps join it across the centre line.
# Each spoke stops GRID_SPOKE_GAP_UM / 2 short of the centre line: in run
# route07 they met there end to end, the north spoke of one net on the
# south spoke of the other, which shorted VDD to VSS on TopMetal2.
set spoke_gap [::grid_value GRID_SPOKE_GAP_UM 10.0]
set spoke_length [expr {int([::grid_value GRID_SPOKE_UM \
  [expr {([$die yMax] - [$die yMin]) / 2.0 / $dbu - $spoke_gap / 2.0}]] * $dbu)}]
set piece_min  [expr {int(50.0 * $dbu)}]
set via_step   [expr {int(37.8 * $dbu)}]
set via_height [expr {int(6.0 * $dbu)}]

# Via array from TopMetal1 to TopMetal2 for a crossing of the given size,
# built from the parameters of a via that pdngen made for the ring
proc ::edge_via {block width height} {
  set name "edge_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set model "NULL"
  foreach candidate [$block getVias] {
    if {[$candidate hasParams] && [[$candidate getBottomLayer] getName] eq "TopMetal1" \
        && [[$candidate getTopLayer] getName] eq "TopMetal2"} {
      set model $candidate
      break
    }
  }
  if {$model eq "NULL"} {
    utl::error FLW 970 "no TopMetal1 to TopMetal2 via to copy"
  }
  set params  [$model getViaParams]
  set cut_x   [$params getXCutSize]
  set cut_y   [$params getYCutSize]
  set space_x [$params getXCutSpacing]
  set space_y [$params getYCutSpacing]
  set enc_x   [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set enc_y   [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set cols    [expr {($width - 2 * $enc_x + $space_x) / ($cut_x + $space_x)}]
  set rows    [expr {($height - 2 * $enc_y + $space_y) / ($cut_y + $space_y)}]
  if {$cols < 1 || $rows < 1} {
    return "NULL"
  }
  $params setNumCutCols $cols
  $params setNumCutRows $rows
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

proc ::via_top {shape} {
  set via [$shape getBlockVia]
  if {$via eq "NULL"} {
    set via [$shape getTechVia]
  }
  return [[$via getTopLayer] getName]
}

if {$spoke_length > 0} {
  set spokes {}
  foreach side {north south} {
    foreach center $tap_centres {
      foreach net $tap_order($side) shift [list [expr {-$width}] $width] {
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
        set type [$shape getWireShapeType]
        set sx1 [$shape xMin]
        set sy1 [$shape yMin]
        set sx2 [$shape xMax]
        set sy2 [$shape yMax]

        # A via array under the spoke keeps the cuts on either side
        if {[$shape isVia]} {
          if {[::via_top $shape] ne "TopMetal2"} {
            continue
          }
          odb::dbSBox_destroy $shape
          foreach {px1 px2} [list $sx1 $cx1 $cx2 $sx2] {
            if {$px2 - $px1 < 3 * $dbu} {
              continue
            }
            set via [::edge_via $block [expr {$px2 - $px1}] [expr {$sy2 - $sy1}]]
            if {$via ne "NULL"} {
              odb::dbSBox_create $wire $via [expr {($px1 + $px2) / 2}] [expr {($sy1 + $sy2) / 2}] $type
            }
          }
          continue
        }
        if {[$shape getTechLayer] ne $layer} {
          continue
        }

        # Pieces too short to reach a strap of their own net are dropped
        odb::dbSBox_destroy $shape
        if {$sx1 < $cx1 && $cx1 - $sx1 >= $piece_min} {
          odb::dbSBox_create $wire $layer $sx1 $sy1 $cx1 $sy2 $type
        }
        if {$sx2 > $cx2 && $sx2 - $cx2 >= $piece_min} {
          odb::dbSBox_create $wire $layer $cx2 $sy1 $sx2 $sy2 $type
        }
      }
    }
    set wire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
  }

  # TopMetal1 of the other net that a spoke leaves less than 3 um clear on
  # either side, over its whole length, has lost every via to TopMetal2 (a
  # via array keeps only pieces of 3 um or more, above), so it goes with the
  # vias that it covers
  set lower [[ord::get_db_tech] findLayer TopMetal1]
  set slack [expr {int(3.0 * $dbu)}]
  set removed 0
  foreach spoke $spokes {
    lassign $spoke net x1 y1 x2 y2
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set cx1 [expr {$x1 - $gap - $slack}]
    set cx2 [expr {$x2 + $gap + $slack}]
    foreach wire [[$block findNet $other] getSWires] {
      set doomed {}
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $lower && [$shape xMin] > $cx1 && [$shape xMax] < $cx2 \
            && [$shape yMin] >= $y1 && [$shape yMax] <= $y2} {
          lappend doomed [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          odb::dbSBox_destroy $shape
          incr removed
        }
      }
      foreach box $doomed {
        lassign $box dx1 dy1 dx2 dy2
        foreach shape [$wire getWires] {
          if {[$shape isVia] && [$shape xMin] >= $dx1 && [$shape xMax] <= $dx2 && [$shape yMin] >= $dy1 \
              && [$shape yMax] <= $dy2} {
            odb::dbSBox_destroy $shape
          }
        }
      }
    }
  }
  utl::info FLW 975 "spokes: $removed TopMetal1 shapes of the other net removed under them"

  # Vias that lost their TopMetal2 go, and each spoke is joined to its own
  # net's TopMetal1 straps below it between the east-west straps
  foreach net {VDD VSS} {
    set uppers {}
    set lowers {}
    set vias   {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          if {[::via_top $shape] eq "TopMetal2"} {
            lappend vias $shape
          }
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend uppers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } elseif {[$shape getTechLayer] eq $lower} {
          lappend lowers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set kept {}
    foreach via $vias {
      set covered 0
      foreach box $uppers {
        lassign $box ux1 uy1 ux2 uy2
        if {$ux1 <= [$via xMin] && [$via xMax] <= $ux2 && $uy1 <= [$via yMin] && [$via yMax] <= $uy2} {
          set covered 1
          break
        }
      }
      if {$covered} {
        lappend kept [list [$via xMin] [$via yMin] [$via xMax] [$via yMax]]
      } else {
        odb::dbSBox_destroy $via
      }
    }

    set wire [lindex [[$block findNet $net] getSWires] 0]
    foreach spoke $spokes {
      lassign $spoke spoke_net sx1 sy1 sx2 sy2
      if {$spoke_net ne $net} {
        continue
      }
      foreach box $lowers {
        lassign $box lx1 ly1 lx2 ly2
        set ox1 [expr {max($sx1, $lx1)}]
        set ox2 [expr {min($sx2, $lx2)}]
        set oy1 [expr {max($sy1, $ly1)}]
        set oy2 [expr {min($sy2, $ly2)}]
        if {$ox2 - $ox1 < 3 * $dbu || $oy2 - $oy1 < $via_step} {
          continue
        }
        set via [::edge_via $block [expr {$ox2 - $ox1}] $via_height]
        if {$via eq "NULL"} {
          continue
        }
        for {set y [expr {$oy1 + $via_step / 2}]} {$y + $via_height / 2 <= $oy2} {incr y $via_step} {
          set free 1
          foreach other_via $kept {
            lassign $other_via vx1 vy1 vx2 vy2
            if {$vx1 < $ox2 && $vx2 > $ox1 && $vy1 < $y + $via_height && $vy2 > $y - $via_height} {
              set free 0
              break
            }
          }
          if {$free} {
            odb::dbSBox_create $wire $via [expr {($ox1 + $ox2) / 2}] $y STRIPE
          }
        }
      }
    }
  }
}

source $::env(FLOW_DIR)/hmb_top/edge_straps.tcl
source $::env(FLOW_DIR)/hmb_top/grid_check.tcl
