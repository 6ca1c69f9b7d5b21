# sdg_top: the top level, with eight sdg_slice partitions
kind = "block"
kit = "asap7"
cells = 80000                      # twice the top's own logic at synthesis, about 40,000 cells
                                   # (the 16,000-cell estimate, corrected at trial synthesis)

[timing]
max_delay_ns = 0.938               # one core period

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.938                  # 1.066 GHz

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 5.0                    # 200 MHz, asynchronous to clk_core

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[timing.port]]
name = ["axi_*"]                   # west edge
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["sb_*"]                    # east edge, state bus and credits
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["tile_*"]                  # north edge
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ring_*"]                  # north in, south out, on clk_ring
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_replay_cycles"     # cycles per 32-group draw with 128 changes
max = 32

[[goal]]
figure = "bench_one_slice_replay_cycles"   # the same draw with its 128 changes in one slice's groups
max = 32

[[goal]]
figure = "bench_latency_cycles"    # AXI beat to state bus, without contention
max = 12

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 634.6 x 261.6 um base die
max = 166012
