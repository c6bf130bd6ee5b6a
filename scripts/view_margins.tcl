# ============================================================================
# view_margins.tcl: derated setup and hold arcs of a timing view
# ============================================================================

# Sourced by flow/views.tcl after write_timing_model, in the same session,
# with the clock propagated and the SDC's derates in force but no port delays.
# write_timing_model sets the derates aside and takes each margin at one input
# transition, so every margin is timed again here with the derates, at each
# transition of slews, and written into the view as a table.

namespace eval view_margins {
  variable slews {0.0 0.1 0.25 0.5 1.0}
  variable template view_margin_template

  # Underated margins must reproduce write_timing_model's to this, and an
  # output's earliest and latest clock-to-output delays must agree to this.
  variable tolerance_ns 0.001
  variable spread_ns    0.005

  variable roles {setup_rising {max rise} setup_falling {max fall} hold_rising {min rise} hold_falling {min fall}}
}

proc view_margins::fail {message} {
  utl::error FLW 945 "view margins: $message"
}

proc view_margins::ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# The margin of a check is the data path less the capture clock path plus the
# library's setup time (or the reverse, plus hold time), as write_timing_model
# takes it. The data path counts from its own launch edge, because a hold
# check at a scan lock-up latch pairs the next rising edge with the falling
# edge before it. The largest over every endpoint that the input reaches is
# kept, by check, clock edge and data edge. Returns {port side edge data} -> ns
# in margins, and in closing the setup margins of latch checks against the
# latch's closing edge, by the same key.
proc view_margins::measure {ports} {
  set margins [dict create]
  set closing [dict create]
  set kinds   [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    foreach data {rise fall} {
      set ends [find_timing_paths -${data}_from $port -path_delay min_max \
        -group_path_count 10000000 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained] || [$end is_output_delay] || [$end target_clk_edge] eq "NULL"} {
          continue
        }
        set side    [expr {[$end min_max] eq "max" ? "max" : "min"}]
        set edge    [[$end target_clk_edge] transition]
        set edge    [expr {$edge eq "^" || $edge eq "rise" ? "rise" : "fall"}]
        set path    [$end path]
        set arrival [ns [expr {[$path arrival] - [[$path start_path] arrival]}]]
        set latency [ns [$end target_clk_delay]]
        set check   [ns [$end margin]]
        if {$side eq "max"} {
          set margin [expr {$arrival - $latency + $check}]
        } else {
          set margin [expr {$latency - $arrival + $check}]
        }
        set key [list $name $side $edge $data]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }

        # A latch check is timed to the opening edge plus the time it may
        # borrow, so the view's arc must count from the closing edge instead.
        set latch [expr {$side eq "max" && [$end is_latch_check]}]
        dict set kinds $key $latch [get_full_name [$end pin]]
        if {$latch} {
          set margin [expr {$arrival - [closing_latency $end] + $check}]
          if {![dict exists $closing $key] || $margin > [dict get $closing $key]} {
            dict set closing $key $margin
          }
        }
      }
    }
  }

  # A setup arc serves either flops or latches, never both
  dict for {key found} $kinds {
    if {[dict size $found] > 1} {
      fail "[join $key] reaches latch [dict get $found 1] and flop [dict get $found 0]; one arc cannot serve both"
    }
  }
  return [list $margins $closing]
}

# Early latency of the closing (falling) edge at the enable pin of a latch
# check's latch. The enable is active high (dlhq).
proc view_margins::closing_latency {end} {
  set clock  [$end target_clk]
  set pin    [[$end target_clk_path] pin]
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator fall min]
  set found  ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) v \(clock prop} [$path tag] -> name] || $name ne [get_name $clock]} {
      continue
    }
    set latency [expr {[$path arrival] - [$clock time fall]}]
    if {$found eq "" || $latency < $found} {
      set found $latency
    }
  }
  $paths finish
  if {$found eq ""} {
    fail "no falling edge of [get_name $clock] at [get_full_name $pin]"
  }
  return [ns $found]
}

# Earliest and latest arrival at each output from the clock's edge, as the
# view's clock-to-output arc must serve both. Returns {port} -> spread in ns.
proc view_margins::output_spread {clock outputs} {
  set_output_delay 0 -clock $clock $outputs
  set spread [dict create]
  foreach port $outputs {
    set name [get_full_name $port]
    foreach data {rise fall} {
      set times {}
      foreach side {min max} {
        set ends [find_timing_paths -${data}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 1 && ![[lindex $ends 0] is_unconstrained]} {
          lappend times [ns [[lindex $ends 0] data_arrival_time]]
        }
      }
      if {[llength $times] == 2} {
        set apart [expr {[lindex $times 1] - [lindex $times 0]}]
        if {![dict exists $spread $name] || $apart > [dict get $spread $name]} {
          dict set spread $name $apart
        }
      }
    }
  }
  return $spread
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Reads the constraint groups of write_timing_model's file:
# {port side edge data} -> scalar value
proc view_margins::read_scalars {path clock} {
  variable roles
  set scalars [dict create]
  set file [open $path r]
  set pin ""
  set related ""
  set role ""
  set data ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set role ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set role ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> role]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> data table]} {
      if {$table ne "scalar"} {
        fail "$path: $pin $role $data constraint is a table ($table), a scalar was expected"
      }
    } elseif {$data ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
      if {$related ne $clock || ![dict exists $roles $role]} {
        fail "$path: $pin constraint of $role related to $related not understood"
      }
      if {![string is double -strict $value]} {
        fail "$path: $pin $role $data constraint value $value is not a number"
      }
      lassign [dict get $roles $role] side edge
      dict set scalars [list $pin $side $edge $data] $value
      set data ""
    }
  }
  close $file
  return $scalars
}

