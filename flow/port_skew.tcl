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

# ----------------------------------------------------------------------------
# Delay chains above late port registers
# ----------------------------------------------------------------------------

# In run route15 the top's tree put eight delay buffers in a row (one load
# each) above a branch of 705 registers that arrived 0.55 ns after the
# clock's mean on average, among them the input slice's port registers, and
# moving those registers to higher buffers loaded the buffers so that they
# arrived later than before (ECO round 1, second pass). A late port register
# therefore first takes out delay buffers of the tree's own (delaybuf_*)
# that drive one load, nearest the register first, until the latest port
# register below reaches the goal, so long as no port register below falls
# more than the goal before the mean. Each removal brings the whole branch
# below it earlier by that buffer's delay. Register moves wait for the next
# round when a buffer was taken out, since they need the new arrivals.

proc ::port_skew_ancestors {iterm} {
  # Buffers between a clock pin and the root, nearest first; clock gates are
  # passed through their CLK pin
  set chain {}
  set pin $iterm
  while {1} {
    set driver [::port_skew_driver $pin]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend chain $inst
      set pin [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set pin [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $chain
}

set port_skew_trims 0
dict for {clock entries} $by_clock {
  set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
  # Each port register's chain and arrival; the delay taken out above it
  set chains  [dict create]
  set removed [dict create]
  foreach entry $entries {
    lassign $entry name arrival
    set chain [::port_skew_ancestors [sta::sta_to_db_pin [get_pins $name/CLK]]]
    dict set chains $name [lmap inst $chain {$inst getName}]
  }
  foreach entry [lsort -real -decreasing -index 1 $entries] {
    lassign $entry name arrival
    set gained 0.0
    foreach buffer [dict get $chains $name] {
      if {[dict exists $removed $buffer]} {
        set gained [expr {$gained + [dict get $removed $buffer]}]
      }
    }
    foreach buffer [dict get $chains $name] {
      if {$arrival - $gained <= $mean + $port_skew_goal} {
        break
      }
      set inst [$port_skew_block findInst $buffer]
      if {[dict exists $removed $buffer] || ![string match delaybuf_* $buffer]
          || [::port_skew_loads [[$inst findITerm X] getNet]] != 1} {
        continue
      }
      set delay [expr {[::port_skew_arrival [$inst findITerm X]] - [::port_skew_arrival [$inst findITerm A]]}]
      # The earliest port register below must stay within the goal of the mean
      set earliest 1e9
      foreach other $entries {
        lassign $other other_name other_arrival
        if {$buffer ni [dict get $chains $other_name]} {
          continue
        }
        set other_gained 0.0
        foreach above [dict get $chains $other_name] {
          if {[dict exists $removed $above]} {
            set other_gained [expr {$other_gained + [dict get $removed $above]}]
          }
        }
        set earliest [expr {min($earliest, $other_arrival - $other_gained)}]
      }
      if {$earliest - $delay < $mean - $port_skew_goal} {
        continue
      }
      dict set removed $buffer $delay
      set gained [expr {$gained + $delay}]
      utl::info FLW 969 [format "%s at %.3f ns (mean %.3f): delay buffer %s taken out of its tree, %.3f ns" \
        $name $arrival $mean $buffer $delay]
    }
  }
  # Take the chosen buffers out: each one's load moves onto its input net
  foreach buffer [dict keys $removed] {
    set inst  [$port_skew_block findInst $buffer]
    set input [[$inst findITerm A] getNet]
    set net   [[$inst findITerm X] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr port_skew_trims
  }
}
utl::info FLW 970 "port skew: $port_skew_trims delay buffers taken out"

# ----------------------------------------------------------------------------
# Register moves
# ----------------------------------------------------------------------------

dict for {clock entries} $by_clock {
  if {$port_skew_trims > 0} {
    break
  }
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
set port_skew_moves [expr {$port_skew_moves + $port_skew_trims}]
