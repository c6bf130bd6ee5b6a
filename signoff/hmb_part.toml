# ============================================================================
# hmb_part.toml: partition sign-off configuration
# ============================================================================

include = "signoff/hmb_part.limits.toml"
design  = "designs/hmb_part.json"

# Every tool time-out is tripled for a partition of 66,000 cells and 4 SRAMs
patience = 3

# The flow's layout, or its repaired copy with -D variant=eco
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/hmb_part/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/hmb_part/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/hmb_part/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hmb_part.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/hmb_part.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every partition port is registered on both sides of the boundary, so each
# side takes 40% of the period and the wire between them the rest.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------

# The kit's SRAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, a
# value written in farads, which no load meets. The SDC holds these pins to
# 0.064 pF instead.
[[timing.macro_pin]]
name   = ["g_bank*u_sram/A_DOUT*"]
reason = "the kit's A_DOUT capacitance limit is written in farads; held to the SDC's 0.064 pF"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["drn_data[29]", "drn_data[30]", "drn_data[31]"]
reason = "bits 31:29 of a cell result are zero by definition (specification section 1.7, result table)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latch at each scan chain's entry, open while clk_core is high; it passes the shifted bit within the cycle (specification, section on scan)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The SDC leaves scan_in untimed for setup outside shift mode, so the search
# takes it as asynchronous in func mode. It reaches only the lock-up latches,
# whose outputs reach only the first flops' scan-data pins, and func mode
# holds scan_en low, so no functional register takes it. Shift mode times
# it for setup, and both modes for hold.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["scan_lockup_*"]
modes  = ["func"]
reason = "scan data into the lock-up latches; in func mode scan_en is low and the latches' outputs reach only scan-data pins (SDC: setup timed in shift mode alone)"
