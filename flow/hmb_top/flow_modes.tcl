# ============================================================================
# flow_modes.tcl: flow-only mode settings of the top
# ============================================================================

# Test mode is held low from the clock tree to the end of the flow. Left
# free, it let the timer join the test_mode pin, launched on clk_core,
# through the reset bypass to the clk_ctrl ports, a path of neither mode
# (-10 ns, run route02).
set_case_analysis 0 [get_ports test_mode]

# scan_en changes only between shift and capture cycles, which run at the
# 50 ns shift period, six core periods. Its setup is therefore checked over
# six clk_core cycles from the launch, and its hold stays at the launch edge.
# At one core period its paths to the root gates missed by 5.9 ns (run
# route02), a requirement that no mode has. Sign-off's shift mode times the
# same paths with the tester's 10 ns.
set_multicycle_path -setup 6 -start -from [get_ports scan_en]
set_multicycle_path -hold  5 -start -from [get_ports scan_en]
