# ============================================================================
# hmb_top.sdc: top-level constraints, func and shift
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
# Clocks clk_core and clk_ctrl
# ----------------------------------------------------------------------------

# Both clocks come from one source with coincident rising edges, so every
# path between them is timed as synchronous.
set core_period [expr {$shift ? 50.0 : 8.333}]
set ctrl_period [expr {$shift ? 50.0 : 16.666}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ctrl -period $ctrl_period [get_ports clk_ctrl]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Functional mode holds both test controls low, which closes every clock
# gate's test enable and keeps the reset synchronizers in the path.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Shift mode holds test_mode high, so resets come from the pins and the SRAMs
# stay deselected. scan_en is left free and timed as a tester input, because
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

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]

# ----------------------------------------------------------------------------
# Return stream on clk_core
# ----------------------------------------------------------------------------

set return_in   [get_ports {s_axis_ret_tdata[*] s_axis_ret_tvalid s_axis_ret_tlast}]
set return_out  [get_ports s_axis_ret_tready]
set return_time [expr {$shift ? 10.0 : 3.75}]

set_input_delay  {*}$core_outside -max $return_time $return_in
set_input_delay  {*}$core_outside -min 0.0          $return_in
set_output_delay {*}$core_outside -max $return_time $return_out
set_output_delay {*}$core_outside -min 0.0          $return_out

# ----------------------------------------------------------------------------
# Grid stream on clk_core
# ----------------------------------------------------------------------------

set grid_in   [get_ports m_axis_grid_tready]
set grid_out  [get_ports {m_axis_grid_tdata[*] m_axis_grid_tvalid m_axis_grid_tlast}]
set grid_time [expr {$shift ? 10.0 : 3.3}]

set_input_delay  {*}$core_outside -max $grid_time $grid_in
set_input_delay  {*}$core_outside -min 0.0        $grid_in
set_output_delay {*}$core_outside -max $grid_time $grid_out
set_output_delay {*}$core_outside -min 0.0        $grid_out

# ----------------------------------------------------------------------------
# Control port and its reset on clk_ctrl
# ----------------------------------------------------------------------------

set control_in   [get_ports -filter "direction == input" s_axil_*]
set control_out  [get_ports -filter "direction == output" s_axil_*]
set control_time [expr {$shift ? 10.0 : 8.3}]
set reset_time   [expr {$shift ? 10.0 : 3.3}]

set_input_delay  {*}$ctrl_outside -max $control_time $control_in
set_input_delay  {*}$ctrl_outside -min 0.0           $control_in
set_output_delay {*}$ctrl_outside -max $control_time $control_out
set_output_delay {*}$ctrl_outside -min 0.0           $control_out
set_input_delay  {*}$ctrl_outside -max $reset_time   [get_ports rst_ctrl_n]
set_input_delay  {*}$ctrl_outside -min 0.0           [get_ports rst_ctrl_n]

# ----------------------------------------------------------------------------
# Core reset and test ports on clk_core
# ----------------------------------------------------------------------------

set test_in   [get_ports {rst_core_n scan_en test_mode scan_in[*]}]
set test_out  [get_ports {scan_out[*]}]
set test_time [expr {$shift ? 10.0 : 3.3}]

# In shift mode scan_en gets the tester's 10 ns, as scan_in does. Its
# minimum of 0 ns keeps a change from reaching a late-clocked flop ahead of
# the edge that it follows, and the flow repairs that hold with scan_en free.
set_input_delay  {*}$core_outside -max $test_time $test_in
set_input_delay  {*}$core_outside -min 0.0        $test_in
set_output_delay {*}$core_outside -max $test_time $test_out
set_output_delay {*}$core_outside -min 0.0        $test_out

# Outside shift mode a scan input that enters a partition reaches only the
# partition's lock-up latch, whose output drives nothing but the scan data
# pin of the chain's first flop, and one that stays in the top reaches only
# a scan data pin. scan_en holds both deselected, and in the flow's mode,
# where scan_en is free, scan data moves only at the shift period. Their
# setup is therefore timed in shift mode alone, and hold everywhere. The
# chain trace of scripts/scan_chains.py fails when a lock-up latch drives
# any other pin.
if {!$shift} {
  set_false_path -setup -from [get_ports scan_in[*]]
}
