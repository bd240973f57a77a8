SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/top.mk
include tools/handoff.mk
include tools/revb.mk
include tools/revc.mk
include tools/revd.mk

# the own scripts read the platform from the environment
export FLOW_HOME

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# --release for the release's own run
SIGNOFF_FLAGS ?=
OUT = $(BUILD_DIR)/signoff

.PHONY: help bench early ci signoff

help:
	@echo "make bench     the testbench on the RTL, through the sign-off command (both levels)"
	@echo "make ci        what CI runs: bench of every revision and mutants of the hand-off ones, slice flow to placement with its checks, early sign-off, of both grades"
	@echo "make signoff   every level from a clean build to GDS, then the full sign-off and the project's own scripts"
	@echo "make handoff   hand-off views of the slices, revision D and the 1 GHz tops from the signed-off layouts, with a manifest, in build/handoff/views"
	@echo "make grade-1g   the 1 GHz grade's slice and top to GDS and views, in build/slice_1g and build/top_1g"
	@echo "make revc-layout GRADE=1g   revision C as a metal-only change of the 1 GHz top, in build/revc_1g"
	@echo "make revd-layout   revision D as a functional change of revision B's top, in build/revd"

# testbench and mutants on the RTL
bench:
	$(SIGNOFF) run signoff/viq_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(OUT)/viq_top.bench

ci-function: ci-function-top ci-function-slice ci-function-revb ci-function-revc ci-function-revd

# Release 1.1's top and revision B are superseded at 850 MHz by revision D:
# CI runs their bench and coverage, and their mutants run in make signoff's
# full sign-off alone, to keep CI near 20 minutes.
ci-function-top:
	$(SIGNOFF) run signoff/viq_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(OUT)/viq_top.function

# revision B's bench on its patched copy
ci-function-revb: revb-source
	$(SIGNOFF) run signoff/viq_top_revb.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(OUT)/viq_top_revb.function

# revision C's on its copy, which is patched on top of revision B's
ci-function-revc: revc-source
	$(SIGNOFF) run signoff/viq_top_1g_revc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(OUT)/viq_top_1g_revc.function

# revision D's on its copy, which is patched on top of revision B's
ci-function-revd: revd-source
	$(SIGNOFF) run signoff/viq_top_revd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(OUT)/viq_top_revd.function

ci-function-slice:
	$(SIGNOFF) run signoff/viq_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(OUT)/viq_slice.function

# slice to placement, its targets, equivalence, and early sign-off of both levels
ci-layout: slice-place-report slice-placed slice-eqcheck
	$(MAKE) own-checks-test
	scripts/check_floorplan.sh slice $(SLICE_PLACED_DEF) --netlist $(slice_NETLIST)
	$(SIGNOFF) run signoff/viq_slice.toml --early $(SLICE_PLACED_DEF) -j $(SIGNOFF_CORES) --out $(OUT)/viq_slice.early
	$(MAKE) top-synth
	$(SIGNOFF) run signoff/viq_top.toml --early $(top_NETLIST) -j $(SIGNOFF_CORES) --out $(OUT)/viq_top.early

# the 1 GHz grade's slice to placement with the floorplan check, and early
# sign-off of both its levels
SLICE_1G_PLACED_DEF = $(BUILD_DIR)/slice_1g/viq_slice_placed.def

ci-layout-1g: grade-1g-source
	$(MAKE) GRADE=1g slice-place-report slice-placed slice-eqcheck
	scripts/check_floorplan.sh slice $(SLICE_1G_PLACED_DEF) --config flow/viq_slice/config_1g.mk \
	  --netlist $(BUILD_DIR)/slice_1g/synth/viq_slice.v --log $(BUILD_DIR)/checks/viq_slice_1g.floorplan.log
	$(SIGNOFF) run signoff/viq_slice_1g.toml --early $(SLICE_1G_PLACED_DEF) -j $(SIGNOFF_CORES) --out $(OUT)/viq_slice_1g.early
	$(MAKE) GRADE=1g top-synth
	$(SIGNOFF) run signoff/viq_top_1g.toml --early $(BUILD_DIR)/top_1g/synth/viq_top.v -j $(SIGNOFF_CORES) \
	  --out $(OUT)/viq_top_1g.early

# revision D's copy synthesized on revision B's choices, its equivalence
# with the copy's RTL, and early sign-off of its top
ci-layout-revd: revd-source
	$(MAKE) revd-eqcheck-synth
	$(SIGNOFF) run signoff/viq_top_revd.toml --early $(REVD_NETLIST) -j $(SIGNOFF_CORES) --out $(OUT)/viq_top_revd.early

