# ============================================================================
# port_skew.tcl: late port registers moved to an earlier point of their tree
# ============================================================================

# Sourced by eco.tcl when ECO_PORT_SKEW names a goal in ns. The registers on
# port paths (endpoints of paths from the inputs, startpoints of paths to the
# outputs, clocks and scan ports aside) must lie within 0.5 ns of their
# clock's mean arrival at every corner. In run route13 the top's reset
# synchroniser's first stage read 0.566 ns over that mean at the slow corner:
# it sits away from its leaf's other registers, so the leaf split put a
# buffer of its own ahead of it behind a leaf net of 0.26 ns slew. A
# register more than the goal over the mean is moved onto the output net of
# the nearest buffer above it whose output arrives no later than the goal
# over the mean, with room under the fanout limit and no clock gate between;
# a buffer left without loads is removed. Arrivals are the timer's
# latest, on the extraction read before, so the slow corner's.
#
# The mean is the clock's mean arrival over all its registers, as sign-off
# takes it, not over the port registers alone. In run route15 the top's 195
# port registers of clk_core averaged 3.519 ns in the ECO's timing (with the
# late derate), while sign-off's mean over all 8,106 registers was 3.152 ns
# (without it), so the ECO moved none of the registers that sign-off read
# over 0.5 ns. The move goes to a buffer up to the whole goal over the mean,
# since the input slice's registers sit under the slice's own clock gate
# behind ten delay buffers of the tree: the first buffer below that gate,
# the earliest point that a move can reach, arrived 0.25 ns over the mean
# in sign-off's timing, more than half the goal.

proc ::port_skew_registers {} {
  set skip {^(clk_core|clk_ctrl|scan_en|test_mode|scan_in.*)$}
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp $skip [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                      [get_fanin -to $outputs -flat -startpoints_only]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^sg13g2_(s?dfr|dl)} [get_property $cell ref_name]]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  return [dict keys $cells]
}

proc ::port_skew_driver {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc ::port_skew_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc ::port_skew_loads {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}

set port_skew_goal $::env(ECO_PORT_SKEW)
set port_skew_block [ord::get_db_block]
set port_skew_moves 0

# Registers by clock, with their clock pins' arrivals
set by_clock [dict create]
foreach name [::port_skew_registers] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {![string is double -strict $arrival] || [llength $clocks] != 1} {
    continue
  }
  dict lappend by_clock [get_property $clocks full_name] [list $name $arrival]
}

# Mean arrival of each clock over all its registers' clock pins
set sums   [dict create]
set counts [dict create]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {![string is double -strict $arrival] || [llength $clocks] != 1} {
    continue
  }
  set clock [get_property $clocks full_name]
  dict incr counts $clock
  if {![dict exists $sums $clock]} {
    dict set sums $clock 0.0
  }
  dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
}

dict for {clock entries} $by_clock {
  set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
  utl::info FLW 964 [format "port registers of %s: %d; mean arrival over its %d registers %.3f ns" \
    $clock [llength $entries] [dict get $counts $clock] $mean]

  # Latest first, so that the registers furthest over take the free loads of
  # the earliest buffers. The search starts above the register's own driver,
  # since a move onto the same net changes nothing.
  foreach entry [lsort -real -decreasing -index 1 $entries] {
    lassign $entry name arrival
    if {$arrival <= $mean + $port_skew_goal} {
      continue
    }
    set sink  [sta::sta_to_db_pin [get_pins $name/CLK]]
    set first [::port_skew_driver $sink]
    set buffers {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
    set driver NULL
    if {$first ne "NULL" && [[[$first getInst] getMaster] getName] in $buffers} {
      set driver [::port_skew_driver [[$first getInst] findITerm A]]
    }
    set target NULL
    while {$driver ne "NULL"} {
      set cell [$driver getInst]
      if {[[$cell getMaster] getName] ni $buffers} {
        break
      }
      if {[::port_skew_arrival $driver] <= $mean + $port_skew_goal
          && [::port_skew_loads [$driver getNet]] < 8} {
        set target $driver
        break
      }
      set driver [::port_skew_driver [$cell findITerm A]]
    }
    if {$target eq "NULL"} {
      utl::warn FLW 965 [format "%s at %.3f ns: no buffer above it within the goal" $name $arrival]
      continue
    }
    set old_net [$sink getNet]
    $sink disconnect
    $sink connect [$target getNet]
    utl::info FLW 966 [format "%s at %.3f ns (mean %.3f) moved from %s to %s, whose output arrives at %.3f ns" \
      $name $arrival $mean [[$first getInst] getName] [[$target getInst] getName] [::port_skew_arrival $target]]
    incr port_skew_moves

    # A buffer chain left without loads goes
    while {[::port_skew_loads $old_net] == 0 && [llength [$old_net getITerms]] > 0} {
      set orphan [::port_skew_driver [lindex [$old_net getITerms] 0]]
      if {$orphan eq "NULL" || ![string match sg13g2_buf_* [[[$orphan getInst] getMaster] getName]]} {
        break
      }
      set cell [$orphan getInst]
      set above [[$cell findITerm A] getNet]
      utl::info FLW 967 "[$cell getName] removed, without loads"
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $old_net
      set old_net $above
    }
  }
}
utl::info FLW 968 "port skew: $port_skew_moves registers moved"
