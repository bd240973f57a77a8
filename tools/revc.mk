# Revision C: the 1 GHz grade's copy of revision B patched again, its
# synthesis at the grade, and the metal-only ECO on the grade's routed top. Included
# after revb.mk. The grade's base build is never changed here.
revc_goal := $(.DEFAULT_GOAL)

REVC_DIR = $(BUILD_DIR)/revc_1g
REVC_WORK = $(abspath $(REVC_DIR))
REVC_RESULTS = $(REVC_WORK)/results
REVC_LOGS = $(REVC_WORK)/logs
REVC_STAMPS = $(REVC_DIR)/stamps
REVC_SOURCE = $(REVC_DIR)/source
REVC_PATCHES = eco/revc_rtl.patch $(wildcard eco/revc_bench.patch eco/revc_checks.patch) eco/revc_design.patch

# sources: the 1 GHz grade's copy of revision B, patched again
$(REVC_STAMPS)/source: FORCE | $(GRADE_1G_SOURCE)/design.json
	$(call content_stamp,$(GRADE_1G_DIR)/stamps/source $(REVC_PATCHES),true)

$(REVC_SOURCE)/design.json: $(REVC_STAMPS)/source
	rm -rf $(REVC_SOURCE) && mkdir -p $(REVC_SOURCE)
	cp -r $(GRADE_1G_SOURCE)/rtl $(GRADE_1G_SOURCE)/tb $(GRADE_1G_SOURCE)/model $(GRADE_1G_SOURCE)/design.json $(REVC_SOURCE)/
	for patch in $(REVC_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(REVC_SOURCE) < $$patch || exit 1; done

# synthesis of the copy, with the grade's top settings (GRADE=1g)
revc_RTL = $(patsubst $(GRADE_TOP_RTL_ROOT)rtl/%,$(REVC_SOURCE)/rtl/%,$(top_RTL))
REVC_NETLIST = $(REVC_DIR)/synth/viq_top.v
REVC_LIKE = $(top_DIR)/synth/$(top_TOP).choices
REVC_SYNTH_WORDS = top $(top_TOP) out $(REVC_DIR)/synth sdc $(top_SDC) threads $(THREADS) like $(REVC_LIKE) \
  blackboxes "$(top_BOXES)" macro_libs "$(top_MACRO_LIBS)" dont_use "$(VIQ_DONT_USE)" libs "$(SLOW_LIBS)" rtl "$(revc_RTL)"

$(REVC_STAMPS)/synth: FORCE | $(REVC_SOURCE)/design.json $(top_NETLIST)
	@test "$(GRADE)" = 1g || { echo "revision C is built at the 1 GHz grade: GRADE=1g"; exit 1; }
	$(call content_stamp,$(REVC_LIKE) $(revc_RTL) $(top_SDC) $(wildcard constraints/$(top_TOP)_*.sdc) $(SHARED_SDC) \
	  tools/synth.tcl flow/common/asap7.mk $(SLOW_LIBS) $(top_MACRO_LIBS),$(GATESYN) --version; echo '$(REVC_SYNTH_WORDS)'; $(GRADE_STAMP))

$(REVC_NETLIST): $(REVC_STAMPS)/synth
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $(REVC_SYNTH_WORDS) > $(REVC_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(REVC_DIR)/synth/synth.log; exit 1; }
	@if grep -E "SDC-0[0-9][0-9]" $(REVC_DIR)/synth/synth.log; then \
	  echo "constraints that synthesis could not apply"; rm -f $@; exit 1; fi
	@cat $(REVC_DIR)/synth/$(top_TOP).counts

# the ECO, on a copy of the base's routed database
ORFS_REVC = $(ORFS_TOP_ROUTE) WORK_HOME=$(REVC_WORK) RESULTS_DIR=$(REVC_RESULTS) LOG_DIR=$(REVC_LOGS) \
  REPORTS_DIR=$(REVC_WORK)/reports OBJECTS_DIR=$(REVC_WORK)/objects SYNTH_NETLIST_FILES=$(abspath $(REVC_NETLIST))

$(REVC_STAMPS)/eco: FORCE | $(REVC_NETLIST) $(TOP_FINAL_DEF)
	$(call content_stamp,$(REVC_STAMPS)/synth $(TOP_RESULTS)/6_final.odb flow/viq_top/eco_revc.tcl,$(TOP_STAMP))

$(REVC_RESULTS)/5_route.odb: $(REVC_STAMPS)/eco
	@mkdir -p $(REVC_RESULTS) $(REVC_LOGS)
	cp $(TOP_RESULTS)/6_final.odb $(REVC_RESULTS)/revc_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(REVC_RESULTS)/revc_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(REVC_RESULTS)/5_route.sdc
	$(ORFS_REVC) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/eco_revc.tcl RUN_LOG_NAME_STEM=5_1_revc \
	  > /dev/null || { tail -20 $(REVC_LOGS)/5_1_revc.log; exit 1; }
	@grep -E "^eco|DRT-0199" $(REVC_LOGS)/5_1_revc.log | tail -12

# final report, the DEF that sign-off reads, GDS and picture, as for the base
REVC_FINAL_DEF = $(REVC_DIR)/viq_top_final.def
REVC_GDS = $(REVC_DIR)/viq_top.gds
REVC_PICTURE = $(REVC_DIR)/viq_top_routed.png

$(REVC_STAMPS)/final: FORCE | $(REVC_RESULTS)/5_route.odb
	$(call content_stamp,$(REVC_STAMPS)/eco flow/viq_top/layer_rc.tcl flow/viq_top/write_final.tcl,$(TOP_STAMP))

$(REVC_FINAL_DEF): $(REVC_STAMPS)/final
	$(ORFS_REVC) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	RESULTS_DIR=$(REVC_RESULTS) FINAL_DEF=$(abspath $@) \
	  $(LAYPNR) -no_init -threads $(TOP_THREADS) -exit flow/viq_top/write_final.tcl > $(REVC_LOGS)/6_write_final.log 2>&1 \
	  || { tail -20 $(REVC_LOGS)/6_write_final.log; exit 1; }

$(REVC_STAMPS)/gds: FORCE | $(REVC_FINAL_DEF)
	$(call content_stamp,$(REVC_STAMPS)/final $(SLICE_COPY)/viq_slice.gds flow/viq_top/gds_check.py,$(TOP_STAMP); klayout -v)

$(REVC_GDS): $(REVC_STAMPS)/gds
	$(ORFS_REVC) do-gds
	cp $(REVC_RESULTS)/6_final.gds $@
	klayout -b -r flow/viq_top/gds_check.py -rd gds=$@ -rd layout_def=$(REVC_FINAL_DEF) -rd top=$(top_TOP)

$(REVC_STAMPS)/picture: FORCE | $(REVC_FINAL_DEF)
	$(call content_stamp,$(REVC_STAMPS)/final flow/viq_top/image.tcl flow/viq_top/image_spares.tcl,$(OPENROAD) -version)

$(REVC_PICTURE): $(REVC_STAMPS)/picture
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS) $(abspath $(SLICE_COPY)/viq_slice.lef)' \
	  IMAGE_DEF=$(REVC_FINAL_DEF) IMAGE_PNG=$@ \
	  $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit flow/viq_top/image.tcl > $(REVC_LOGS)/6_picture.log 2>&1 \
	  || { tail -20 $(REVC_LOGS)/6_picture.log; exit 1; }

