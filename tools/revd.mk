# Revision D: revision B's copy with the register port's reset guard, its
# synthesis on revision B's operator choices, and the functional ECO on
# revision B's routed top. Included after revb.mk; built at the 850 MHz
# grade only, with no 1 GHz target or folder. Revision B's build is never
# changed here.
revd_goal := $(.DEFAULT_GOAL)

REVD_DIR = $(BUILD_DIR)/revd
REVD_WORK = $(abspath $(REVD_DIR))
REVD_RESULTS = $(REVD_WORK)/results
REVD_LOGS = $(REVD_WORK)/logs
REVD_STAMPS = $(REVD_DIR)/stamps
REVD_SOURCE = $(REVD_DIR)/source
# the guard's RTL and bench patches are the 1 GHz grade's files, applied to
# revision B's copy here as there; only the design file's paths differ
REVD_PATCHES = eco/grade_1g_rtl.patch eco/revd_design.patch eco/grade_1g_bench.patch

# sources: revision B's copy, patched again
$(REVD_STAMPS)/source: FORCE | $(REVB_SOURCE)/design.json
	$(call content_stamp,$(REVB_STAMPS)/source $(REVD_PATCHES),true)

$(REVD_SOURCE)/design.json: $(REVD_STAMPS)/source
	@test -z "$(GRADE)" || { echo "revision D is built at the 850 MHz grade: no GRADE"; exit 1; }
	rm -rf $(REVD_SOURCE) && mkdir -p $(REVD_SOURCE)
	cp -r $(REVB_SOURCE)/rtl $(REVB_SOURCE)/tb $(REVB_SOURCE)/model $(REVB_SOURCE)/design.json $(REVD_SOURCE)/
	for patch in $(REVD_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(REVD_SOURCE) < $$patch || exit 1; done

# synthesis of the copy with the top's settings, on revision B's operator
# choices, so that the netlists differ in the guard's cone alone
revd_RTL = $(patsubst rtl/%,$(REVD_SOURCE)/rtl/%,$(top_RTL))
REVD_NETLIST = $(REVD_DIR)/synth/viq_top.v
REVD_LIKE = $(REVB_DIR)/synth/$(top_TOP).choices
REVD_SYNTH_WORDS = top $(top_TOP) out $(REVD_DIR)/synth sdc $(top_SDC) threads $(THREADS) like $(REVD_LIKE) \
  blackboxes "$(top_BOXES)" macro_libs "$(top_MACRO_LIBS)" dont_use "$(VIQ_DONT_USE)" libs "$(SLOW_LIBS)" rtl "$(revd_RTL)"

$(REVD_STAMPS)/synth: FORCE | $(REVD_SOURCE)/design.json $(REVB_NETLIST)
	@test -z "$(GRADE)" || { echo "revision D is built at the 850 MHz grade: no GRADE"; exit 1; }
	$(call content_stamp,$(REVD_LIKE) $(revd_RTL) $(top_SDC) $(wildcard constraints/$(top_TOP)_*.sdc) $(SHARED_SDC) \
	  tools/synth.tcl flow/common/asap7.mk $(SLOW_LIBS),$(GATESYN) --version; echo '$(REVD_SYNTH_WORDS)')

$(REVD_NETLIST): $(REVD_STAMPS)/synth
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $(REVD_SYNTH_WORDS) > $(REVD_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(REVD_DIR)/synth/synth.log; exit 1; }
	@if grep -E "SDC-0[0-9][0-9]" $(REVD_DIR)/synth/synth.log; then \
	  echo "constraints that synthesis could not apply"; rm -f $@; exit 1; fi
	@grep -E "FLOW-06[0-9]" $(REVD_DIR)/synth/synth.log || true
	@cat $(REVD_DIR)/synth/$(top_TOP).counts

# The register whose logic revision D changes: the clk side's access, which
# now also waits for the reg_clk side's release. The two synchronizer flops
# are new and found by name. The old netlist is revision B's routed one,
# whose cells are those of the start database; the scan outputs, which the
# layout's scan insertion drives, are not compared.
REVD_CHANGED = 'u_regport\.access\$$.*'
REVD_CONE = $(REVD_DIR)/cone.tcl
REVB_ROUTED_NETLIST = $(REVB_RESULTS)/6_final.v

$(REVD_STAMPS)/cone: FORCE | $(REVD_NETLIST) $(REVB_FINAL_DEF)
	$(call content_stamp,$(REVD_STAMPS)/synth $(REVB_ROUTED_NETLIST) flow/viq_top/eco_cone.py \
	  flow/viq_top/eco_cone_routed.py,echo $(REVD_CHANGED))

$(REVD_CONE): $(REVD_STAMPS)/cone
	python3 flow/viq_top/eco_cone_routed.py --old $(REVB_ROUTED_NETLIST) --new $(REVD_NETLIST) \
	  $(addprefix --lef ,$(CELL_LEFS) $(SLICE_COPY)/viq_slice.lef) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --changed ,$(REVD_CHANGED)) --inserted 'scan_out\[.*' --prefix revd --out $@