ci: ci-function ci-layout ci-layout-1g ci-layout-revd

.PHONY: ci-function ci-function-top ci-function-slice ci-function-revb ci-function-revc ci-function-revd ci-layout ci-layout-1g ci-layout-revd

# every level from a clean build to GDS, the sign-offs of the slices beside
# the top's layout, then the tops', and the project's own scripts; each step
# runs even if an earlier one fails. The 1 GHz top keeps revision B's pins,
# so it is laid out after revision B; revision C is made on the 1 GHz top and
# revision D on revision B. The target fails if a build or any of the seven
# sign-offs fails, or an own script of a hand-off configuration (viq_slice
# with viq_top_revd, viq_slice_1g, viq_top_1g_revc). Release 1.1's top and
# revision B, superseded at 850 MHz by revision D, are checked too, and
# their own scripts' failures are printed and recorded in
# build/checks/superseded.txt without deciding the status.
SUPERSEDED_RECORD = $(BUILD_DIR)/checks/superseded.txt

signoff:
	@status=0; \
	$(MAKE) slice-gds slice-views slice-eqcheck || status=1; \
	$(MAKE) grade-1g-slice || status=1; \
	$(MAKE) -j 3 signoff-slice signoff-slice-1g top-layout || status=1; \
	$(MAKE) revb-layout || status=1; \
	$(MAKE) revd-layout || status=1; \
	$(MAKE) revd-eqcheck || status=1; \
	$(MAKE) grade-1g-top || status=1; \
	$(MAKE) GRADE=1g revc-layout || status=1; \
	$(MAKE) -j 5 signoff-top signoff-revb signoff-revd signoff-top-1g signoff-revc SIGNOFF_CORES=3 || status=1; \
	$(MAKE) own-checks-revd || status=1; \
	$(MAKE) own-checks-1g || status=1; \
	$(MAKE) own-checks-revc || status=1; \
	$(MAKE) own-checks-superseded; \
	exit $$status

# release 1.1's top and revision B: every own script, recorded, never failing
own-checks-superseded:
	@mkdir -p $(dir $(SUPERSEDED_RECORD))
	@: > $(SUPERSEDED_RECORD).new; \
	for target in own-checks own-checks-revb; do \
	  $(MAKE) $$target 2>&1 | tee $(BUILD_DIR)/checks/$$target.log; result=$${PIPESTATUS[0]}; \
	  { echo "$$target: exit $$result"; grep -E "FAILED|failed|FAIL" $(BUILD_DIR)/checks/$$target.log | grep -v "^make" || true; } \
	    >> $(SUPERSEDED_RECORD).new; \
	done; \
	mv $(SUPERSEDED_RECORD).new $(SUPERSEDED_RECORD); \
	echo "superseded configurations, not deciding the status (release 1.1's top, revision B):"; \
	cat $(SUPERSEDED_RECORD)

signoff-slice:
	$(SIGNOFF) run signoff/viq_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/viq_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-revb:
	$(SIGNOFF) run signoff/viq_top_revb.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-revd:
	$(SIGNOFF) run signoff/viq_top_revd.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-slice-1g:
	$(SIGNOFF) run signoff/viq_slice_1g.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-1g:
	$(SIGNOFF) run signoff/viq_top_1g.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-revc:
	$(SIGNOFF) run signoff/viq_top_1g_revc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

top-layout:
	$(MAKE) top-gds top-bumps top-picture

# the 1 GHz grade: revision B's sources, with the register port's reset guard
# at the top, hardened anew at both levels
grade-1g: grade-1g-slice grade-1g-top

grade-1g-slice: revb-source
	$(MAKE) GRADE=1g slice-gds slice-views slice-eqcheck

grade-1g-top: grade-1g-source
	@test -f $(REVB_FINAL_DEF) || { echo "the 1 GHz top keeps revision B's pins: make revb-layout first"; exit 1; }
	$(MAKE) GRADE=1g top-layout

.PHONY: signoff-slice signoff-top signoff-revb signoff-revd own-checks-superseded signoff-slice-1g signoff-top-1g signoff-revc top-layout
.PHONY: grade-1g grade-1g-slice grade-1g-top

# the project's own checks on the sign-off runs of both levels; revision B
# runs them on its patched sources and its own top run
SLICE_RUN = $(OUT)/viq_slice
TOP_RUN = $(OUT)/viq_top
OWN_SOURCE = .
OWN_SIM_OUT = build/own_sim
export OWN_SIM_OUT

