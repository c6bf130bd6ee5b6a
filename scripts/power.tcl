# ============================================================================
# power.tcl: flat power of one bench run from its SAIF
# ============================================================================

set mode       func
set corner     typical
set part_dir   $::env(FLAT_PART_DIR)
set top_dir    $::env(FLAT_TOP_DIR)
set kit_copy   $::env(FLAT_KIT)
set clock_tree $::env(FLAT_CLOCK_TREE)
set activity   $::env(FLAT_ACTIVITY)
set out        $::env(FLAT_OUT)

source [file dirname [info script]]/flat_load.tcl

# ----------------------------------------------------------------------------
# Activity from the bench
# ----------------------------------------------------------------------------

# Each line names a net of the flat design with its transitions per ns and
# its duty, and every pin on that net takes them.
if {![file readable $activity]} {
  fail "$activity is missing"
}
set activities [dict create]
set stream [open $activity r]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 3} {
    fail "unread activity line: $line"
  }
  dict set activities {*}$line
}
close $stream

set matched 0
foreach net [get_nets -hierarchical *] {
  set name [string map {\\ ""} [get_full_name $net]]
  if {![dict exists $activities $name]} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
  if {[llength $pins] == 0} {
    continue
  }
  lassign [dict get $activities $name] density duty
  set_power_activity -pins $pins -density $density -duty $duty
  incr matched
}
if {$matched == 0} {
  fail "no net of $activity found in the netlists"
}

# ----------------------------------------------------------------------------
# Activity coverage
# ----------------------------------------------------------------------------

with_output_to_variable coverage {
  report_activity_annotation
}
set sources [dict create]
foreach line [split $coverage "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    dict set sources $source $count
  }
}
if {![dict exists $sources unannotated] || [dict size $sources] < 2} {
  puts $coverage
  fail "activity annotation report not read"
}
set pin_count [::tcl::mathop::+ {*}[dict values $sources]]
set annotated_pct [expr {100.0 * ($pin_count - [dict get $sources unannotated]) / $pin_count}]

# ----------------------------------------------------------------------------
# Power by kind
# ----------------------------------------------------------------------------

# The SRAMs are the only macros in the flat netlist, so the Macro row is
# their power and the rest is standard cells.
with_output_to_variable power_text {
  report_power -digits 6
}
set rows [dict create]
foreach line [split $power_text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> row internal switching leakage total]} {
    dict set rows $row [expr {1e3 * $total}]
  }
}
foreach row {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $rows $row]} {
    puts $power_text
    fail "no $row row in report_power"
  }
}
set total_mw [dict get $rows Total]
set sram_mw  [dict get $rows Macro]
set cell_mw  [expr {$total_mw - $sram_mw - [dict get $rows Pad]}]

set summary [open $out.summary w]
puts $summary [format "%-14s %.4f" total_mw $total_mw]
puts $summary [format "%-14s %.4f" cell_mw $cell_mw]
puts $summary [format "%-14s %.4f" sram_mw $sram_mw]
puts $summary [format "%-14s %.1f" annotated_pct $annotated_pct]
close $summary

set report [open $out.txt w]
puts $report "Power of hmb_top, mode $mode, corner $corner, activity from $activity"
puts $report "Partition: $part_dir"
puts $report "Top:       $top_dir"
puts $report ""
puts $report $coverage
close $report
report_power -digits 4 >> $out.txt
report_power -instances [get_cells -hierarchical -filter "ref_name == $sram"] -digits 4 >> $out.txt

puts [format "total %.4f mW, cells %.4f mW, SRAM %.4f mW, %.1f%% of pins annotated" \
  $total_mw $cell_mw $sram_mw $annotated_pct]
exit 0
