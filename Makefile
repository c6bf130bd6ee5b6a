# ============================================================================
# Makefile: Izumo-HMB build targets
# ============================================================================

SHELL := /bin/bash

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

FLOW_BUILD   = $(CURDIR)/build/flow
ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
PART_CONFIG  = DESIGN_CONFIG=$(CURDIR)/flow/hmb_part/config.mk
TOP_CONFIG   = DESIGN_CONFIG=$(CURDIR)/flow/hmb_top/config.mk
PART_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/hmb_part/base
TOP_RESULTS  = $(FLOW_BUILD)/results/ihp-sg13g2/hmb_top/base

# The layouts that the views, the top, the hand-off and sign-off take: the
# flow's own (base), or eco, which scripts/eco_rounds.sh links to the first
# ECO round on which sign-off's timing and electrical checks pass.
PART_VARIANT ?= eco
TOP_VARIANT  ?= eco
PART_LAYOUT   = $(FLOW_BUILD)/results/ihp-sg13g2/hmb_part/$(PART_VARIANT)
TOP_LAYOUT    = $(FLOW_BUILD)/results/ihp-sg13g2/hmb_top/$(TOP_VARIANT)

# The platform bars sg13g2_slgcp_1, which every clock gate uses, and only a
# value given on the command line replaces the platform's list.
DONT_USE  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
FLOW_THREADS ?= 8
FLOW_ARGS = WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)"

# The kit's SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF, a value
# meant in farads that stops repair_design (RSZ-0169). The flow reads a copy
# that states 0.064 pF, and the SDC holds those pins to the same figure.
SRAM      = RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_COPY  = $(FLOW_BUILD)/kit
SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(KIT_COPY)/$(SRAM)_$(corner).lib)

$(KIT_COPY)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stage runs when the hash of its inputs and its command differs from its
# stamp, whatever the files' dates, so a fresh checkout of an unchanged tree
# runs nothing. ORFS is called through its do- targets, which never look at
# dates, and each stamp is an input of the next stage. Usage:
#   $(call stage,LEVEL,STAMP,INPUT FILES,COMMAND)
STAMPS = $(FLOW_BUILD)/stamps

# The thread count is left out of the hash. STAMP_ONLY=1 records results that
# are already in place as built from the current inputs, without running.
define stage
hash=$$( (echo '$(subst NUM_CORES=$(FLOW_THREADS),,$(4))'; cat $(3)) | sha1sum | cut -c1-40); \
stamp=$(STAMPS)/$(1)/$(2); \
if [ "$$(cat $$stamp 2> /dev/null)" = "$$hash" ]; then \
  echo "$(1) $(2): inputs unchanged, stage kept"; \
else \
  rm -f $$stamp && $(if $(STAMP_ONLY),true,$(4)) && mkdir -p $(STAMPS)/$(1) && echo $$hash > $$stamp; \
fi
endef

