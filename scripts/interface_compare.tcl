# ============================================================================
# interface_compare.tcl: partition views against flat timing
# ============================================================================

# tclsh scripts/interface_compare.tcl VIEWS_DIR FLAT_DIR TOP_DIR OUT
lassign $argv views_dir flat_dir top_dir out

set classes {
  part_to_reg  "partition outputs to top registers"
  part_to_gate "partition outputs to root-gate enables"
  root_gate    "root-gate enables, every launch"
  reg_to_part  "top registers to partition inputs"
  scan_in      "scan in, top port to partition pin"
  scan_out     "scan out, partition pin to top port"
}
set sessions {func slow func fast shift slow shift fast}
set scan_only {scan_in scan_out}
set signoff_tolerance_ns 0.001

# A view may read better than flat timing by this much on any class
set optimism_limit_ns 0.020
set status 0

proc problem {message} {
  global status
  puts "FAIL $message"
  set status 1
}

# ----------------------------------------------------------------------------
# Session files
# ----------------------------------------------------------------------------

# A missing file is a problem, and the reader gets no channel
proc open_session_file {path} {
  if {![file readable $path]} {
    problem "$path is missing"
    return ""
  }
  return [open $path r]
}

# count, worst and pin lines as interface_paths writes them
proc read_interface {path} {
  set data [dict create]
  set file [open_session_file $path]
  if {$file eq ""} {
    return $data
  }
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      count {
        lassign $fields - class side number
        dict set data count $class $side $number
      }
      worst {
        lassign $fields - class side slack start pin stop role
        dict set data worst $class $side [list $slack $start $pin $stop $role]
      }
      pin {
        lassign $fields - class side pin slack start stop
        dict set data pin $class $side $pin [list $slack $start $stop]
      }
      root_gate {
        dict set data gate [lindex $fields 1] [lindex $fields 2]
      }
      default {
        problem "$path: line not understood: $line"
      }
    }
  }
  close $file
  return $data
}

proc read_summary {path} {
  set data [dict create]
  set file [open_session_file $path]
  if {$file eq ""} {
    return $data
  }
  while {[gets $file line] >= 0} {
    if {[regexp {^(setup_wns_ns|hold_wns_ns)\s+(\S+)$} $line -> key value]} {
      dict set data $key $value
    } elseif {[regexp {^reference\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> clock pin value]} {
      dict set data reference $clock [list $pin $value]
    } elseif {[regexp {^slew\s+(\S+)\s+(.*)$} $line -> partition text]} {
      dict set data "slew $partition" "$partition $text"
    }
  }
  close $file
  return $data
}

# Worst slack and port references of the top's own sign-off run
proc read_signoff {top_dir mode corner} {
  set data [dict create]
  set found [glob -nocomplain $top_dir/timing/$mode/${corner}_*/sta.tsv]
  if {[llength $found] != 1} {
    problem "no sign-off timing record for $mode $corner in $top_dir/timing"
    return $data
  }
  set file [open [lindex $found 0] r]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "worst"} {
      dict set data [expr {[lindex $fields 1] eq "max" ? "setup_wns_ns" : "hold_wns_ns"}] [lindex $fields 2]
    } elseif {[lindex $fields 0] eq "reference"} {
      dict set data reference [lindex $fields 1] [lrange $fields 2 3]
    }
  }
  close $file
  foreach key {setup_wns_ns hold_wns_ns} {
    if {![dict exists $data $key]} {
      problem "[lindex $found 0] holds no $key"
    }
  }
  return $data
}

proc number {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %+.3f $value]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Partition interfaces: top with partition views against flat timing"
lappend lines "Views:  $views_dir"
lappend lines "Flat:   $flat_dir"
lappend lines "Top:    $top_dir"
lappend lines ""
lappend lines "Slack in ns. same: flat slack of the worst path through the views' worst"
lappend lines "partition pin; diff: same minus views (negative where the views are"
lappend lines "optimistic); over: views minus flat, by class, at most [format %.3f $optimism_limit_ns]."
lappend lines ""
set header [format "%-6s %-5s %-13s %-5s %8s %8s %8s %8s %8s  %s" mode corner class check views flat same diff over \
  "views' worst path (start / partition pin / end)"]
lappend lines $header
lappend lines [string repeat - [string length $header]]

