# ============================================================================
# checks.mk: tests, sign-off checks and CI
# ============================================================================

SIGNOFF      = signoff run
SIGNOFF_OUT  = build/signoff
CHECK_CORES ?= 6

.PHONY: test bench bench-gating mutants coverage model model-test window-depth reset-crossings early ci

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) signoff/hmb_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/top_bench -j $(CHECK_CORES)
	$(SIGNOFF) signoff/hmb_part.toml --only lock,design,bench --out $(SIGNOFF_OUT)/part_bench -j $(CHECK_CORES)

# The register enables that the power ratios rest on, watched in the RTL
# alone, since the monitor reads RTL names
bench-gating:
	BENCH_DEFINES=+define+HMB_GATING_CHECK tb/run_bench.sh

mutants:
	$(SIGNOFF) signoff/hmb_top.toml --only mutants --out $(SIGNOFF_OUT)/top_mutants -j $(CHECK_CORES)
	$(SIGNOFF) signoff/hmb_part.toml --only mutants --out $(SIGNOFF_OUT)/part_mutants -j $(CHECK_CORES)

# Coverage runs in CI from RTL freeze on
coverage:
	$(SIGNOFF) signoff/hmb_top.toml --only coverage --out $(SIGNOFF_OUT)/top_coverage -j $(CHECK_CORES)
	$(SIGNOFF) signoff/hmb_part.toml --only coverage --out $(SIGNOFF_OUT)/part_coverage -j $(CHECK_CORES)

model-test:
	python3 -m unittest model/test_model.py

test: model-test bench bench-gating coverage mutants

# The Murphi models run outside CI
model:
	scripts/run_model.sh

window-depth:
	scripts/window_depth.sh

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------

# The RTL in functional mode, with the kit's clock gate and SRAM read from
# Liberty as black boxes
KIT_LIBS             = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_CROSSING_LIBS  = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT_LIBS)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib

reset-crossings:
	python3 scripts/reset_crossings.py --design design.json --out build/reset_crossings \
	  $(foreach lib,$(RESET_CROSSING_LIBS),--liberty $(lib))

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------

early:
	$(SIGNOFF) signoff/hmb_part.toml --early $(PART_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/part_early -j $(CHECK_CORES)
	$(SIGNOFF) signoff/hmb_top.toml --early $(TOP_EARLY_NETLIST) --out $(SIGNOFF_OUT)/top_early -j $(CHECK_CORES)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# The flow and the function checks share the machine: the flow takes eight
# threads, the checks six and the reset crossing check one.
ci:
	mkdir -p build/ci
	( $(MAKE) --no-print-directory test > build/ci/test.log 2>&1; echo $$? > build/ci/test.status ) & \
	( $(MAKE) --no-print-directory flow-ci early-netlists early > build/ci/flow.log 2>&1; echo $$? > build/ci/flow.status ) & \
	( $(MAKE) --no-print-directory reset-crossings > build/ci/reset_crossings.log 2>&1; echo $$? > build/ci/reset_crossings.status ) & \
	wait
	tail -n 40 build/ci/test.log
	tail -n 40 build/ci/flow.log
	tail -n 40 build/ci/reset_crossings.log
	test "$$(cat build/ci/test.status)" = 0
	test "$$(cat build/ci/flow.status)" = 0
	test "$$(cat build/ci/reset_crossings.status)" = 0
