# ============================================================================
# common.mk: flow settings shared by both levels
# ============================================================================

export PLATFORM     = ihp-sg13g2
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR     := $(PROJECT_ROOT)/flow
export NUM_CORES    = 8

PLATFORM_LIB = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM         = RM_IHPSG13_1P_512x64_c2_bm_bist

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export CORNERS = slow fast

export ADDITIONAL_LEFS += $(PLATFORM_LIB)/lef/$(SRAM).lef
export ADDITIONAL_GDS  += $(PLATFORM_LIB)/gds/$(SRAM).gds

# The SRAM views come from a run-time copy, see SRAM_LIBS in the Makefile.
KIT_COPY = $(PROJECT_ROOT)/build/flow/kit
export ADDITIONAL_SLOW_LIBS += $(KIT_COPY)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(KIT_COPY)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  += $(KIT_COPY)/$(SRAM)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where the design must close.
export LIB_FILES = $(PLATFORM_LIB)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/hmb_pkg.sv \
                       $(filter-out %/hmb_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The partition outline is 1.4:1. Its core less the four SRAMs (600,410 um2)
# holds the 966,400 um2 of cells placed by the RTL with local batch copies at
# 52%, which makes a core of 2,459,000 um2. Width is a whole number of sites
# (0.48 um) and height of Metal3 tracks (0.42 um).
export PART_WIDTH_UM  = 1881.60
export PART_HEIGHT_UM = 1344.00

export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS        = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL        = $(PLATFORM_LIB)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/global_connect.tcl
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Wire estimates before extraction: the platform's figures with the signal
# capacitance raised 1.35 times, as run route05's comparison of estimate and
# extraction on the routed partition found for the long nets (set_rc.tcl).
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/set_rc.tcl
# Hold margin: 0.05 ns left 39 partition endpoints short at sign-off's fast
# corner (run route05), and 0.15 ns took 3,587 hold buffers in a trial.
export HOLD_SLACK_MARGIN      = 0.10
export SETUP_SLACK_MARGIN     = 0.0
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2

# ----------------------------------------------------------------------------
# Partition views and pictures
# ----------------------------------------------------------------------------

export VIEW_DIR     = $(PROJECT_ROOT)/build/flow/views
export VIEW_SOURCE ?= 3_place
export IMAGE_DIR    = $(PROJECT_ROOT)/build/flow/images
