# ============================================================================
# interface_views.tcl: top timed with partition views
# ============================================================================

# Reads the top as its sign-off does (routed database, the partition's
# Liberty view, the top's SPEF and SDC) in one mode and corner.
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set top_dir  $::env(FLAT_TOP_DIR)
set view_dir $::env(FLAT_VIEWS)
set kit_copy $::env(FLAT_KIT)
set out      $::env(FLAT_OUT)

proc fail {message} {
  puts "VIEWS ERROR: $message"
  exit 1
}

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram         RM_IHPSG13_1P_512x64_c2_bm_bist
set corner_libs  [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C hmb_part_slow slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C hmb_part_fast fast_1p32V_m40C]]
if {![dict exists $corner_libs $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $corner_libs $corner] cell_lib sram_lib view_lib spef_name

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set spef $top_dir/parasitics/$spef_name.spef
set inputs [list $platform_lib/$cell_lib.lib $kit_copy/$sram_lib.lib $view_dir/$view_lib.lib \
  $top_dir/layout/final.odb $spef constraints/hmb_top.sdc]
foreach path $inputs {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

suppress_message STA 1212
read_liberty $platform_lib/$cell_lib.lib
read_liberty $kit_copy/$sram_lib.lib
read_liberty $view_dir/$view_lib.lib
read_db $top_dir/layout/final.odb

# The database keeps the escaped names, so the SPEF is read with its own
# divider, as sign-off reads it.
proc read_top_spef {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_top_spef $spef

set partitions [get_cells -quiet -filter "ref_name == hmb_part" u_part*]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partition views found, 4 expected"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE     $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source constraints/hmb_top.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A delay calculated before the SDC's set_load keeps the old load, so the
# SPEF is read again.
read_top_spef $spef

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set summary [open $out.summary w]
puts $summary [format "setup_wns_ns %.4f" [worst_slack -max]]
puts $summary [format "hold_wns_ns  %.4f" [worst_slack -min]]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  set vertex  [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set arrival [lindex [dict get [::clock_arrival::at_vertex $vertex rise] $clock] 1]
  puts $summary [format "reference %s %s %.4f" $clock $pin [sta::time_sta_ui $arrival]]
}

# Slews at the partition pins, against those the views were written for
foreach partition $partitions {
  set name [get_full_name $partition]
  set clock_slew [get_property [get_pins $name/clk_core] slew_max]
  set data_slew 0.0
  foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
    if {[lindex [split [get_full_name $pin] /] end] ne "clk_core"} {
      set data_slew [expr {max($data_slew, [get_property $pin slew_max])}]
    }
  }
  puts $summary [format "slew %s clk_core %.4f inputs %.4f" $name $clock_slew $data_slew]
}
close $summary

source [file dirname [info script]]/interface_paths.tcl
interface_paths $out.interface $partitions
puts "written $out.interface"
exit 0
