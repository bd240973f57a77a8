# Top layout in the stock flow, with laypnr in place of openroad. Included
# after flow.mk, whose variables and stamps it uses.
top_flow_goal := $(.DEFAULT_GOAL)

top_CONFIG ?= flow/viq_top/config$(GRADE_SUFFIX).mk
TOP_WORK = $(abspath $(top_DIR))
TOP_RESULTS = $(TOP_WORK)/results
TOP_LOGS = $(TOP_WORK)/logs
TOP_STAMPS = $(top_DIR)/stamps

# at most four threads, since the slice and its sign-off run beside the top
TOP_THREADS = $(if $(filter 1 2 3 4,$(THREADS)),$(THREADS),4)

# The slice's views change while it is routed. Each call takes one
# consistent copy of them, which every stage reads; TOP_KEEP_SLICE=1 keeps
# the copy that is there.
SLICE_COPY = $(top_DIR)/slice
SLICE_VIEW_FILES = viq_slice.lef viq_slice_slow.lib viq_slice_fast.lib viq_slice_typical.lib \
  viq_slice_slow.insertion viq_slice_fast.insertion viq_slice.gds viq_slice_final.def
TOP_KEEP_SLICE ?= 0

# The tree builder spends skew on timing unless -max_skew bounds it, and
# sign-off holds the port registers close to the mean arrival.
TOP_CTS_ARGS = $(strip -sink_clustering_enable -repair_clock_nets -max_skew 30 $(TOP_CTS_GRADE_ARGS))

# At 1 GHz a branch of small buffers that balanced twelve port registers
# against the gated trees came 57 ps early at the slow corner and 30 ps late
# at the fast one, since its wires scale apart from the gates. The grade's
# tree is built of the strong buffers alone, as the slice's is.
TOP_CTS_GRADE_ARGS = $(if $(GRADE),-buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R})

ORFS_TOP = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(top_CONFIG)) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_WORK) \
  RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_LOGS) REPORTS_DIR=$(TOP_WORK)/reports \
  OBJECTS_DIR=$(TOP_WORK)/objects OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(VIQ_DONT_USE)' SYNTH_NETLIST_FILES=$(abspath $(top_NETLIST)) \
  SLICE_VIEWS=$(abspath $(SLICE_COPY)) CTS_ARGS='$(TOP_CTS_ARGS)' \
  PRE_GLOBAL_PLACE_TCL=$(VIQ_ROOT)/tools/top_place.tcl
TOP_STAMP = $(ORFS_STAMP); echo '$(TOP_CTS_ARGS)'

# From global routing on, a hook of ours turns off laypnr's crosstalk cure,
# which is kept in the database for the later stages. At placement it
# touched 44 nets.
ORFS_TOP_ROUTE = $(ORFS_TOP) PRE_GLOBAL_ROUTE_TCL=$(VIQ_ROOT)/tools/top_route.tcl

TOP_SETTINGS = $(sort $(top_CONFIG) flow/viq_top/config.mk) flow/common/asap7.mk

# both grades keep revision B's pins
TOP_GRADE_FILES = flow/viq_top/pins_kept.tcl flow/viq_top/kept_pins.def
TOP_SDC = $(top_SDC) $(SHARED_SDC) $(wildcard constraints/viq_top_*.sdc)
TOP_SLICE_TIMING = $(SLICE_COPY)/viq_slice_slow.lib $(SLICE_COPY)/viq_slice_fast.lib

