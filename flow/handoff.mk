# ============================================================================
# handoff.mk : hand-off views of both levels from the routed databases
# ============================================================================

# Use from the project's root:  make handoff REVISIONS="base strip"
# Each revision and level gets build/handoff/REVISION/LEVEL/ with its views
# and manifest.tsv. Each step runs through scripts/stage.py, as in slice.mk.
HANDOFF_THREADS     ?= 3
HANDOFF_BUILD        = build/handoff
HANDOFF_SLICE        = $(HANDOFF_BUILD)/$(REVISION)/sdg_slice
HANDOFF_TOP          = $(HANDOFF_BUILD)/$(REVISION)/sdg_top
HANDOFF_WORK         = $(HANDOFF_BUILD)/$(REVISION)/work
HANDOFF_MANIFEST     = $(PYTHON) scripts/handoff_manifest.py

# The constraints source the sign-off's clock arrival procedures
HANDOFF_HELPER       = /opt/signoff/sdc.tcl

SLICE_SIGNOFF        = build/signoff/sdg_slice-$(REVISION)
TOP_SIGNOFF          = build/signoff/sdg_top-$(REVISION)
SLICE_VIEWS_ROUTED   = $(SLICE_WORK)/views

# Liberty corner and the sign-off's extraction corner of the same name
HANDOFF_CORNERS      = slow:SS typical:TT fast:FF

# ORFS sessions on the routed databases, logged in the revision's work
# folder. The top's flow has no typical corner, so it is named here.
HANDOFF_ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(HANDOFF_THREADS) \
                       REVISION=$(REVISION)
HANDOFF_SLICE_RUN    = $(HANDOFF_ORFS) DESIGN_CONFIG=flow/sdg_slice/config.mk WORK_HOME=$(HANDOFF_WORK)/sdg_slice
HANDOFF_TOP_RUN      = $(HANDOFF_ORFS) DESIGN_CONFIG=flow/sdg_top/config.mk WORK_HOME=$(HANDOFF_WORK)/sdg_top \
                       VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW) \
                       TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS_ROUTED)/sdg_slice_typical.lib'

.PHONY: handoff handoff-revision handoff-slice handoff-top handoff-self-test

# ============================================================================
# Every revision, each one routed and through sign-off
# ============================================================================

# A revision without its routed databases or sign-off extraction stops the
# target before any view is written
handoff:
	@for revision in $(REVISIONS); do \
	  for level in sdg_slice sdg_top; do \
	    for file in build/$$level/$$revision/results/asap7/$$level/$$revision/6_final.odb \
	                build/$$level/$$revision/results/asap7/$$level/$$revision/6_final.gds \
	                build/$$level/$$revision/results/asap7/$$level/$$revision/6_final.v; do \
	      test -s $$file || { echo "handoff: revision $$revision is not routed: $$file is missing"; exit 1; }; \
	    done; \
	    for file in build/signoff/$$level-$$revision/report.json \
	                build/signoff/$$level-$$revision/parasitics/SS.spef \
	                build/signoff/$$level-$$revision/parasitics/TT.spef \
	                build/signoff/$$level-$$revision/parasitics/FF.spef; do \
	      test -s $$file || { echo "handoff: revision $$revision has no sign-off run of $$level: $$file is missing"; exit 1; }; \
	    done; \
	  done; \
	done
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-revision REVISION=$$revision || exit 1; \
	done

handoff-revision: handoff-slice handoff-top

# ============================================================================
# State slice
# ============================================================================