set checks [list]
set slews  [list]
foreach {mode corner} $sessions {
  set views   [read_interface $views_dir/views_${mode}_${corner}.interface]
  set flat    [read_interface $flat_dir/${mode}_${corner}.interface]
  set signoff [read_signoff $top_dir $mode $corner]

  # The views session must reproduce the top's own sign-off, on sign-off's
  # views where the compared views are others
  set session views
  if {[file exists $views_dir/signoff_${mode}_${corner}.log]} {
    set session signoff
  }
  set summary [read_summary $views_dir/${session}_${mode}_${corner}.summary]
  foreach key {setup_wns_ns hold_wns_ns} {
    if {![dict exists $summary $key]} {
      problem "$session $mode $corner: no $key in the session's summary"
    } elseif {[dict exists $signoff $key]} {
      set apart [expr {abs([dict get $summary $key] - [dict get $signoff $key])}]
      if {$apart > $signoff_tolerance_ns} {
        problem [format "%s %s %s: %s session %.4f ns, sign-off %.4f ns" $mode $corner $key $session \
          [dict get $summary $key] [dict get $signoff $key]]
      }
      lappend checks [format "%-6s %-5s %-13s %-7s %+.4f  sign-off %+.4f" $mode $corner $key $session \
        [dict get $summary $key] [dict get $signoff $key]]
    }
  }
  if {$session eq "signoff"} {
    set summary [read_summary $views_dir/views_${mode}_${corner}.summary]
    foreach key {setup_wns_ns hold_wns_ns} {
      if {[dict exists $summary $key] && [dict exists $signoff $key]} {
        lappend checks [format "%-6s %-5s %-13s %-7s %+.4f  (compared views)" $mode $corner $key views \
          [dict get $summary $key]]
      }
    }
  }
  foreach key [lsort [dict keys $summary slew*]] {
    lappend slews "$mode $corner [dict get $summary $key]"
  }

  dict for {class title} $classes {
    if {$mode eq "shift" && $class ni $scan_only} {
      continue
    }
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      foreach {label data} [list views $views flat $flat] {
        if {![dict exists $data count $class $side]} {
          problem "$label $mode $corner: no count for $class $side"
        }
      }
      if {![dict exists $views count $class $side] || ![dict exists $flat count $class $side]} {
        continue
      }
      if {[dict get $views count $class $side] == 0 && [dict get $flat count $class $side] == 0} {
        lappend lines [format "%-6s %-5s %-13s %-5s %8s %8s %8s %8s %8s  %s" $mode $corner $class $check \
          none none - - - "no path in either"]
        continue
      }
      set view_slack ""
      set flat_slack ""
      set same ""
      set path "-"
      if {[dict exists $views worst $class $side]} {
        lassign [dict get $views worst $class $side] view_slack start pin stop
        set path "$start / $pin / $stop"
        if {[dict exists $flat pin $class $side $pin]} {
          set same [lindex [dict get $flat pin $class $side $pin] 0]
        }
      }
      if {[dict exists $flat worst $class $side]} {
        set flat_slack [lindex [dict get $flat worst $class $side] 0]
      }
      set diff [expr {$same ne "" && $view_slack ne "" ? $same - $view_slack : ""}]
      set over [expr {$flat_slack ne "" && $view_slack ne "" ? $view_slack - $flat_slack : ""}]
      if {$over eq "" || $diff eq ""} {
        problem "$mode $corner $class $check: views or flat slack missing, not compared"
      } elseif {$over > $optimism_limit_ns || -$diff > $optimism_limit_ns} {
        problem [format "%s %s %s %s: views %+.4f ns, flat %+.4f ns, same path %+.4f ns" \
          $mode $corner $class $check $view_slack $flat_slack $same]
      }
      lappend lines [format "%-6s %-5s %-13s %-5s %8s %8s %8s %8s %8s  %s" $mode $corner $class $check \
        [number $view_slack] [number $flat_slack] [number $same] [number $diff] [number $over] $path]
    }
  }
}

lappend lines ""
lappend lines "Flat worst paths (start / partition pin / end)"
foreach {mode corner} $sessions {
  set flat [read_interface $flat_dir/${mode}_${corner}.interface]
  dict for {class title} $classes {
    if {$mode eq "shift" && $class ni $scan_only} {
      continue
    }
    foreach side {max min} {
      if {[dict exists $flat worst $class $side]} {
        lassign [dict get $flat worst $class $side] slack start pin stop
        lappend lines [format "%-6s %-5s %-13s %-5s %8s  %s / %s / %s" $mode $corner $class \
          [expr {$side eq "max" ? "setup" : "hold"}] [number $slack] $start $pin $stop]
      }
    }
  }
}

lappend lines ""
lappend lines "Views session against the top's sign-off record"
lappend lines {*}$checks

lappend lines ""
lappend lines "Slews at the partition pins in the views session (ns, worst of the clock pin and of the inputs)"
lappend lines {*}$slews

set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts [expr {$status ? "INTERFACE COMPARE FAIL" : "INTERFACE COMPARE DONE"}]
exit $status
