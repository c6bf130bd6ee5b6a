# ============================================================================
# insertion_delay.tcl: flat clock insertion delay and skew
# ============================================================================

set mode       func
set corner     slow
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
set all_arrivals {}
foreach group {top partition sram} {
  set arrivals {}
  set latest ""
  set latest_time -1
  foreach pin [dict get $groups $group] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
    if {$arrival > $latest_time} {
      set latest_time $arrival
      set latest [get_full_name $pin]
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
if {[dict get $figures partition_max_ns] > $limit_ns} {
  puts [format "FAIL: insertion delay to partition flops %.3f ns, limit %.1f ns" \
    [dict get $figures partition_max_ns] $limit_ns]
  set status 1
}
dict for {key value} $figures {
  puts [format "%-26s %s" $key $value]
}
puts [expr {$status ? "INSERTION DELAY FAIL" : "INSERTION DELAY PASS"}]
exit $status
