# ============================================================================
# config.mk : ORFS settings of the top level, per revision
# ============================================================================

export DESIGN_NAME            = sdg_top
export DESIGN_NICKNAME        = sdg_top
export PLATFORM               = asap7
export REVISION              ?= base
export FLOW_VARIANT           = $(REVISION)

# ============================================================================
# Slice views
# ============================================================================

# The slices are hardened blocks: abstract and one timing model a corner
SLICE_VIEWS                  ?= build/sdg_slice/$(REVISION)/views
export ADDITIONAL_LEFS        = $(SLICE_VIEWS)/sdg_slice.lef
export ADDITIONAL_LIBS        = $(SLICE_VIEWS)/sdg_slice_slow.lib

# ============================================================================
# Synthesis (once for both revisions: the netlist is frozen)
# ============================================================================

# TOP_RTL comes from top.mk. The slice stays a black box.
export VERILOG_FILES          = $(TOP_RTL)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = sdg_slice
export SDC_FILE               = constraints/sdg_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 938

# Map for the slow corner, with ABC once at the end and no stock adder map
export CORNER                 = WC
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# The merge queues are flip-flop arrays by design
export SYNTH_MEMORY_MAX_BITS  = 16384

# Flops and clock buffers take the first flavour; SLVT stays under a quarter
export ASAP7_USE_VT           = LVT RVT SLVT

# DONT_USE_CELLS goes on make's command line (top.mk), since the platform
# overwrites it. It adds DFFHQx4, which has no scan twin.

# ============================================================================
# Corners
# ============================================================================

export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/sdg_slice_slow.lib
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/sdg_slice_fast.lib

# ============================================================================
# Floorplan
# ============================================================================

# area.mk and plan.tcl come from floorplan.py, one pair per revision. The
# plan fixes the slices and every pin, so the macro and pin placers stay idle.
TOP_BUILD                    ?= build/sdg_top
TOP_FLOORPLAN_DIR             = $(TOP_BUILD)/$(REVISION)/floorplan
-include $(TOP_FLOORPLAN_DIR)/area.mk
export FOOTPRINT_TCL          = $(TOP_FLOORPLAN_DIR)/plan.tcl

# Rows stop 1.6 um from the slices. The slices' power grid keeps 1.5 um
# (pdn.tcl), and a rail on that halo's edge loses its vias: in the strip die
# the north slices start at y = 158.11 um, the VSS rail at 156.6 um had no
# via along slice 4, and the cells of the row below it, kept at a 1.5 um
# halo, dropped up to 114 mV, 16.3% (run strip-top)
export MACRO_ROWS_HALO_X      = 1.5
export MACRO_ROWS_HALO_Y      = 1.6
export PDN_TCL                = flow/sdg_top/pdn.tcl
export POST_FLOORPLAN_TCL     = flow/sdg_top/post_floorplan.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export FASTROUTE_TCL          = flow/sdg_top/fastroute.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         ?= 0.45

# improve_placement moves cells out of their spine regions, so the detailed
# placer alone legalizes
export ENABLE_DPO             = 0
export POST_GLOBAL_PLACE_TCL  = flow/sdg_top/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = flow/sdg_top/post_place.tcl
export TOP_SCAN_REPORT        = $(TOP_BUILD)/$(REVISION)/scan_chains.txt

# ============================================================================
# Clock tree, routing and finishing
# ============================================================================

include flow/sdg_top/route.mk
