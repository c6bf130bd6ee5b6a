# ============================================================================
# flow_modes.tcl: flow-only mode settings of the top
# ============================================================================

# Test mode is held low from the clock tree to the end of the flow. Left
# free, it let the timer join the test_mode pin, launched on clk_core,
# through the reset bypass to the clk_ctrl ports, a path of neither mode
# (-10 ns, run route02).
set_case_analysis 0 [get_ports test_mode]

# scan_en stays free so that shift paths get hold repair, but its setup is
# left to sign-off's shift mode, where it changes at the 50 ns shift clock.
# At the core period its paths to the root gates missed by 5.9 ns.
set_false_path -setup -from [get_ports scan_en]
