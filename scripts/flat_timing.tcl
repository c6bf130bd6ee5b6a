# ============================================================================
# flat_timing.tcl: both levels timed flat in one mode
# ============================================================================

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set part_dir   $::env(FLAT_PART_DIR)
set top_dir    $::env(FLAT_TOP_DIR)
set kit_copy   $::env(FLAT_KIT)
set clock_tree $::env(FLAT_CLOCK_TREE)
set out        $::env(FLAT_OUT)

source [file dirname [info script]]/flat_load.tcl

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set boundary [get_pins -of_objects $partitions]

proc worst_crossing {boundary side} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no $side path crosses a partition boundary"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set figures [dict create \
  setup_wns_ns      [worst_slack -max] \
  hold_wns_ns       [worst_slack -min] \
  setup_tns_ns      [total_negative_slack -max] \
  hold_tns_ns       [total_negative_slack -min] \
  crossing_setup_ns [worst_crossing $boundary max] \
  crossing_hold_ns  [worst_crossing $boundary min] \
  unannotated       $unannotated]

set summary [open $out.summary w]
dict for {key value} $figures {
  if {![string is integer -strict $value]} {
    dict set figures $key [format %.3f $value]
  }
  puts $summary [format "%-18s %s" $key [dict get $figures $key]]
}
close $summary

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set paths_kept 20
set report     $out.txt
set file [open $report w]
puts $file "Flat timing of hmb_top, mode $mode, corner $corner"
puts $file "Partition: $part_dir"
puts $file "Top:       $top_dir"
puts $file "Clock tree built: $::clock_tree_built"
puts $file ""
dict for {key value} $figures {
  puts $file [format "%-18s %s" $key $value]
}
close $file

report_parasitic_annotation >> $report
report_checks -path_delay max -through $boundary -group_path_count $paths_kept \
  -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay min -through $boundary -group_path_count $paths_kept \
  -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -through $boundary -sort_by_slack -digits 3 >> $report
report_checks -path_delay min -through $boundary -sort_by_slack -digits 3 >> $report
report_checks -path_delay max -group_path_count $paths_kept -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count $paths_kept -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report

puts "written $report"
exit 0
