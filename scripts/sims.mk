# ============================================================================
# sims.mk: scan shift, four-state and BIST fault simulations
# ============================================================================

# Level and netlist, e.g. LEVEL=hmb_top NETLIST=build/sims/placed/hmb_top.v.
# The top also reads the partition's netlist, PART_NETLIST.
LEVEL        ?= hmb_part
NETLIST      ?= build/flow/results/ihp-sg13g2/$(LEVEL)/$(if $(filter hmb_top,$(LEVEL)),$(TOP_VARIANT),$(PART_VARIANT))/6_final.v
PART_NETLIST ?= build/flow/results/ihp-sg13g2/hmb_part/$(PART_VARIANT)/6_final.v

.PHONY: scan-shift xcheck bist-faults bist-faults-rtl

scan-shift:
	scripts/scan_shift.sh $(LEVEL) $(NETLIST) $(if $(filter hmb_top,$(LEVEL)),$(PART_NETLIST))

xcheck:
	scripts/xcheck.sh $(LEVEL) $(NETLIST) $(if $(filter hmb_top,$(LEVEL)),$(PART_NETLIST))

# Memory BIST fault run, by default on sign-off's final netlists of both
# levels, the top's netlist instantiating the partition's four times
BIST_TOP_NETLIST  ?= build/signoff/hmb_top/layout/final.v
BIST_PART_NETLIST ?= build/signoff/hmb_part/layout/final.v

bist-faults:
	scripts/bist_faults.sh netlist $(BIST_TOP_NETLIST) $(BIST_PART_NETLIST)

bist-faults-rtl:
	scripts/bist_faults.sh rtl
