# ============================================================================
# interface_paths.tcl: partition interface paths by class
# ============================================================================

# Sourced after the design is linked and constrained, with partitions set
# to the four partition instances (cells of the Liberty view, or the
# hierarchical instances of a flat netlist). interface_paths FILE writes one
# line per class and check: the worst path, and the worst slack at each
# partition pin that a path of the class crosses. The worst path of each
# class goes in full to FILE.paths.

proc interface_fail {message} {
  puts "INTERFACE ERROR: $message"
  exit 1
}

# Root gates
# A root gate is the clock gate in the fan-in of a partition's clock pin.
# The search starts at the pin's driver, because it ends at a view's pin.
proc root_gates {partitions} {
  set gates {}
  foreach partition $partitions {
    set name    [get_full_name $partition]
    set drivers {}
    foreach net [get_nets -quiet -of_objects [get_pins $name/clk_core]] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"] {
        if {![string match $name/* [get_full_name $pin]]} {
          lappend drivers $pin
        }
      }
    }
    if {[llength $drivers] != 1} {
      interface_fail "[llength $drivers] drivers of $name/clk_core, 1 expected"
    }
    set found {}
    foreach cell [get_fanin -to $drivers -flat -only_cells] {
      if {[string match sg13g2_slgcp* [get_property $cell ref_name]]} {
        lappend found $cell
      }
    }
    if {[llength $found] != 1} {
      interface_fail "[llength $found] clock gates in the fan-in of $name/clk_core, 1 expected"
    }
    dict set gates $name [lindex $found 0]
  }
  return $gates
}

# Partition pin crossed
# A path lists its pins from the endpoint back to the clock source. A view's
# pins lie on the path. In a flat netlist the first pin inside a partition
# (inbound) or the last one (outbound) is followed to the net of the same
# name as a partition port.
proc crossing_pin {path_pins partition_names direction} {
  if {$direction eq "gate"} {
    return [get_full_name [[lindex $path_pins 0] instance]]
  }
  if {$direction eq "in"} {
    set path_pins [lreverse $path_pins]
  }
  foreach pin $path_pins {
    set name [get_full_name $pin]
    set top  [lindex [split $name /] 0]
    if {$top ni $partition_names} {
      continue
    }
    if {[[[$pin instance] cell] name] eq "hmb_part"} {
      return $name
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[llength [get_pins -quiet $net]] == 1 && [string match $top/* $net]} {
      return $net
    }
    return ?
  }
  return ?
}

# Latch checks at the closing edge
# OpenSTA times a latch against its opening edge plus the time it may borrow,
# and reads 0 while the data borrows. The view times a lock-up latch against
# its closing edge, so a latch check is compared at that edge: its slack plus
# the time the latch could still lend. The borrow figures come from the
# path's own report, which must give the same slack.
proc closing_slack {from to slack} {
  set start  [get_full_name $from]
  set stop   [get_full_name $to]
  # The command runs in with_output_to_variable's own frame, so its
  # arguments are substituted here.
  with_output_to_variable report [list report_checks -from $from -to $to -path_delay max \
    -format full -digits 4]
  if {![regexp {max time borrow\s+(-?[0-9.]+)} $report -> most]
      || ![regexp {actual time borrow\s+(-?[0-9.]+)} $report -> actual]
      || ![regexp {(-?[0-9.]+)\s+slack \(} $report -> reported]} {
    interface_fail "no time borrowing figures in the report of latch check $start to $stop"
  }
  if {abs($reported - $slack) > 0.0005} {
    interface_fail "latch check $start to $stop reports slack $reported, the search $slack"
  }
  return [expr {$slack + $most - $actual}]
}

# Class query
proc class_paths {file class side direction partition_names args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  puts $file [format "count\t%s\t%s\t%d" $class $side [llength $ends]]
  if {[llength $ends] == 0} {
    return
  }
  set records {}
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set path  [$end path]
    set start [get_property $end startpoint]
    set from  $start
    set to    [get_property $end endpoint]
    if {[get_property $start is_port]} {
      set start [get_full_name $start]
    } else {
      set start [get_full_name [$start instance]]
    }
    set stop  [get_full_name [get_property $end endpoint]]
    set pin   [crossing_pin [$path pins] $partition_names $direction]
    lappend records [list $slack $start $pin $stop [$end check_role] [$end is_latch_check] $from $to]
  }
  if {[llength $records] == 0} {
    return
  }

  # A new search frees the path ends above, so the latch reports come after
  set adjusted {}
  foreach record $records {
    lassign $record slack start pin stop role latch from to
    if {$latch} {
      set slack [closing_slack $from $to $slack]
      set role  "latch closing"
    }
    lappend adjusted [list $slack $start $pin $stop $role]
  }
  set adjusted [lsort -real -index 0 $adjusted]

  set worst_at [dict create]
  lassign [lindex $adjusted 0] slack start pin stop role
  puts $file [format "worst\t%s\t%s\t%.4f\t%s\t%s\t%s\t%s" $class $side $slack $start $pin $stop $role]
  foreach record $adjusted {
    lassign $record slack start pin stop
    if {![dict exists $worst_at $pin] || $slack < [lindex [dict get $worst_at $pin] 0]} {
      dict set worst_at $pin [list $slack $start $stop]
    }
  }
  dict for {pin record} $worst_at {
    lassign $record slack start stop
    puts $file [format "pin\t%s\t%s\t%s\t%.4f\t%s\t%s" $class $side $pin $slack $start $stop]
  }
  flush $file

  set channel [open $::interface_report a]
  puts $channel "\n==== $class [expr {$side eq "max" ? "setup" : "hold"}]"
  close $channel
  report_checks {*}$args -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap} -digits 3 >> $::interface_report
}

proc interface_paths {out_file partitions} {
  set ::interface_report $out_file.paths
  file delete $::interface_report
  set partition_names [lmap partition $partitions {get_full_name $partition}]
  set gates [root_gates $partitions]

  # Pin sets of each class
  set part_out  {}
  set part_in   {}
  set scan_out  {}
  set scan_in   {}
  foreach name $partition_names {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set port [lindex [split [get_full_name $pin] /] end]
      set direction [get_property $pin direction]
      if {[regexp {^scan_out} $port]} {
        lappend scan_out $pin
      } elseif {[regexp {^scan_in} $port]} {
        lappend scan_in $pin
      } elseif {$port in {clk_core scan_en test_mode VDD VSS}} {
        continue
      } elseif {$direction eq "output"} {
        lappend part_out $pin
      } elseif {$direction eq "input"} {
        lappend part_in $pin
      }
    }
  }
  foreach set {part_out part_in scan_out scan_in} {
    if {[llength [set $set]] == 0} {
      interface_fail "no partition pins of kind $set"
    }
  }

  set top_data  {}
  set top_clock {}
  foreach pin [all_registers -data_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $partition_names} {
      lappend top_data $pin
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $partition_names} {
      lappend top_clock $pin
    }
  }
  set gate_pins [lmap gate [dict values $gates] {get_pins [get_full_name $gate]/GATE}]

  set file [open $out_file w]
  dict for {name gate} $gates {
    puts $file [format "root_gate\t%s\t%s" $name [get_full_name $gate]]
  }
  foreach side {max min} {
    class_paths $file part_to_reg   $side out $partition_names -through $part_out -to $top_data
    class_paths $file part_to_gate  $side out $partition_names -through $part_out -to $gate_pins
    class_paths $file root_gate     $side gate $partition_names -to $gate_pins
    class_paths $file reg_to_part   $side in  $partition_names -from $top_clock -through $part_in
    class_paths $file scan_in       $side in  $partition_names -from [get_ports scan_in*] -through $scan_in
    class_paths $file scan_out      $side out $partition_names -through $scan_out -to [get_ports scan_out*]
  }
  close $file
}
