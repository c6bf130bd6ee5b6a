# ============================================================================
# hmb_top.toml: top-level sign-off configuration
# ============================================================================

include = "signoff/hmb_top.limits.toml"
design  = "design.json"

# Every tool time-out is tripled for the four partitions and the top
patience = 3

# clk_ctrl is clk_core divided by two at the source, edges coincident
related_clocks = [["clk_core", "clk_ctrl"]]

# The flow's layouts, or their repaired copies with -D variant=eco and
# -D part_variant=eco
[vars]
variant      = "base"
part_variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/hmb_top/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/hmb_top/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/hmb_top/$variant/6_final.gds"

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
gds  = "build/flow/results/ihp-sg13g2/hmb_part/$part_variant/6_final.gds"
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

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "the control port answers every transfer OKAY (interface section 1.4)"

[[allow]]
what   = "constant_output"
names  = ["s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]",
          "s_axil_rdata[25]", "s_axil_rdata[26]", "s_axil_rdata[28]", "s_axil_rdata[29]",
          "s_axil_rdata[31]"]
reason = "no register has a field above bit 19 but ID, whose constant 0x484D4201 is zero in these bits, and unused bits read as zero (interface section 3)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "address bits 1:0 are ignored (interface section 1.4)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]",
          "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
          "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
          "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
          "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no writable field reaches above bit 13 (RING_BOUND, interface section 3), so the upper data bits and their byte strobes select nothing"

[[allow]]
what   = "unread_input"
names  = ["s_axis_ret_tdata[0]", "s_axis_ret_tdata[1]", "s_axis_ret_tdata[2]", "s_axis_ret_tdata[3]",
          "s_axis_ret_tdata[4]", "s_axis_ret_tdata[36]", "s_axis_ret_tdata[37]", "s_axis_ret_tdata[38]",
          "s_axis_ret_tdata[39]", "s_axis_ret_tdata[40]", "s_axis_ret_tdata[41]", "s_axis_ret_tdata[42]",
          "s_axis_ret_tdata[43]", "s_axis_ret_tdata[44]", "s_axis_ret_tdata[45]", "s_axis_ret_tdata[46]",
          "s_axis_ret_tdata[47]"]
reason = "the sector is azimuth bits 11:5, so bits 4:0 select nothing, and bits 47:36 are sensor tags, which the binner ignores (specification section 1.2)"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra DRC rules run flat over the whole top. In run route05 one
# of their decks grew past 33 GB and the machine's 47 GB ran out, so the
# process was killed. The top runs the main rules, in tiles, as a release of
# over 10,000 cells does; the partition's own runs include the extra rules.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The SDC leaves scan_in untimed for setup outside shift mode, so the search
# takes it as asynchronous in func mode. Inside each partition a scan input
# reaches only its chain's lock-up latch, whose output reaches only the first
# flop's scan-data pin, and func mode holds scan_en low.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
modes  = ["func"]
reason = "scan data into the partitions' lock-up latches; in func mode scan_en is low and the latches' outputs reach only scan-data pins (SDC: setup timed in shift mode alone)"
