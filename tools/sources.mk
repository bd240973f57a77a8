# Patched copies of the sources, one folder each under build/. Each copy is
# made from the one before it by the patches in eco/, so every revision's
# RTL, bench and model can be read and simulated as a whole. Included after
# flow.mk, whose stamps it uses.
sources_goal := $(.DEFAULT_GOAL)

define source_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(2)/rtl $(2)/tb $(2)/model $(2)/design.json $(1)/
	for patch in $(3); do patch -p1 -s --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done
endef

# revision B: release 1.1's sources with ERR_KINDS
REVB_DIR = $(BUILD_DIR)/revb
REVB_STAMPS = $(REVB_DIR)/stamps
REVB_SOURCE = $(REVB_DIR)/source
REVB_PATCHES = eco/revb_rtl.patch $(wildcard eco/revb_bench.patch eco/revb_checks.patch) eco/revb_design.patch

$(REVB_STAMPS)/source: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv tb/* model/*) design.json $(REVB_PATCHES),true)

$(REVB_SOURCE)/design.json: $(REVB_STAMPS)/source
	$(call source_copy,$(REVB_SOURCE),.,$(REVB_PATCHES))

# the 1 GHz grade's base: revision B with the register port's reset guard
GRADE_1G_DIR = $(BUILD_DIR)/grade_1g
GRADE_1G_SOURCE = $(GRADE_1G_DIR)/source
GRADE_1G_PATCHES = eco/grade_1g_rtl.patch eco/grade_1g_design.patch eco/grade_1g_bench.patch

$(GRADE_1G_DIR)/stamps/source: FORCE | $(REVB_SOURCE)/design.json
	$(call content_stamp,$(REVB_STAMPS)/source $(GRADE_1G_PATCHES),true)

$(GRADE_1G_SOURCE)/design.json: $(GRADE_1G_DIR)/stamps/source
	$(call source_copy,$(GRADE_1G_SOURCE),$(REVB_SOURCE),$(GRADE_1G_PATCHES))

# revision D: revision B with the same guard, at 850 MHz
REVD_DIR = $(BUILD_DIR)/revd
REVD_STAMPS = $(REVD_DIR)/stamps
REVD_SOURCE = $(REVD_DIR)/source
REVD_PATCHES = eco/grade_1g_rtl.patch eco/revd_design.patch eco/grade_1g_bench.patch

$(REVD_STAMPS)/source: FORCE | $(REVB_SOURCE)/design.json
	$(call content_stamp,$(REVB_STAMPS)/source $(REVD_PATCHES),true)

$(REVD_SOURCE)/design.json: $(REVD_STAMPS)/source
	$(call source_copy,$(REVD_SOURCE),$(REVB_SOURCE),$(REVD_PATCHES))

# revision C: the 1 GHz base with report_only
REVC_DIR = $(BUILD_DIR)/revc_1g
REVC_STAMPS = $(REVC_DIR)/stamps
REVC_SOURCE = $(REVC_DIR)/source
REVC_PATCHES = eco/revc_rtl.patch $(wildcard eco/revc_bench.patch eco/revc_checks.patch) eco/revc_design.patch

$(REVC_STAMPS)/source: FORCE | $(GRADE_1G_SOURCE)/design.json
	$(call content_stamp,$(GRADE_1G_DIR)/stamps/source $(REVC_PATCHES),true)

$(REVC_SOURCE)/design.json: $(REVC_STAMPS)/source
	$(call source_copy,$(REVC_SOURCE),$(GRADE_1G_SOURCE),$(REVC_PATCHES))

# Revision E, the hand-off of both grades: revision D at 850 MHz and
# revision C at 1 GHz, each with the reset gating of the ports, the flush's
# error window and the register port's reset length
REVE_DIR = $(BUILD_DIR)/reve
REVE_SOURCE = $(REVE_DIR)/source
REVE_PATCHES = eco/reve_rtl.patch eco/reve_bench.patch eco/reve_design.patch

$(REVE_DIR)/stamps/source: FORCE | $(REVD_SOURCE)/design.json
	$(call content_stamp,$(REVD_STAMPS)/source $(REVE_PATCHES),true)

$(REVE_SOURCE)/design.json: $(REVE_DIR)/stamps/source
	$(call source_copy,$(REVE_SOURCE),$(REVD_SOURCE),$(REVE_PATCHES))

REVE_1G_DIR = $(BUILD_DIR)/reve_1g
REVE_1G_SOURCE = $(REVE_1G_DIR)/source
REVE_1G_PATCHES = eco/reve_1g_rtl.patch eco/reve_1g_bench.patch eco/reve_1g_design.patch

$(REVE_1G_DIR)/stamps/source: FORCE | $(REVC_SOURCE)/design.json
	$(call content_stamp,$(REVC_STAMPS)/source $(REVE_1G_PATCHES),true)

$(REVE_1G_SOURCE)/design.json: $(REVE_1G_DIR)/stamps/source
	$(call source_copy,$(REVE_1G_SOURCE),$(REVC_SOURCE),$(REVE_1G_PATCHES))

.PHONY: revb-source grade-1g-source revd-source revc-source reve-source reve-1g-source
revb-source: $(REVB_SOURCE)/design.json
grade-1g-source: $(GRADE_1G_SOURCE)/design.json
revd-source: $(REVD_SOURCE)/design.json
revc-source: $(REVC_SOURCE)/design.json
reve-source: $(REVE_SOURCE)/design.json
reve-1g-source: $(REVE_1G_SOURCE)/design.json

.DEFAULT_GOAL := $(sources_goal)
