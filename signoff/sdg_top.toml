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
eco      = ""                      # "_eco" for the layout of the ECO stage (make top-eco)

[files]
synth = "build/sdg_top/synth/results/asap7/sdg_top/synth/1_2_yosys.v"
odb   = "build/sdg_top/$revision/results/asap7/sdg_top/$revision$eco/6_final.odb"
gds   = "build/sdg_top/$revision/results/asap7/sdg_top/$revision$eco/6_final.gds"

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
hold   = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the slices' scan inputs are fed by the top's chains and lockup latches, and a slice with scan_en at 0 does not read them"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock or enters a slice"

# The read address's fixed fields (interface, Top-level ports and AXI read
# master: ARID 0, 64-byte INCR beats, cache 0011, protection 000, 64-byte
# aligned addresses, at most 64 beats a burst)
[[allow]]
what   = "constant_output"
names  = ["axi_arid[0]", "axi_arid[1]", "axi_arid[2]", "axi_arid[3]",
          "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_arlen[6]", "axi_arlen[7]",
          "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]",
          "axi_arburst[0]", "axi_arburst[1]",
          "axi_arcache[0]", "axi_arcache[1]", "axi_arcache[2]", "axi_arcache[3]",
          "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]"]
reason = "fixed AXI read-address fields: ARID 0, 64-byte aligned INCR bursts of at most 64 beats, cache 0011, protection 000 (interface, AXI read master)"

[[allow]]
what   = "unread_input"
names  = ["axi_rid[0]", "axi_rid[1]", "axi_rid[2]", "axi_rid[3]",
          "tile_desc[34]", "tile_desc[35]", "tile_desc[36]", "tile_desc[37]", "tile_desc[38]", "tile_desc[39]", "tile_desc[40]", "tile_desc[41]", "tile_desc[42]", "tile_desc[43]", "tile_desc[44]", "tile_desc[45]", "tile_desc[46]", "tile_desc[47]"]
reason = "the read ID is ignored and tile descriptor bits 47:34 are reserved (interface, Top-level ports and Tile descriptor)"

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
reason = "read data loaded at an access and held until the next one; no access is performed in core reset, and the next waits for the request to fall and rise again, so the data holds until the ring side has taken it on the synchronized acknowledge; the exception, a request still raised when a core reset ends, is performed again no sooner than 16 core cycles (15 ns) after the reset fell, later than the ring side takes the data two ring cycles (10 ns) after the first flop of its synchronizer sees the acknowledge, and a ring side that missed the acknowledge takes the data of the second access"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.hold_data", "u_ring_node.hold_write", "u_ring_node.hold_address"]
to     = ["u_registers.bucket_base", "u_registers.read_data", "u_registers.slice_enable"]
reason = "request word held by the ring side while its request is high; the core side takes it on the synchronized request"
