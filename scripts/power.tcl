# ============================================================================
# power.tcl: flat power of one bench run from its SAIF
# ============================================================================

set mode       func
set corner     typical
set part_dir   $::env(FLAT_PART_DIR)
set top_dir    $::env(FLAT_TOP_DIR)
set kit_copy   $::env(FLAT_KIT)
set clock_tree $::env(FLAT_CLOCK_TREE)
set saif       $::env(FLAT_SAIF)
set out        $::env(FLAT_OUT)
set least_annotated_pct 95.0

source [file dirname [info script]]/flat_load.tcl

if {![file readable $saif]} {
  fail "$saif is missing"
}
read_saif -scope hmb_tb/dut $saif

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
if {![dict exists $sources saif]} {
  puts $coverage
  fail "no pin annotated from the SAIF"
}
set pin_count [::tcl::mathop::+ {*}[dict values $sources]]
set annotated_pct [expr {100.0 * [dict get $sources saif] / $pin_count}]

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
puts $report "Power of hmb_top, mode $mode, corner $corner, activity from $saif"
puts $report "Partition: $part_dir"
puts $report "Top:       $top_dir"
puts $report ""
puts $report $coverage
close $report
report_power -digits 4 >> $out.txt
report_power -instances [get_cells -hierarchical -filter "ref_name == $sram"] -digits 4 >> $out.txt
report_power -highest_power_instances 30 -digits 4 >> $out.txt

if {$annotated_pct < $least_annotated_pct} {
  fail [format "activity annotated on %.1f%% of pins, at least %.0f%% needed" $annotated_pct $least_annotated_pct]
}
puts [format "total %.4f mW, cells %.4f mW, SRAM %.4f mW, %.1f%% of pins annotated" \
  $total_mw $cell_mw $sram_mw $annotated_pct]
exit 0
