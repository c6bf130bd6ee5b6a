# ============================================================================
# eco.tcl: timing and electrical repair on the routed database
# ============================================================================

# Run in a flow variant of its own. ECO_SOURCE names the routed level's
# results folder, whose 6_final database is read, and the repaired database
# goes out as this variant's 6_1_fill, from which the flow's own final
# report and GDS steps follow.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HMB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_MODES_TCL)]} {
  source $::env(ECO_MODES_TCL)
}

remove_fillers
global_route -start_incremental

# Placement estimates first, so that nets which repair creates or changes are
# estimated rather than taken as wire loads (EST-0027), which sized a buffer
# into 332 fF as a buf_1 (second trial, run route04)
estimate_parasitics -placement

# Sign-off's own extraction when a sign-off folder is named, since the
# flow's read the partition's setup 0.66 ns better than sign-off (run
# route04), else the flow's
proc ::eco_read_spef {source} {
  foreach corner $::env(CORNERS) {
    set spef $source/6_final.spef
    if {[info exists ::env(ECO_SPEF_DIR)]} {
      set spef [lindex [glob $::env(ECO_SPEF_DIR)/${corner}_*.spef] 0]
    }
    read_spef -corner $corner $spef
  }
}
::eco_read_spef $source

proc ::eco_report {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
::eco_report "before"

# Net and placement snapshot
set block [ord::get_db_block]
proc ::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before_pins [dict create]
foreach net [$block getNets] {
  dict set before_pins [$net getName] [::net_pins $net]
}
set before_place [dict create]
foreach inst [$block getInsts] {
  dict set before_place [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Clock leaf nets over the slew goal
# The tree's leaf nets under the window's and the fit's gates carry six or
# seven registers spread over 400 to 900 um. Sign-off read up to 181.8 ps of
# clock slew at the typical corner (limit 150 ps) on them in run route10,
# where the same pins read 1.26 times as much at the slow corner as at the
# typical one. Nets with a clock pin over ECO_CLOCK_SLEW at the slow corner
# (0.17 ns by default, about 135 ps typical) are split by tiles of 150 um.
set clock_slew_goal [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.17}]
# A hardened block's clock pin (a partition at the top, an SRAM) is left
# out: its slew comes from the block's own wiring, which this level's split
# cannot shorten, and a split buffer would stand at the block's origin, far
# from its pin, and add a buffer ahead of the whole block in every round
# (run route16's top: three buffers, 1.25 ns, ahead of u_part0).
set slow_clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > $clock_slew_goal} {
    dict set slow_clock_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
source $::env(FLOW_DIR)/clock_split.tcl
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_tile   [expr {150 * [$block getDbUnitsPerMicron]}]
set split_index  0
foreach name [dict keys $slow_clock_nets] {
  # A later round starts its count again, and the database refuses an
  # instance name that an earlier round's split holds, so the tag takes a
  # round suffix where eco0 and the rest are taken (run route15, the top's
  # second round stopped there)
  set tag   eco$split_index
  set round 0
  while {[$block findInst clk_split_${tag}_0] ne "NULL"} {
    incr round
    set tag eco${split_index}r$round
  }
  set buffers [hmb_split_clock_net $block $split_master [$block findNet $name] 8 $tag $split_tile]
  utl::info FLW 962 "clock net $name split behind $buffers sg13g2_buf_8"
  incr split_index
}
# Repair stops on nets that the estimator has not seen (EST-0104), so the
# new nets are estimated and the extraction is read again over the rest.
if {$split_index > 0} {
  estimate_parasitics -placement
  ::eco_read_spef $source
  ::eco_report "after the clock split"
}

# Port registers over the port skew goal, where ECO_PORT_SKEW names one
if {[info exists ::env(ECO_PORT_SKEW)]} {
  source $::env(FLOW_DIR)/port_skew.tcl
  if {$port_skew_moves > 0} {
    estimate_parasitics -placement
    ::eco_read_spef $source
    ::eco_report "after the port register moves"
  }
}

# Repair
set_dont_use $::env(DONT_USE_CELLS)

# repair_design only when ECO_REPAIR_DESIGN=1: the routed partition met
# sign-off's electrical limits already (run route06), and in the first ECO
# trial of run route07 repair_design split nets over the flow's fanout limit
# with an sg13g2_buf_1 into 195 fF (fanout35209), which cost 0.46 ns of
# setup at sign-off. Hold is repaired without leave to break setup, at the
# flow's hold margin, and keeps ECO_HOLD_SETUP_MARGIN (0.15 ns by default)
# of setup slack on the estimate. In run route08's trial sign-off read setup
# -0.083 ns on two endpoints (u_window.fold_count[1] to u_drain.fit_word[48])
# after rerouting; run route09's trial with this margin placed the same 235
# buffers and read the same -0.083 ns, the loss lying in the rerouted load
# of an a221oi_1 (106 fF, 1.74 ns) rather than in a hold buffer.
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin 10 -cap_margin 10
}
# Setup repair keeps repair_design's buffers: in run route11's first round it
# removed the one that repair_design had put ahead of an SRAM's A_WEN, and
# sign-off read the pin's slew unchanged at 0.660 ns.
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
set eco_setup_margin [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] ? $::env(ECO_HOLD_SETUP_MARGIN) : 0.15}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $eco_setup_margin

# SRAM inputs over the slew goal
# Sign-off read 0.660 ns against the SRAM Liberty's 0.595 ns at an A_WEN that
# an sg13g2_buf_1 drives over 66 fF of wire, and repair_design left that
# driver as it was in both rounds of run route11, so it is sized up here.
set macro_slew_goal [expr {[info exists ::env(ECO_MACRO_SLEW)] ? $::env(ECO_MACRO_SLEW) : 0.50}]
set sram_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
  if {[get_property $pin slew_max] <= $macro_slew_goal} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL" && [regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} {
      utl::info FLW 963 "[get_full_name $pin]: driver [$inst getName] [[$inst getMaster] getName] sized up to sg13g2_buf_8"
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    }
  }
}

# Antenna diodes beside the gates that repair put on a macro's or an input
# port's net (flow/antenna_diodes.tcl). Legalization can leave a diode
# placed before global routing up to about 37 um from its gate (the
# partition in run route16), so a diode of the net within 50 um counts
# here, and a round adds diodes only beside gates that have none.
source $::env(FLOW_DIR)/antenna_diodes.tcl
::hmb_add_diodes 50.0

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_place $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before_place $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or whose cells moved. Hold repair
# that guards setup destroys the wires of the nets that it edits or tries
# itself (2,985 nets for 235 buffers on the partition), so most changed nets
# have none left here; both kinds are counted.
set touched 0
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [::net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set key [$inst getName]
      if {![dict exists $before_place $key]
          || [dict get $before_place $key] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
utl::info FLW 960 "ECO rerouting $touched nets whose wires were destroyed here and $unwired nets without wires"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
  -droute_end_iter 30 -verbose 1

# Rerouted nets can break antenna rules again (six nets at sign-off after the
# first ECO of run route07): repair and route again, as the flow does after
# its own detailed routing
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
    -droute_end_iter 30 -verbose 1
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
