#!/usr/bin/env python3
# ============================================================================
# floorplan.py : top outline, slice places, pin and bump plan
# ============================================================================
import argparse
import json
import os

# ----------------------------------------------------------------------------
# Outline figures
# ----------------------------------------------------------------------------
# Planned slice size (specification, outline at RTL freeze); the slice's own
# outline snaps to its rows and sites and is read from its abstract
SLICE_WIDTH  = 150.1
SLICE_HEIGHT = {"base": 93.8, "strip": 89.11}
SPINE_HEIGHT = 64.0
CHANNEL      = 8.0
COLUMNS      = 4
MARGIN_X     = 5.1
MARGIN_Y     = 5.0
DIE          = {"base": (634.6, 261.6), "strip": (634.6, 252.204)}

# The strip revision cedes one tenth of the base slice's height as built
# (348 rows, 93.960 um), not of its planned 93.8 um, so the north margin is
# 16 nm narrower than the south one
BUILT_SLICE_HEIGHT = 93.960
STRIP        = round(BUILT_SLICE_HEIGHT / 10, 3)

SITE_WIDTH   = 0.054
ROW_HEIGHT   = 0.270
CORE_INSET   = 0.540

# Pins stay this far inside the band or channel they belong to
PIN_CLEARANCE = 1.0
CLOCK_KEEPOUT = 1.0

# ----------------------------------------------------------------------------
# Routing tracks (platform make_tracks) and pin shapes
# ----------------------------------------------------------------------------
# layer: (offset, pitch, wire width); pins use every second track
TRACKS = {
    "M4": (0.012, 0.048, 0.024),
    "M5": (0.012, 0.048, 0.024),
    "M6": (0.016, 0.064, 0.032),
    "M7": (0.016, 0.064, 0.032),
}
PIN_TRACK_STEP = 2
PIN_DEPTH      = 0.240

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
BUMP_PITCH = 50.0
BUMP_PAD   = 16.0


def revisions():
    return sorted(SLICE_HEIGHT)


def outline(revision):
    """Die, rows of slices, spine and channels of one revision, in um."""
    slice_height = SLICE_HEIGHT[revision]
    die_width = 2 * MARGIN_X + COLUMNS * SLICE_WIDTH + (COLUMNS - 1) * CHANNEL
    die_height = 2 * MARGIN_Y + 2 * SLICE_HEIGHT["base"] + SPINE_HEIGHT
    if revision == "strip":
        die_height -= STRIP
    if (round(die_width, 3), round(die_height, 3)) != DIE[revision]:
        raise SystemExit(f"outline {die_width} x {die_height} differs from the plan's {DIE[revision]}")

    south_row = (MARGIN_Y, MARGIN_Y + slice_height)
    spine = (south_row[1], south_row[1] + SPINE_HEIGHT)
    north_row = (spine[1], spine[1] + slice_height)
    columns = [MARGIN_X + c * (SLICE_WIDTH + CHANNEL) for c in range(COLUMNS)]
    channels = [(x + SLICE_WIDTH, x + SLICE_WIDTH + CHANNEL) for x in columns[:-1]]

    # Column c holds slice 2c north of the spine and slice 2c+1, mirrored, south of it
    slices = {}
    for c, x in enumerate(columns):
        slices[2 * c] = {"x": x, "y": north_row[0], "edge": spine[1], "orient": "R0"}
        slices[2 * c + 1] = {"x": x, "y": south_row[0], "edge": spine[0], "orient": "MX"}

    core = snap_core(die_width, die_height)
    return {
        "revision": revision,
        "die": [0.0, 0.0, die_width, die_height],
        "core": core,
        "slice_size": [SLICE_WIDTH, slice_height],
        "south_row": south_row,
        "north_row": north_row,
        "spine": spine,
        "columns": columns,
        "channels": channels,
        "slices": slices,
    }


def snap_core(die_width, die_height):
    sites = int((die_width - 2 * CORE_INSET) / SITE_WIDTH + 1e-6)
    rows = int((die_height - 2 * CORE_INSET) / ROW_HEIGHT + 1e-6)
    return [CORE_INSET, CORE_INSET,
            round(CORE_INSET + sites * SITE_WIDTH, 3),
            round(CORE_INSET + rows * ROW_HEIGHT, 3)]


