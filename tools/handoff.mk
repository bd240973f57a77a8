# Hand-off views of both levels, from the finished layouts. Included after
# flow.mk and top.mk, whose variables it reads. The layouts are taken as
# they are and never remade here: the rules name no layout file as a
# prerequisite, so run make signoff (or the levels' gds and views targets)
# first.
handoff_goal := $(.DEFAULT_GOAL)

HANDOFF_DIR ?= $(BUILD_DIR)/handoff/views
HANDOFF_SIGNOFF ?= $(BUILD_DIR)/signoff
HANDOFF_THREADS = $(TOP_THREADS)
HANDOFF_RUN = $(LAYPNR) -no_init -threads $(HANDOFF_THREADS) -exit
TYPICAL_LIBS ?= $(call asap7_libs,TT)

slice_HANDOFF_ODB = $(SLICE_RESULTS)/6_final.odb
slice_HANDOFF_GDS = $(SLICE_GDS)
slice_HANDOFF_LIBS = $(SLOW_LIBS)
slice_HANDOFF_VIEWS = $(SLICE_VIEWS)

top_HANDOFF_ODB = $(TOP_RESULTS)/6_final.odb
top_HANDOFF_GDS = $(TOP_GDS)
top_HANDOFF_LIBS = $(SLOW_LIBS) $(slice_DIR)/viq_slice_slow.lib
top_HANDOFF_VIEWS =

# each level's views are named after its sign-off configuration
slice_HANDOFF_NAME = $(slice_TOP)$(GRADE_SUFFIX)
top_HANDOFF_NAME = $(top_TOP)$(GRADE_SUFFIX)_reve

# Each level is written into a fresh folder and moved in whole, so that a
# failed step never leaves a partial set beside a good one. The SPEF of each
# corner is the sign-off run's own, which its timing was judged on, and every
# SDC is made in a laypnr session of its own.
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1):
	@for file in $$($(1)_HANDOFF_ODB) $$($(1)_HANDOFF_GDS) $$($(1)_HANDOFF_VIEWS) $$($(1)_HANDOFF_LIBS) \
	  $$(HANDOFF_SIGNOFF)/$$($(1)_HANDOFF_NAME)/parasitics/SS.spef $$(HANDOFF_SIGNOFF)/$$($(1)_HANDOFF_NAME)/parasitics/TT.spef $$(HANDOFF_SIGNOFF)/$$($(1)_HANDOFF_NAME)/parasitics/FF.spef; do \
	  test -s $$$$file || { echo "handoff $(1): $$$$file is missing, build the layout first"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new && mkdir -p $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/logs
	cp $$($(1)_HANDOFF_ODB) $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/$$($(1)_HANDOFF_NAME).odb
	cp $$($(1)_HANDOFF_GDS) $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/$$($(1)_HANDOFF_NAME).gds
	HANDOFF_ODB=$$($(1)_HANDOFF_ODB) HANDOFF_DEF=$(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/$$($(1)_HANDOFF_NAME).def \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/$$($(1)_HANDOFF_NAME).v \
	  $(HANDOFF_RUN) flow/common/handoff_layout.tcl > $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/logs/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/logs/layout.log; exit 1; }
	@grep -h "^handoff" $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/logs/layout.log
	cp $$(HANDOFF_SIGNOFF)/$$($(1)_HANDOFF_NAME)/parasitics/SS.spef $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/$$($(1)_HANDOFF_NAME)_slow.spef
	cp $$(HANDOFF_SIGNOFF)/$$($(1)_HANDOFF_NAME)/parasitics/TT.spef $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/$$($(1)_HANDOFF_NAME)_typical.spef
	cp $$(HANDOFF_SIGNOFF)/$$($(1)_HANDOFF_NAME)/parasitics/FF.spef $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/$$($(1)_HANDOFF_NAME)_fast.spef
	for mode in func shift; do \
	  if [ $$$$mode = func ]; then sdc=constraints/$$($(1)_TOP).sdc; else sdc=constraints/$$($(1)_TOP)_shift.sdc; fi; \
	  HANDOFF_ODB=$$($(1)_HANDOFF_ODB) HANDOFF_LIBS='$$($(1)_HANDOFF_LIBS)' HANDOFF_MODE=$$$$mode \
	    HANDOFF_MODE_SDC=$$$$sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/$$($(1)_HANDOFF_NAME)_slow.spef \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/$$($(1)_HANDOFF_NAME)_$$$$mode.sdc \
	    $(HANDOFF_RUN) flow/common/handoff_sdc.tcl > $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/logs/sdc_$$$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/logs/sdc_$$$$mode.log; exit 1; }; \
	  grep -h "^handoff" $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/logs/sdc_$$$$mode.log; \
	done
	for view in $$($(1)_HANDOFF_VIEWS); do cp $$$$view $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new/; done
	rm -rf $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME) && mv $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME).new $(HANDOFF_DIR)/$$($(1)_HANDOFF_NAME)
endef
$(foreach level,slice top,$(eval $(call handoff_rules,$(level))))

# Manifest of every file handed off, and of the layouts they came from. The
# commit is the checkout's, marked when tracked files had changes.
HANDOFF_MANIFEST = $(HANDOFF_DIR)/manifest.txt

# the 1 GHz grade's levels, in a make of their own
GRADE_1G_FILES = $(BUILD_DIR)/slice_1g/results/6_final.odb $(BUILD_DIR)/top_1g/results/6_final.odb \
  $(BUILD_DIR)/slice_1g/viq_slice_final.def $(BUILD_DIR)/top_1g/viq_top_final.def

.PHONY: handoff-1g handoff
handoff-1g:
	$(MAKE) GRADE=1g handoff-slice handoff-top

# The hand-off: revision E of each grade with its slice
handoff: handoff-slice handoff-top handoff-1g
	@{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . 2>/dev/null || echo ' with uncommitted changes')"; \
	  echo "built $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo; printf '%-56s %12s  %s\n' file bytes sha256; \
	  cd $(HANDOFF_DIR) && for file in $$(find $(slice_TOP) $(top_TOP)_reve $(slice_TOP)_1g $(top_TOP)_1g_reve -type f ! -path '*/logs/*' | sort); do \
	    printf '%-56s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); done; \
	  cd $(CURDIR) && echo && echo "from" && \
	  for file in $(slice_HANDOFF_ODB) $(top_HANDOFF_ODB) $(SLICE_FINAL_DEF) $(TOP_FINAL_DEF) \
	    $(GRADE_1G_FILES); do \
	    printf '%-56s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); done; \
	} > $(HANDOFF_MANIFEST).new
	mv $(HANDOFF_MANIFEST).new $(HANDOFF_MANIFEST)
	@cat $(HANDOFF_MANIFEST)

.DEFAULT_GOAL := $(handoff_goal)
