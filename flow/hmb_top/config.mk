# ============================================================================
# config.mk: hmb_top flow settings
# ============================================================================

export DESIGN_NAME     = hmb_top
export DESIGN_NICKNAME = hmb_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/hmb_top.sdc
export HMB_SDC  = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The partition is a hardened macro here, known to synthesis by its Liberty
# view. Its RTL stays out, or slang would pass the partition's generate
# parameters to the black box. The early variant builds only a netlist for
# the constraint check, with the partition as a black box of its RTL's ports.
ifeq ($(FLOW_VARIANT),early)
export SYNTH_BLACKBOXES = hmb_part
else
export ADDITIONAL_LEFS      += $(VIEW_DIR)/hmb_part.lef
export ADDITIONAL_LIBS      += $(VIEW_DIR)/hmb_part_slow.lib
export ADDITIONAL_SLOW_LIBS += $(VIEW_DIR)/hmb_part_slow.lib
export ADDITIONAL_FAST_LIBS += $(VIEW_DIR)/hmb_part_fast.lib
export ADDITIONAL_TYP_LIBS  += $(VIEW_DIR)/hmb_part_typ.lib

export VERILOG_FILES := $(filter-out %/hmb_part.sv,$(VERILOG_FILES))
endif

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Partitions 40.32 um in from the die edge, a spine between the pairs and a
# 60 um channel between the columns, all on the 0.48 x 0.42 um track grid so
# that mirrored partition pins stay on track. The spine holds the top's own
# cells at 36% utilization in 148 rows (559.44 um), which the buses along
# it need to route (run route02), as derived in the floorplan check.
export PART_MARGIN_UM = 40.32
export SPINE_UM       = 559.44
export CHANNEL_UM     = 60.00

TOP_WIDTH_UM  := $(shell awk 'BEGIN { printf "%.2f", 2 * ($(PART_MARGIN_UM) + $(PART_WIDTH_UM)) + $(CHANNEL_UM) }')
TOP_HEIGHT_UM := $(shell awk 'BEGIN { printf "%.2f", 2 * ($(PART_MARGIN_UM) + $(PART_HEIGHT_UM)) + $(SPINE_UM) }')

export DIE_AREA  = 0 0 $(TOP_WIDTH_UM) $(TOP_HEIGHT_UM)
export CORE_AREA = 20.16 20.16 \
  $(shell awk 'BEGIN { printf "%.2f %.2f", $(TOP_WIDTH_UM) - 20.16, $(TOP_HEIGHT_UM) - 20.16 }')

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/hmb_top/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/hmb_top/pins.tcl
export PDN_TCL              = $(FLOW_DIR)/hmb_top/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/hmb_top/taps.tcl
export IO_PLACER_V          = Metal4
export IO_PLACER_H          = Metal3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_PORTS = 16 17 18 19
export SCAN_ORDER = west_east

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# Fences hold the front end west, the packer east, and the control port and
# root gates at the centre during global placement, and are released before
# legalisation. Timing-driven placement is off here, because the buffers that
# it keeps belong to no fence and were pushed outside, which left the reset
# and scan-enable trees 6 ns long. Repair after placement buffers instead.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/hmb_top/regions.tcl
export PRE_DETAIL_PLACE_TCL         = $(FLOW_DIR)/hmb_top/release_fences.tcl
export GPL_TIMING_DRIVEN            = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER    = TopMetal1
export PRE_CTS_TCL          = $(FLOW_DIR)/hmb_top/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hmb_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hmb_top/post_global_route.tcl

# Repair holds slew and load 40% under the limits. In run route07, with the
# stock 1%, detailed routing and antenna diodes took 13 pins to 2.80 ns against
# 2.51 ns and 22 flop outputs to 401 fF against 300 fF, all on long wires
# between the top's registers and the partitions.
export CAP_MARGIN  = 40
export SLEW_MARGIN = 40
