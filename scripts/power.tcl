# ============================================================================
# power.tcl: power of one level from its own simulation
# ============================================================================

set level      $::env(POWER_LEVEL)
set level_dir  $::env(POWER_LEVEL_DIR)
set activity   $::env(POWER_ACTIVITY)
set scope      $::env(POWER_SCOPE)
set out        $::env(POWER_OUT)
set kit_copy   $::env(FLAT_KIT)
set period_ns  $::env(POWER_PERIOD_NS)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram       RM_IHPSG13_1P_512x64_c2_bm_bist

proc fail {message} {
  puts "POWER ERROR: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit_copy/${sram}_typ_1p20V_25C.lib]
if {$level eq "hmb_top"} {
  lappend libraries $::env(FLAT_VIEWS)/hmb_part_typ.lib
}

# A synthesized netlist has no SPEF, so it is read without parasitics only
# when POWER_PARASITICS is none, and its report says so.
set parasitics $::env(POWER_PARASITICS)
set inputs [concat $libraries [list $level_dir/layout/final.v $activity]]
if {$parasitics eq "none"} {
  set spef "none, no parasitics read"
} elseif {$parasitics eq "spef"} {
  set spef [glob -nocomplain $level_dir/parasitics/typical.spef $level_dir/parasitics/*typ*.spef]
  if {[llength $spef] == 0} {
    fail "no typical SPEF in $level_dir/parasitics"
  }
  set spef [lindex $spef 0]
  lappend inputs $spef
} else {
  fail "POWER_PARASITICS is $parasitics, spef or none expected"
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $level_dir/layout/final.v
if {[catch {link_design $level} message]} {
  fail "$level does not link: $message"
}
if {$parasitics eq "spef"} {
  read_spef $spef
}

# The timer gives every pin of a clock network two transitions per period
# and ignores its SAIF activity, which would charge a gated tree as if it
# ran. The level's constraints are therefore left out, and one virtual clock
# of the bench's period only scales the toggle counts.
create_clock -name core_virtual -period $period_ns

# Macros of the level: the SRAMs in the partition, the partitions in the top
set macro_ref [expr {$level eq "hmb_part" ? $sram : "hmb_part"}]
set macros [get_cells -quiet -filter "ref_name == $macro_ref" *]
set others [get_cells -quiet -filter "ref_name != $macro_ref && ref_name !~ sg13g2_*" *]
if {[llength $macros] != 4 || [llength $others] != 0} {
  fail "[llength $macros] $macro_ref and [llength $others] other non-kit instances in $level, 4 and 0 expected"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

if {[catch {read_saif -scope $scope $activity} message]} {
  fail "$activity not read: $message"
}

# Every pin must take its activity from the simulation. The unannotated
# pins are counted from the listing, because the summary line subtracts two
# counts that treat supply pins differently.
with_output_to_variable coverage {
  report_activity_annotation -report_unannotated
}
set listing 0
set summary_read 0
set saif_pins 0
set unannotated {}
foreach line [split $coverage "\n"] {
  if {[regexp {^saif\s+(\d+)$} [string trim $line] -> count]} {
    set saif_pins $count
  } elseif {[regexp {^unannotated\s+\d+$} [string trim $line]]} {
    set summary_read 1
  } elseif {[string trim $line] eq "Unannotated pins:"} {
    set listing 1
  } elseif {$listing && [string trim $line] ne ""} {
    lappend unannotated [string trim $line]
  }
}

# The partition's Liberty view declares its supply pins as plain inputs
# without a net, so they are taken out of the count.
if {$level eq "hmb_top"} {
  set unannotated [lsearch -all -inline -not -regexp $unannotated {^u_part[0-3]/(VDD|VSS)$}]
}
if {!$listing || !$summary_read} {
  puts $coverage
  fail "activity annotation report not read"
}
set pin_count [expr {$saif_pins + [llength $unannotated]}]
set annotated_pct [expr {100.0 * $saif_pins / $pin_count}]

# ----------------------------------------------------------------------------
# Power by kind
# ----------------------------------------------------------------------------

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
set macro_mw [dict get $rows Macro]
set cell_mw  [expr {$total_mw - $macro_mw - [dict get $rows Pad]}]

set summary [open $out.summary w]
puts $summary [format "%-14s %.4f" cell_mw $cell_mw]
puts $summary [format "%-14s %.4f" macro_mw $macro_mw]
puts $summary [format "%-14s %.4f" total_mw $total_mw]
puts $summary [format "%-14s %d" pins $pin_count]
puts $summary [format "%-14s %d" unannotated [llength $unannotated]]
puts $summary [format "%-14s %.3f" annotated_pct $annotated_pct]
close $summary

set report [open $out.txt w]
puts $report "Power of $level at the typical corner, activity of $scope from $activity"
puts $report "Netlist: $level_dir/layout/final.v"
puts $report "SPEF:    $spef"
puts $report ""
puts $report $coverage
close $report
report_power -digits 4 >> $out.txt
report_power -instances $macros -digits 4 >> $out.txt

puts [format "%s: cells %.4f mW, macros %.4f mW, %d of %d pins from the simulation" \
  $level $cell_mw $macro_mw $saif_pins $pin_count]
exit 0
