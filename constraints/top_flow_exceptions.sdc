# ============================================================================
# top_flow_exceptions.sdc : flow-only exceptions of the top after the tree
# ============================================================================

# The flow leaves scan_en and test_mode free so that shift paths get their
# hold repair. Both change only while the clocks are stopped or slow, so the
# paths that start at them (scan enables, clock-gate test enables, reset
# bypass) take no bound from either clock. Sign-off does not read this file:
# it holds both pins by case analysis in each mode.
set_false_path -from [get_ports {scan_en test_mode}]

# Hold at the slices' inputs is repaired with the gap between the slice's
# timing model and its netlist as extra margin. The model's hold arcs at the
# slice's inputs read about 10 ps more slack than the flat netlist does on
# the same paths: the parser's group data into the input registers of slices
# 0 to 3 read -10.1 ps at the fast corner in the top's sign-off run and
# -20.3 ps in flat timing (run clean-base3). The hold uncertainty at the
# slices' clock pins is the specification's 8 ps and that gap. Sign-off
# reads the specification's 8 ps alone.
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells -filter "ref_name == sdg_slice"] -filter "name == clk_core"]