.PHONY: top-slice-copy
top-slice-copy:
	@mkdir -p $(SLICE_COPY)
	@if [ "$(TOP_KEEP_SLICE)" != 1 ]; then \
	  for attempt in 1 2 3; do \
	    for name in $(SLICE_VIEW_FILES); do \
	      if [ -f $(slice_DIR)/$$name ]; then cmp -s $(slice_DIR)/$$name $(SLICE_COPY)/$$name \
	        || cp $(slice_DIR)/$$name $(SLICE_COPY)/$$name; else rm -f $(SLICE_COPY)/$$name; fi; \
	    done; \
	    same=1; for name in $(SLICE_VIEW_FILES); do \
	      if [ -f $(slice_DIR)/$$name ]; then cmp -s $(slice_DIR)/$$name $(SLICE_COPY)/$$name || same=0; fi; \
	    done; \
	    if [ $$same = 1 ]; then break; fi; sleep 30; \
	  done; \
	fi
	@cd $(SLICE_COPY) && for name in $(SLICE_VIEW_FILES); do \
	  if [ -f $$name ]; then echo "slice view $$name of $$(date -r $$name +%H:%M)"; fi; done
	@test -f $(SLICE_COPY)/viq_slice.lef -a -f $(SLICE_COPY)/viq_slice_slow.lib -a -f $(SLICE_COPY)/viq_slice_fast.lib

# floorplan, slices, pins, scan flops and grid
$(TOP_STAMPS)/floorplan: FORCE top-slice-copy | $(top_NETLIST)
	$(call content_stamp,$(top_NETLIST) $(TOP_SDC) $(TOP_SETTINGS) $(SLICE_COPY)/viq_slice.lef $(TOP_SLICE_TIMING) \
	  $(addprefix flow/viq_top/,plan.tcl die_area.tcl macro_place.tcl pdn.tcl pdn_stacks.tcl) flow/common/scan_swap.tcl \
	  $(TOP_GRADE_FILES),$(TOP_STAMP))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_RESULTS)
	cp $(top_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(top_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS_TOP) do-1_synth do-floorplan
	@grep -E "^u_slice[0-7] |^scan swap" $(TOP_LOGS)/2_*.log || true

# scan chains, global and detailed placement
$(TOP_STAMPS)/place: FORCE | $(TOP_RESULTS)/2_floorplan.odb
	$(call content_stamp,$(TOP_STAMPS)/floorplan flow/viq_top/scan_stitch.tcl tools/top_place.tcl \
	  $(TOP_GRADE_FILES) $(SPARE_FILES),$(TOP_STAMP))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(ORFS_TOP) do-place
	@grep -E "^scan chain|GPL-0019|GPL-1002" $(TOP_LOGS)/3_*.log || true

# Placed top against the floorplan and scan plan, then timing, supplies and
# placement; either script exits 1 on a failure.
$(TOP_STAMPS)/check: FORCE | $(TOP_RESULTS)/3_place.odb
	$(call content_stamp,$(TOP_STAMPS)/place flow/viq_top/check_placed.tcl flow/viq_top/report_placed.tcl,$(TOP_STAMP))

$(TOP_WORK)/reports/3_placed_timing.rpt: $(TOP_STAMPS)/check
	@if grep -E "STA-036[0-9]|STA-0471" $(TOP_LOGS)/1_synth.log; then \
	  echo "constraints that match nothing"; exit 1; fi
	$(ORFS_TOP) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed \
	  > /dev/null; status=$$?; grep -E "^FAIL|^rows|checks" $(TOP_LOGS)/3_check_placed.log; test $$status -eq 0
	$(ORFS_TOP) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_timing \
	  > /dev/null; status=$$?; \
	  grep -E "^corner|^cells|^scan_en|^Design area|^fault" $(TOP_LOGS)/3_placed_timing.log; exit $$status

# bump feed points for the drop analysis, from the grid of the floorplan
TOP_BUMPS = $(top_DIR)/power_sources.toml $(top_DIR)/VDD.vsrc $(top_DIR)/VSS.vsrc

$(TOP_STAMPS)/bumps: FORCE | $(TOP_RESULTS)/2_floorplan.odb
	$(call content_stamp,$(TOP_STAMPS)/floorplan flow/viq_top/bumps.tcl,$(TOP_STAMP))

$(TOP_BUMPS) &: $(TOP_STAMPS)/bumps
	$(ORFS_TOP) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/bumps.tcl RUN_LOG_NAME_STEM=2_bumps \
	  BUMPS_DIR=$(TOP_WORK) > /dev/null || { tail -20 $(TOP_LOGS)/2_bumps.log; exit 1; }
	@grep "^bumps:" $(TOP_LOGS)/2_bumps.log

# clock trunk and tree, then repair at both corners against the built tree
$(TOP_STAMPS)/cts: FORCE | $(TOP_RESULTS)/3_place.odb
	$(call content_stamp,$(TOP_STAMPS)/place flow/viq_top/cts.mk flow/viq_top/clock_trunk.tcl \
	  flow/viq_top/post_cts.tcl $(SLICE_COPY)/viq_slice_slow.insertion $(SLICE_COPY)/viq_slice_fast.insertion,$(TOP_STAMP))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(ORFS_TOP) do-cts
	@grep -E "^trunk|^tap|^post-tree|CTS-0911" $(TOP_LOGS)/4_1_cts.log || true

# global route with repair, detailed route, antennas and fill cells
$(TOP_STAMPS)/grt: FORCE | $(TOP_RESULTS)/4_cts.odb
	$(call content_stamp,$(TOP_STAMPS)/cts flow/viq_top/route.mk flow/viq_top/global_route.tcl tools/top_route.tcl,$(TOP_STAMP))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	$(ORFS_TOP_ROUTE) do-5_1_grt
	@grep -E "GRT-0096|GRT-0101|^Total|^corner" $(TOP_LOGS)/5_1_grt.log | tail -20 || true

$(TOP_STAMPS)/route: FORCE | $(TOP_RESULTS)/5_1_grt.odb
	$(call content_stamp,$(TOP_STAMPS)/grt,$(TOP_STAMP))

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_STAMPS)/route
	$(ORFS_TOP_ROUTE) do-5_2_route do-5_3_fillcell do-5_route.sdc
	@grep -E "DRT-0199" $(TOP_LOGS)/5_2_route.log | tail -1