# the ECO, on a copy of revision B's routed database
ORFS_REVD = $(ORFS_TOP_ROUTE) WORK_HOME=$(REVD_WORK) RESULTS_DIR=$(REVD_RESULTS) LOG_DIR=$(REVD_LOGS) \
  REPORTS_DIR=$(REVD_WORK)/reports OBJECTS_DIR=$(REVD_WORK)/objects SYNTH_NETLIST_FILES=$(abspath $(REVD_NETLIST))

$(REVD_STAMPS)/eco: FORCE | $(REVD_CONE) $(REVB_FINAL_DEF)
	$(call content_stamp,$(REVD_STAMPS)/cone $(REVB_RESULTS)/6_final.odb flow/viq_top/eco_revd.tcl,$(TOP_STAMP))

$(REVD_RESULTS)/5_1_revd.odb: $(REVD_STAMPS)/eco
	@mkdir -p $(REVD_RESULTS) $(REVD_LOGS)
	cp $(REVB_RESULTS)/6_final.odb $(REVD_RESULTS)/revd_start.odb
	cp $(REVB_RESULTS)/revb_start.sdc $(REVD_RESULTS)/revd_start.sdc
	ECO_CONE=$(abspath $(REVD_CONE)) $(ORFS_REVD) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/eco_revd.tcl \
	  RUN_LOG_NAME_STEM=5_1_revd > /dev/null || { tail -20 $(REVD_LOGS)/5_1_revd.log; exit 1; }
	@grep -E "^eco|DRT-0199" $(REVD_LOGS)/5_1_revd.log | tail -12

# setup and hold on the routed result, from extracted wires, with new cells only
$(REVD_STAMPS)/repair: FORCE | $(REVD_RESULTS)/5_1_revd.odb
	$(call content_stamp,$(REVD_STAMPS)/eco flow/viq_top/eco_revd_repair.tcl,$(TOP_STAMP))

$(REVD_RESULTS)/5_route.odb: $(REVD_STAMPS)/repair
	cp $(REVD_RESULTS)/revd_start.sdc $(REVD_RESULTS)/5_route.sdc
	$(ORFS_REVD) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/eco_revd_repair.tcl RUN_LOG_NAME_STEM=5_2_revd_repair \
	  CORNERS='slow typical fast' TYPICAL_LIB_FILES='$(TYPICAL_LIBS) $(abspath $(SLICE_COPY))/viq_slice_typical.lib' \
	  > /dev/null || { tail -20 $(REVD_LOGS)/5_2_revd_repair.log; exit 1; }
	@grep -E "^eco repair|DRT-0199" $(REVD_LOGS)/5_2_revd_repair.log | tail -12

# final report, the DEF that sign-off reads, GDS and picture, as for revision B
REVD_FINAL_DEF = $(REVD_DIR)/viq_top_final.def
REVD_GDS = $(REVD_DIR)/viq_top.gds
REVD_PICTURE = $(REVD_DIR)/viq_top_routed.png
REVD_ECO_PICTURE = $(REVD_DIR)/viq_top_revd.png

$(REVD_STAMPS)/final: FORCE | $(REVD_RESULTS)/5_route.odb
	$(call content_stamp,$(REVD_STAMPS)/repair flow/viq_top/layer_rc.tcl flow/viq_top/write_final.tcl,$(TOP_STAMP))

$(REVD_FINAL_DEF): $(REVD_STAMPS)/final
	$(ORFS_REVD) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	RESULTS_DIR=$(REVD_RESULTS) FINAL_DEF=$(abspath $@) \
	  $(LAYPNR) -no_init -threads $(TOP_THREADS) -exit flow/viq_top/write_final.tcl > $(REVD_LOGS)/6_write_final.log 2>&1 \
	  || { tail -20 $(REVD_LOGS)/6_write_final.log; exit 1; }

$(REVD_STAMPS)/gds: FORCE | $(REVD_FINAL_DEF)
	$(call content_stamp,$(REVD_STAMPS)/final $(SLICE_COPY)/viq_slice.gds flow/viq_top/gds_check.py,$(TOP_STAMP); klayout -v)

$(REVD_GDS): $(REVD_STAMPS)/gds
	$(ORFS_REVD) do-gds
	cp $(REVD_RESULTS)/6_final.gds $@
	klayout -b -r flow/viq_top/gds_check.py -rd gds=$@ -rd layout_def=$(REVD_FINAL_DEF) -rd top=$(top_TOP)

$(REVD_STAMPS)/picture: FORCE | $(REVD_FINAL_DEF)
	$(call content_stamp,$(REVD_STAMPS)/final flow/viq_top/image.tcl flow/viq_top/image_eco.tcl,$(OPENROAD) -version)

