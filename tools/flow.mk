VIQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export VIQ_ROOT

# the including makefile keeps its own default goal
flow_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
THREADS ?= 6
EQCHECK_WALL_S ?= 1200

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
OPENROAD ?= openroad

include $(VIQ_ROOT)/flow/common/asap7.mk

# libraries and cell views
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_FILES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
asap7_libs = $(foreach vt,$(ASAP7_USE_VT),$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(ASAP7_LIB_FILES))))
SLOW_LIBS = $(call asap7_libs,SS)
FAST_LIBS = $(call asap7_libs,FF)
CELL_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# Speed grade: empty for 850 MHz. GRADE=1g builds the 1 GHz grade in
# folders of its own, and the constraints take their period and budgets from
# VIQ_GRADE. The slice's sources are the same in every copy; the 1 GHz grade
# keeps revision B's path for them. The top of each grade is built from its
# revision E copy (tools/sources.mk).
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
GRADE_RTL_ROOT = $(if $(GRADE),$(BUILD_DIR)/revb/source/)
GRADE_TOP_RTL_ROOT = $(BUILD_DIR)/reve$(GRADE_SUFFIX)/source/
slice_SOURCE = $(if $(GRADE),$(BUILD_DIR)/revb/source/design.json)
top_SOURCE = $(GRADE_TOP_RTL_ROOT)design.json
GRADE_STAMP = $(if $(GRADE),echo grade $(GRADE),true)
# the 1 GHz grade's base layers carry spare cells, placed after global placement
SPARE_FILES = $(if $(GRADE),flow/common/spares.tcl)
ifneq ($(GRADE),)
export VIQ_GRADE = $(GRADE)
endif

