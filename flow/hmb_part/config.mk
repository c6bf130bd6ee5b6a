# ============================================================================
# config.mk: hmb_part flow settings
# ============================================================================

export DESIGN_NAME     = hmb_part
export DESIGN_NICKNAME = hmb_part

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The partition's own sources alone, in the order of its design file
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/hmb_part.json'))['files']))"))

export SDC_FILE = $(PROJECT_ROOT)/constraints/hmb_part.sdc
export HMB_SDC  = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core 21 sites and 3 rows in from the edge
export DIE_AREA  = 0 0 $(PART_WIDTH_UM) $(PART_HEIGHT_UM)
export CORE_AREA = 10.08 11.34 \
  $(shell awk 'BEGIN { printf "%.2f %.2f", $(PART_WIDTH_UM) - 10.08, $(PART_HEIGHT_UM) - 11.34 }')

export SRAM_MASTER     = $(SRAM)
export SRAM_GAP_UM     = 4.32
export PIN_SPAN_UM     = 240
export PIN_MARGIN_UM   = 20

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/hmb_part/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/hmb_part/keepouts.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/hmb_part/pins.tcl
export PDN_TCL              = $(FLOW_DIR)/hmb_part/pdn.tcl
export IO_PLACER_V          = Metal4
export IO_PLACER_H          = Metal3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_PORTS  = 0 1 2 3
export SCAN_ORDER  = north
export SCAN_LOCKUP = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER = Metal5
