# ============================================================================
# flat.mk: flat timing, insertion delay and power ratios
# ============================================================================

# Each level's folder holds layout/final.v and parasitics/CORNER.spef, as
# sign-off writes them. Without both sign-off folders the flow's final
# results are taken, and FLAT_SOURCE=placed takes a netlist and estimated
# SPEF written from the databases named by FLAT_PART_STAGE and FLAT_TOP_STAGE.
FLAT_BUILD      = build/flat
SIGNOFF_NETLISTS = $(wildcard build/signoff/hmb_part/layout/final.v build/signoff/hmb_top/layout/final.v)
FLAT_SOURCE    ?= $(if $(word 2,$(SIGNOFF_NETLISTS)),signoff,flow)
FLAT_PART_STAGE ?= 3_place
FLAT_TOP_STAGE  ?= 3_place
FLAT_THREADS   ?= 3

ifeq ($(FLAT_SOURCE),signoff)
FLAT_PART_DIR ?= build/signoff/hmb_part
FLAT_TOP_DIR  ?= build/signoff/hmb_top
else
FLAT_PART_DIR ?= $(FLAT_BUILD)/$(FLAT_SOURCE)/hmb_part
FLAT_TOP_DIR  ?= $(FLAT_BUILD)/$(FLAT_SOURCE)/hmb_top
endif

# Placement and the partition's own clock tree alone leave the top's clock
# ideal, so only routed inputs are timed with propagated clocks.
FLAT_CLOCK_TREE ?= $(if $(filter placed,$(FLAT_SOURCE)),0,1)

# A level given as its synthesized netlist has no SPEF, and its power is
# then taken without parasitics only when its setting is none.
FLAT_PART_PARASITICS ?= spef
FLAT_TOP_PARASITICS  ?= spef

FLAT_ENV = FLAT_PART_DIR=$(FLAT_PART_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_KIT=$(KIT_COPY) \
           FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_THREADS=$(FLAT_THREADS) \
           FLAT_PART_PARASITICS=$(FLAT_PART_PARASITICS) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS)
FLAT_STA = sta -threads $(FLAT_THREADS) -no_init -exit

.PHONY: flat-timing insertion-delay interface-compare power-benches power-ratios flat-inputs flat-all

# ----------------------------------------------------------------------------
# Inputs other than sign-off's
# ----------------------------------------------------------------------------

# The flow writes one SPEF from its own extraction, which then serves
# every corner.
$(FLAT_BUILD)/flow/%/layout/final.v: $(FLOW_BUILD)/results/ihp-sg13g2/%/base/6_final.v
	mkdir -p $(@D) $(FLAT_BUILD)/flow/$*/parasitics
	ln -sf $< $@
	for corner in slow fast typical; do \
	  ln -sf $(FLOW_BUILD)/results/ihp-sg13g2/$*/base/6_final.spef $(FLAT_BUILD)/flow/$*/parasitics/$$corner.spef || exit 1; \
	done

$(FLAT_BUILD)/placed/hmb_part/layout/final.v: $(PART_RESULTS)/$(FLAT_PART_STAGE).odb scripts/flat_placed_inputs.tcl $(SRAM_LIBS)
	FLAT_DATABASE=$< FLAT_OUT=$(FLAT_BUILD)/placed/hmb_part FLAT_KIT=$(KIT_COPY) \
	  openroad -threads 1 -no_init -no_splash -exit scripts/flat_placed_inputs.tcl

$(FLAT_BUILD)/placed/hmb_top/layout/final.v: $(TOP_RESULTS)/$(FLAT_TOP_STAGE).odb scripts/flat_placed_inputs.tcl $(SRAM_LIBS)
	FLAT_DATABASE=$< FLAT_OUT=$(FLAT_BUILD)/placed/hmb_top FLAT_KIT=$(KIT_COPY) FLAT_VIEWS=$(VIEW_DIR) \
	  openroad -threads 1 -no_init -no_splash -exit scripts/flat_placed_inputs.tcl

ifeq ($(FLAT_SOURCE),signoff)
FLAT_INPUTS =
else
FLAT_INPUTS = $(FLAT_PART_DIR)/layout/final.v $(FLAT_TOP_DIR)/layout/final.v
endif

