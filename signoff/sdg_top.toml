# ============================================================================
# sdg_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/sdg_top.limits.toml", "signoff/sdg_top_power_$revision.toml"]
name    = "sdg_top-$revision"
design  = "designs/sdg_top.json"

# Every tool's time-out is multiplied by this for the design's size
patience = 4

[vars]
revision = "base"
views    = "views"                 # views_placed for a top that CI takes only to synthesis

[files]
synth = "build/sdg_top/synth/results/asap7/sdg_top/synth/1_2_yosys.v"
odb   = "build/sdg_top/$revision/results/asap7/sdg_top/$revision/6_final.odb"
gds   = "build/sdg_top/$revision/results/asap7/sdg_top/$revision/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sdg_top.sdc", "constraints/sdg_top_driver.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdg_top.sdc", "constraints/sdg_top_driver.sdc"]

# ============================================================================
# Scan ports in functional mode
# ============================================================================

# scan_en is held at 0 in func, so the chain ends carry no functional data and
# keep only a nominal budget there.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# ============================================================================
# Memories and partitions
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "sdg_slice"
lef  = "build/sdg_slice/$revision/$views/sdg_slice.lef"
lib.slow    = "build/sdg_slice/$revision/$views/sdg_slice_slow.lib"
lib.typical = "build/sdg_slice/$revision/$views/sdg_slice_typical.lib"
lib.fast    = "build/sdg_slice/$revision/$views/sdg_slice_fast.lib"
gds  = "build/sdg_slice/$revision/results/asap7/sdg_slice/$revision/6_final.gds"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock or enters a slice"

# ============================================================================
# Clock-domain crossings (from the check's drafts on the placed top of run
# top-final-base; specification, Ring node and crossing, and Clocking)
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.acknowledge", "u_crossing.request"]
reason = "four-phase request and acknowledge between clk_ring and clk_core, a two-flop sdg_sync on each side"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset.u_first", "u_ring_reset.u_second"]
reason = "ring reset, asserted asynchronously and released through sdg_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.u_first", "u_core_reset.u_second"]
reason = "core reset, asserted asynchronously and released through sdg_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.read_data"]
to     = ["u_ring_node.hold_data"]
reason = "read data held by the core side from the access until the request falls; the ring side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.hold_data", "u_ring_node.hold_write", "u_ring_node.hold_address"]
to     = ["u_registers.bucket_base", "u_registers.read_data", "u_registers.slice_enable"]
reason = "request word held by the ring side while its request is high; the core side takes it on the synchronized request"