def common_band():
    """y range that the spine covers in every revision."""
    bands = [outline(r)["spine"] for r in revisions()]
    return max(b[0] for b in bands), min(b[1] for b in bands)


def tracks(layer, low, high):
    offset, pitch, _ = TRACKS[layer]
    step = pitch * PIN_TRACK_STEP
    first = offset + pitch * int((low - offset) / pitch + 1)
    found = []
    position = first
    while position <= high + 1e-9:
        found.append(round(position, 4))
        position += step
    return found


def slots(layers, low, high, keepout=None):
    """Pin places on the given layers between low and high, by coordinate."""
    found = []
    for layer in layers:
        for position in tracks(layer, low, high):
            if keepout and keepout[0] <= position <= keepout[1]:
                continue
            found.append((position, layer))
    return sorted(found)


# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------
# Each group lists port patterns in order of rising coordinate along its
# edge (y on the west and east edges, x on the north and south edges), bus
# bits rising within a pattern. Core scan chains 0 to 7 start and end below
# the west channel and 8 to 15 below the east one, beside the slices and
# flops that they cover; the ring chain sits with the ring output.
def pin_groups(revision):
    plan = outline(revision)
    band_low, band_high = common_band()
    band = (band_low + PIN_CLEARANCE, band_high - PIN_CLEARANCE)
    centre = (band_low + band_high) / 2
    clock_y = tracks("M6", centre - 0.064, centre + 0.064)[0]
    keepout = (clock_y - CLOCK_KEEPOUT, clock_y + CLOCK_KEEPOUT)

    def channel(c):
        low, high = plan["channels"][c]
        return (low + PIN_CLEARANCE / 2, high - PIN_CLEARANCE / 2)

    centre_channel = channel(COLUMNS // 2 - 1)
    west_channel = channel(0)
    east_channel = channel(COLUMNS - 2)

    return [
        {"name": "core clock", "edge": "W", "ports": ["clk_core"],
         "slots": [(clock_y, "M6")]},
        {"name": "AXI read data, resets", "edge": "W",
         "ports": ["rst_ring_n", "clk_ring", "rst_core_n",
                   "axi_rid*", "axi_rresp*", "axi_rlast", "axi_rvalid", "axi_rready",
                   "axi_rdata[0-255]"],
         "slots": slots(["M4", "M6"], band[0], clock_y, keepout)},
        {"name": "AXI read data, read address", "edge": "W",
         "ports": ["axi_rdata[256-511]",
                   "axi_arready", "axi_arvalid", "axi_arid*", "axi_araddr*", "axi_arlen*",
                   "axi_arsize*", "axi_arburst*", "axi_arcache*", "axi_arprot*"],
         "slots": slots(["M4", "M6"], clock_y, band[1], keepout)},
        {"name": "state bus", "edge": "E",
         "ports": ["sb_credit*", "sb_token", "sb_token_err", "sb_token_id*",
                   "sb_valid*", "sb_addr*", "sb_data*"],
         "slots": slots(["M4", "M6"], band[0], band[1])},
        {"name": "tile descriptors", "edge": "N",
         "ports": ["tile_valid", "tile_desc*", "tile_ready"],
         "slots": slots(["M5", "M7"], *west_channel)},
        {"name": "ring in", "edge": "N",
         "ports": ["ring_in_valid", "ring_in_data*"],
         "slots": slots(["M5", "M7"], *centre_channel)},
        {"name": "ring out, ring scan chain", "edge": "S",
         "ports": ["ring_out_valid", "ring_out_data*", "scan_in[16-16]", "scan_out[16-16]"],
         "slots": slots(["M5", "M7"], *centre_channel)},
        {"name": "test, west scan chains", "edge": "S",
         "ports": ["scan_en", "test_mode", "scan_in[0-7]", "scan_out[0-7]"],
         "slots": slots(["M5", "M7"], *west_channel)},
        {"name": "east scan chains", "edge": "S",
         "ports": ["scan_in[8-15]", "scan_out[8-15]"],
         "slots": slots(["M5", "M7"], *east_channel)},
    ]


# ----------------------------------------------------------------------------
# Spine regions
# ----------------------------------------------------------------------------
# Registers of these units stay in their part of the spine: the AXI capture
# beside the west pins, the state bus registers beside the east pins and the
# reset synchronizers at the centre, whose outputs gate the handshakes on
# every edge. The detailed placer keeps other cells out of a region, so the
# regions are only as large as their units need, and a strip along the die
# edge stays free for the port buffers.
END_REGION    = 12.0
EDGE_STRIP    = 4.0
CENTRE_REGION = 6.0
REGION_INSET  = 1.5


def regions(revision):
    plan = outline(revision)
    low, high = plan["spine"][0] + REGION_INSET, plan["spine"][1] - REGION_INSET
    centre_x = plan["die"][2] / 2
    centre_y = (plan["spine"][0] + plan["spine"][1]) / 2
    half = CENTRE_REGION / 2
    return [
        ("reset_synchronizers", (centre_x - half, centre_y - half, centre_x + half, centre_y + half),
         ["u_core_reset.*", "u_ring_reset.*"]),
        ("axi_capture", (EDGE_STRIP, low, EDGE_STRIP + END_REGION, high), ["u_capture.*"]),
        ("state_bus", (plan["die"][2] - EDGE_STRIP - END_REGION, low, plan["die"][2] - EDGE_STRIP, high),
         ["u_state_bus.*"]),
    ]


def bumps(revision):
    """Pad centres of each rail, VSS offset by half a pitch in x."""
    die_width, die_height = DIE[revision]
    pads = []
    for net, x_offset in (("VDD", BUMP_PITCH / 2), ("VSS", BUMP_PITCH)):
        y = BUMP_PITCH / 2
        while y + BUMP_PAD / 2 <= die_height:
            x = x_offset
            while x + BUMP_PAD / 2 <= die_width:
                pads.append((net, x, y))
                x += BUMP_PITCH
            y += BUMP_PITCH
    return pads


# ----------------------------------------------------------------------------
# Tcl writer
# ----------------------------------------------------------------------------
TCL_PROCS = r"""
# ----------------------------------------------------------------------------
# Port query and placement
# ----------------------------------------------------------------------------
# A pattern NAME[LOW-HIGH] takes those bits of a bus, NAME* every port that
# starts with NAME. Bits come out rising.
proc ports_of {pattern} {
  if {[regexp {^(\w+)\[(\d+)-(\d+)\]$} $pattern -> base low high]} {
    set found {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend found [get_name [get_ports "${base}\[$bit\]"]]
    }
    return $found
  }
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -command compare_ports $names]
}

proc compare_ports {a b} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}

# Ports are spread evenly over the group's slots, in order.
proc place_group {name edge patterns slots} {
  global die_width die_height pin_depth wire_width placed_ports
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports_of $pattern]
  }
  set count [llength $names]
  set room [llength $slots]
  if {$count == 0 || $count > $room} {
    error "pin group '$name': $count ports for $room places"
  }

  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? 0 : int(round(double($i) * ($room - 1) / ($count - 1)))}]
    lassign [lindex $slots $index] position layer
    set width [dict get $wire_width $layer]
    switch $edge {
      W { set location [list 0 $position]; set size [list $pin_depth $width] }
      E { set location [list $die_width $position]; set size [list $pin_depth $width] }
      N { set location [list $position $die_height]; set size [list $width $pin_depth] }
      S { set location [list $position 0]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    lappend placed_ports [lindex $names $i]
  }
}
"""


def tcl_number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def write_tcl(revision, path):
    plan = outline(revision)
    die_width, die_height = plan["die"][2], plan["die"][3]
    lines = [
        f"# Generated by flow/sdg_top/floorplan.py for revision {revision}; do not edit",
        "",
        "# ----------------------------------------------------------------------------",
        "# Outline",
        "# ----------------------------------------------------------------------------",
        "# ORFS sources this file inside a procedure, so shared values are global",
        f"set ::die_width  {tcl_number(die_width)}",
        f"set ::die_height {tcl_number(die_height)}",
        f"set ::pin_depth  {tcl_number(PIN_DEPTH)}",
        "set ::wire_width [dict create " + " ".join(
            f"{layer} {tcl_number(TRACKS[layer][2])}" for layer in sorted(TRACKS)) + "]",
        "set ::placed_ports {}",
        "",
        "# ----------------------------------------------------------------------------",
        "# Slices",
        "# ----------------------------------------------------------------------------",
        "# Column c holds slice 2c north of the spine and slice 2c+1 south of it,",
        "# mirrored so that its pin edge faces the spine. Each entry gives the x of",
        "# the slice's west edge and the y of its pin edge, so that the spine keeps",
        "# its height whatever the abstract's exact size. place_macro puts each on",
        "# the track grid.",
        "set slice_places [dict create \\",
    ]
    for number in sorted(plan["slices"]):
        place = plan["slices"][number]
        lines.append(f"  {number} {{{tcl_number(place['x'])} {tcl_number(place['edge'])} {place['orient']}}} \\")
    lines += [
        "]",
        "",
        "set slices {}",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {[[$inst getMaster] getName] eq \"sdg_slice\"} { lappend slices [$inst getName] }",
        "}",
        "if {[llength $slices] != [dict size $slice_places]} {",
        "  error \"found [llength $slices] sdg_slice instances, the floorplan has [dict size $slice_places]\"",
        "}",
        "foreach name $slices {",
        "  if {![regexp {u_slice(\\d+)$} $name -> number]} {",
        "    error \"slice instance $name is not named u_sliceN\"",
        "  }",
        "  lassign [dict get $slice_places $number] x edge orientation",
        "  set height [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getHeight]]",
        "  set y [expr {$orientation eq \"MX\" ? $edge - $height : $edge}]",
        "  place_macro -macro_name $name -location [list $x $y] -orientation $orientation",
        "  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM",
        "}",
        TCL_PROCS,
        "# ----------------------------------------------------------------------------",
        "# Pin groups",
        "# ----------------------------------------------------------------------------",
    ]
    for group in pin_groups(revision):
        slot_text = " ".join(f"{{{tcl_number(p)} {layer}}}" for p, layer in group["slots"])
        lines.append(f"# {group['name']}")
        lines.append(f"place_group {{{group['name']}}} {group['edge']} {{{' '.join(group['ports'])}}} {{{slot_text}}}")
        lines.append("")
    lines += [
        "# ----------------------------------------------------------------------------",
        "# Spine regions, filled once the flops are swapped (post_floorplan.tcl)",
        "# ----------------------------------------------------------------------------",
        "set ::top_regions {",
    ]
    for name, box, patterns in regions(revision):
        lines.append(f"  {{{name} {{{' '.join(tcl_number(v) for v in box)}}} {{{' '.join(patterns)}}}}}")
    lines += [
        "}",
        "",
        "set unplaced {}",
        "foreach port [get_ports *] {",
        "  if {[get_name $port] ni $::placed_ports} { lappend unplaced [get_name $port] }",
        "}",
        "if {[llength $unplaced]} {",
        "  error \"ports without a place in the pin plan: $unplaced\"",
        "}",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_make(revision, path):
    plan = outline(revision)
    with open(path, "w") as out:
        out.write(f"# Generated by flow/sdg_top/floorplan.py for revision {revision}; do not edit\n")
        out.write("export DIE_AREA  = " + " ".join(tcl_number(v) for v in plan["die"]) + "\n")
        out.write("export CORE_AREA = " + " ".join(tcl_number(v) for v in plan["core"]) + "\n")


def write_plan(revision, path):
    plan = outline(revision)
    plan["common_band"] = common_band()
    plan["pin_groups"] = [{"name": g["name"], "edge": g["edge"], "ports": g["ports"],
                           "range": [g["slots"][0][0], g["slots"][-1][0]]}
                          for g in pin_groups(revision)]
    plan["slices"] = {str(k): v for k, v in plan["slices"].items()}
    with open(path, "w") as out:
        json.dump(plan, out, indent=1)
        out.write("\n")


def write_bumps(revision, path):
    with open(path, "w") as out:
        out.write(f"# Generated by flow/sdg_top/floorplan.py for revision {revision}; do not edit\n")
        out.write(f"# net,x_um,y_um,pad_um: pad centres; each feeds the M9 straps of its net under the pad\n")
        for net, x, y in bumps(revision):
            out.write(f"{net},{tcl_number(x)},{tcl_number(y)},{tcl_number(BUMP_PAD)}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the top floorplan of one revision.")
    parser.add_argument("revision", choices=revisions())
    parser.add_argument("folder")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    write_tcl(args.revision, os.path.join(args.folder, "plan.tcl"))
    write_make(args.revision, os.path.join(args.folder, "area.mk"))
    write_plan(args.revision, os.path.join(args.folder, "plan.json"))
    write_bumps(args.revision, os.path.join(args.folder, "bumps.csv"))


if __name__ == "__main__":
    main()