# Writes the view again with each scalar constraint replaced by the table of
# its derated margins over the input transition, and each latch's setup arc
# made a setup_falling arc.
proc view_margins::rewrite {path clock tables latched header} {
  variable roles
  variable slews
  variable template
  set index [join [lmap slew $slews {format %.5f $slew}] ", "]

  set input [open $path r]
  set lines [split [string trimright [read $input] \n] \n]
  close $input

  set output  [open $path.new w]
  set written 0
  set pin     ""
  set role    ""
  set related ""
  set data    ""
  set indent  ""
  puts $output $header
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set role ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set role ""
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> role]} {
      if {$role eq "setup_rising" && ([dict exists $latched [list $pin max rise rise]]
                                      || [dict exists $latched [list $pin max rise fall]])} {
        regsub setup_rising $line setup_falling line
      }
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent data]} {
      lassign [dict get $roles $role] side edge
      set key [list $pin $side $edge $data]
      if {$related ne $clock || ![dict exists $tables $key]} {
        fail "$path: no derated margins for $pin $role $data"
      }
      set values [join [lmap value [dict get $tables $key] {format %.5f $value}] ", "]
      puts $output "$indent${data}_constraint($template) \{"
      puts $output "$indent  index_1(\"$index\");"
      puts $output "$indent  values(\"$values\");"
      incr written
      continue
    } elseif {$data ne ""} {
      # The scalar's values line is dropped, its closing brace kept
      if {[regexp {^\s*values\(} $line]} {
        continue
      }
      set data ""
    }
    puts $output $line
    if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
      set pending_template $indent
    }
    if {[info exists pending_template] && [regexp {^\s*\}\s*$} $line]} {
      puts $output "${pending_template}lu_table_template($template) \{"
      puts $output "${pending_template}  variable_1 : constrained_pin_transition;"
      puts $output "${pending_template}  index_1(\"$index\");"
      puts $output "${pending_template}\}"
      unset pending_template
      set template_written 1
    }
  }
  close $output
  if {![info exists template_written]} {
    fail "$path: no lu_table_template(template_1) to place the margin template after"
  }
  file rename -force $path.new $path
  return $written
}

# ----------------------------------------------------------------------------
# Procedure
# ----------------------------------------------------------------------------

proc view_margins::apply {path} {
  variable slews
  variable tolerance_ns
  variable spread_ns
  set start [clock seconds]

  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    fail "[llength $clocks] clocks, the partition has one"
  }
  set clock [get_name [lindex $clocks 0]]

  set scalars [read_scalars $path $clock]
  if {[dict size $scalars] == 0} {
    fail "$path holds no setup or hold constraint"
  }

  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]

  # The session as write_timing_model sees it, less the derates: no port
  # loads, inputs launched at the clock edge
  set_load 0 [all_inputs]
  set_load 0 $outputs
  set_input_delay 0 -clock $clock $inputs

  # Margins at each transition
  set tables  [dict create]
  set latched [dict create]
  foreach slew $slews {
    set_input_transition $slew $inputs
    lassign [measure $inputs] margins closing
    dict for {key margin} $margins {
      if {[dict exists $closing $key]} {
        dict lappend tables $key [dict get $closing $key]
        dict set latched $key 1
      } else {
        dict lappend tables $key $margin
      }
    }
  }
  dict for {key values} $tables {
    if {[llength $values] != [llength $slews]} {
      fail "[join $key] has margins at [llength $values] of [llength $slews] transitions"
    }
    if {![dict exists $scalars $key]} {
      fail "[join $key] has a derated margin but no arc in $path"
    }
  }

  # Without derates, at write_timing_model's transition, the same search must
  # give the view's own scalars
  set_input_transition 0 $inputs
  unset_timing_derate
  set plain [lindex [measure $inputs] 0]
  set worst 0.0
  dict for {key value} $scalars {
    if {![dict exists $plain $key]} {
      fail "[join $key]: arc in $path that the search does not reach"
    }
    set apart [expr {abs([dict get $plain $key] - $value)}]
    if {$apart > $tolerance_ns} {
      fail [format "%s: margin %.5f ns without derates, %.5f ns in write_timing_model's view" \
        [join $key] [dict get $plain $key] $value]
    }
    set worst [expr {max($worst, $apart)}]
  }
  utl::info FLW 946 [format "view margins: %d arcs reproduce write_timing_model's within %.4f ns" \
    [dict size $scalars] $worst]

  # The top derates a clock-to-output arc as a cell delay, so one table serves
  # setup and hold only while the earliest and latest paths agree.
  set widest 0.0
  dict for {name apart} [output_spread $clock $outputs] {
    if {$apart > $spread_ns} {
      fail [format "%s: earliest and latest clock-to-output %.4f ns apart, one table serves both" $name $apart]
    }
    set widest [expr {max($widest, $apart)}]
  }
  utl::info FLW 947 [format "view margins: clock-to-output spread at most %.4f ns over %d outputs" \
    $widest [llength $outputs]]

  set header [join [list \
    "/* Generated by flow/views.tcl: write_timing_model, then scripts/view_margins.tcl, which" \
    "   replaced every setup and hold margin by a table over the input transition," \
    "   timed with the SDC's derates, and moved latch setup to the closing edge." \
    "   Do not edit. */"] \n]
  set written [rewrite $path $clock $tables $latched $header]
  utl::info FLW 948 "view margins: $written constraint tables written to $path in [expr {[clock seconds] - $start}] s"
}
