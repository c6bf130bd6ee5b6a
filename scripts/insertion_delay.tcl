# ============================================================================
# insertion_delay.tcl: flat clock insertion delay and skew
# ============================================================================

set mode       func
# The corner is the slow one unless FLAT_CORNER names another; the limit
# of 5.1 ns is the specification's at the slow corner, so it is judged there
# alone, and another corner gives its figures (the fast one for the
# boundary skew of the latency budget)
set corner     [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set part_dir   $::env(FLAT_PART_DIR)
set top_dir    $::env(FLAT_TOP_DIR)
set kit_copy   $::env(FLAT_KIT)
set clock_tree 1
set out        $::env(FLAT_OUT)
set limit_ns   5.1
set leaf_limit 64

source [file dirname [info script]]/flat_load.tcl

set clock [get_clocks -quiet clk_core]
if {$clock eq "" || ![get_property $clock is_propagated]} {
  fail "clk_core is not a propagated clock"
}

# ----------------------------------------------------------------------------
# Sinks by level
# ----------------------------------------------------------------------------

# Only flops count against the limit. The SRAM clock pins are reported
# beside them, because their capture registers sit on the same branches.
set groups [dict create top {} partition {} sram {}]
set partition_pins [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set name     [get_full_name $instance]
  if {[get_property $instance ref_name] eq $sram} {
    dict lappend groups sram $pin
  } elseif {[string match u_part* $name]} {
    dict lappend groups partition $pin
    dict lappend partition_pins [lindex [split $name /] 0] $pin
  } else {
    dict lappend groups top $pin
  }
}
foreach group {top partition sram} {
  if {[llength [dict get $groups $group]] == 0} {
    fail "no $group clock pins on clk_core"
  }
}

# An unbuilt tree shows as leaf nets that drive hundreds of clock pins,
# and its latency is then meaningless.
set largest_leaf [dict create top 0 partition 0 sram 0]
set leaf_loads [dict create]
set report [open $out.txt w]
puts $report "Insertion delay of clk_core, rising edge, mode $mode, corner $corner"
puts $report "Partition: $part_dir"
puts $report "Top:       $top_dir"
puts $report ""
puts $report [format "%-10s %8s %10s %10s %10s  %s" group sinks min_ns max_ns leaf_loads latest_sink]

set figures [dict create]
set extreme_sinks [dict create]
set all_arrivals {}
foreach group {top partition sram} {
  set arrivals {}
  set latest ""
  set latest_time -1
  set earliest_time 1e9
  foreach pin [dict get $groups $group] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
    if {$arrival > $latest_time} {
      set latest_time $arrival
      set latest [get_full_name $pin]
      dict set extreme_sinks $group latest $pin
    }
    if {$arrival < $earliest_time} {
      set earliest_time $arrival
      dict set extreme_sinks $group earliest $pin
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $leaf_loads $net]} {
      dict set leaf_loads $net [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    }
    if {[dict get $leaf_loads $net] > [dict get $largest_leaf $group]} {
      dict set largest_leaf $group [dict get $leaf_loads $net]
    }
  }
  set minimum [tcl::mathfunc::min {*}$arrivals]
  set maximum [tcl::mathfunc::max {*}$arrivals]
  dict set figures ${group}_min_ns $minimum
  dict set figures ${group}_max_ns $maximum
  dict set figures ${group}_leaf_loads [dict get $largest_leaf $group]
  puts $report [format "%-10s %8d %10.3f %10.3f %10d  %s" $group [llength $arrivals] $minimum $maximum \
    [dict get $largest_leaf $group] $latest]
  if {$group ne "sram"} {
    lappend all_arrivals {*}$arrivals
  }
}
# Latency inside each partition, from the cells on its clock port's net
set internal_max 0.0
foreach partition $partitions {
  set name [get_full_name $partition]
  set entry_pins [get_pins -quiet -of_objects [get_nets $name/clk_core] -filter "direction == input && is_hierarchical == 0"]
  if {[llength $entry_pins] == 0} {
    fail "no cell on $name/clk_core"
  }
  set entry [tcl::mathfunc::min {*}[lmap pin $entry_pins {get_property $pin arrival_max_rise}]]
  dict set figures ${name}_entry_ns $entry
  foreach pin [dict get $partition_pins $name] {
    set internal_max [expr {max($internal_max, [get_property $pin arrival_max_rise] - $entry)}]
  }
}
dict set figures partition_internal_max_ns $internal_max
dict set figures flop_skew_ns [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]

# ----------------------------------------------------------------------------
# Clock paths stage by stage
# ----------------------------------------------------------------------------

# A stage is a cell and the wire after it. Stages are grouped by the clock
# tree's cell names: trunk, root gate, delay buffers and each tree level.
proc stage_group {instance cell} {
  set local [lindex [split $instance /] end]
  if {[string match sg13g2_slgcp* $cell]} {
    return "clock gate"
  }
  if {[regexp {^clkbuf_(\d+)_} $local -> level]} {
    return "tree level $level"
  }
  foreach {pattern group} {
    clkbuf_leaf*     "tree leaf"
    clkbuf_regs*     "tree root"
    delaybuf*        "delay buffers"
    clk_trunk*       "trunk"
    part_clk_buffer* "partition driver"
    wire*            "repeaters"
  } {
    if {[string match $pattern $local]} {
      return $group
    }
  }
  return $cell
}

