# ============================================================================
# views.tcl: partition abstract and one timing view
# ============================================================================

# Run once per corner with CORNERS naming that corner alone, because a session
# with several corners writes the slow clock-to-output into every view.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage  $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
set views  $::env(VIEW_DIR)
file mkdir $views

read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# HMB_VIEW drops the driving cells, which write_timing_model would otherwise
# fold into every arc from the clock port.
set ::env(HMB_VIEW) 1
if {[string match 4_* $stage] || [string match 5_* $stage] || [string match 6_* $stage]} {
  set ::clock_tree_built 1
}

# Port delays are left out while the SDC is read. write_timing_model sets them
# aside anyway, and the margins below launch every input at the clock edge,
# which an input delay with a reference pin would block (OpenSTA can neither
# replace nor unset one).
rename ::set_input_delay  ::view_set_input_delay
rename ::set_output_delay ::view_set_output_delay
proc ::set_input_delay {args} {}
proc ::set_output_delay {args} {}
read_sdc $::env(HMB_SDC)
rename ::set_input_delay  {}
rename ::set_output_delay {}
rename ::view_set_input_delay  ::set_input_delay
rename ::view_set_output_delay ::set_output_delay

# Sign-off's extraction of this corner where VIEW_SPEF_DIR names it, since
# the flow's one extraction read 0.157 ns early at the slow corner and
# 0.067 ns late at the fast one (run flat02), else the flow's extraction,
# else placement estimates
set corner_spef [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set spef $::env(RESULTS_DIR)/$stage.spef
if {[info exists ::env(VIEW_SPEF_DIR)] && $::env(VIEW_SPEF_DIR) ne ""} {
  set spef $::env(VIEW_SPEF_DIR)/$corner_spef.spef
  if {![file exists $spef]} {
    utl::error FLW 940 "no sign-off extraction $spef for the $corner view"
  }
  read_spef $spef
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# The top's buffer delivers the clock with about this slew, which an ideal
# edge would leave out of every arc. Run views03 read 0.082 to 0.138 ns slow
# and 0.042 to 0.081 ns fast at the four partition pins, and the typical
# figure is taken between the two.
set clock_slew [dict get {slow 0.11 fast 0.06 typ 0.08} $corner]
set_input_transition $clock_slew [get_ports clk_core]

set liberty $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $liberty

# Setup and hold margins again with the derates, over the input transition,
# for the partition views that the top's sign-off times by (run views03). The
# top's own views keep write_timing_model's margins.
if {$::env(DESIGN_NAME) eq "hmb_part"} {
  source $::env(PROJECT_ROOT)/scripts/view_margins.tcl
  view_margins::apply $liberty
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Metal1 to Metal5 are blocked whole over the partition, edge to edge, since
# the routed partition's wires reach 4.2 um from its edge while the placed
# one's stopped at the core (run route03). TopMetal1 keeps only its supply
# pins, so the top can lay its own straps and wires between them. The top's
# own abstract is blocked on TopMetal1 too, since it routes signals there.
if {$corner eq "slow"} {
  set bloated $views/$::env(DESIGN_NAME).bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated

  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set width  [expr {[[$block getDieArea] dx] / double($dbu)}]
  set height [expr {[[$block getDieArea] dy] / double($dbu)}]

  set input  [open $bloated r]
  set output [open $views/$::env(DESIGN_NAME).lef w]
  set in_obs 0
  set skip   0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer]} {
      if {$layer eq "TopMetal1" && $::env(DESIGN_NAME) eq "hmb_part"} {
        set skip 1
      } else {
        puts $output $line
        puts $output "$indent  RECT 0 0 $width $height ;"
        set skip 1
        continue
      }
    }
    if {!$skip} {
      puts $output $line
    }
  }
  close $input
  close $output
}
