# Revision B: the patched copy of the sources, its synthesis, and the ECO on
# the routed release 1.1 top. Included after flow.mk and top.mk, whose
# variables and stamps it uses. Release 1.1's build is never changed here.
revb_goal := $(.DEFAULT_GOAL)

REVB_DIR = $(BUILD_DIR)/revb
REVB_WORK = $(abspath $(REVB_DIR))
REVB_RESULTS = $(REVB_WORK)/results
REVB_LOGS = $(REVB_WORK)/logs
REVB_STAMPS = $(REVB_DIR)/stamps
REVB_SOURCE = $(REVB_DIR)/source
REVB_PATCHES = eco/revb_rtl.patch $(wildcard eco/revb_bench.patch eco/revb_checks.patch) eco/revb_design.patch

# sources: release 1.1's, patched in a copy
$(REVB_STAMPS)/source: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv tb/* model/*) design.json $(REVB_PATCHES),true)

$(REVB_SOURCE)/design.json: $(REVB_STAMPS)/source
	rm -rf $(REVB_SOURCE) && mkdir -p $(REVB_SOURCE)
	cp -r rtl tb model design.json $(REVB_SOURCE)/
	for patch in $(REVB_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(REVB_SOURCE) < $$patch || exit 1; done

# synthesis of the copy, with the top's settings
revb_RTL = $(patsubst rtl/%,$(REVB_SOURCE)/rtl/%,$(top_RTL))
REVB_NETLIST = $(REVB_DIR)/synth/viq_top.v
REVB_SYNTH_WORDS = top $(top_TOP) out $(REVB_DIR)/synth sdc $(top_SDC) threads $(THREADS) \
  blackboxes "$(top_BOXES)" macro_libs "$(top_MACRO_LIBS)" dont_use "$(VIQ_DONT_USE)" libs "$(SLOW_LIBS)" rtl "$(revb_RTL)"

$(REVB_STAMPS)/synth: FORCE | $(REVB_SOURCE)/design.json
	$(call content_stamp,$(revb_RTL) $(top_SDC) $(wildcard constraints/$(top_TOP)_*.sdc) $(SHARED_SDC) \
	  tools/synth.tcl flow/common/asap7.mk $(SLOW_LIBS),$(GATESYN) --version; echo '$(REVB_SYNTH_WORDS)')

$(REVB_NETLIST): $(REVB_STAMPS)/synth
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $(REVB_SYNTH_WORDS) > $(REVB_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(REVB_DIR)/synth/synth.log; exit 1; }
	@if grep -E "SDC-0[0-9][0-9]" $(REVB_DIR)/synth/synth.log; then \
	  echo "constraints that synthesis could not apply"; rm -f $@; exit 1; fi
	@cat $(REVB_DIR)/synth/$(top_TOP).counts

# The registers whose logic revision B changes: the read data of the
# register port's bits 1 to 7, which gain ERR_KINDS. New registers are
# found by name. The error count's logic is the same in both netlists, but
# the proof of the release's 55-input count against the new synthesis's
# stays undecided, so its cone is taken from the new netlist too.
REVB_CHANGED = 'u_regport\.result\[[1-7]\].*' 'u_error\.error_number.*'
REVB_CONE = $(REVB_DIR)/cone.tcl

$(REVB_STAMPS)/cone: FORCE | $(REVB_NETLIST)
	$(call content_stamp,$(REVB_STAMPS)/synth $(top_NETLIST) flow/viq_top/eco_cone.py,echo $(REVB_CHANGED))

$(REVB_CONE): $(REVB_STAMPS)/cone
	python3 flow/viq_top/eco_cone.py --old $(top_NETLIST) --new $(REVB_NETLIST) \
	  $(addprefix --lef ,$(CELL_LEFS) $(SLICE_COPY)/viq_slice.lef) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --changed ,$(REVB_CHANGED)) --prefix revb --out $@

# the ECO, on a copy of release 1.1's routed database
ORFS_REVB = $(ORFS_TOP_ROUTE) WORK_HOME=$(REVB_WORK) RESULTS_DIR=$(REVB_RESULTS) LOG_DIR=$(REVB_LOGS) \
  REPORTS_DIR=$(REVB_WORK)/reports OBJECTS_DIR=$(REVB_WORK)/objects SYNTH_NETLIST_FILES=$(abspath $(REVB_NETLIST))

$(REVB_STAMPS)/eco: FORCE | $(REVB_CONE) $(TOP_FINAL_DEF)
	$(call content_stamp,$(REVB_STAMPS)/cone $(TOP_RESULTS)/6_final.odb flow/viq_top/eco_revb.tcl,$(TOP_STAMP))

$(REVB_RESULTS)/5_1_revb.odb: $(REVB_STAMPS)/eco
	@mkdir -p $(REVB_RESULTS) $(REVB_LOGS)
	cp $(TOP_RESULTS)/6_final.odb $(REVB_RESULTS)/revb_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(REVB_RESULTS)/revb_start.sdc
	ECO_CONE=$(abspath $(REVB_CONE)) $(ORFS_REVB) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/eco_revb.tcl \
	  RUN_LOG_NAME_STEM=5_1_revb > /dev/null || { tail -20 $(REVB_LOGS)/5_1_revb.log; exit 1; }
	@grep -E "^eco|DRT-0199" $(REVB_LOGS)/5_1_revb.log | tail -8

# setup and hold on the routed result, from extracted wires
$(REVB_STAMPS)/repair: FORCE | $(REVB_RESULTS)/5_1_revb.odb
	$(call content_stamp,$(REVB_STAMPS)/eco flow/viq_top/eco_revb_repair.tcl,$(TOP_STAMP))

$(REVB_RESULTS)/5_route.odb: $(REVB_STAMPS)/repair
	cp $(REVB_RESULTS)/revb_start.sdc $(REVB_RESULTS)/5_route.sdc
	$(ORFS_REVB) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/eco_revb_repair.tcl RUN_LOG_NAME_STEM=5_2_revb_repair \
	  CORNERS='slow typical fast' TYPICAL_LIB_FILES='$(TYPICAL_LIBS) $(abspath $(SLICE_COPY))/viq_slice_typical.lib' \
	  > /dev/null || { tail -20 $(REVB_LOGS)/5_2_revb_repair.log; exit 1; }
	@grep -E "^eco repair|DRT-0199" $(REVB_LOGS)/5_2_revb_repair.log | tail -12

# final report, the DEF that sign-off reads, GDS and picture, as for the release
REVB_FINAL_DEF = $(REVB_DIR)/viq_top_final.def
REVB_GDS = $(REVB_DIR)/viq_top.gds
REVB_PICTURE = $(REVB_DIR)/viq_top_routed.png

$(REVB_STAMPS)/final: FORCE | $(REVB_RESULTS)/5_route.odb
	$(call content_stamp,$(REVB_STAMPS)/repair flow/viq_top/layer_rc.tcl flow/viq_top/write_final.tcl,$(TOP_STAMP))

$(REVB_FINAL_DEF): $(REVB_STAMPS)/final
	$(ORFS_REVB) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	RESULTS_DIR=$(REVB_RESULTS) FINAL_DEF=$(abspath $@) \
	  $(LAYPNR) -no_init -threads $(TOP_THREADS) -exit flow/viq_top/write_final.tcl > $(REVB_LOGS)/6_write_final.log 2>&1 \
	  || { tail -20 $(REVB_LOGS)/6_write_final.log; exit 1; }

$(REVB_STAMPS)/gds: FORCE | $(REVB_FINAL_DEF)
	$(call content_stamp,$(REVB_STAMPS)/final $(SLICE_COPY)/viq_slice.gds flow/viq_top/gds_check.py,$(TOP_STAMP); klayout -v)

$(REVB_GDS): $(REVB_STAMPS)/gds
	$(ORFS_REVB) do-gds
	cp $(REVB_RESULTS)/6_final.gds $@
	klayout -b -r flow/viq_top/gds_check.py -rd gds=$@ -rd layout_def=$(REVB_FINAL_DEF) -rd top=$(top_TOP)

$(REVB_STAMPS)/picture: FORCE | $(REVB_FINAL_DEF)
	$(call content_stamp,$(REVB_STAMPS)/final flow/viq_top/image.tcl,$(OPENROAD) -version)

$(REVB_PICTURE): $(REVB_STAMPS)/picture
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS) $(abspath $(SLICE_COPY)/viq_slice.lef)' \
	  IMAGE_DEF=$(REVB_FINAL_DEF) IMAGE_PNG=$@ \
	  $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit flow/viq_top/image.tcl > $(REVB_LOGS)/6_picture.log 2>&1 \
	  || { tail -20 $(REVB_LOGS)/6_picture.log; exit 1; }

# global-route overflow of release 1.1's and revision B's routed tops, each
# routed globally anew in the same way
.PHONY: revb-overflow
revb-overflow:
	@mkdir -p $(REVB_LOGS)
	for stage in revb_start.odb 5_route.odb; do \
	  OVERFLOW_ODB=$$stage OVERFLOW_SDC=revb_start.sdc $(ORFS_REVB) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/overflow.tcl \
	    RUN_LOG_NAME_STEM=overflow_$${stage%.odb} > /dev/null || { tail -5 $(REVB_LOGS)/overflow_$${stage%.odb}.log; exit 1; }; \
	  grep -h -E "^overflow|GRT-9010" $(REVB_LOGS)/overflow_$${stage%.odb}.log | tail -2; \
	done

# any script in revision B's flow setting, as: make revb-run SCRIPT=file.tcl
.PHONY: revb-run
revb-run:
	$(ORFS_REVB) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=run

# The 1 GHz grade's sources: revision B's copy with the register port's reset
# guard (Vilaine-IQ interface, Resets), which the 850 MHz grade and revision
# B do not carry, and the bench's check of the first access after reg_rst_n.
# The slice's sources are the same in both copies.
GRADE_1G_DIR = $(BUILD_DIR)/grade_1g
GRADE_1G_SOURCE = $(GRADE_1G_DIR)/source
GRADE_1G_PATCHES = eco/grade_1g_rtl.patch eco/grade_1g_design.patch eco/grade_1g_bench.patch

$(GRADE_1G_DIR)/stamps/source: FORCE | $(REVB_SOURCE)/design.json
	$(call content_stamp,$(REVB_STAMPS)/source $(GRADE_1G_PATCHES),true)

$(GRADE_1G_SOURCE)/design.json: $(GRADE_1G_DIR)/stamps/source
	rm -rf $(GRADE_1G_SOURCE) && mkdir -p $(GRADE_1G_SOURCE)
	cp -r $(REVB_SOURCE)/rtl $(REVB_SOURCE)/tb $(REVB_SOURCE)/model $(REVB_SOURCE)/design.json $(GRADE_1G_SOURCE)/
	for patch in $(GRADE_1G_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(GRADE_1G_SOURCE) < $$patch || exit 1; done

.PHONY: grade-1g-source
grade-1g-source: $(GRADE_1G_SOURCE)/design.json

.PHONY: revb-source revb-synth revb-cone revb-eco revb-final revb-gds revb-picture revb-layout
revb-source: $(REVB_SOURCE)/design.json
revb-synth: $(REVB_NETLIST)
revb-cone: $(REVB_CONE)
revb-eco: $(REVB_RESULTS)/5_route.odb
revb-final: $(REVB_FINAL_DEF)
revb-gds: $(REVB_GDS)
revb-picture: $(REVB_PICTURE)
revb-layout: revb-gds revb-picture

.DEFAULT_GOAL := $(revb_goal)
