# ============================================================================
# pdn.tcl: top grid on TopMetal2 and TopMetal1
# ============================================================================

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# TopMetal2 runs east-west over the whole die. The north-south current needs
# TopMetal1, which the partitions leave free halfway between their own pairs.
# Every figure below can be overridden for a grid trial (scripts/ir_trial.tcl).
proc ::grid_value {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# The kit's rules bound two figures here. TopMetal1 and TopMetal2 wider than
# 30 um need slits (Slt.c.TM1, Slt.c.TM2), so no strap is wider than that.
# TopMetal2 lines of which one is wider than 5 um and that run side by side
# for more than 50 um stand 5 um apart (TM2.bR), which holds for the ring
# and the strap pairs. TopMetal1 has no such rule; its ring keeps the same
# spacing so that the two rings lie over each other.
set strap_pitch  151.2
set strap_gap    3.0
set spine_width  [::grid_value GRID_SPINE_TM1_UM 20.0]
set free_width   [::grid_value GRID_FREE_TM1_UM 30.0]
set upper_width  [::grid_value GRID_TM2_UM 20.0]
set upper_gap    [::grid_value GRID_TM2_GAP_UM 5.0]
set ring_gap     [::grid_value GRID_RING_GAP_UM 5.0]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths 6.0 -spacings $ring_gap \
  -core_offsets 2.0
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width $spine_width -spacing $strap_gap \
  -pitch [expr {$strap_pitch / 2.0}] -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width $upper_width -spacing $upper_gap -pitch 75.6 \
  -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1} \
  -max_columns [::grid_value GRID_STACK_COLUMNS 6]
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# A partition's strap pairs (5 um, 3 um apart) are centred on its own centre
# line every 151.2 um, so the free positions lie 75.6 um off that line in
# every orientation. The top's pairs there are centred on those positions.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set part_width $::env(PART_WIDTH_UM)
set pair_width [expr {2 * $free_width + $strap_gap}]
set free_start [expr {fmod($part_width / 2.0 + $strap_pitch / 2.0 - $pair_width / 2.0 \
  + $free_width / 2.0, $strap_pitch)}]

define_pdn_grid -name part -macro -cells hmb_part -grid_over_boundary
add_pdn_stripe -grid part -layer TopMetal1 -width $free_width -spacing $strap_gap \
  -pitch $strap_pitch -offset $free_start
add_pdn_connect -grid part -layers {TopMetal1 TopMetal2}
