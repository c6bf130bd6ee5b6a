// ============================================================================
// power_part.vlt: trace only the netlist partition u_part0
// ============================================================================

`verilator_config

tracing_off -scope "*"
tracing_on  -scope "hmb_tb.dut.u_part0.*"
