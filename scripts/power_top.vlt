// ============================================================================
// power_top.vlt: trace the top netlist and the partition ports
// ============================================================================

`verilator_config

tracing_off -scope "*"
tracing_on  -scope "hmb_tb.dut.*"

// Scopes inside the RTL partitions
tracing_off -scope "hmb_tb.dut.u_part?.*.*"