$(REVD_PICTURE) $(REVD_ECO_PICTURE) &: $(REVD_STAMPS)/picture
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS) $(abspath $(SLICE_COPY)/viq_slice.lef)' \
	  IMAGE_DEF=$(REVD_FINAL_DEF) IMAGE_PNG=$(REVD_PICTURE) \
	  $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit flow/viq_top/image.tcl > $(REVD_LOGS)/6_picture.log 2>&1 \
	  || { tail -20 $(REVD_LOGS)/6_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS) $(abspath $(SLICE_COPY)/viq_slice.lef)' \
	  IMAGE_DEF=$(REVD_FINAL_DEF) IMAGE_PNG=$(REVD_ECO_PICTURE) IMAGE_CHANGES=$(REVD_RESULTS)/revd_changes.txt \
	  $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit flow/viq_top/image_eco.tcl > $(REVD_LOGS)/6_picture_eco.log 2>&1 \
	  || { tail -20 $(REVD_LOGS)/6_picture_eco.log; exit 1; }

# global-route overflow of revision B's and revision D's routed tops, each
# routed globally anew in the same way
.PHONY: revd-overflow
revd-overflow:
	@mkdir -p $(REVD_LOGS)
	for stage in revd_start.odb 5_route.odb; do \
	  OVERFLOW_ODB=$$stage OVERFLOW_SDC=revd_start.sdc $(ORFS_REVD) run RUN_SCRIPT=$(VIQ_ROOT)/flow/viq_top/overflow.tcl \
	    RUN_LOG_NAME_STEM=overflow_$${stage%.odb} > /dev/null || { tail -5 $(REVD_LOGS)/overflow_$${stage%.odb}.log; exit 1; }; \
	  grep -h -E "^overflow|GRT-9010" $(REVD_LOGS)/overflow_$${stage%.odb}.log | tail -2; \
	done

# any script in revision D's flow setting, as: make revd-run SCRIPT=file.tcl
.PHONY: revd-run
revd-run:
	$(ORFS_REVD) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=run

.PHONY: revd-source revd-synth revd-cone revd-eco revd-final revd-gds revd-picture revd-layout
revd-source: $(REVD_SOURCE)/design.json
revd-synth: $(REVD_NETLIST)
revd-cone: $(REVD_CONE)
revd-eco: $(REVD_RESULTS)/5_route.odb
revd-final: $(REVD_FINAL_DEF)
revd-gds: $(REVD_GDS)
revd-picture: $(REVD_PICTURE) $(REVD_ECO_PICTURE)
revd-layout: revd-gds revd-picture


# Equivalence with revision D's RTL in eqcheck, both clocks, slices as
# boxes: of the routed netlist after the ECO (revd-eqcheck), and of the
# synthesized copy alone (revd-eqcheck-synth, which CI runs).
define revd_eqcheck_rules
$(REVD_DIR)/stamps/eqcheck$(1): FORCE | $(2)
	$$(call content_stamp,$(2) $$(revd_RTL) $$(REVD_DIR)/synth/hints/hints.lec \
	  tools/eqcheck_job.yaml tools/eqcheck_copy.tcl,$$(EQCHECK) --version; $$(GATESYN) --version; echo '$$(SLOW_LIBS)')

$(REVD_DIR)/eqcheck$(1)/pass: $(REVD_DIR)/stamps/eqcheck$(1)
	rm -rf $(REVD_DIR)/eqcheck$(1) && mkdir -p $(REVD_DIR)/eqcheck$(1)/in
	$$(GATESYN) ref --top $$(top_TOP) $$(addprefix --lib ,$$(SLOW_LIBS)) --blackbox viq_slice --remove-port scan_out \
	  -o $(REVD_DIR)/eqcheck$(1)/in/reference.v $$(revd_RTL) > $(REVD_DIR)/eqcheck$(1)/reference.log 2>&1 \
	  || { tail -20 $(REVD_DIR)/eqcheck$(1)/reference.log; exit 1; }
	tclsh tools/eqcheck_copy.tcl $(2) $(REVD_DIR)/eqcheck$(1)/in/netlist.v scan_out
	cp -r $$(REVD_DIR)/synth/hints $(REVD_DIR)/eqcheck$(1)/in/hints
	sed -e 's|@TOP@|$$(top_TOP)|' -e 's|@LIBS@|$$(subst $$(space),$$(comma)$$(space),$$(SLOW_LIBS))|' \
	  -e 's|@THREADS@|$$(THREADS)|' -e 's|@WALL@|$$(EQCHECK_WALL_S)|' \
	  -e 's|^clock: \[clk\]|clock: [clk, reg_clk]\ncontrol_rule: off|' tools/eqcheck_job.yaml > $(REVD_DIR)/eqcheck$(1)/job.yaml
	cd -P $(REVD_DIR)/eqcheck$(1) && $$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -E "Verdict|diagnosis" run.log; echo "eqcheck exit $$$$status"; test $$$$status -eq 0
	touch $$@
endef
$(eval $(call revd_eqcheck_rules,,$(REVD_RESULTS)/6_final.v))
$(eval $(call revd_eqcheck_rules,_synth,$(REVD_NETLIST)))

.PHONY: revd-eqcheck revd-eqcheck-synth
revd-eqcheck: $(REVD_DIR)/eqcheck/pass
revd-eqcheck-synth: $(REVD_DIR)/eqcheck_synth/pass

.DEFAULT_GOAL := $(revd_goal)
