# ============================================================================
# slice.mk : state slice flow targets, synthesis to GDS and views
# ============================================================================

# Use from the project's root:  make slice-final REVISION=strip
# Each stage runs through scripts/stage.py, which reruns it only when the
# content of its inputs or its command changes.
REVISION            ?= base
SLICE_THREADS       ?= 4
PYTHON              ?= python3
STAGE                = $(PYTHON) scripts/stage.py

SLICE_BUILD          = build/sdg_slice
SLICE_SYNTH          = $(SLICE_BUILD)/synth/results/asap7/sdg_slice/synth
SLICE_WORK           = $(SLICE_BUILD)/$(REVISION)
SLICE_RESULTS        = $(SLICE_WORK)/results/asap7/sdg_slice/$(REVISION)
SLICE_REPORTS        = $(SLICE_WORK)/reports/asap7/sdg_slice/$(REVISION)

# The platform's list plus DFFHQx4, which has no scan twin
SLICE_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_RTL           ?= rtl/sdg_pkg.sv $(sort $(wildcard rtl/sdg_slice*.sv)) \
                       rtl/sdg_sram_2p.sv rtl/sdg_clock_gate.sv

SLICE_ORFS           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=flow/sdg_slice/config.mk NUM_CORES=$(SLICE_THREADS) \
                       DONT_USE_CELLS='$(SLICE_DONT_USE)' SLICE_RTL='$(SLICE_RTL)'
SLICE_ORFS_REVISION  = $(SLICE_ORFS) REVISION=$(REVISION) WORK_HOME=$(SLICE_WORK)

SLICE_SDC            = constraints/sdg_slice.sdc constraints/sdg_slice_driver.sdc
SLICE_CONFIG         = flow/sdg_slice/config.mk
SLICE_FLOORPLAN_IN   = flow/sdg_slice/floorplan.py flow/sdg_slice/footprint.tcl \
                       flow/sdg_slice/straps.tcl flow/sdg_slice/pdn.tcl flow/sdg_slice/post_pdn.tcl \
                       flow/sdg_slice/post_floorplan.tcl flow/common/scan.tcl $(SLICE_SDC)
SLICE_PLACE_IN       = flow/sdg_slice/post_global_place.tcl flow/common/scan.tcl
SLICE_ROUTE_CONFIG   = flow/sdg_slice/route.mk
SLICE_CTS_IN         = $(SLICE_ROUTE_CONFIG) flow/sdg_slice/pre_cts.tcl flow/common/sram_clock.tcl \
                       flow/common/post_cts.tcl $(SLICE_SDC)
SLICE_ROUTE_IN       = $(SLICE_ROUTE_CONFIG) flow/sdg_slice/pre_global_route.tcl flow/sdg_slice/pin_clearance.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-placed-report slice-cts slice-route slice-final \
        slice-views-placed slice-views slice-check slice-image

# ============================================================================
# Synthesis: one netlist for both revisions
# ============================================================================

slice-synth:
	$(STAGE) slice-synth --in $(SLICE_RTL) $(SLICE_CONFIG) $(SLICE_SDC) --out $(SLICE_SYNTH)/1_2_yosys.v -- \
	  bash -c "rm -rf $(SLICE_BUILD)/synth && $(SLICE_ORFS) REVISION=base FLOW_VARIANT=synth \
	  WORK_HOME=$(SLICE_BUILD)/synth synth"

# ============================================================================
# Floorplan: outline, SRAMs, pins, grid, scan flops
# ============================================================================

slice-floorplan: slice-synth
	$(STAGE) slice-floorplan-$(REVISION) --in $(SLICE_SYNTH)/1_2_yosys.v $(SLICE_CONFIG) $(SLICE_FLOORPLAN_IN) \
	  --out $(SLICE_RESULTS)/2_floorplan.odb -- \
	  bash -c "$(PYTHON) flow/sdg_slice/floorplan.py $(REVISION) $(SLICE_WORK)/floorplan && \
	  mkdir -p $(SLICE_RESULTS) && cp $(SLICE_SYNTH)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.v && \
	  cp constraints/sdg_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc && \
	  $(SLICE_ORFS_REVISION) do-1_synth do-floorplan"

# ============================================================================
# Placement: global placement, stitched chains, legal cells, slow timing
# ============================================================================

slice-place: slice-floorplan
	$(STAGE) slice-place-$(REVISION) --in $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_CONFIG) $(SLICE_PLACE_IN) \
	  --out $(SLICE_RESULTS)/3_place.odb -- $(SLICE_ORFS_REVISION) do-place