# The partition reads only its own sources, so that a change to the top's
# RTL leaves the partition's stages in place.
RTL_FILES      = $(sort $(wildcard rtl/*.sv))
PART_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/hmb_part.json'))['files']))")
SYNTH_COMMON   = flow/common.mk flow/synth.tcl flow/set_rc.tcl $(SRAM_LIBS)
SYNTH_FILES    = $(RTL_FILES) $(SYNTH_COMMON)
PLACE_FILES = flow/scan_stitch.tcl flow/global_connect.tcl flow/fastroute.tcl
VIEW_DIR    = $(FLOW_BUILD)/views
VIEW_FILES  = $(VIEW_DIR)/hmb_part.lef $(foreach corner,slow fast typ,$(VIEW_DIR)/hmb_part_$(corner).lib)

SYNTH_STEPS = do-yosys-canonicalize do-yosys do-1_synth
ROUTE_STEPS = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FINAL_STEPS = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
GRT_FILES   = flow/fastroute.tcl

# Routing settings are given here rather than in common.mk, which synthesis
# reads, so that a change to them reruns only the stages from global route.
# The platform's filler list includes decap cells, which are left out.
ROUTE_ARGS = FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

# Clock tree: buffers every 400 um, since the tree's levels held two or three
# buffer_16 in a row at 100 um (run route01) and its wires now run on Metal4
# and Metal5, and levels balanced across the clock gates. CTS_ARGS replaces
# the flow's own cluster settings, so they are repeated here.
CTS_ARGS = CTS_ARGS="-sink_clustering_enable -repair_clock_nets -distance_between_buffers 400 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -balance_levels"
# The top's tree: 296 clock gates, each with its own tree of buf_16 and a
# double-spaced root net, put 255 buf_16 and 63 gates in one 400 by 140 um
# patch at the spine's west end, where detailed routing of run route04 kept
# Metal2 shorts on the root nets for 39 passes. The top builds its trees of
# buf_8 (half the area) and without the non-default rule.
TOP_CTS_ARGS = CTS_ARGS="-sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -balance_levels \
  -apply_ndr none -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8"
GP_STEPS    = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
PLACE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: part-synth part-floorplan part-gp part-place part-cts part-grt part-route part-final part-eco part-views part-early-views \
        top-synth top-floorplan top-gp top-place top-cts top-grt top-route top-final top-eco early-netlists \
        flow-ci check-floorplan flow-timing flow-images flow-clean signoff top-views handoff \
        view-check pin-map analyses

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

PART_ORFS  = $(ORFS) $(PART_CONFIG) $(FLOW_ARGS)
PART_STAMP = $(STAMPS)/hmb_part

part-synth: $(SRAM_LIBS)
	@$(call stage,hmb_part,synth,$(PART_RTL_FILES) designs/hmb_part.json $(SYNTH_COMMON) flow/hmb_part/config.mk constraints/hmb_part.sdc,\
	  $(PART_ORFS) $(SYNTH_STEPS))

part-floorplan: part-synth
	@$(call stage,hmb_part,floorplan,$(PART_STAMP)/synth flow/make_tracks.tcl flow/scan_replace.tcl \
	  flow/hmb_part/macros.tcl flow/hmb_part/keepouts.tcl flow/hmb_part/pins.tcl flow/hmb_part/pdn.tcl,\
	  $(PART_ORFS) do-floorplan)

part-gp: part-floorplan
	@$(call stage,hmb_part,gp,$(PART_STAMP)/floorplan $(PLACE_FILES),$(PART_ORFS) $(GP_STEPS))

part-place: part-gp
	@$(call stage,hmb_part,place,$(PART_STAMP)/gp $(PLACE_FILES),$(PART_ORFS) $(PLACE_STEPS))

part-cts: part-place
	@$(call stage,hmb_part,cts,$(PART_STAMP)/place flow/gate_flatten.tcl flow/post_cts.tcl flow/clock_trim.tcl flow/clock_fanout.tcl flow/clock_split.tcl,\
	  $(PART_ORFS) $(CTS_ARGS) PRE_CTS_TCL=$(CURDIR)/flow/gate_flatten.tcl do-cts)

part-grt: part-cts
	@$(call stage,hmb_part,grt,$(PART_STAMP)/cts $(GRT_FILES) flow/hmb_part/pre_global_route.tcl flow/antenna_diodes.tcl,\
	  $(PART_ORFS) $(ROUTE_ARGS) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/hmb_part/pre_global_route.tcl do-5_1_grt)

part-route: part-grt
	@$(call stage,hmb_part,route,$(PART_STAMP)/grt,$(PART_ORFS) $(ROUTE_ARGS) $(ROUTE_STEPS))

part-final: part-route
	@$(call stage,hmb_part,final,$(PART_STAMP)/route,$(PART_ORFS) $(ROUTE_ARGS) $(FINAL_STEPS))

# Partition views for the top, one session per corner, because a session with
# several corners loaded writes the slow clock-to-output into the fast view.
# Each session also times the views' setup and hold margins again with the
# derates (scripts/view_margins.tcl). They come from the routed partition
# unless VIEW_SOURCE names an earlier stage.
VIEW_SOURCE ?= 6_final
# Sign-off's extraction of each corner of the layout that the views are
# written from: the folder in which scripts/eco_rounds.sh judged that variant,
# whose layout.sha1 must match the layout's content, else the flow's own.
VIEW_JUDGE     = build/signoff/hmb_part_$(notdir $(realpath $(PART_LAYOUT)))
VIEW_JUDGE_SHA  = $(shell cat $(VIEW_JUDGE)/layout.sha1 2> /dev/null)
VIEW_LAYOUT_SHA = $(shell (sha1sum < $(PART_LAYOUT)/6_final.odb && sha1sum < $(PART_LAYOUT)/6_final.gds) 2> /dev/null | sha1sum | cut -c1-40)
VIEW_SPEF_DIR  ?= $(if $(and $(VIEW_JUDGE_SHA),$(filter $(VIEW_JUDGE_SHA),$(VIEW_LAYOUT_SHA)),\
                    $(wildcard $(VIEW_JUDGE)/parasitics/slow_1p08V_125C.spef)),$(CURDIR)/$(VIEW_JUDGE)/parasitics)
VIEW_STAMP   = $(if $(filter 3_%,$(VIEW_SOURCE)),place,$(if $(filter 4_%,$(VIEW_SOURCE)),cts,final))

part-views: part-$(VIEW_STAMP)
	@$(call stage,hmb_part,views,$(PART_STAMP)/$(VIEW_STAMP) $(PART_LAYOUT)/$(VIEW_SOURCE).odb flow/views.tcl scripts/view_margins.tcl \
	  $(wildcard $(VIEW_SPEF_DIR)/*.spef),\
	  for corner in slow fast typ; do \
	    $(PART_ORFS) FLOW_VARIANT=$(PART_VARIANT) CORNERS=$$corner VIEW_SOURCE=$(VIEW_SOURCE) VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) \
	      RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	      RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  done)

# Early views, from the partition's clock tree stage with placement
# estimates, on which the top is built up to detailed routing while the
# partition is routed and repaired. Their abstract equals the routed one,
# since Metal1 to Metal5 are blocked whole and the pins are placed at the
# floorplan. The top's final stage, its ECO rounds and sign-off take the
# routed partition's views, so what the early timing missed is repaired there.
VIEW_EARLY_DIR   = $(FLOW_BUILD)/views_early
VIEW_EARLY_FILES = $(VIEW_EARLY_DIR)/hmb_part.lef $(foreach corner,slow fast typ,$(VIEW_EARLY_DIR)/hmb_part_$(corner).lib)

part-early-views: part-cts
	@$(call stage,hmb_part,early_views,$(PART_STAMP)/cts flow/views.tcl scripts/view_margins.tcl,\
	  for corner in slow fast typ; do \
	    $(PART_ORFS) CORNERS=$$corner VIEW_SOURCE=4_cts VIEW_SPEF_DIR= VIEW_DIR=$(VIEW_EARLY_DIR) \
	      RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	      RUN_LOG_NAME_STEM=early_views_$$corner run || exit 1; \
	  done)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_ORFS  = $(ORFS) $(TOP_CONFIG) $(FLOW_ARGS)
TOP_STAMP = $(STAMPS)/hmb_top
# Synthesis to detailed routing read the partition's early views
TOP_BUILD = $(TOP_ORFS) VIEW_DIR=$(VIEW_EARLY_DIR)

top-synth: part-early-views
	@$(call stage,hmb_top,synth,$(SYNTH_FILES) flow/hmb_top/config.mk constraints/hmb_top.sdc $(VIEW_EARLY_FILES),\
	  $(TOP_BUILD) $(SYNTH_STEPS))

top-floorplan: top-synth
	@$(call stage,hmb_top,floorplan,$(TOP_STAMP)/synth flow/make_tracks.tcl flow/scan_replace.tcl \
	  flow/hmb_top/macros.tcl flow/hmb_top/pins.tcl flow/hmb_top/pdn.tcl flow/hmb_top/taps.tcl \
	  flow/hmb_top/edge_straps.tcl flow/hmb_top/grid_check.tcl flow/set_rc.tcl,\
	  $(TOP_BUILD) do-floorplan)

top-gp: top-floorplan
	@$(call stage,hmb_top,gp,$(TOP_STAMP)/floorplan $(PLACE_FILES) flow/hmb_top/regions.tcl,$(TOP_BUILD) $(GP_STEPS))

top-place: top-gp
	@$(call stage,hmb_top,place,$(TOP_STAMP)/gp $(PLACE_FILES) flow/hmb_top/release_fences.tcl,$(TOP_BUILD) $(PLACE_STEPS))

top-cts: top-place
	@$(call stage,hmb_top,cts,$(TOP_STAMP)/place flow/hmb_top/pre_cts.tcl flow/hmb_top/clock_trunk.tcl \
	  flow/hmb_top/post_cts.tcl flow/clock_trim.tcl flow/hmb_top/balance_ctrl.tcl flow/hmb_top/flow_modes.tcl flow/clock_fanout.tcl flow/clock_split.tcl,\
	  $(TOP_BUILD) $(TOP_CTS_ARGS) POST_CTS_TCL=$(CURDIR)/flow/hmb_top/post_cts.tcl do-cts)

top-grt: top-cts
	@$(call stage,hmb_top,grt,$(TOP_STAMP)/cts flow/hmb_top/pre_global_route.tcl flow/hmb_top/fastroute.tcl \
	  flow/hmb_top/antenna_diodes.tcl flow/hmb_top/post_global_route.tcl flow/hmb_top/part_out_buffers.tcl \
	  flow/hmb_top/bound_buffers.tcl,$(TOP_BUILD) $(ROUTE_ARGS) do-5_1_grt)

top-route: top-grt
	@$(call stage,hmb_top,route,$(TOP_STAMP)/grt,$(TOP_BUILD) $(ROUTE_ARGS) $(ROUTE_STEPS))

# The top's GDS takes the routed partition's GDS beside the SRAM's
TOP_GDS = ADDITIONAL_GDS="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(SRAM).gds $(PART_LAYOUT)/6_final.gds"

top-final: top-route part-views
	@$(call stage,hmb_top,final,$(TOP_STAMP)/route $(PART_STAMP)/views $(PART_LAYOUT)/6_final.gds,$(TOP_ORFS) $(ROUTE_ARGS) $(TOP_GDS) $(FINAL_STEPS))

# ECO rounds on a routed level: repair on sign-off's extraction of the layout
# before, with unchanged cells locked, incremental routing, then the flow's
# own final report and GDS. Round N reads the variant before it (base for
# round 1) and the parasitics in build/signoff/LEVEL_VARIANT, and writes the
# variant ecoN. scripts/eco_rounds.sh runs the rounds and the extractions.
ECO_ROUND ?= 1
ECO_FROM   = $(if $(filter 1,$(ECO_ROUND)),base,eco$(shell expr $(ECO_ROUND) - 1))
ECO_STAMP  = $(if $(filter base,$(ECO_FROM)),final,$(ECO_FROM))
ECO_ARGS   = FLOW_VARIANT=eco$(ECO_ROUND) ECO_SOURCE=$(FLOW_BUILD)/results/ihp-sg13g2/$(1)/$(ECO_FROM) \
             ECO_SPEF_DIR=$(CURDIR)/build/signoff/$(1)_$(ECO_FROM)/parasitics
ECO_SPEFS  = $(wildcard build/signoff/$(1)_$(ECO_FROM)/parasitics/*.spef)

# The partition's ECO runs repair_design too, for an SRAM's A_WEN whose slew
# sign-off read at 0.660 ns against 0.595 ns (run route10).
part-eco: part-final
	@$(call stage,hmb_part,eco$(ECO_ROUND),$(PART_STAMP)/$(ECO_STAMP) flow/eco.tcl flow/antenna_diodes.tcl flow/clock_split.tcl $(call ECO_SPEFS,hmb_part),\
	  $(PART_ORFS) $(ROUTE_ARGS) $(call ECO_ARGS,hmb_part) ECO_REPAIR_DESIGN=1 \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	  $(PART_ORFS) $(ROUTE_ARGS) $(call ECO_ARGS,hmb_part) do-6_final.sdc do-6_report do-gds)

# The top's ECO also moves port registers more than ECO_PORT_SKEW (ns, on
# the timer's derated arrivals) over their clock's mean to an earlier buffer
# of their tree (flow/port_skew.tcl), for sign-off's 0.5 ns port skew.
ECO_PORT_SKEW ?= 0.40

top-eco: top-final
	@$(call stage,hmb_top,eco$(ECO_ROUND),$(TOP_STAMP)/$(ECO_STAMP) flow/eco.tcl flow/antenna_diodes.tcl flow/clock_split.tcl flow/port_skew.tcl flow/hmb_top/flow_modes.tcl $(call ECO_SPEFS,hmb_top),\
	  $(TOP_ORFS) $(ROUTE_ARGS) $(call ECO_ARGS,hmb_top) ECO_MODES_TCL=$(CURDIR)/flow/hmb_top/flow_modes.tcl ECO_PORT_SKEW=$(ECO_PORT_SKEW) \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	  $(TOP_ORFS) $(ROUTE_ARGS) $(TOP_GDS) $(call ECO_ARGS,hmb_top) do-6_final.sdc do-6_report do-gds)

# The top's netlist for the early constraint check, with the partition as a
# black box, so that it needs no partition views and builds in a minute
TOP_EARLY_NETLIST = $(FLOW_BUILD)/results/ihp-sg13g2/hmb_top/early/1_2_yosys.v

early-netlists: part-gp $(SRAM_LIBS)
	@$(call stage,hmb_top,early_synth,$(SYNTH_FILES) flow/hmb_top/config.mk constraints/hmb_top.sdc,\
	  $(TOP_ORFS) FLOW_VARIANT=early do-yosys-canonicalize do-yosys)
	@echo "hmb_part: $(PART_RESULTS)/3_3_place_gp.odb"
	@echo "hmb_top:  $(TOP_EARLY_NETLIST) with constraints/hmb_top.sdc"

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

# Level and stage for the checks and reports, e.g. LEVEL=hmb_top STAGE=3_place
LEVEL ?= hmb_part
STAGE ?= 3_place

# The partition through global placement, then its constraints, macros and
# supplies on that database
flow-ci: part-gp
	$(ORFS) $(PART_CONFIG) $(FLOW_ARGS) CHECK_STAGE=3_3_place_gp \
	  RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check run
	$(MAKE) --no-print-directory check-floorplan LEVEL=hmb_part STAGE=3_3_place_gp

check-floorplan:
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk $(FLOW_ARGS) CHECK_STAGE=$(STAGE) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(STAGE) run

flow-timing:
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk $(FLOW_ARGS) REPORT_STAGE=$(STAGE) \
	  RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(STAGE) run

# OpenROAD draws without a display on Qt's offscreen platform.
flow-images:
	QT_QPA_PLATFORM=offscreen $(ORFS) $(PART_CONFIG) $(FLOW_ARGS) IMAGE_STAGE=$(STAGE) \
	  RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=image_$(STAGE) run
	QT_QPA_PLATFORM=offscreen $(ORFS) $(TOP_CONFIG) $(FLOW_ARGS) IMAGE_STAGE=$(STAGE) \
	  RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=image_$(STAGE) run

flow-clean:
	rm -rf $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The top's own abstract and timing views, one session per corner as for
# the partition. They go beside the partition's views, because the top's
# sessions read the partition's Liberty views from VIEW_DIR.
# They come from the top's layout of TOP_VARIANT, with sign-off's extraction
# where the folder in which scripts/eco_rounds.sh judged that layout matches
# its content, as for the partition.
TOP_VIEW_DIR = $(VIEW_DIR)
TOP_VIEW_JUDGE      = build/signoff/hmb_top_$(notdir $(realpath $(TOP_LAYOUT)))
TOP_VIEW_JUDGE_SHA  = $(shell cat $(TOP_VIEW_JUDGE)/layout.sha1 2> /dev/null)
TOP_VIEW_LAYOUT_SHA = $(shell (sha1sum < $(TOP_LAYOUT)/6_final.odb && sha1sum < $(TOP_LAYOUT)/6_final.gds) 2> /dev/null | sha1sum | cut -c1-40)
TOP_VIEW_SPEF_DIR  ?= $(if $(and $(TOP_VIEW_JUDGE_SHA),$(filter $(TOP_VIEW_JUDGE_SHA),$(TOP_VIEW_LAYOUT_SHA)),\
                        $(wildcard $(TOP_VIEW_JUDGE)/parasitics/slow_1p08V_125C.spef)),$(CURDIR)/$(TOP_VIEW_JUDGE)/parasitics)

top-views: top-final
	@$(call stage,hmb_top,views,$(TOP_STAMP)/final $(TOP_LAYOUT)/6_final.odb flow/views.tcl \
	  $(wildcard $(TOP_VIEW_SPEF_DIR)/*.spef),\
	  for corner in slow fast typ; do \
	    $(TOP_ORFS) FLOW_VARIANT=$(TOP_VARIANT) CORNERS=$$corner VIEW_SOURCE=6_final VIEW_SPEF_DIR=$(TOP_VIEW_SPEF_DIR) \
	      RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  done)

# GDS, netlist, SDC, LEF and Liberty of each level, and the SPEF of each
# corner as sign-off extracted it, so make signoff comes first. The netlist
# is sign-off's, which holds the antenna diodes that its SPEF annotates; the
# flow's 6_final.v leaves them out, and 346 drivers read unannotated with it
# (run route12).
HANDOFF = build/handoff

handoff: part-views top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/hmb_part $(HANDOFF)/hmb_top
	for level in hmb_part:$(PART_VARIANT) hmb_top:$(TOP_VARIANT); do \
	  results=$(FLOW_BUILD)/results/ihp-sg13g2/$${level%:*}/$${level#*:}; \
	  level=$${level%:*}; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/ || exit 1; \
	  cp build/signoff/$$level/layout/final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	  cp constraints/$$level.sdc $(HANDOFF)/$$level/ || exit 1; \
	  cp build/signoff/$$level/parasitics/*.spef $(HANDOFF)/$$level/ || exit 1; \
	done
	cp $(VIEW_DIR)/hmb_part.lef $(VIEW_DIR)/hmb_part_*.lib $(HANDOFF)/hmb_part/
	cp $(TOP_VIEW_DIR)/hmb_top.lef $(TOP_VIEW_DIR)/hmb_top_*.lib $(HANDOFF)/hmb_top/
	set -o pipefail; failed=0; for level in hmb_part hmb_top; do \
	  $(MAKE) --no-print-directory view-check LEVEL=$$level VIEW_CHECK_DIR=$(HANDOFF)/$$level \
	    | tee $(HANDOFF)/$$level/view_check.log || failed=1; \
	done; exit $$failed
	ls -l $(HANDOFF)/*

# Views of one level read back against its routed layout, and the top's
# against its RTL ports and SDC clocks as well
VIEW_CHECK_DIR ?= $(if $(filter hmb_top,$(LEVEL)),$(TOP_VIEW_DIR),$(VIEW_DIR))
TECH_LEF        = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEW_CHECK_DEF  = $(if $(filter hmb_top,$(LEVEL)),$(TOP_LAYOUT),$(PART_LAYOUT))/6_final.def
VIEW_CHECK_TOP  = $(if $(filter hmb_top,$(LEVEL)),--rtl rtl/hmb_top.sv --sdc constraints/hmb_top.sdc)

view-check:
	python3 scripts/view_check.py --level $(LEVEL) --layout $(VIEW_CHECK_DEF) --tech-lef $(TECH_LEF) \
	  --lef $(VIEW_CHECK_DIR)/$(LEVEL).lef --slow $(VIEW_CHECK_DIR)/$(LEVEL)_slow.lib \
	  --typ $(VIEW_CHECK_DIR)/$(LEVEL)_typ.lib --fast $(VIEW_CHECK_DIR)/$(LEVEL)_fast.lib $(VIEW_CHECK_TOP)

# Pin order of the partition's edge and the top's edges, for the integration notes
PIN_MAP_LEF    ?= $(VIEW_DIR)/hmb_part.lef
PIN_MAP_DEF    ?= $(TOP_LAYOUT)/6_final.def
PIN_MAP_SOURCE ?= the flow's partition LEF and routed top DEF

pin-map:
	$(PYTHON_EXE) scripts/pin_map.py --lef $(PIN_MAP_LEF) --top-def $(PIN_MAP_DEF) \
	  --source "$(PIN_MAP_SOURCE)" --out doc/images

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS, the partition first, then the sign-off command on each
# and the project's own checks. Every step runs even when an earlier check
# fails, and the target fails if any did. SIGNOFF_ARGS=--record renews the
# figures in runs/signoff.csv, to be committed with the run's record.
SIGNOFF_ARGS ?=
PART_SIGNOFF  = signoff run signoff/hmb_part.toml -D variant=$(PART_VARIANT)
TOP_SIGNOFF   = signoff run signoff/hmb_top.toml -D variant=$(TOP_VARIANT) -D part_variant=$(PART_VARIANT)
# The two whole runs never overlap: with both in their DRC decks and the
# top's scan simulation beside them, the machine's 47 GB ran out and the top's
# run was killed. The simulations read the flow's final netlists and run
# beside the top's whole run. The flat checks and the BIST fault run read
# both whole runs' netlists, so they come last, with power-ratios and
# bist-faults beside flat-timing (their logs are printed when they end).
SIGNOFF_SIMS = \
  "$(MAKE) --no-print-directory scan-shift LEVEL=hmb_part" \
  "$(MAKE) --no-print-directory scan-shift LEVEL=hmb_top" \
  "$(MAKE) --no-print-directory xcheck LEVEL=hmb_part" \
  "$(MAKE) --no-print-directory xcheck LEVEL=hmb_top"
SIGNOFF_FLAT = \
  "$(MAKE) --no-print-directory flat-timing" \
  "$(MAKE) --no-print-directory interface-compare" \
  "$(MAKE) --no-print-directory insertion-delay" \
  "$(MAKE) --no-print-directory insertion-delay INSERTION_CORNER=fast"
# The layout checks that sign-off leaves out, on the top's final GDS, which
# holds the partitions' and the SRAMs' layouts, come last (checks.mk)
SIGNOFF_LAYOUT = \
  "$(MAKE) --no-print-directory antenna-strict LAYOUT_CHECK_JOBS=8" \
  "$(MAKE) --no-print-directory drc-extra LAYOUT_CHECK_JOBS=12"
SIGNOFF_POWER_LOG = build/signoff/power_ratios.log
SIGNOFF_BIST_LOG  = build/signoff/bist_faults.log

# The top is built to detailed routing on the partition's early views while
# the partition is routed. A level whose variant is eco then takes its ECO
# rounds, at most ECO_ROUNDS, each judged by sign-off's timing and electrical
# checks. The partition's views come from the judged layout and its
# extraction, and the top's final stage, ECO rounds and sign-off read them.
# The partition's whole sign-off runs beside the top's ECO rounds.
ECO_ROUNDS ?= 3
PART_SIGNOFF_CORES ?= 8
TOP_SIGNOFF_CORES ?= 7
TOP_THREADS ?= 7

signoff:
	mkdir -p build/signoff
	$(MAKE) --no-print-directory part-early-views
	$(MAKE) --no-print-directory part-final & part=$$!; \
	$(MAKE) --no-print-directory top-route FLOW_THREADS=$(TOP_THREADS) || exit 1; \
	wait $$part
	status=0; \
	$(if $(filter eco,$(PART_VARIANT)),scripts/eco_rounds.sh hmb_part $(ECO_ROUNDS) || status=1;) \
	$(MAKE) --no-print-directory top-final || exit 1; \
	$(PART_SIGNOFF) --out build/signoff/hmb_part -j $(PART_SIGNOFF_CORES) $(SIGNOFF_ARGS) & part=$$!; \
	$(if $(filter eco,$(TOP_VARIANT)),ECO_SIGNOFF_CORES=6 scripts/eco_rounds.sh hmb_top $(ECO_ROUNDS) -D part_variant=$(PART_VARIANT) || status=1;) \
	wait $$part || { echo "FAILED: hmb_part sign-off"; status=1; }; \
	$(TOP_SIGNOFF) --out build/signoff/hmb_top -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_ARGS) & top=$$!; \
	for step in $(SIGNOFF_SIMS); do \
	  echo "== $$step"; \
	  $$step || { echo "FAILED: $$step"; status=1; }; \
	done; \
	wait $$top || { echo "FAILED: hmb_top sign-off"; status=1; }; \
	echo "== power-ratios (log: $(SIGNOFF_POWER_LOG))"; \
	$(MAKE) --no-print-directory power-ratios >$(SIGNOFF_POWER_LOG) 2>&1 & power=$$!; \
	echo "== bist-faults (log: $(SIGNOFF_BIST_LOG))"; \
	$(MAKE) --no-print-directory bist-faults >$(SIGNOFF_BIST_LOG) 2>&1 & bist=$$!; \
	for step in $(SIGNOFF_FLAT); do \
	  echo "== $$step"; \
	  $$step || { echo "FAILED: $$step"; status=1; }; \
	done; \
	wait $$power || { echo "FAILED: power-ratios"; status=1; }; \
	cat $(SIGNOFF_POWER_LOG); \
	wait $$bist || { echo "FAILED: bist-faults"; status=1; }; \
	tail -n 30 $(SIGNOFF_BIST_LOG); \
	for step in $(SIGNOFF_LAYOUT); do \
	  echo "== $$step"; \
	  $$step || { echo "FAILED: $$step"; status=1; }; \
	done; \
	exit $$status

include checks.mk
include scripts/sims.mk
include scripts/flat.mk

# ----------------------------------------------------------------------------
# Hand-off analyses
# ----------------------------------------------------------------------------

# Timing, power, IR drop and area of the signed-off layouts, with the flat
# checks' outputs where they were made from the same folders
ANALYSES_RUN    ?= route10
ANALYSES_RECORD ?= analyses01
ANALYSES_PART_RUN ?= $(ANALYSES_RUN)

analyses:
	$(PYTHON_EXE) scripts/analyses.py --part build/signoff/hmb_part --top build/signoff/hmb_top \
	  --flat $(FLAT_BUILD) --run $(ANALYSES_RUN) --part-run $(ANALYSES_PART_RUN) --record $(ANALYSES_RECORD) \
	  --out runs/$(ANALYSES_RECORD).rst --images doc/images
