# ============================================================================
# sims.mk: scan shift and four-state netlist simulations
# ============================================================================

# Level and netlist, e.g. LEVEL=hmb_top NETLIST=build/sims/placed/hmb_top.v.
# The top also reads the partition's netlist, PART_NETLIST.
LEVEL        ?= hmb_part
NETLIST      ?= build/flow/results/ihp-sg13g2/$(LEVEL)/base/6_final.v
PART_NETLIST ?= build/flow/results/ihp-sg13g2/hmb_part/base/6_final.v

.PHONY: scan-shift xcheck

scan-shift:
	scripts/scan_shift.sh $(LEVEL) $(NETLIST) $(if $(filter hmb_top,$(LEVEL)),$(PART_NETLIST))

xcheck:
	scripts/xcheck.sh $(LEVEL) $(NETLIST) $(if $(filter hmb_top,$(LEVEL)),$(PART_NETLIST))
