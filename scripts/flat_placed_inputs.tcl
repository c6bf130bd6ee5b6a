# ============================================================================
# flat_placed_inputs.tcl: netlist and estimated SPEF from a database
# ============================================================================

# Stands in for a level's sign-off folder until the level is routed. The
# parasitics come from placement, so every figure built on them is an
# estimate.

set database $::env(FLAT_DATABASE)
set out      $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_copy $::env(FLAT_KIT)

foreach path [list $database $kit_copy/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib] {
  if {![file exists $path]} {
    puts "ERROR: $path is missing"
    exit 1
  }
}

# Libraries, typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_copy/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
if {[info exists ::env(FLAT_VIEWS)]} {
  read_liberty $::env(FLAT_VIEWS)/hmb_part_typ.lib
}

read_db $database
source $platform/setRC.tcl

file mkdir $out/layout $out/parasitics
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $out/layout/final.v

# The platform gives one set of wire values, so every corner reads the same
# estimate.
estimate_parasitics -placement -spef_file $out/parasitics/typical.spef
file copy -force $out/parasitics/typical.spef $out/parasitics/slow.spef
file copy -force $out/parasitics/typical.spef $out/parasitics/fast.spef
puts "written $out"
exit 0
