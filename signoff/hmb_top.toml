# ============================================================================
# hmb_top.toml: top-level sign-off configuration
# ============================================================================

include = "signoff/hmb_top.limits.toml"
design  = "design.json"

# Every tool time-out is tripled for the four partitions and the top
patience = 3

# clk_ctrl is clk_core divided by two at the source, edges coincident
related_clocks = [["clk_core", "clk_ctrl"]]

[files]
synth = "build/flow/results/ihp-sg13g2/hmb_top/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/hmb_top/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/hmb_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hmb_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/hmb_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's views come from its own flow, one corner per session
[[macro]]
name = "hmb_part"
lef  = "build/flow/views/hmb_part.lef"
gds  = "build/flow/results/ihp-sg13g2/hmb_part/base/6_final.gds"
lib  = { slow = "build/flow/views/hmb_part_slow.lib", typical = "build/flow/views/hmb_part_typ.lib", fast = "build/flow/views/hmb_part_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "hmb_ring_table"
text   = ["default:     state_next = IDLE"]
reason = "the state register resets to IDLE and loads only the nine named codes, so no input reaches the other seven"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axis_grid_tdata[29]", "m_axis_grid_tdata[30]", "m_axis_grid_tdata[31]",
          "m_axis_grid_tdata[61]", "m_axis_grid_tdata[62]", "m_axis_grid_tdata[63]",
          "m_axis_grid_tdata[93]", "m_axis_grid_tdata[94]", "m_axis_grid_tdata[95]",
          "m_axis_grid_tdata[125]", "m_axis_grid_tdata[126]", "m_axis_grid_tdata[127]"]
reason = "bits 31:29 of each cell result are zero by definition (specification section 1.7, result table)"
