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
# Layout checks that sign-off leaves out
# ----------------------------------------------------------------------------

# On a level's GDS (LEVEL, default the top; the variants of PART_VARIANT and
# TOP_VARIANT). antenna-strict counts the macros' metal and gates and a diode
# or driver only from the metal that joins it (scripts/antenna_strict.sh);
# drc-extra runs the kit's main deck with its recommended rules, its extra
# rules (sg13g2_maximal.drc) and an own check of TM2.bR in tiles
# (scripts/drc_extra.sh). antenna-fixture and drc-fixture show each check
# failing on a small layout with faults, some of which the kit's own decks
# pass.
LAYOUT_CHECK_LEVEL ?= hmb_top
LAYOUT_CHECK_GDS   ?= $(if $(filter hmb_top,$(LAYOUT_CHECK_LEVEL)),$(TOP_LAYOUT),$(PART_LAYOUT))/6_final.gds
LAYOUT_CHECK_OUT    = build/layout_checks/$(LAYOUT_CHECK_LEVEL)
LAYOUT_CHECK_JOBS  ?= 4
DRC_TILE_UM        ?= 500
ANTENNA_FIXTURE     = build/layout_checks/fixture
DRC_FIXTURE         = build/layout_checks/drc_fixture

.PHONY: antenna-strict drc-extra antenna-fixture drc-fixture grid-image

antenna-strict:
	scripts/antenna_strict.sh $(LAYOUT_CHECK_GDS) $(LAYOUT_CHECK_LEVEL) $(LAYOUT_CHECK_OUT)/antenna $(LAYOUT_CHECK_JOBS)

drc-extra:
	scripts/drc_extra.sh $(LAYOUT_CHECK_GDS) $(LAYOUT_CHECK_LEVEL) $(LAYOUT_CHECK_OUT)/drc $(LAYOUT_CHECK_JOBS) $(DRC_TILE_UM)

# TopMetal1 and TopMetal2 of a level's GDS, for the run records
grid-image:
	mkdir -p $(FLOW_BUILD)/images
	$(PYTHON_EXE) scripts/grid_image.py $(LAYOUT_CHECK_GDS) $(LAYOUT_CHECK_LEVEL) \
	  $(FLOW_BUILD)/images/$(LAYOUT_CHECK_LEVEL)_grid.png

# The bad gate (x 0.65) and the one whose diode only Metal2 joins (x 400.65)
# must be listed, and the gate with a diode on Metal1 (x 200.65) must not.
antenna-fixture:
	rm -rf $(ANTENNA_FIXTURE)
	mkdir -p $(ANTENNA_FIXTURE)
	$(PYTHON_EXE) scripts/antenna_fixture.py $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(ANTENNA_FIXTURE)/fixture.gds
	! scripts/antenna_strict.sh $(ANTENNA_FIXTURE)/fixture.gds antenna_fixture $(ANTENNA_FIXTURE) 1
	grep -q "gate in cell antenna_fixture at (0.650, " $(ANTENNA_FIXTURE)/summary.txt
	grep -q "gate in cell antenna_fixture at (400.650, " $(ANTENNA_FIXTURE)/summary.txt
	! grep -q "gate in cell antenna_fixture at (200.650, " $(ANTENNA_FIXTURE)/summary.txt
	@echo "antenna-fixture: PASS: the strict check lists the unprotected gate and the one whose diode only Metal2 joins, and not the guarded one"

# Slt.c.TM1 once (the 40 um strap) and TM2.bR twice (the 4 um pair, which
# crosses a tile line and counts in both tiles), and nothing in the last
# tile, whose shapes break neither rule
drc-fixture:
	rm -rf $(DRC_FIXTURE)
	mkdir -p $(DRC_FIXTURE)
	$(PYTHON_EXE) scripts/drc_fixture.py $(DRC_FIXTURE)/fixture.gds
	! scripts/drc_extra.sh $(DRC_FIXTURE)/fixture.gds drc_fixture $(DRC_FIXTURE)/out 3 400
	grep -q "3 markers in 2 rules" $(DRC_FIXTURE)/out/summary.txt
	grep -q "maximal Slt.c.TM1: 1 of .* at (120.00, 150.00)" $(DRC_FIXTURE)/out/summary.txt
	grep -q "own TM2.bR: 2 of .* at (355.00, 122.00), (445.00, 122.00)" $(DRC_FIXTURE)/out/summary.txt
	@echo "drc-fixture: PASS: drc-extra lists the 40 um TopMetal1 strap and the TopMetal2 pair 4 um apart, and not the shapes that meet both rules"

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# The flow and the function checks share the machine: the flow takes eight
# threads, the checks six and the reset crossing check one.
ci:
	mkdir -p build/ci
	( $(MAKE) --no-print-directory test > build/ci/test.log 2>&1; echo $$? > build/ci/test.status ) & \
	( $(MAKE) --no-print-directory flow-ci early-netlists early > build/ci/flow.log 2>&1; echo $$? > build/ci/flow.status ) & \
	( $(MAKE) --no-print-directory reset-crossings antenna-fixture drc-fixture > build/ci/reset_crossings.log 2>&1; echo $$? > build/ci/reset_crossings.status ) & \
	wait
	tail -n 40 build/ci/test.log
	tail -n 40 build/ci/flow.log
	tail -n 40 build/ci/reset_crossings.log
	test "$$(cat build/ci/test.status)" = 0
	test "$$(cat build/ci/flow.status)" = 0
	test "$$(cat build/ci/reset_crossings.status)" = 0