# levels
WRAPPER_RTL = rtl/viq_clock_gate.sv rtl/viq_sync.sv rtl/viq_reset_sync.sv
SHARED_SDC = $(filter-out constraints/viq_%,$(wildcard constraints/*.sdc))

slice_TOP = viq_slice
slice_RTL = $(addprefix $(GRADE_RTL_ROOT),rtl/viq_pkg.sv $(WRAPPER_RTL) $(sort $(wildcard rtl/viq_slice*.sv)))
slice_SDC = constraints/viq_slice_flow.sdc
slice_BOXES =
slice_MACRO_LIBS ?=

top_TOP = viq_top
top_RTL = $(addprefix $(GRADE_TOP_RTL_ROOT),rtl/viq_pkg.sv $(WRAPPER_RTL) $(sort $(wildcard rtl/viq_top*.sv)) rtl/viq_slice.sv)
top_SDC = constraints/viq_top_flow.sdc
top_BOXES = viq_slice

# a timing view of the slice, once there is one, times the paths across it
top_MACRO_LIBS ?=

.PHONY: FORCE
FORCE:

# A stamp holds a hash of its inputs' content and settings, and is rewritten
# only when they change, so a step reruns for a changed input and never for a
# newer date alone. The hash goes to a file of the shell's own, since two
# makes that share a source copy can check one stamp at once.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); $(2); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# synthesis, one netlist a level
define synthesis_rules
$(1)_DIR = $(BUILD_DIR)/$(1)$(GRADE_SUFFIX)
$(1)_NETLIST = $$($(1)_DIR)/synth/$$($(1)_TOP).v
$(1)_SYNTH_WORDS = top $$($(1)_TOP) out $$($(1)_DIR)/synth sdc $$($(1)_SDC) threads $(THREADS) \
  blackboxes "$$($(1)_BOXES)" macro_libs "$$($(1)_MACRO_LIBS)" dont_use "$$(VIQ_DONT_USE)" libs "$$(SLOW_LIBS)" rtl "$$($(1)_RTL)"

$$($(1)_DIR)/stamps/synth: FORCE | $$($(1)_SOURCE)
	$$(call content_stamp,$$($(1)_RTL) $$($(1)_SDC) $$(wildcard constraints/$$($(1)_TOP)_*.sdc) $$(SHARED_SDC) \
	  tools/synth.tcl flow/common/asap7.mk $$(SLOW_LIBS) $$($(1)_MACRO_LIBS),$(GATESYN) --version; echo '$$($(1)_SYNTH_WORDS)'; $$(GRADE_STAMP))

$$($(1)_NETLIST): $$($(1)_DIR)/stamps/synth
	@mkdir -p $$(@D)
	$(GATESYN) tools/synth.tcl $$($(1)_SYNTH_WORDS) > $$($(1)_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/synth/synth.log; exit 1; }
	@if grep -E "SDC-0[0-9][0-9]" $$($(1)_DIR)/synth/synth.log; then \
	  echo "constraints that synthesis could not apply"; rm -f $$@; exit 1; fi
	@grep -E "FLOW-04[0-2]|SEQ-011" $$($(1)_DIR)/synth/synth.log || true
	@cat $$($(1)_DIR)/synth/$$($(1)_TOP).counts

.PHONY: $(1)-synth
$(1)-synth: $$($(1)_NETLIST)
endef
$(foreach level,slice top,$(eval $(call synthesis_rules,$(level))))

# Slice layout in the stock flow, with laypnr in place of openroad. The stock
# flow hands its own command line on to further makes, and the settings of
# this one would break its quoting, so they are cleared.
slice_CONFIG ?= flow/viq_slice/config$(GRADE_SUFFIX).mk
SLICE_WORK = $(abspath $(slice_DIR))
SLICE_RESULTS = $(SLICE_WORK)/results
# Stages of the stock flow read settings of later ones (the floorplan sets
# the routing layers, and its repair takes the margins), so every stage
# hashes all of them.
# the grade's outline follows its synthesis
SLICE_OUTLINE = $(if $(GRADE),flow/viq_slice/outline.tcl)
SLICE_SETTINGS = $(slice_CONFIG) flow/viq_slice/config.mk flow/viq_slice/route.mk flow/common/asap7.mk
ORFS_SLICE = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(slice_CONFIG)) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(SLICE_WORK) \
  RESULTS_DIR=$(SLICE_RESULTS) LOG_DIR=$(SLICE_WORK)/logs REPORTS_DIR=$(SLICE_WORK)/reports \
  OBJECTS_DIR=$(SLICE_WORK)/objects OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(VIQ_SLICE_DONT_USE)' SYNTH_NETLIST_FILES=$(abspath $(slice_NETLIST)) CTS_ARGS='$(SLICE_CTS_ARGS)'
ORFS_STAMP = $(LAYPNR) --version; echo '$(VIQ_SLICE_DONT_USE)'; $(GRADE_STAMP)

# The tree builder spends skew on timing unless -max_skew bounds it. The
# signoff check holds the port registers to 30 ps of the mean arrival, so the
# whole tree gets 30 ps. These arguments replace the stock flow's CTS_*. The
# buffers are LVT, because the root clock gate and the inferred gates take the
# clock a tree's delay ahead of their registers and scan_en must reach their
# test enables before that.
SLICE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

$(slice_DIR)/stamps/floorplan: FORCE | $(slice_NETLIST)
	$(call content_stamp,$(slice_NETLIST) $(slice_SDC) $(SHARED_SDC) $(wildcard constraints/viq_slice_*.sdc) \
	  $(SLICE_SETTINGS) flow/viq_slice/floorplan.tcl flow/viq_slice/pdn.tcl flow/common/scan_swap.tcl $(SLICE_OUTLINE),$(ORFS_STAMP))

$(SLICE_RESULTS)/2_floorplan.odb: $(slice_DIR)/stamps/floorplan
	@mkdir -p $(SLICE_RESULTS)
	cp $(slice_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(slice_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(ORFS_SLICE) do-1_synth do-floorplan

$(slice_DIR)/stamps/place: FORCE | $(SLICE_RESULTS)/2_floorplan.odb
	$(call content_stamp,$(slice_DIR)/stamps/floorplan $(SLICE_SETTINGS) flow/common/scan_stitch.tcl \
	  flow/common/scan_enable_tree.tcl $(SPARE_FILES),$(ORFS_STAMP))

$(SLICE_RESULTS)/3_place.odb: $(slice_DIR)/stamps/place
	$(ORFS_SLICE) do-place

# Timing at placement, and the checks that stop the flow: unconstrained or
# unclocked endpoints, constraints that match nothing, open supply pins and
# an illegal placement.
$(slice_DIR)/stamps/place_report: FORCE | $(SLICE_RESULTS)/3_place.odb
	$(call content_stamp,$(slice_DIR)/stamps/place flow/common/report_placed.tcl,$(ORFS_STAMP))

$(SLICE_WORK)/reports/3_placed_timing.rpt: $(slice_DIR)/stamps/place_report
	@if grep -E "STA-036[0-9]|STA-0471" $(SLICE_WORK)/logs/1_synth.log; then \
	  echo "constraints that match nothing"; exit 1; fi
	$(ORFS_SLICE) run RUN_SCRIPT=$(VIQ_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_timing \
	  > /dev/null; status=$$?; \
	  grep -E "^corner|^cells|^scan_en|^Design area|^fault" $(SLICE_WORK)/logs/3_placed_timing.log; exit $$status

# clock tree
$(slice_DIR)/stamps/cts: FORCE | $(SLICE_RESULTS)/3_place.odb
	$(call content_stamp,$(slice_DIR)/stamps/place $(SLICE_SETTINGS) flow/common/clock_root.tcl \
	  flow/common/post_cts.tcl,$(ORFS_STAMP); echo '$(SLICE_CTS_ARGS)')

$(SLICE_RESULTS)/4_cts.odb: $(slice_DIR)/stamps/cts
	$(ORFS_SLICE) do-cts
	@grep -E "^clock root|^post-tree|CTS-0911" $(SLICE_WORK)/logs/4_1_cts.log || true

# global route with its repairs, then detailed route and fill cells
$(slice_DIR)/stamps/grt: FORCE | $(SLICE_RESULTS)/4_cts.odb
	$(call content_stamp,$(slice_DIR)/stamps/cts flow/viq_slice/global_route.tcl,$(ORFS_STAMP))

$(SLICE_RESULTS)/5_1_grt.odb: $(slice_DIR)/stamps/grt
	$(ORFS_SLICE) do-5_1_grt
	@grep -E "GRT-9038|GRT-9010|GRT-9011|^global route" $(SLICE_WORK)/logs/5_1_grt.log | tail -6

$(slice_DIR)/stamps/route: FORCE | $(SLICE_RESULTS)/5_1_grt.odb
	$(call content_stamp,$(slice_DIR)/stamps/grt,$(ORFS_STAMP))

$(SLICE_RESULTS)/5_route.odb: $(slice_DIR)/stamps/route
	$(ORFS_SLICE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -E "DRT-9[0-9]*\] .*violation|Number of violations|ANT-" $(SLICE_WORK)/logs/5_2_route.log | tail -4

# Finished layout: the stock final step, then the DEF for sign-off, written
# from the final database so that the keep-out's obstructions stay in it.
SLICE_FINAL_DEF = $(slice_DIR)/viq_slice_final.def
SLICE_GDS = $(slice_DIR)/viq_slice.gds

$(slice_DIR)/stamps/final: FORCE | $(SLICE_RESULTS)/5_route.odb
	$(call content_stamp,$(slice_DIR)/stamps/route flow/common/write_final.tcl,$(ORFS_STAMP))

$(SLICE_RESULTS)/6_final.odb $(SLICE_FINAL_DEF) &: $(slice_DIR)/stamps/final
	$(ORFS_SLICE) do-finish
	@mkdir -p $(slice_DIR)/final
	RESULTS_DIR=$(SLICE_RESULTS) FINAL_DEF=$(SLICE_FINAL_DEF).new \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/common/write_final.tcl > $(slice_DIR)/final/write.log 2>&1 \
	  || { tail -20 $(slice_DIR)/final/write.log; exit 1; }
	mv $(SLICE_FINAL_DEF).new $(SLICE_FINAL_DEF)

# The stock flow streams its own DEF with the platform's layer map, and its
# technology file finds the LEFs from the results folder, so the GDS is made
# there and copied out.
$(slice_DIR)/stamps/gds: FORCE | $(SLICE_RESULTS)/6_final.odb
	$(call content_stamp,$(slice_DIR)/stamps/final,$(ORFS_STAMP))

$(SLICE_GDS): $(slice_DIR)/stamps/gds
	$(ORFS_SLICE) do-gds
	@if grep -iE "warn.*(lef|via)|ERROR" $(SLICE_WORK)/logs/6_1_merge.log; then \
	  echo "the GDS merge warned about its views"; exit 1; fi
	cp $(SLICE_RESULTS)/6_final.gds $@.new && mv $@.new $@

# placed layout as DEF, its netlist, and a picture
SLICE_PLACED_DEF = $(slice_DIR)/viq_slice_placed.def
SLICE_PLACED_NETLIST = $(slice_DIR)/placed/viq_slice.v
SLICE_PICTURE = $(slice_DIR)/viq_slice_placed.png

$(slice_DIR)/stamps/placed: FORCE | $(SLICE_RESULTS)/3_place.odb
	$(call content_stamp,$(slice_DIR)/stamps/place flow/common/write_placed.tcl,$(ORFS_STAMP))

$(SLICE_PLACED_DEF) $(SLICE_PLACED_NETLIST) &: $(slice_DIR)/stamps/placed
	@mkdir -p $(slice_DIR)/placed
	RESULTS_DIR=$(SLICE_RESULTS) PLACED_DEF=$(SLICE_PLACED_DEF) PLACED_NETLIST=$(SLICE_PLACED_NETLIST) \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/common/write_placed.tcl > $(slice_DIR)/placed/write.log 2>&1 \
	  || { tail -20 $(slice_DIR)/placed/write.log; exit 1; }

$(slice_DIR)/stamps/picture: FORCE | $(SLICE_PLACED_DEF)
	$(call content_stamp,$(slice_DIR)/stamps/placed flow/common/picture.tcl,$(OPENROAD) -version)

$(SLICE_PICTURE): $(slice_DIR)/stamps/picture
	QT_QPA_PLATFORM=offscreen LEFS='$(CELL_LEFS)' LAYOUT_DEF=$(SLICE_PLACED_DEF) PICTURE=$@ \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/common/picture.tcl > $(slice_DIR)/placed/picture.log 2>&1 \
	  || { tail -20 $(slice_DIR)/placed/picture.log; exit 1; }

# Views for the top: the abstract and one timing model a corner, each corner
# in a session of its own, from the routed slice with extracted parasitics.
# Each file is written aside and moved in whole, because the top reads them.
SLICE_VIEWS = $(slice_DIR)/viq_slice.lef $(slice_DIR)/viq_slice_slow.lib $(slice_DIR)/viq_slice_typical.lib \
  $(slice_DIR)/viq_slice_fast.lib $(slice_DIR)/viq_slice_slow.insertion $(slice_DIR)/viq_slice_fast.insertion
TYPICAL_LIBS = $(call asap7_libs,TT)
VIEW_RUN = RESULTS_DIR=$(SLICE_RESULTS) FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=$(slice_TOP) \
  VIEW_SDC=constraints/viq_slice_views.sdc $(LAYPNR) -no_init -threads $(THREADS) -exit flow/common/write_views.tcl

$(slice_DIR)/stamps/views: FORCE | $(SLICE_RESULTS)/6_final.odb
	$(call content_stamp,$(slice_DIR)/stamps/final flow/common/write_views.tcl constraints/viq_slice_views.sdc \
	  $(SHARED_SDC) $(wildcard constraints/viq_slice_*.sdc),$(ORFS_STAMP))

$(SLICE_VIEWS) &: $(slice_DIR)/stamps/views
	@mkdir -p $(slice_DIR)/views.new
	VIEW_LIBS='$(SLOW_LIBS)' VIEW_NAME=viq_slice_slow VIEW_LIB=$(slice_DIR)/views.new/viq_slice_slow.lib \
	  VIEW_INSERTION=$(slice_DIR)/views.new/viq_slice_slow.insertion VIEW_LEF=$(slice_DIR)/views.new/viq_slice.lef $(VIEW_RUN) > $(slice_DIR)/views.new/slow.log 2>&1 \
	  || { tail -20 $(slice_DIR)/views.new/slow.log; exit 1; }
	VIEW_LIBS='$(TYPICAL_LIBS)' VIEW_NAME=viq_slice_typical VIEW_LIB=$(slice_DIR)/views.new/viq_slice_typical.lib \
	  $(VIEW_RUN) > $(slice_DIR)/views.new/typical.log 2>&1 \
	  || { tail -20 $(slice_DIR)/views.new/typical.log; exit 1; }
	VIEW_LIBS='$(FAST_LIBS)' VIEW_NAME=viq_slice_fast VIEW_LIB=$(slice_DIR)/views.new/viq_slice_fast.lib \
	  VIEW_INSERTION=$(slice_DIR)/views.new/viq_slice_fast.insertion $(VIEW_RUN) > $(slice_DIR)/views.new/fast.log 2>&1 \
	  || { tail -20 $(slice_DIR)/views.new/fast.log; exit 1; }
	@grep -h "^view" $(slice_DIR)/views.new/*.log
	for view in $(notdir $(SLICE_VIEWS)); do mv $(slice_DIR)/views.new/$$view $(slice_DIR)/$$view; done

# Equivalence of the placed netlist and the RTL with scan shift off. eqcheck
# refuses links and inputs in its own folder, so it runs in the real path of
# the job folder with the inputs one level below.
SLICE_EQ = $(slice_DIR)/eqcheck
comma = ,
space = $() $()

$(slice_DIR)/stamps/eqcheck: FORCE | $(SLICE_PLACED_NETLIST)
	$(call content_stamp,$(SLICE_PLACED_NETLIST) $(slice_RTL) $(slice_DIR)/synth/hints/hints.lec \
	  tools/eqcheck_job.yaml tools/eqcheck_copy.tcl,$(EQCHECK) --version; $(GATESYN) --version; echo '$(SLOW_LIBS)')

$(SLICE_EQ)/pass: $(slice_DIR)/stamps/eqcheck
	rm -rf $(SLICE_EQ) && mkdir -p $(SLICE_EQ)/in
	$(GATESYN) ref --top $(slice_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(SLICE_EQ)/in/reference.v $(slice_RTL) > $(SLICE_EQ)/reference.log 2>&1 \
	  || { tail -20 $(SLICE_EQ)/reference.log; exit 1; }
	tclsh tools/eqcheck_copy.tcl $(SLICE_PLACED_NETLIST) $(SLICE_EQ)/in/netlist.v scan_out
	cp -r $(slice_DIR)/synth/hints $(SLICE_EQ)/in/hints
	sed -e 's|@TOP@|$(slice_TOP)|' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(SLOW_LIBS))|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' tools/eqcheck_job.yaml > $(SLICE_EQ)/job.yaml
	cd -P $(SLICE_EQ) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "Verdict|diagnosis" run.log; echo "eqcheck exit $$status"; test $$status -eq 0
	touch $@

# any script in the slice's flow setting, as: make slice-run SCRIPT=file.tcl
.PHONY: slice-run
slice-run:
	$(ORFS_SLICE) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=run

.PHONY: slice-floorplan slice-place slice-place-report slice-placed slice-picture slice-views slice-eqcheck
.PHONY: slice-cts slice-grt slice-route slice-final slice-gds
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_FINAL_DEF)
slice-gds: $(SLICE_GDS)
slice-place-report: $(SLICE_WORK)/reports/3_placed_timing.rpt
slice-placed: $(SLICE_PLACED_DEF) $(SLICE_PLACED_NETLIST)
slice-picture: $(SLICE_PICTURE)
slice-views: $(SLICE_VIEWS)
slice-eqcheck: $(SLICE_EQ)/pass

.DEFAULT_GOAL := $(flow_default_goal)