# Pins from the clock port to the sink, on the latest rising path
proc clock_path_pins {sink} {
  set vertex [lindex [$sink vertices] 0]
  set paths  [$vertex path_iterator rise max]
  set pins {}
  set time -1
  while {[$paths has_next]} {
    set path [$paths next]
    if {[$path arrival] > $time} {
      set time [$path arrival]
      set pins [$path pins]
    }
  }

  # The iterator owns its paths, so their pins are read before it ends
  $paths finish
  if {[llength $pins] == 0} {
    fail "no clock path to [get_full_name $sink]"
  }
  return [lreverse $pins]
}

proc clock_stages {sink partition_names} {
  set pins   [clock_path_pins $sink]
  set stages {}
  set count  [llength $pins]
  for {set index 0} {$index < $count} {incr index} {
    set pin [lindex $pins $index]
    if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} {
      continue
    }
    set start [expr {$index == 0 ? 0.0 : [get_property [lindex $pins [expr {$index - 1}]] arrival_max_rise]}]
    set out   [get_property $pin arrival_max_rise]
    set next  [lindex $pins [expr {$index + 1}]]
    set end   [get_property $next arrival_max_rise]
    if {[get_property $pin is_port]} {
      set name  [get_full_name $pin]
      set cell  port
      set group port
    } else {
      set name  [get_full_name [$pin instance]]
      set cell  [get_property [$pin instance] ref_name]
      set group [stage_group $name $cell]
    }
    set level [expr {[lindex [split $name /] 0] in $partition_names ? "partition" : "top"}]
    lappend stages [list $level $group $name $cell [expr {$out - $start}] [expr {$end - $out}] $end]
  }
  return $stages
}

set partition_names [lmap partition $partitions {get_full_name $partition}]
set stage_lines {}
foreach {group end} {partition latest partition earliest top earliest top latest} {
  set sink [dict get $extreme_sinks $group $end]
  set stages [clock_stages $sink $partition_names]
  lappend stage_lines ""
  lappend stage_lines "Clock path to the $end $group sink [get_full_name $sink]"
  lappend stage_lines [format "  %-9s %-16s %7s %7s %8s  %s" level group cell_ns wire_ns arrival instance]
  set totals [dict create]
  foreach stage $stages {
    lassign $stage level kind name cell cell_delay wire_delay arrival
    lappend stage_lines [format "  %-9s %-16s %7.3f %7.3f %8.3f  %s (%s)" $level $kind $cell_delay $wire_delay $arrival $name $cell]
    dict set totals [list $level $kind] [expr {([dict exists $totals [list $level $kind]] \
      ? [dict get $totals [list $level $kind]] : 0.0) + $cell_delay + $wire_delay}]
  }
  lappend stage_lines "  by group, cell and wire"
  dict for {key total} $totals {
    lappend stage_lines [format "  %-9s %-16s %7.3f" {*}$key $total]
  }

  # Where the latest partition flop's latency lies
  if {$group eq "partition" && $end eq "latest"} {
    foreach name {top partition delay} {
      dict set figures latest_${name}_ns 0.0
    }
    dict for {key total} $totals {
      lassign $key level kind
      dict set figures latest_${level}_ns [expr {[dict get $figures latest_${level}_ns] + $total}]
      if {$kind eq "delay buffers"} {
        dict set figures latest_delay_ns [expr {[dict get $figures latest_delay_ns] + $total}]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $out.summary w]
dict for {key value} $figures {
  if {![string is integer -strict $value]} {
    dict set figures $key [format %.3f $value]
  }
  puts $summary [format "%-26s %s" $key [dict get $figures $key]]
}
close $summary

puts $report ""
puts $report [format "flop_skew_ns %.3f" [dict get $figures flop_skew_ns]]
close $report
report_clock_latency -clocks clk_core -digits 3 >> $out.txt
set report [open $out.txt a]
puts $report [join $stage_lines \n]
close $report
puts "written $out.txt"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set status 0
foreach group {top partition} {
  if {[dict get $largest_leaf $group] > $leaf_limit} {
    puts "FAIL: no clock tree in the $group, a leaf net drives [dict get $largest_leaf $group] clock pins"
    set status 1
  }
}
if {$corner ne "slow"} {
  puts "insertion delay limit of $limit_ns ns not judged at the $corner corner: it holds at the slow corner"
} elseif {[dict get $figures partition_max_ns] > $limit_ns} {
  puts [format "FAIL: insertion delay to partition flops %.3f ns, limit %.1f ns" \
    [dict get $figures partition_max_ns] $limit_ns]
  set status 1
}
dict for {key value} $figures {
  puts [format "%-26s %s" $key $value]
}
puts [expr {$status ? "INSERTION DELAY FAIL" : "INSERTION DELAY PASS"}]
exit $status
