SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/top.mk
include tools/handoff.mk
include tools/sources.mk

# the own scripts read the platform from the environment
export FLOW_HOME

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# --release for the release's own run
SIGNOFF_FLAGS ?=
OUT = $(BUILD_DIR)/signoff

.PHONY: help bench early ci signoff

help:
	@echo "make bench     the testbench on the 850 MHz hand-off's RTL, through the sign-off command"
	@echo "make ci        what CI runs: bench, coverage and mutants of both levels and grades, slice flow to placement with its checks, early sign-off"
	@echo "make signoff   both grades' slices and tops from a clean build to GDS, then the full sign-off and the project's own scripts"
	@echo "make handoff   hand-off views of both grades' slices and tops from the signed-off layouts, with a manifest, in build/handoff/views"
	@echo "make grade-1g   the 1 GHz grade's slice and top to GDS and views, in build/slice_1g and build/top_1g"

# testbench on the RTL
bench: reve-source
	$(SIGNOFF) run signoff/viq_top_reve.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(OUT)/viq_top_reve.bench

ci-function: ci-function-slice ci-function-top ci-function-top-1g

ci-function-slice:
	$(SIGNOFF) run signoff/viq_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(OUT)/viq_slice.function

ci-function-top: reve-source
	$(SIGNOFF) run signoff/viq_top_reve.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(OUT)/viq_top_reve.function

ci-function-top-1g: reve-1g-source
	$(SIGNOFF) run signoff/viq_top_1g_reve.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(OUT)/viq_top_1g_reve.function

# slice to placement, its targets, equivalence, and early sign-off of both levels
ci-layout: reve-source slice-place-report slice-placed slice-eqcheck
	$(MAKE) own-checks-test
	scripts/check_floorplan.sh slice $(SLICE_PLACED_DEF) --netlist $(slice_NETLIST)
	$(SIGNOFF) run signoff/viq_slice.toml --early $(SLICE_PLACED_DEF) -j $(SIGNOFF_CORES) --out $(OUT)/viq_slice.early
	$(MAKE) top-synth
	$(SIGNOFF) run signoff/viq_top_reve.toml --early $(top_NETLIST) -j $(SIGNOFF_CORES) --out $(OUT)/viq_top_reve.early

# the 1 GHz grade's slice to placement with the floorplan check, and early
# sign-off of both its levels
SLICE_1G_PLACED_DEF = $(BUILD_DIR)/slice_1g/viq_slice_placed.def

ci-layout-1g: reve-1g-source
	$(MAKE) GRADE=1g slice-place-report slice-placed slice-eqcheck
	scripts/check_floorplan.sh slice $(SLICE_1G_PLACED_DEF) --config flow/viq_slice/config_1g.mk \
	  --netlist $(BUILD_DIR)/slice_1g/synth/viq_slice.v --log $(BUILD_DIR)/checks/viq_slice_1g.floorplan.log
	$(SIGNOFF) run signoff/viq_slice_1g.toml --early $(SLICE_1G_PLACED_DEF) -j $(SIGNOFF_CORES) --out $(OUT)/viq_slice_1g.early
	$(MAKE) GRADE=1g top-synth
	$(SIGNOFF) run signoff/viq_top_1g_reve.toml --early $(BUILD_DIR)/top_1g/synth/viq_top.v -j $(SIGNOFF_CORES) \
	  --out $(OUT)/viq_top_1g_reve.early

ci: ci-function ci-layout ci-layout-1g

.PHONY: ci-function ci-function-slice ci-function-top ci-function-top-1g ci-layout ci-layout-1g

# Both grades from a clean build to GDS, the sign-offs of the slices beside
# the tops' layouts, then the tops', and the project's own scripts; each step
# runs even if an earlier one fails, and the target fails if any of them
# does.
signoff:
	@status=0; \
	$(MAKE) reve-source reve-1g-source || status=1; \
	$(MAKE) slice-gds slice-views slice-eqcheck || status=1; \
	$(MAKE) grade-1g-slice || status=1; \
	$(MAKE) -j 4 signoff-slice signoff-slice-1g top-layout grade-1g-top SIGNOFF_CORES=3 || status=1; \
	$(MAKE) -j 2 signoff-top signoff-top-1g SIGNOFF_CORES=6 || status=1; \
	$(MAKE) own-checks-850 || status=1; \
	$(MAKE) own-checks-1g || status=1; \
	exit $$status

