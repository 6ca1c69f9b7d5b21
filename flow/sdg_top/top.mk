# ============================================================================
# top.mk : top-level flow targets, synthesis to GDS
# ============================================================================

# Use from the project's root:  make top-final REVISION=strip
# Each stage runs through scripts/stage.py, which reruns it only when the
# content of its inputs or its command changes.
REVISION            ?= base
TOP_THREADS         ?= 4
# Detailed routing is most of the top's run and scales with threads: the
# route and final stages take their own count
TOP_ROUTE_THREADS   ?= $(TOP_THREADS)
# Hold delay at each load of a forked input port (route.mk)
TOP_PORT_HOLD       ?= 1
PYTHON              ?= python3
OPENROAD            ?= openroad
STAGE                = $(PYTHON) scripts/stage.py

TOP_BUILD           ?= build/sdg_top
TOP_SYNTH            = $(TOP_BUILD)/synth/results/asap7/sdg_top/synth
TOP_WORK             = $(TOP_BUILD)/$(REVISION)
TOP_RESULTS          = $(TOP_WORK)/results/asap7/sdg_top/$(REVISION)
TOP_FLOORPLAN        = $(TOP_WORK)/floorplan

# The slices' abstract, timing views and GDS of each revision, from slice.mk.
# Synthesis and placement, with an ideal clock, read the placed slice's views;
# the clock tree and later stages read the routed slice's views.
TOP_SLICE_VIEWS      = $(foreach view,sdg_slice.lef sdg_slice_slow.lib sdg_slice_typical.lib sdg_slice_fast.lib, \
                       build/sdg_slice/$(1)/$(2)/$(view))
TOP_SLICE_GDS        = build/sdg_slice/$(REVISION)/results/asap7/sdg_slice/$(REVISION)/6_final.gds