slice-placed-report: slice-place
	$(STAGE) slice-placed-report-$(REVISION) --in $(SLICE_RESULTS)/3_place.odb flow/common/placed_report.tcl \
	  $(SLICE_SDC) --out $(SLICE_REPORTS)/placed_timing.rpt -- \
	  $(SLICE_ORFS_REVISION) CORNERS=slow REPORT_ODB=$(SLICE_RESULTS)/3_place.odb \
	  REPORT_FILE=$(SLICE_REPORTS)/placed_timing.rpt RUN_SCRIPT=flow/common/placed_report.tcl \
	  RUN_LOG_NAME_STEM=3_placed_report run

# ============================================================================
# Clock tree, routing, fill, final extraction and GDS
# ============================================================================

slice-cts: slice-place
	$(STAGE) slice-cts-$(REVISION) --in $(SLICE_RESULTS)/3_place.odb $(SLICE_CONFIG) $(SLICE_CTS_IN) \
	  --out $(SLICE_RESULTS)/4_cts.odb -- $(SLICE_ORFS_REVISION) do-cts

slice-route: slice-cts
	$(STAGE) slice-route-$(REVISION) --in $(SLICE_RESULTS)/4_cts.odb $(SLICE_CONFIG) $(SLICE_ROUTE_IN) \
	  --out $(SLICE_RESULTS)/5_route.odb -- $(SLICE_ORFS_REVISION) do-route

# The last setup misses are mended by threshold-voltage swaps ahead of the
# final report (eco.tcl), which leave the routing as it is
slice-final: slice-route
	$(STAGE) slice-final-$(REVISION) --in $(SLICE_RESULTS)/5_route.odb $(SLICE_CONFIG) $(SLICE_ROUTE_CONFIG) \
	  flow/sdg_slice/eco.tcl $(SLICE_SDC) \
	  --out $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.spef -- \
	  $(SLICE_ORFS_REVISION) PRE_FINAL_REPORT_TCL=flow/sdg_slice/eco.tcl do-finish do-gds

# ============================================================================
# Views for the top: abstract and one timing model a corner, without driver
# ============================================================================

# views_placed comes from the placed slice, with ideal clocks, for the top's
# synthesis and placement, where the top's clock is ideal too. views comes
# from the routed slice, with its insertion delay in every arc, for the top's
# clock tree, routing and sign-off.
# Each data input of a view carries this transition limit (ps); its setup
# constraints are read at it and its hold constraints at zero transition
VIEW_INPUT_SLEW     ?= 150
SLICE_VIEW_RUN       = $(SLICE_ORFS_REVISION) RUN_SCRIPT=flow/common/write_views.tcl VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW)

define slice_views
	mkdir -p $(SLICE_WORK)/$(2)
	$(STAGE) slice-$(2)-lef-$(REVISION) --in $(SLICE_RESULTS)/$(1).odb flow/common/write_views.tcl \
	  --out $(SLICE_WORK)/$(2)/sdg_slice.lef -- \
	  $(SLICE_VIEW_RUN) VIEW_ODB=$(SLICE_RESULTS)/$(1).odb VIEW_LEF=$(SLICE_WORK)/$(2)/sdg_slice.lef \
	  RUN_LOG_NAME_STEM=$(2)_lef run
	for corner in slow typical fast; do \
	  $(STAGE) slice-$(2)-$$corner-$(REVISION) --in $(SLICE_RESULTS)/$(1).odb flow/common/write_views.tcl $(SLICE_SDC) \
	    --out $(SLICE_WORK)/$(2)/sdg_slice_$$corner.lib -- \
	    env SDG_SLICE_VIEWS=1 $(SLICE_VIEW_RUN) VIEW_ODB=$(SLICE_RESULTS)/$(1).odb CORNERS=$$corner \
	    VIEW_CORNER=$$corner VIEW_LIB=$(SLICE_WORK)/$(2)/sdg_slice_$$corner.lib \
	    RUN_LOG_NAME_STEM=$(2)_$$corner run || exit 1; \
	done
endef

slice-views-placed: slice-place
	$(call slice_views,3_place,views_placed)

slice-views: slice-final
	$(call slice_views,6_final,views)

# ============================================================================
# Floorplan and scan check, layout picture
# ============================================================================

# The strip revision is also held to the base revision's pins
SLICE_BASE_PLACED    = $(SLICE_BUILD)/base/results/asap7/sdg_slice/base/3_place.odb

slice-check: slice-place
	$(PYTHON) flow/check_floorplan.py --revision $(REVISION) $(SLICE_RESULTS)/3_place.odb \
	  $(if $(filter strip,$(REVISION)),--same-pins $(SLICE_BASE_PLACED))

SLICE_IMAGE_STAGE   ?= 3_place

slice-image:
	IMAGE_ODB=$(SLICE_RESULTS)/$(SLICE_IMAGE_STAGE).odb IMAGE_FILE=$(SLICE_WORK)/sdg_slice_$(REVISION)_$(SLICE_IMAGE_STAGE).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/save_layout_image.tcl