# ECO on the routed database: delay ahead of the reset synchronizers
$(TOP_STAMPS)/eco: FORCE | $(TOP_RESULTS)/5_3_fillcell.odb
	$(call content_stamp,$(TOP_STAMPS)/route flow/viq_top/eco.tcl,$(TOP_STAMP))

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco
	$(ORFS_TOP_ROUTE) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  > /dev/null || { tail -20 $(TOP_LOGS)/5_4_eco.log; exit 1; }
	@grep -E "^eco|DRT-0199" $(TOP_LOGS)/5_4_eco.log | tail -4

# ECO on the routed database: hold from extracted wires
$(TOP_STAMPS)/eco_hold: FORCE | $(TOP_RESULTS)/5_4_eco.odb
	$(call content_stamp,$(TOP_STAMPS)/eco flow/viq_top/eco_hold.tcl,$(TOP_STAMP))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco_hold
	$(ORFS_TOP_ROUTE) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold \
	  CORNERS='slow typical fast' TYPICAL_LIB_FILES='$(TYPICAL_LIBS) $(abspath $(SLICE_COPY))/viq_slice_typical.lib' \
	  > /dev/null || { tail -20 $(TOP_LOGS)/5_5_eco_hold.log; exit 1; }
	@grep -E "^eco hold|DRT-0199" $(TOP_LOGS)/5_5_eco_hold.log | tail -6

# final report and the DEF that sign-off reads
TOP_FINAL_DEF = $(top_DIR)/viq_top_final.def

$(TOP_STAMPS)/final: FORCE | $(TOP_RESULTS)/5_route.odb
	$(call content_stamp,$(TOP_STAMPS)/eco_hold flow/viq_top/layer_rc.tcl flow/viq_top/write_final.tcl,$(TOP_STAMP))

$(TOP_FINAL_DEF): $(TOP_STAMPS)/final
	$(ORFS_TOP_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	RESULTS_DIR=$(TOP_RESULTS) FINAL_DEF=$(abspath $@) \
	  $(LAYPNR) -no_init -threads $(TOP_THREADS) -exit flow/viq_top/write_final.tcl > $(TOP_LOGS)/6_write_final.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/6_write_final.log; exit 1; }