# The platform's list plus DFFHQx4, which has no scan twin
TOP_DONT_USE         = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The slice's RTL stays out: synthesis takes sdg_slice's ports from its
# Liberty view and keeps it a black box
TOP_RTL             ?= rtl/sdg_pkg.sv $(filter-out rtl/sdg_pkg.sv rtl/sdg_slice%.sv rtl/sdg_sram_2p.sv, \
                       $(sort $(wildcard rtl/*.sv)))

TOP_ORFS             = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=flow/sdg_top/config.mk NUM_CORES=$(TOP_THREADS) \
                       DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_RTL='$(TOP_RTL)' TOP_BUILD=$(TOP_BUILD)
TOP_ORFS_REVISION    = $(TOP_ORFS) REVISION=$(REVISION) WORK_HOME=$(TOP_WORK)
TOP_ORFS_ROUTE       = $(TOP_ORFS_REVISION) NUM_CORES=$(TOP_ROUTE_THREADS)

TOP_SDC              = $(wildcard constraints/sdg_top*.sdc)
TOP_CONFIG           = flow/sdg_top/config.mk
TOP_SCRIPTS          = flow/sdg_top/floorplan.py flow/sdg_top/fastroute.tcl flow/sdg_top/pdn.tcl flow/sdg_top/post_floorplan.tcl \
                       flow/common/scan.tcl $(TOP_SDC)
TOP_PLACE_SCRIPTS    = flow/sdg_top/scan_stitch.tcl flow/sdg_top/post_place.tcl flow/sdg_top/placed_checks.tcl
TOP_ROUTE_CONFIG     = flow/sdg_top/route.mk
TOP_CTS_IN           = $(TOP_ROUTE_CONFIG) flow/common/post_cts.tcl flow/sdg_top/post_cts.tcl flow/sdg_top/port_hold.tcl \
                       flow/sdg_top/pre_cts.tcl flow/sdg_top/slice_clock.tcl \
                       flow/sdg_top/gate_balance.tcl constraints/top_flow_exceptions.sdc $(TOP_SDC) $(call TOP_SLICE_VIEWS,$(REVISION),views)
TOP_VIEWS_PLACED    ?= build/sdg_slice/$(REVISION)/views_placed
TOP_SYNTH_VIEWS     ?= build/sdg_slice/base/views_placed
TOP_FINAL_IN         = $(TOP_ROUTE_CONFIG) flow/sdg_top/pre_final_report.tcl $(TOP_SLICE_GDS)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco-repair top-eco top-check top-image \
        top-congestion top-bumps pin-compare pin-compare-self-test

# ============================================================================
# Synthesis: one netlist for both revisions, the slices as black boxes
# ============================================================================

top-synth:
	$(STAGE) top-synth --in $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(call TOP_SLICE_VIEWS,base,views_placed) \
	  --out $(TOP_SYNTH)/1_2_yosys.v -- \
	  bash -c "rm -rf $(TOP_BUILD)/synth && $(TOP_ORFS) REVISION=base FLOW_VARIANT=synth \
	  WORK_HOME=$(TOP_BUILD)/synth SLICE_VIEWS=$(TOP_SYNTH_VIEWS) synth"

# ============================================================================
# Floorplan: outline, slices, pins, grid, scan flops
# ============================================================================

top-floorplan: top-synth
	$(STAGE) top-floorplan-$(REVISION) --in $(TOP_SYNTH)/1_2_yosys.v $(TOP_CONFIG) $(TOP_SCRIPTS) \
	  $(call TOP_SLICE_VIEWS,$(REVISION),views_placed) --out $(TOP_RESULTS)/2_floorplan.odb -- \
	  bash -c "$(PYTHON) flow/sdg_top/floorplan.py $(REVISION) $(TOP_FLOORPLAN) && \
	  mkdir -p $(TOP_RESULTS) && cp $(TOP_SYNTH)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v && \
	  cp constraints/sdg_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc && \
	  $(TOP_ORFS_REVISION) SLICE_VIEWS=$(TOP_VIEWS_PLACED) do-1_synth do-floorplan"

# ============================================================================
# Placement: global placement, stitched chains, legal cells, checks
# ============================================================================

# placed.odb is the database for signoff --early, once the checks have passed
top-place: top-floorplan
	$(STAGE) top-place-$(REVISION) --in $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(TOP_PLACE_SCRIPTS) \
	  --out $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb -- \
	  bash -c "$(TOP_ORFS_REVISION) SLICE_VIEWS=$(TOP_VIEWS_PLACED) do-place && \
	  $(TOP_ORFS_REVISION) SLICE_VIEWS=$(TOP_VIEWS_PLACED) CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_REPORT=$(TOP_WORK)/placed_checks.txt \
	  RUN_SCRIPT=flow/sdg_top/placed_checks.tcl RUN_LOG_NAME_STEM=3_placed_checks run && \
	  cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb"

# ============================================================================
# Clock tree, routing, fill, final extraction and GDS
# ============================================================================

top-cts: top-place
	$(STAGE) top-cts-$(REVISION) --in $(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) $(TOP_CTS_IN) \
	  --out $(TOP_RESULTS)/4_cts.odb -- $(TOP_ORFS_REVISION) TOP_PORT_HOLD=$(TOP_PORT_HOLD) do-cts

top-route: top-cts
	$(STAGE) top-route-$(REVISION) --in $(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) \
	  flow/sdg_top/grt_repair.tcl flow/sdg_top/repair.tcl flow/sdg_top/fastroute.tcl \
	  --out $(TOP_RESULTS)/5_route.odb -- $(TOP_ORFS_ROUTE) do-route

top-final: top-route
	$(STAGE) top-final-$(REVISION) --in $(TOP_RESULTS)/5_route.odb $(TOP_CONFIG) $(TOP_FINAL_IN) \
	  --out $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.spef -- \
	  $(TOP_ORFS_ROUTE) do-finish do-gds

# ============================================================================
# ECO on the routed top: slew, hold and setup repair, then final report, GDS
# ============================================================================

# The repaired database is the 6_1_fill.odb of the flow variant REVISION_eco,
# from which the flow's final report and GDS follow as for any run
TOP_ECO_VARIANT      = $(REVISION)_eco
TOP_ECO_RESULTS      = $(TOP_WORK)/results/asap7/sdg_top/$(TOP_ECO_VARIANT)

top-eco-repair: top-final
	$(STAGE) top-eco-repair-$(REVISION) --in $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_CONFIG) \
	  $(TOP_FINAL_IN) flow/sdg_top/eco.tcl flow/sdg_top/repair.tcl constraints/top_flow_exceptions.sdc $(TOP_SDC) \
	  --out $(TOP_ECO_RESULTS)/6_eco_placed.odb -- \
	  bash -c "mkdir -p $(TOP_ECO_RESULTS) && \
	  $(TOP_ORFS_ROUTE) ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	  ECO_PLACED=$(TOP_ECO_RESULTS)/6_eco_placed.odb RUN_SCRIPT=flow/sdg_top/eco.tcl RUN_LOG_NAME_STEM=6_eco run"

# The routing runs again, up to four times, while it stops on DRT-1231 at a
# new pin (eco_route.tcl)
top-eco: top-eco-repair
	$(STAGE) top-eco-$(REVISION) --in $(TOP_ECO_RESULTS)/6_eco_placed.odb $(TOP_CONFIG) $(TOP_FINAL_IN) \
	  flow/sdg_top/eco_route.tcl flow/sdg_top/eco_route.sh \
	  --out $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.spef -- \
	  bash -c "flow/sdg_top/eco_route.sh $(TOP_ECO_RESULTS)/eco_reroute.txt 4 -- \
	  $(TOP_ORFS_ROUTE) ECO_PLACED=$(TOP_ECO_RESULTS)/6_eco_placed.odb ECO_OUT=$(TOP_ECO_RESULTS)/6_1_fill.odb \
	  RUN_SCRIPT=flow/sdg_top/eco_route.tcl && \
	  $(TOP_ORFS_ROUTE) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds"

# ============================================================================
# Floorplan rules across both revisions, picture, early global route
# ============================================================================

TOP_PLACED_BOTH      = $(foreach revision,base strip,$(TOP_BUILD)/$(revision)/placed.odb)

top-check:
	$(OPENROAD) -python -exit flow/sdg_top/check_top_floorplan.py $(TOP_PLACED_BOTH)

# The routed tops and slices of both revisions under the same rules, and
# the pins compared between them
PIN_COMPARE_REVISIONS  ?= base strip
PIN_COMPARE_TOPS        = $(foreach revision,$(PIN_COMPARE_REVISIONS),$(TOP_BUILD)/$(revision)/results/asap7/sdg_top/$(revision)/6_final.odb)
PIN_COMPARE_SLICES      = $(foreach revision,$(PIN_COMPARE_REVISIONS),build/sdg_slice/$(revision)/results/asap7/sdg_slice/$(revision)/6_final.odb)

pin-compare:
	$(OPENROAD) -python -exit -no_splash flow/sdg_top/check_top_floorplan.py $(PIN_COMPARE_TOPS) \
	  --slices $(PIN_COMPARE_SLICES)

# A copy of the routed base top with one west pin one track higher must fail
# the comparison against the original, on that pin and nothing else. So must
# a copy of the routed base slice with one pin a track further east.
PIN_SELF_TEST           = $(TOP_BUILD)/pin_compare_self_test
PIN_SELF_TEST_PIN       = axi_rid[0]
PIN_SELF_TEST_TOP       = $(TOP_BUILD)/base/results/asap7/sdg_top/base/6_final.odb
PIN_SELF_TEST_SLICE_PIN = ctl_clear
PIN_SELF_TEST_SLICE     = build/sdg_slice/base/results/asap7/sdg_slice/base/6_final.odb

pin-compare-self-test:
	mkdir -p $(PIN_SELF_TEST)
	$(OPENROAD) -python -exit -no_splash flow/sdg_top/check_top_floorplan.py $(PIN_SELF_TEST_TOP) \
	  --move-pin '$(PIN_SELF_TEST_PIN)' --write $(PIN_SELF_TEST)/moved_pin.odb
	! $(OPENROAD) -python -exit -no_splash flow/sdg_top/check_top_floorplan.py $(PIN_SELF_TEST_TOP) \
	  $(PIN_SELF_TEST)/moved_pin.odb --slices $(PIN_SELF_TEST_SLICE) $(PIN_SELF_TEST_SLICE) > $(PIN_SELF_TEST)/compare.log
	rm -f $(PIN_SELF_TEST)/moved_pin.odb
	test "$$(grep -c '^FAIL' $(PIN_SELF_TEST)/compare.log)" = 1
	grep -E '^FAIL [0-9]+ west, east and south pins equal' $(PIN_SELF_TEST)/compare.log | \
	  grep -qF "['$(PIN_SELF_TEST_PIN)']"
	$(OPENROAD) -python -exit -no_splash flow/sdg_top/check_top_floorplan.py $(PIN_SELF_TEST_SLICE) \
	  --move-pin '$(PIN_SELF_TEST_SLICE_PIN)' --write $(PIN_SELF_TEST)/moved_slice_pin.odb
	! $(OPENROAD) -python -exit -no_splash flow/sdg_top/check_top_floorplan.py $(PIN_SELF_TEST_TOP) \
	  --slices $(PIN_SELF_TEST_SLICE) $(PIN_SELF_TEST)/moved_slice_pin.odb > $(PIN_SELF_TEST)/slice_compare.log
	rm -f $(PIN_SELF_TEST)/moved_slice_pin.odb
	test "$$(grep -c '^FAIL' $(PIN_SELF_TEST)/slice_compare.log)" = 1
	grep '^FAIL slice pins equal' $(PIN_SELF_TEST)/slice_compare.log | grep -qF "['$(PIN_SELF_TEST_SLICE_PIN)']"

TOP_IMAGE_STAGE     ?= 3_place

top-image:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS_REVISION) IMAGE_ODB=$(TOP_RESULTS)/$(TOP_IMAGE_STAGE).odb \
	  IMAGE_FILE=$(TOP_WORK)/sdg_top_$(REVISION)_$(TOP_IMAGE_STAGE).png \
	  RUN_SCRIPT=flow/common/save_layout_image.tcl RUN_LOG_NAME_STEM=image run

top-congestion:
	$(TOP_ORFS_REVISION) ESTIMATE_ODB=$(TOP_RESULTS)/3_place.odb ESTIMATE_REPORT=$(TOP_WORK)/congestion.rpt \
	  RUN_SCRIPT=flow/sdg_top/route_estimate.tcl RUN_LOG_NAME_STEM=3_route_estimate run

# ============================================================================
# Bump source points for the IR check, committed under signoff/
# ============================================================================

top-bumps: top-floorplan
	$(OPENROAD) -python -exit -no_splash flow/sdg_top/bumps.py $(TOP_RESULTS)/2_floorplan.odb \
	  signoff/sdg_top_power_$(REVISION).toml