own-checks:
	@status=0; \
	scripts/four_state.sh $(OWN_SOURCE) || status=1; \
	scripts/bench_random_start.sh --source $(OWN_SOURCE) || status=1; \
	scripts/regport_powerup.sh --source $(OWN_SOURCE) || status=1; \
	scripts/scan_shift.sh --source $(OWN_SOURCE) $(SLICE_RUN) $(TOP_RUN) || status=1; \
	scripts/vt_share.sh --top $(TOP_RUN) --slice $(SLICE_RUN) || status=1; \
	scripts/flat_timing.sh --top $(TOP_RUN) --slice $(SLICE_RUN) || status=1; \
	scripts/port_clock.sh --top $(TOP_RUN) --slice $(SLICE_RUN) || status=1; \
	scripts/power_ratio.sh --source $(OWN_SOURCE) $(SLICE_RUN) $(TOP_RUN) || status=1; \
	scripts/ir_map.sh --full-load $(OWN_SIM_OUT)/power/levels.txt $(SLICE_RUN) $(TOP_RUN) || status=1; \
	exit $$status

own-checks-revb: revb-source
	$(MAKE) own-checks OWN_SOURCE=$(REVB_SOURCE) TOP_RUN=$(OUT)/viq_top_revb OWN_SIM_OUT=build/own_sim/revb

# revision D, the 850 MHz hand-off: its patched sources and its own top run,
# with the 850 MHz slice's
own-checks-revd: revd-source
	$(MAKE) own-checks OWN_SOURCE=$(REVD_SOURCE) TOP_RUN=$(OUT)/viq_top_revd OWN_SIM_OUT=build/own_sim/revd

# the 1 GHz grade: its copy of revision B's sources, the grade's runs and constraints,
# and the base's spare reach and ECO margin at the register file, error unit
# and flush unit (Vilaine-IQ plan, Island distance and ECO margin)
ISLAND_DISTANCE_UM = 20
ECO_MARGIN_PS = 25
SPARE_UNITS = u_regs u_error u_flush

own-checks-1g: grade-1g-source
	@status=0; \
	$(MAKE) own-checks GRADE=1g OWN_SOURCE=$(GRADE_1G_SOURCE) SLICE_RUN=$(OUT)/viq_slice_1g TOP_RUN=$(OUT)/viq_top_1g \
	  OWN_SIM_OUT=build/own_sim/1g || status=1; \
	scripts/spare_distance.sh $(BUILD_DIR)/top_1g/viq_top_final.def --limit $(ISLAND_DISTANCE_UM) \
	  --prefixes "$(addsuffix .,$(SPARE_UNITS))" --out $(BUILD_DIR)/checks/viq_top_1g.spare_distance.txt || status=1; \
	scripts/unit_margin.sh $(OUT)/viq_top_1g --margin $(ECO_MARGIN_PS) --units "$(SPARE_UNITS)" \
	  --out $(BUILD_DIR)/checks/viq_top_1g.unit_margin.txt || status=1; \
	exit $$status

# revision C: its patched sources, the 1 GHz slices and its own top run
own-checks-revc: revc-source
	$(MAKE) own-checks GRADE=1g OWN_SOURCE=$(REVC_SOURCE) SLICE_RUN=$(OUT)/viq_slice_1g TOP_RUN=$(OUT)/viq_top_1g_revc \
	  OWN_SIM_OUT=build/own_sim/revc

# the own checks' tests on their bad inputs
own-checks-test:
	scripts/test_check_floorplan.sh
	scripts/test_own_sim.sh
	scripts/test_own_sta.sh --cases-only

.PHONY: own-checks own-checks-revb own-checks-revd own-checks-1g own-checks-revc own-checks-test

# 1 GHz census: release 1.2's layouts timed with the grade's constraints. The
# sign-off runs and flat timing fail setup by design, so the path census
# decides the target's status.
CENSUS_1G = $(BUILD_DIR)/census_1g

census-1g:
	-$(SIGNOFF) run signoff/census_1g/viq_slice.toml --only slack,clocks -j $(SIGNOFF_CORES) --out $(CENSUS_1G)/slice
	-$(SIGNOFF) run signoff/census_1g/viq_top.toml --only slack,clocks -j $(SIGNOFF_CORES) --out $(CENSUS_1G)/top
	-VIQ_GRADE=1g scripts/flat_timing.sh --top $(CENSUS_1G)/top --slice $(CENSUS_1G)/slice --out $(CENSUS_1G)/flat \
	  --jobs $(SIGNOFF_CORES)
	VIQ_GRADE=1g scripts/path_census.sh --top $(CENSUS_1G)/top --slice $(CENSUS_1G)/slice --out $(CENSUS_1G)/classes \
	  --jobs $(SIGNOFF_CORES)

.PHONY: census-1g
