# ============================================================================
# clock_fanout.tcl: clock nets split to the cells' fanout limit after the tree
# ============================================================================

# Run route05 left two kinds of clock net that sign-off failed:
# - root buffers of gated trees driving 16 (partition) and 32 (top) branches,
#   against the Liberty fanout limit of 8;
# - a window clock gate (sg13g2_slgcp_1) driving its 10 registers directly,
#   174 ps of slew against 150 ps (the gate reaches 150 ps at about 35 fF).
# Each such net gets sg13g2_buf_8 drivers, one per group of at most
# HMB_CLOCK_GROUP loads taken in order of x, placed at the group's centre.
# A clock gate's net gets at least one buffer once it has three loads. All
# loads of a split net pass one more buffer, so the tree stays balanced.

set ::hmb_clock_group [expr {[info exists ::env(HMB_CLOCK_GROUP)] ? $::env(HMB_CLOCK_GROUP) : 8}]

source $::env(FLOW_DIR)/clock_split.tcl

# A gate's registers follow their data across the block: in run route08 a
# window gate drove seven registers spread over 450 to 1,100 um through one
# buffer, 249 ps of slew against 150 ps. A gated net wider than
# HMB_CLOCK_SPAN_UM is therefore split by tiles of that size. The tree's
# own leaf nets under those gates reach as far: in run route10 the six that
# missed the slew limit at sign-off spread their loads over 614 to 955 um of
# half-perimeter, so a leaf net over HMB_CLOCK_LEAF_UM is split the same way.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set span   [expr {int(([info exists ::env(HMB_CLOCK_SPAN_UM)] ? $::env(HMB_CLOCK_SPAN_UM) : 150) * $dbu)}]
set leaf_span [expr {int(([info exists ::env(HMB_CLOCK_LEAF_UM)] ? $::env(HMB_CLOCK_LEAF_UM) : 500) * $dbu)}]
set nets   {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set gate [string equal $cell sg13g2_slgcp_1]
  if {!$gate && ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net   [$iterm getNet]
    set loads 0
    set leaf  1
    set xs    {}
    set ys    {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[string match clkbuf_* [[$load getInst] getName]]} {
          set leaf 0
        }
      }
    }
    set wide 0
    if {$loads > 1} {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
      set height [expr {[lindex $ys end] - [lindex $ys 0]}]
      if {$gate} {
        set wide [expr {$width > $span || $height > $span}]
      } elseif {$leaf} {
        set wide [expr {$width + $height > $leaf_span}]
      }
    }
    if {$loads > $::hmb_clock_group || ($gate && $loads >= 3) || $wide} {
      lappend nets [list $net [$inst getName] $loads [expr {$wide ? $span : 0}]]
    }
  }
}

set added 0
set index 0
foreach entry $nets {
  lassign $entry net driver loads tile
  set buffers [hmb_split_clock_net $block $master $net $::hmb_clock_group $index $tile]
  utl::info FLW 960 "clock net of $driver: $loads loads behind $buffers sg13g2_buf_8"
  incr added $buffers
  incr index
}
utl::info FLW 961 "clock fanout: [llength $nets] nets split, $added buffers added"

detailed_placement
global_connect