# the used spares (yellow) and the unused (green) around the changed units
REVC_SPARE_PICTURE = $(REVC_DIR)/viq_top_spares.png
REVC_PICTURE_AREA = 55 55 135 120

$(REVC_SPARE_PICTURE): $(REVC_STAMPS)/picture
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS) $(abspath $(SLICE_COPY)/viq_slice.lef)' \
	  IMAGE_DEF=$(REVC_FINAL_DEF) IMAGE_PNG=$@ IMAGE_AREA='$(REVC_PICTURE_AREA)' IMAGE_WIDTH=900 \
	  $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit flow/viq_top/image_spares.tcl > $(REVC_LOGS)/6_spare_picture.log 2>&1 \
	  || { tail -20 $(REVC_LOGS)/6_spare_picture.log; exit 1; }

# Equivalence of the ECO's routed netlist with revision C's RTL in eqcheck,
# with both clocks and the slices as boxes; it stands in where sign-off's
# equiv leaves the error count's sum bits undecided (signoff/pending).
REVC_EQ = $(REVC_DIR)/eqcheck

$(REVC_STAMPS)/eqcheck: FORCE | $(REVC_FINAL_DEF)
	$(call content_stamp,$(REVC_RESULTS)/6_final.v $(revc_RTL) $(REVC_DIR)/synth/hints/hints.lec \
	  tools/eqcheck_job.yaml tools/eqcheck_copy.tcl,$(EQCHECK) --version; $(GATESYN) --version; echo '$(SLOW_LIBS)')

$(REVC_EQ)/pass: $(REVC_STAMPS)/eqcheck
	rm -rf $(REVC_EQ) && mkdir -p $(REVC_EQ)/in
	$(GATESYN) ref --top $(top_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --blackbox viq_slice --remove-port scan_out \
	  -o $(REVC_EQ)/in/reference.v $(revc_RTL) > $(REVC_EQ)/reference.log 2>&1 \
	  || { tail -20 $(REVC_EQ)/reference.log; exit 1; }
	tclsh tools/eqcheck_copy.tcl $(REVC_RESULTS)/6_final.v $(REVC_EQ)/in/netlist.v scan_out
	cp -r $(REVC_DIR)/synth/hints $(REVC_EQ)/in/hints
	sed -e 's|@TOP@|$(top_TOP)|' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(SLOW_LIBS))|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' \
	  -e 's|^clock: \[clk\]|clock: [clk, reg_clk]\ncontrol_rule: off|' tools/eqcheck_job.yaml > $(REVC_EQ)/job.yaml
	cd -P $(REVC_EQ) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "Verdict|diagnosis" run.log; echo "eqcheck exit $$status"; test $$status -eq 0
	touch $@

.PHONY: revc-source revc-synth revc-eco revc-final revc-gds revc-picture revc-layout revc-eqcheck
revc-eqcheck: $(REVC_EQ)/pass
revc-source: $(REVC_SOURCE)/design.json
revc-synth: $(REVC_NETLIST)
revc-eco: $(REVC_RESULTS)/5_route.odb
revc-final: $(REVC_FINAL_DEF)
revc-gds: $(REVC_GDS)
revc-picture: $(REVC_PICTURE)
revc-layout: revc-gds revc-picture $(REVC_SPARE_PICTURE)

.DEFAULT_GOAL := $(revc_goal)