# The abstract and the timing models are those that the top was routed and
# signed off with (slice.mk, slice-views); the SPEF is the sign-off's own
# extraction of the routed slice.
handoff-slice:
	$(HANDOFF_MANIFEST) signed-off $(SLICE_SIGNOFF)/report.json $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds
	$(HANDOFF_MANIFEST) signed-off $(TOP_SIGNOFF)/report.json $(SLICE_RESULTS)/6_final.gds \
	  $(SLICE_VIEWS_ROUTED)/sdg_slice.lef $(SLICE_VIEWS_ROUTED)/sdg_slice_*.lib
	mkdir -p $(HANDOFF_SLICE)
	$(STAGE) handoff-slice-layout-$(REVISION) \
	  --in $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS_ROUTED)/sdg_slice.lef $(SLICE_RESULTS)/6_final.v \
	  --out $(HANDOFF_SLICE)/sdg_slice.gds $(HANDOFF_SLICE)/sdg_slice.lef $(HANDOFF_SLICE)/sdg_slice.v -- \
	  bash -c "cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF_SLICE)/sdg_slice.gds && \
	  cp $(SLICE_VIEWS_ROUTED)/sdg_slice.lef $(HANDOFF_SLICE)/sdg_slice.lef && \
	  cp $(SLICE_RESULTS)/6_final.v $(HANDOFF_SLICE)/sdg_slice.v"
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%:*}; extraction=$${pair#*:}; \
	  $(STAGE) handoff-slice-$$corner-$(REVISION) \
	    --in $(SLICE_VIEWS_ROUTED)/sdg_slice_$$corner.lib $(SLICE_SIGNOFF)/parasitics/$$extraction.spef \
	    --out $(HANDOFF_SLICE)/sdg_slice_$$corner.lib $(HANDOFF_SLICE)/sdg_slice_$$corner.spef -- \
	    bash -c "cp $(SLICE_VIEWS_ROUTED)/sdg_slice_$$corner.lib $(HANDOFF_SLICE)/sdg_slice_$$corner.lib && \
	    cp $(SLICE_SIGNOFF)/parasitics/$$extraction.spef $(HANDOFF_SLICE)/sdg_slice_$$corner.spef" || exit 1; \
	done
	for mode in func shift; do \
	  $(STAGE) handoff-slice-$$mode-$(REVISION) --in $(SLICE_RESULTS)/6_final.odb $(SLICE_SIGNOFF)/parasitics/*.spef \
	    scripts/handoff_sdc.tcl $(SLICE_SDC) $(HANDOFF_HELPER) --out $(HANDOFF_SLICE)/sdg_slice_$$mode.sdc -- \
	    env SIGNOFF_MODE=$$mode $(HANDOFF_SLICE_RUN) CORNERS='slow typical fast' \
	    HANDOFF_ODB=$(SLICE_RESULTS)/6_final.odb HANDOFF_SDC_FILES=constraints/sdg_slice.sdc \
	    HANDOFF_SPEFS='$(foreach extraction,SS TT FF,$(SLICE_SIGNOFF)/parasitics/$(extraction).spef)' \
	    HANDOFF_SDC=$(HANDOFF_SLICE)/sdg_slice_$$mode.sdc RUN_SCRIPT=scripts/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=sdc_$$mode run || exit 1; \
	done
	$(HANDOFF_MANIFEST) write $(HANDOFF_SLICE) --signoff $(SLICE_SIGNOFF)/report.json --signoff $(TOP_SIGNOFF)/report.json \
	  --view sdg_slice.gds "copy of the flow's GDS (make slice-final)" $(SLICE_RESULTS)/6_final.gds \
	  --view sdg_slice.lef "copy of the abstract written by flow/common/write_views.tcl (make slice-views)" \
	    $(SLICE_VIEWS_ROUTED)/sdg_slice.lef $(SLICE_RESULTS)/6_final.odb \
	  $(foreach corner,slow typical fast, \
	  --view sdg_slice_$(corner).lib "copy of the $(corner) model written by flow/common/write_views.tcl without the driver (make slice-views)" \
	    $(SLICE_VIEWS_ROUTED)/sdg_slice_$(corner).lib $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef \
	    constraints/sdg_slice.sdc $(HANDOFF_HELPER)) \
	  --view sdg_slice.v "copy of the flow's routed netlist, physical cells left out (make slice-final)" \
	    $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.odb \
	  $(foreach pair,$(HANDOFF_CORNERS), \
	  --view sdg_slice_$(firstword $(subst :, ,$(pair))).spef "copy of the sign-off extraction $(lastword $(subst :, ,$(pair)))" \
	    $(SLICE_SIGNOFF)/parasitics/$(lastword $(subst :, ,$(pair))).spef $(SLICE_SIGNOFF)/report.json) \
	  $(foreach mode,func shift, \
	  --view sdg_slice_$(mode).sdc "write_sdc of the $(mode) mode as the sign-off reads it (scripts/handoff_sdc.tcl)" \
	    $(SLICE_SDC) $(HANDOFF_HELPER) $(SLICE_RESULTS)/6_final.odb $(SLICE_SIGNOFF)/parasitics/*.spef)

# ============================================================================
# Top
# ============================================================================

# write_views.tcl reads the SPEF beside the database, so each corner's work
# folder links the routed top and the sign-off extraction of that corner
handoff-top:
	$(HANDOFF_MANIFEST) signed-off $(TOP_SIGNOFF)/report.json $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds \
	  $(SLICE_VIEWS_ROUTED)/sdg_slice.lef $(SLICE_VIEWS_ROUTED)/sdg_slice_*.lib
	mkdir -p $(HANDOFF_TOP)
	$(STAGE) handoff-top-layout-$(REVISION) --in $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	  --out $(HANDOFF_TOP)/sdg_top.gds $(HANDOFF_TOP)/sdg_top.v -- \
	  bash -c "cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_TOP)/sdg_top.gds && cp $(TOP_RESULTS)/6_final.v $(HANDOFF_TOP)/sdg_top.v"
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%:*}; extraction=$${pair#*:}; \
	  $(STAGE) handoff-top-spef-$$corner-$(REVISION) --in $(TOP_SIGNOFF)/parasitics/$$extraction.spef \
	    --out $(HANDOFF_TOP)/sdg_top_$$corner.spef -- \
	    cp $(TOP_SIGNOFF)/parasitics/$$extraction.spef $(HANDOFF_TOP)/sdg_top_$$corner.spef || exit 1; \
	done
	$(STAGE) handoff-top-lef-$(REVISION) --in $(TOP_RESULTS)/6_final.odb flow/common/write_views.tcl \
	  --out $(HANDOFF_TOP)/sdg_top.lef -- \
	  $(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/common/write_views.tcl VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
	  VIEW_LEF=$(HANDOFF_TOP)/sdg_top.lef RUN_LOG_NAME_STEM=lef run
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%:*}; extraction=$${pair#*:}; \
	  mkdir -p $(HANDOFF_WORK)/sdg_top/$$corner && \
	  ln -sfn $(abspath $(TOP_RESULTS))/6_final.odb $(HANDOFF_WORK)/sdg_top/$$corner/6_final.odb && \
	  ln -sfn $(abspath $(TOP_SIGNOFF))/parasitics/$$extraction.spef $(HANDOFF_WORK)/sdg_top/$$corner/6_final.spef && \
	  $(STAGE) handoff-top-$$corner-$(REVISION) \
	    --in $(TOP_RESULTS)/6_final.odb $(TOP_SIGNOFF)/parasitics/$$extraction.spef \
	    $(SLICE_VIEWS_ROUTED)/sdg_slice_$$corner.lib flow/common/write_views.tcl $(TOP_SDC) $(HANDOFF_HELPER) \
	    --out $(HANDOFF_TOP)/sdg_top_$$corner.lib -- \
	    env SDG_TOP_VIEWS=1 $(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/common/write_views.tcl \
	    VIEW_ODB=$(HANDOFF_WORK)/sdg_top/$$corner/6_final.odb CORNERS=$$corner VIEW_CORNER=$$corner \
	    VIEW_LIB=$(HANDOFF_TOP)/sdg_top_$$corner.lib RUN_LOG_NAME_STEM=model_$$corner run || exit 1; \
	done
	for mode in func shift; do \
	  $(STAGE) handoff-top-$$mode-$(REVISION) --in $(TOP_RESULTS)/6_final.odb $(TOP_SIGNOFF)/parasitics/*.spef \
	    $(SLICE_VIEWS_ROUTED)/sdg_slice_*.lib scripts/handoff_sdc.tcl $(TOP_SDC) $(HANDOFF_HELPER) --out $(HANDOFF_TOP)/sdg_top_$$mode.sdc -- \
	    env SIGNOFF_MODE=$$mode $(HANDOFF_TOP_RUN) CORNERS='slow typical fast' \
	    HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb \
	    HANDOFF_SDC_FILES='constraints/sdg_top.sdc constraints/sdg_top_driver.sdc' \
	    HANDOFF_SPEFS='$(foreach extraction,SS TT FF,$(TOP_SIGNOFF)/parasitics/$(extraction).spef)' \
	    HANDOFF_SDC=$(HANDOFF_TOP)/sdg_top_$$mode.sdc RUN_SCRIPT=scripts/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=sdc_$$mode run || exit 1; \
	done
	$(HANDOFF_MANIFEST) write $(HANDOFF_TOP) --signoff $(TOP_SIGNOFF)/report.json \
	  --view sdg_top.gds "copy of the flow's GDS with the slices' GDS merged (make top-final)" \
	    $(TOP_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.gds \
	  --view sdg_top.lef "abstract of the routed top, flow/common/write_views.tcl" $(TOP_RESULTS)/6_final.odb \
	  $(foreach pair,$(HANDOFF_CORNERS), \
	  --view sdg_top_$(firstword $(subst :, ,$(pair))).lib \
	    "timing model of the routed top at $(firstword $(subst :, ,$(pair))) without the driver, flow/common/write_views.tcl, one session" \
	    $(TOP_RESULTS)/6_final.odb $(TOP_SIGNOFF)/parasitics/$(lastword $(subst :, ,$(pair))).spef \
	    $(SLICE_VIEWS_ROUTED)/sdg_slice_$(firstword $(subst :, ,$(pair))).lib constraints/sdg_top.sdc $(HANDOFF_HELPER)) \
	  --view sdg_top.v "copy of the flow's routed netlist, slices as instances, physical cells left out (make top-final)" \
	    $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.odb \
	  $(foreach pair,$(HANDOFF_CORNERS), \
	  --view sdg_top_$(firstword $(subst :, ,$(pair))).spef "copy of the sign-off extraction $(lastword $(subst :, ,$(pair)))" \
	    $(TOP_SIGNOFF)/parasitics/$(lastword $(subst :, ,$(pair))).spef $(TOP_SIGNOFF)/report.json) \
	  $(foreach mode,func shift, \
	  --view sdg_top_$(mode).sdc "write_sdc of the $(mode) mode as the sign-off reads it (scripts/handoff_sdc.tcl)" \
	    constraints/sdg_top.sdc constraints/sdg_top_driver.sdc $(HANDOFF_HELPER) $(TOP_RESULTS)/6_final.odb \
	    $(TOP_SIGNOFF)/parasitics/*.spef $(SLICE_VIEWS_ROUTED)/sdg_slice_*.lib)

# ============================================================================
# Self-test of the manifest's sign-off check
# ============================================================================

# A changed, an unlisted and a missing file must each be rejected

handoff-self-test:
	$(HANDOFF_MANIFEST) self-test
