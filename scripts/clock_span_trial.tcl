# ============================================================================
# clock_span_trial.tcl: leaf clock nets split by the spread of their registers
# ============================================================================

# A trial, not part of the flow. Run route07 found the partition's clock
# slew misses (249 ps at typical against 150 ps) on leaf nets of the window's
# gated trees whose seven registers spread over 600 to 1,000 um (wire
# capacitance 0.25 pF on clknet_2_2_0__085672_). Sourced after
# flow/clock_fanout.tcl in a copy of flow/post_cts.tcl, it splits every
# clock net that drives only registers and whose loads' half-perimeter
# exceeds HMB_CLOCK_SPAN_UM (default 450) into groups of at most eight
# loads and HMB_CLOCK_GROUP_UM (default 250) by bisection along the longer
# side, each behind an sg13g2_buf_8 at its centre. In run route07 it split
# 159 nets with 580 buffers; the trial was stopped before detailed routing,
# so its effect on the routed slew is not known.
set ::hmb_clock_span  [expr {[info exists ::env(HMB_CLOCK_SPAN_UM)] ? $::env(HMB_CLOCK_SPAN_UM) : 450}]
set ::hmb_clock_group_span [expr {[info exists ::env(HMB_CLOCK_GROUP_UM)] ? $::env(HMB_CLOCK_GROUP_UM) : 250}]

proc hmb_hpwl {loads} {
  set xs {}; set ys {}
  foreach l $loads { lappend xs [lindex $l 0]; lappend ys [lindex $l 1] }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
proc hmb_bisect {loads limit} {
  lassign [hmb_hpwl $loads] w h
  if {[llength $loads] <= 1 || ($w + $h <= $limit && [llength $loads] <= 8)} {
    return [list $loads]
  }
  set axis [expr {$w >= $h ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [hmb_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [hmb_bisect [lrange $sorted $half end] $limit]]
}

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set dbu    [$block getDbUnitsPerMicron]
set limit  [expr {int($::hmb_clock_span * $dbu)}]
set split 0
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set regs 1
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} {
      set inst [$it getInst]
      if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} { set regs 0; break }
      lassign [$inst getLocation] x y
      lappend loads [list $x $y $it]
    }
  }
  if {!$regs || [llength $loads] < 2} continue
  lassign [hmb_hpwl $loads] w h
  if {$w + $h <= $limit} continue
  set groups [hmb_bisect $loads [expr {int($::hmb_clock_group_span * $dbu)}]]
  set name [$net getName]
  set index 0
  foreach part $groups {
    set sx 0; set sy 0
    foreach l $part { incr sx [lindex $l 0]; incr sy [lindex $l 1] }
    set bname "clk_span_${split}_$index"
    set inst [odb::dbInst_create $block $master $bname]
    set new  [odb::dbNet_create $block ${bname}_net]
    $new setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new
    foreach l $part { set it [lindex $l 2]; $it disconnect; $it connect $new }
    $inst setLocation [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]
    $inst setPlacementStatus PLACED
    incr index
    incr added
  }
  utl::info FLW 962 "clock span: $name [llength $loads] loads over [expr {($w + $h) / $dbu}] um in $index groups"
  incr split
}
utl::info FLW 963 "clock span: $split nets split, $added buffers added"
detailed_placement
global_connect
