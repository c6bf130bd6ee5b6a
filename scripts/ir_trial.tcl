# ============================================================================
# ir_trial.tcl: static drop of a top grid variant on a placed top
# ============================================================================

# Usage, through the flow's run target with the top's configuration:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/hmb_top/config.mk \
#     WORK_HOME=build/flow RUN_SCRIPT=scripts/ir_trial.tcl IR_STAGE=3_place \
#     GRID_FREE_TM1_UM=40 run
# The grid is ripped up and rebuilt from flow/hmb_top/pdn.tcl and taps.tcl
# with the GRID_* settings of the environment. Each partition draws
# IR_PART_MW (its own sign-off power), the top's cells their default
# activity. The figures rank grid variants and are no sign-off: sign-off
# feeds the workload's power.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set sdc $::env(RESULTS_DIR)/$stage.sdc
if {![file exists $sdc]} {
  set sdc $::env(RESULTS_DIR)/2_floorplan.sdc
}
read_sdc $sdc

# Cells from global placement are legalized onto the rails first
if {[string match 3_3_* $stage]} {
  detailed_placement
}

# Grid rebuilt
set block [ord::get_db_block]
pdngen -ripup
foreach net {VDD VSS} {
  set port [$block findBTerm $net]
  if {$port ne "NULL"} {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source $::env(FLOW_DIR)/hmb_top/pdn.tcl
pdngen
source $::env(FLOW_DIR)/hmb_top/taps.tcl

# Loads
set part_mw [expr {[info exists ::env(IR_PART_MW)] ? $::env(IR_PART_MW) : 71.1}]
foreach quadrant {0 1 2 3} {
  set_pdnsim_inst_power -inst u_part$quadrant -power [expr {$part_mw * 1e-3}]
}
estimate_parasitics -placement
report_power

# Drop, both rails at the typical supply
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 1.2 : 0.0}]
  analyze_power_grid -net $net -voltage_file $::env(RESULTS_DIR)/ir_trial_$net.csv
}
