# ============================================================================
# clock_split.tcl: clock net split into buffered groups by location
# ============================================================================

# The loads of NET are taken in order of x, within tiles of TILE database
# units when TILE is positive, and cut into groups of at most GROUP. Each
# group gets an instance of MASTER at its centre, driven from NET, so every
# load passes exactly one more buffer and the net's branches stay balanced.
# The buffers are named clk_split_TAG_INDEX and left PLACED for legalization.

proc hmb_split_clock_net {block master net group tag tile} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }

  # Loads in order of x, cut into groups of equal size, within each tile
  set tiles [dict create]
  foreach load $loads {
    set key all
    if {$tile > 0} {
      set key [expr {[lindex $load 0] / $tile}],[expr {[lindex $load 1] / $tile}]
    }
    dict lappend tiles $key $load
  }
  set parts {}
  foreach key [lsort [dict keys $tiles]] {
    set members [lsort -integer -index 0 [dict get $tiles $key]]
    set count [expr {int(ceil(double([llength $members]) / $group))}]
    set size  [expr {int(ceil(double([llength $members]) / $count))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend parts [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    }
  }

  set count [llength $parts]
  for {set index 0} {$index < $count} {incr index} {
    set part [lindex $parts $index]
    set sum_x 0
    set sum_y 0
    foreach load $part {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set name "clk_split_${tag}_$index"
    set inst [odb::dbInst_create $block $master $name]
    set new  [odb::dbNet_create $block ${name}_net]
    $new setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new
    foreach load $part {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $new
    }
    $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $inst setPlacementStatus PLACED
  }
  return $count
}
