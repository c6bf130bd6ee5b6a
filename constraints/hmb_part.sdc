# ============================================================================
# hmb_part.sdc: partition constraints, func and shift
# ============================================================================

source /opt/signoff/sdc.tcl

# The flow leaves SIGNOFF_MODE unset and times the functional periods with
# scan_en and test_mode free, so that shift paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
set shift [expr {$mode eq "shift"}]

# ----------------------------------------------------------------------------
# Clock clk_core
# ----------------------------------------------------------------------------

set core_period [expr {$shift ? 50.0 : 8.333}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Functional mode holds both test controls low, which closes every clock
# gate's test enable and keeps the reset synchronizer in the path.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Shift mode holds test_mode high, so the reset comes from the pin and the
# SRAMs stay deselected. scan_en is left free and timed as an input, because
# it changes between the last shift and the capture cycle and back, and must
# settle at every scan flop and clock gate within one shift period.
if {$shift} {
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates and electrical limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# Timing views are written without a driver, because write_timing_model
# would fold the clock port's driving cell into every arc.
if {![info exists ::env(HMB_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# The kit's Liberty gives A_DOUT a limit of 6.4e-14 pF, a value meant in
# farads, so the read data pins are held to 64 fF here instead.
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $srams -filter "direction == output"]

# ----------------------------------------------------------------------------
# Partition ports on clk_core
# ----------------------------------------------------------------------------

# The top registers every partition port too, so each side of the boundary
# gets 40% of the period and the wire between them the rest.
set port_budget [expr {$shift ? 10.0 : 0.4 * 8.333}]
set outside     [at_mean_arrival clk_core]

# The top's port registers are clocked ahead of the partition's flops by the
# latency budget's boundary skew, 0.8 ns at the fast corner and 1.5 ns at the
# slow one. Inputs may therefore change that much before the mean edge, so
# the partition pads its own inputs for hold, and outputs are captured that
# much earlier. Scan inputs enter through lock-up latches instead.
set early_hold  0.8
set early_setup 1.5
set input_min   [expr {-$early_hold}]
set output_max  [expr {$port_budget + $early_setup}]

# Return link
set link_in  [get_ports {lnk_valid lnk_eof lnk_cell[*] lnk_z[*] lnk_rz[*]}]
set link_out [get_ports lnk_credit]

set_input_delay  {*}$outside -max $port_budget $link_in
set_input_delay  {*}$outside -min $input_min   $link_in
set_output_delay {*}$outside -max $output_max  $link_out
set_output_delay {*}$outside -min 0.0          $link_out

# Drain link and ring lookup
set drain_in  [get_ports {drn_credit drn_ring_ref[*] drn_ring_shift[*]}]
set drain_out [get_ports {drn_valid drn_last drn_data[*] drn_ring[*]}]

set_input_delay  {*}$outside -max $port_budget $drain_in
set_input_delay  {*}$outside -min $input_min   $drain_in
set_output_delay {*}$outside -max $output_max  $drain_out
set_output_delay {*}$outside -min 0.0          $drain_out

# Configuration, memory test and status
set control_in  [get_ports {rst_core_n cfg_* bist_start}]
set control_out [get_ports {bist_done bist_fail[*] part_busy}]

set_input_delay  {*}$outside -max $port_budget $control_in
set_input_delay  {*}$outside -min $input_min   $control_in
set_output_delay {*}$outside -max $output_max  $control_out
set_output_delay {*}$outside -min 0.0          $control_out

# Scan
set scan_in      [get_ports {test_mode scan_in[*]}]
set scan_in_data [get_ports scan_in[*]]
set scan_out     [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max $port_budget $scan_in
set_input_delay  {*}$outside -min 0.0          $scan_in
set_output_delay {*}$outside -max $output_max  $scan_out
set_output_delay {*}$outside -min 0.0          $scan_out

# Scan enable, which reaches the partition from the top's west edge through
# the top's own tree. In shift mode it arrives after the tester's 10 ns and
# up to 8 ns of that tree, which took about 6 ns to the root gates beside
# the partition pins in run route02. The flow keeps the port budget of the
# core period, which holds the partition's own tree short. The top's shift
# mode and flat timing time the whole path, hold included.
set scan_enable      [get_ports scan_en]
set scan_enable_time [expr {$shift ? 18.0 : $port_budget}]

set_input_delay  {*}$outside -max $scan_enable_time $scan_enable
set_input_delay  {*}$outside -min 0.0               $scan_enable

# Outside shift mode the scan inputs reach only the lock-up latches, and a
# latch's output drives nothing but the scan data pin of the chain's first
# flop, which scan_en holds deselected. In the flow's mode scan_en is free,
# but scan data moves only at the shift period. Their setup is therefore
# timed in shift mode alone, and hold everywhere. The chain trace of
# scripts/scan_chains.py fails when a lock-up latch drives any other pin.
# The timing views keep the setup arcs, for the top's shift mode.
if {!$shift && ![info exists ::env(HMB_VIEW)]} {
  set_false_path -setup -from $scan_in_data
}