# GDS with the slice's own layout merged in
TOP_GDS = $(top_DIR)/viq_top.gds

$(TOP_STAMPS)/gds: FORCE | $(TOP_FINAL_DEF)
	@test -f $(SLICE_COPY)/viq_slice.gds || { echo "no GDS of the slice in $(slice_DIR)"; exit 1; }
	$(call content_stamp,$(TOP_STAMPS)/final $(SLICE_COPY)/viq_slice.gds flow/viq_top/gds_check.py,$(TOP_STAMP); klayout -v)

$(TOP_GDS): $(TOP_STAMPS)/gds
	$(ORFS_TOP) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@
	klayout -b -r flow/viq_top/gds_check.py -rd gds=$@ -rd layout_def=$(TOP_FINAL_DEF) -rd top=$(top_TOP)

# picture of the routed top
TOP_PICTURE = $(top_DIR)/viq_top_routed.png

$(TOP_STAMPS)/picture: FORCE | $(TOP_FINAL_DEF)
	$(call content_stamp,$(TOP_STAMPS)/final flow/viq_top/image.tcl,$(OPENROAD) -version)

$(TOP_PICTURE): $(TOP_STAMPS)/picture
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS) $(abspath $(SLICE_COPY)/viq_slice.lef)' \
	  IMAGE_DEF=$(TOP_FINAL_DEF) IMAGE_PNG=$@ \
	  $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit flow/viq_top/image.tcl > $(TOP_LOGS)/6_picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/6_picture.log; exit 1; }

# any script in the top's flow setting, as: make top-run SCRIPT=file.tcl
.PHONY: top-run
top-run: top-slice-copy
	$(ORFS_TOP) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=run

# Cells that layout added, by stage and by the class of net they serve, and
# hold before hold repair on the global routes; both read the stages' saved
# databases, as: make top-census top_DIR=...
CENSUS_STAGES = 3_2_place_iop 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_3_fillcell

.PHONY: top-census top-hold-census
top-census:
	@mkdir -p $(TOP_WORK)/census
	for stage in $(CENSUS_STAGES); do \
	  CENSUS_DIR=$(TOP_WORK)/census CENSUS_STAGE=$$stage CENSUS_RESULTS=$(TOP_RESULTS) \
	    $(LAYPNR) -no_init -threads 1 -exit flow/viq_top/cell_census.tcl > $(TOP_WORK)/census/$$stage.log 2>&1 \
	    || { tail -5 $(TOP_WORK)/census/$$stage.log; exit 1; }; \
	done
	CENSUS_DIR=$(TOP_WORK)/census CENSUS_RESULTS=$(TOP_RESULTS) \
	  $(LAYPNR) -no_init -threads 1 -exit flow/viq_top/cell_census.tcl > $(TOP_WORK)/census/census.log 2>&1 \
	  || { tail -5 $(TOP_WORK)/census/census.log; exit 1; }
	@grep "^census" $(TOP_WORK)/census/census.log

top-hold-census: top-slice-copy
	$(ORFS_TOP_ROUTE) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/hold_census.tcl RUN_LOG_NAME_STEM=hold_census > /dev/null \
	  || { tail -5 $(TOP_LOGS)/hold_census.log; exit 1; }
	@grep "^hold census" $(TOP_LOGS)/hold_census.log

.PHONY: top-floorplan top-place top-check top-bumps top-cts top-grt top-route top-eco top-final top-gds top-picture
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-check: $(TOP_WORK)/reports/3_placed_timing.rpt
top-bumps: $(TOP_BUMPS)
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_3_fillcell.odb
top-eco: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_FINAL_DEF)
top-gds: $(TOP_GDS)
top-picture: $(TOP_PICTURE)

.DEFAULT_GOAL := $(top_flow_goal)