signoff-slice:
	$(SIGNOFF) run signoff/viq_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/viq_top_reve.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-slice-1g:
	$(SIGNOFF) run signoff/viq_slice_1g.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-1g:
	$(SIGNOFF) run signoff/viq_top_1g_reve.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

top-layout:
	$(MAKE) top-gds top-bumps top-picture

# the 1 GHz grade, hardened anew at both levels
grade-1g: grade-1g-slice grade-1g-top

grade-1g-slice: revb-source
	$(MAKE) GRADE=1g slice-gds slice-views slice-eqcheck

grade-1g-top: reve-1g-source
	$(MAKE) GRADE=1g top-layout

.PHONY: signoff-slice signoff-top signoff-slice-1g signoff-top-1g top-layout grade-1g grade-1g-slice grade-1g-top

# the project's own checks on a grade's sign-off runs and its sources
SLICE_RUN = $(OUT)/viq_slice
TOP_RUN = $(OUT)/viq_top_reve
OWN_SOURCE = $(REVE_SOURCE)
OWN_SIM_OUT = build/own_sim
export OWN_SIM_OUT

own-checks:
	@status=0; \
	scripts/four_state.sh $(OWN_SOURCE) || status=1; \
	scripts/bench_random_start.sh --source $(OWN_SOURCE) || status=1; \
	scripts/regport_powerup.sh --source $(OWN_SOURCE) || status=1; \
	scripts/regport_reset.sh --source $(OWN_SOURCE) || status=1; \
	scripts/scan_shift.sh --source $(OWN_SOURCE) $(SLICE_RUN) $(TOP_RUN) || status=1; \
	scripts/vt_share.sh --top $(TOP_RUN) --slice $(SLICE_RUN) || status=1; \
	scripts/flat_timing.sh --top $(TOP_RUN) --slice $(SLICE_RUN) || status=1; \
	scripts/port_clock.sh --top $(TOP_RUN) --slice $(SLICE_RUN) || status=1; \
	scripts/power_ratio.sh --source $(OWN_SOURCE) $(SLICE_RUN) $(TOP_RUN) || status=1; \
	scripts/ir_map.sh --full-load $(OWN_SIM_OUT)/power/levels.txt $(SLICE_RUN) $(TOP_RUN) || status=1; \
	exit $$status

own-checks-850: reve-source
	$(MAKE) own-checks OWN_SIM_OUT=build/own_sim/850

# the 1 GHz grade, and its spare reach and ECO margin at the register file,
# error unit and flush unit (Vilaine-IQ plan, Island distance and ECO margin)
ISLAND_DISTANCE_UM = 20
ECO_MARGIN_PS = 25
SPARE_UNITS = u_regs u_error u_flush

own-checks-1g: reve-1g-source
	@status=0; \
	$(MAKE) own-checks GRADE=1g OWN_SOURCE=$(REVE_1G_SOURCE) SLICE_RUN=$(OUT)/viq_slice_1g TOP_RUN=$(OUT)/viq_top_1g_reve \
	  OWN_SIM_OUT=build/own_sim/1g || status=1; \
	scripts/spare_distance.sh $(BUILD_DIR)/top_1g/viq_top_final.def --limit $(ISLAND_DISTANCE_UM) \
	  --prefixes "$(addsuffix .,$(SPARE_UNITS))" --out $(BUILD_DIR)/checks/viq_top_1g.spare_distance.txt || status=1; \
	scripts/unit_margin.sh $(OUT)/viq_top_1g_reve --margin $(ECO_MARGIN_PS) --units "$(SPARE_UNITS)" \
	  --out $(BUILD_DIR)/checks/viq_top_1g.unit_margin.txt || status=1; \
	exit $$status

# the own checks' tests on their bad inputs
own-checks-test:
	scripts/test_check_floorplan.sh
	scripts/test_own_sim.sh
	scripts/test_own_sta.sh --cases-only

.PHONY: own-checks own-checks-850 own-checks-1g own-checks-test
