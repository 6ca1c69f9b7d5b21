# sdg_slice: the state slice, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 50000                      # twice the 25,000-cell estimate

[timing]
max_delay_ns = 0.938               # one core period

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.938                  # 1.066 GHz

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]    # hold, setup

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.0   # each SRAM at full load

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 150.066 x 93.960 um base slice,
max = 14101                        # 48% utilization after the strip