flat-inputs: $(SRAM_LIBS) $(FLAT_INPUTS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

flat-timing: flat-inputs
	$(FLAT_ENV) FLAT_OUT_DIR=$(FLAT_BUILD)/timing scripts/flat_timing.sh

# At the slow corner unless INSERTION_CORNER=fast (or typical)
INSERTION_CORNER ?= slow
insertion-delay: flat-inputs
	mkdir -p $(FLAT_BUILD)/clock
	$(FLAT_ENV) FLAT_CORNER=$(INSERTION_CORNER) FLAT_OUT=$(FLAT_BUILD)/clock/insertion_$(INSERTION_CORNER) \
	  $(FLAT_STA) scripts/insertion_delay.tcl

# The top timed with the partition views, as its sign-off times it, against
# the flat sessions that make flat-timing left in FLAT_BUILD. The top's
# folder must be sign-off's, with layout/final.odb and its timing records.
FLAT_VIEW_DIR ?= $(VIEW_DIR)

interface-compare: flat-inputs
	$(FLAT_ENV) FLAT_VIEWS=$(FLAT_VIEW_DIR) FLAT_TIMING_DIR=$(FLAT_BUILD)/timing \
	  FLAT_OUT_DIR=$(FLAT_BUILD)/interface scripts/interface_compare.sh

# ----------------------------------------------------------------------------
# Power from gate-level activity
# ----------------------------------------------------------------------------

# The whole chip at gate level is too large for Verilator, so each level is
# simulated on its own. The partition bench has u_part0 as netlist and the
# rest as RTL, and the top bench has the top's netlist around four RTL
# partitions.
POWER_DIR    = $(FLAT_BUILD)/power
SRAM_MODEL   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS  = $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODEL)/$(SRAM).v
RTL_BELOW    = $(filter-out rtl/hmb_pkg.sv rtl/hmb_top.sv,$(RTL_FILES))
BENCH_FILES  = tb/hmb_tb_ref.sv tb/hmb_tb.sv scripts/power.cpp
PART_BENCH   = $(POWER_DIR)/part/obj/hmb_tb_power
TOP_BENCH    = $(POWER_DIR)/top/obj/hmb_tb_power

# The C++ of a netlist is built at -O1, and the run-once code (trace
# declarations, initial values) at -O0, because GCC spends minutes on each
# of those single functions of several megabytes. Most cells of a netlist
# are named _NNNNNN_, which Verilator leaves out of the trace unless asked.
VERILATE = verilator --cc --exe --build --timing --trace-saif --trace-underscore -j $(FLAT_THREADS) --threads 1 \
           --x-assign fast --x-initial fast -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
           -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL --top-module hmb_tb

# Verilator writes a UDP's state with blocking assignments, which lets a
# flop capture its neighbour's new value on the same edge. The bench reads
# a copy of the kit's models with each UDP replaced by a module and the
# timing-check copies of each pin (delayed_D and so on) joined to the pin.
$(POWER_DIR)/cells.v: $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v scripts/power_cells.py
	mkdir -p $(@D)
	scripts/power_cells.py $< $@

# The netlist keeps the RTL's module name, so it is renamed, and a copy of
# the top instantiates it as u_part0.
$(POWER_DIR)/part/hmb_part_gates.v: $(FLAT_PART_DIR)/layout/final.v
	mkdir -p $(@D)
	echo "// Generated by scripts/flat.mk from $<" > $@
	sed -E 's/^module hmb_part ?\(/module hmb_part_gates (/' $< >> $@
	grep -q '^module hmb_part_gates (' $@

$(POWER_DIR)/part/hmb_top.sv: rtl/hmb_top.sv
	mkdir -p $(@D)
	echo "// Generated by scripts/flat.mk from rtl/hmb_top.sv" > $@
	sed 's/^  hmb_part u_part0 (/  hmb_part_gates u_part0 (/' $< >> $@
	grep -q '^  hmb_part_gates u_part0 (' $@

$(PART_BENCH): $(POWER_DIR)/cells.v $(POWER_DIR)/part/hmb_part_gates.v $(POWER_DIR)/part/hmb_top.sv $(RTL_FILES) $(BENCH_FILES) \
              scripts/power_part.vlt
	cd $(POWER_DIR)/part && /usr/bin/time -f "%e s elapsed, %U s user, %M kB" -o compile.time \
	  $(VERILATE) -Mdir obj -o hmb_tb_power \
	  $(SRAM_MODELS) $(CURDIR)/$(POWER_DIR)/cells.v hmb_part_gates.v \
	  $(addprefix $(CURDIR)/,rtl/hmb_pkg.sv $(RTL_BELOW)) hmb_top.sv \
	  $(addprefix $(CURDIR)/,$(BENCH_FILES) scripts/power_part.vlt) > compile.log 2>&1 \
	  || { tail -n 20 compile.log; exit 1; }
	cat $(POWER_DIR)/part/compile.time

$(TOP_BENCH): $(POWER_DIR)/cells.v $(FLAT_TOP_DIR)/layout/final.v $(RTL_FILES) $(BENCH_FILES) scripts/power_top.vlt
	mkdir -p $(POWER_DIR)/top
	cd $(POWER_DIR)/top && /usr/bin/time -f "%e s elapsed, %U s user, %M kB" -o compile.time \
	  $(VERILATE) -Mdir obj -o hmb_tb_power \
	  $(SRAM_MODELS) $(CURDIR)/$(POWER_DIR)/cells.v $(abspath $(FLAT_TOP_DIR)/layout/final.v) \
	  $(addprefix $(CURDIR)/,rtl/hmb_pkg.sv $(RTL_BELOW)) \
	  $(addprefix $(CURDIR)/,$(BENCH_FILES) scripts/power_top.vlt) > compile.log 2>&1 \
	  || { tail -n 20 compile.log; exit 1; }
	cat $(POWER_DIR)/top/compile.time

power-benches: $(PART_BENCH) $(TOP_BENCH)

power-ratios: flat-inputs power-benches
	$(FLAT_ENV) FLAT_PART_BENCH=$(PART_BENCH) FLAT_TOP_BENCH=$(TOP_BENCH) FLAT_VIEWS=$(VIEW_DIR) \
	  FLAT_OUT_DIR=$(POWER_DIR) scripts/power.sh

flat-all: flat-timing insertion-delay power-ratios
