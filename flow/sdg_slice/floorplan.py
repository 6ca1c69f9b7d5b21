#!/usr/bin/env python3
# ============================================================================
# floorplan.py : slice outline, SRAM row, pins and channel blockages
# ============================================================================
"""Usage: floorplan.py REVISION OUTPUT_DIR (writes area.mk and plan.tcl there)"""

import argparse
import math
from pathlib import Path

# ---------------------------------------------------------------------------
# Kit grid (ASAP7)
# ---------------------------------------------------------------------------

ROW_HEIGHT     = 0.270
SITE_WIDTH     = 0.054
M4_PITCH       = 0.048      # SRAM pins sit on M4 tracks when the macro's y is a multiple
MACRO_X_GRID   = 0.108      # placement sites and M3 tracks both divide it

# ---------------------------------------------------------------------------
# Slice outline per revision (width x height from the specification, outline
# at RTL freeze)
# ---------------------------------------------------------------------------

HEIGHT         = {"base": 93.8, "strip": 89.11}

# Die and core coincide: the width snaps down to whole sites, the height up to
# whole rows, so that snapping never takes the strip slice above its planned
# utilization
SITES          = math.floor(150.1 / SITE_WIDTH + 1e-9)
SLICE_WIDTH    = SITES * SITE_WIDTH            # 150.066 um

# ---------------------------------------------------------------------------
# SRAM row: eight macros, four facing pairs, pins on the macro's west edge in R0
# ---------------------------------------------------------------------------

MACRO_WIDTH    = 8.36
MACRO_HEIGHT   = 28.0
PAIRS          = 4
PAIR_PITCH     = SLICE_WIDTH / PAIRS       # about 36 um, one pair above each quarter
CHANNEL        = 10.0                      # shared pin channel inside a pair
ROW_HALO       = 1.08                      # rows end this far from a macro (config.mk)
MOUTH_DEPTH    = 2.16                      # soft blockage reaches below the channel

# ---------------------------------------------------------------------------
# Pin windows on the spine edge (south, y = 0), x in um
# ---------------------------------------------------------------------------

CENTRE         = SLICE_WIDTH / 2
CENTRE_HALF    = 12.0                      # packet and control window, 24 um wide
CLOCK_CLEAR    = 0.4                       # free space either side of clk_core


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def outline(revision):
    rows = math.ceil(HEIGHT[revision] / ROW_HEIGHT - 1e-9)
    return SLICE_WIDTH, rows * ROW_HEIGHT, rows


def sram_places(height):
    """(index, orientation, x, y) of u_sram0..7; SRAM 2p is the west (MY) half of pair p."""
    y = snap_down(height - MACRO_HEIGHT, M4_PITCH)
    places = []
    for pair in range(PAIRS):
        centre = PAIR_PITCH * (pair + 0.5)
        west = snap_near(centre - CHANNEL / 2 - MACRO_WIDTH, MACRO_X_GRID)
        east = snap_near(centre + CHANNEL / 2, MACRO_X_GRID)
        places.append((2 * pair, "MY", west, y))
        places.append((2 * pair + 1, "R0", east, y))
    return places


def channel_blockages(places, height):
    """Soft blockage over each pair's channel and its mouth."""
    blockages = []
    for pair in range(PAIRS):
        west = places[2 * pair]
        east = places[2 * pair + 1]
        x_low = west[2] + MACRO_WIDTH + ROW_HALO
        x_high = east[2] - ROW_HALO
        y_low = west[3] - ROW_HALO - MOUTH_DEPTH
        blockages.append((x_low, y_low, x_high, height))
    return blockages


def bus(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def pin_windows(places):
    """Ordered pin lists with their x window; pins are spread west to east."""
    windows = []
    pair_span = []
    for pair in range(PAIRS):
        west = places[2 * pair][2]
        east = places[2 * pair + 1][2] + MACRO_WIDTH
        pair_span.append((west, east))
    centre_low = CENTRE - CENTRE_HALF
    centre_high = CENTRE + CENTRE_HALF

    # Scan ends between the pairs: chain k runs west to east over quarter k
    windows.append(("scan_in[0]", ["scan_in[0]"], 0.5, pair_span[0][0] - 0.5))
    windows.append(("scan 0/1", ["scan_out[0]", "scan_in[1]"], pair_span[0][1] + 0.5, pair_span[1][0] - 0.5))
    windows.append(("scan 2/3", ["scan_out[2]", "scan_in[3]"], pair_span[2][1] + 0.5, pair_span[3][0] - 0.5))
    windows.append(("scan_out[3]", ["scan_out[3]"], pair_span[3][1] + 0.5, SLICE_WIDTH - 0.5))

    # Group data of pair p below pair p, clipped by the centre window
    for pair in range(PAIRS):
        low, high = pair_span[pair]
        if low < centre_low < high:
            high = centre_low
        if low < centre_high < high:
            low = centre_high
        windows.append((f"group data, pair {pair}", bus("grp_data", 128 * pair, 128 * pair + 127), low, high))

    # Centre: control and lanes 0 and 1 west of the clock, lanes 2 and 3 east of it
    control = (["ctl_enable", "ctl_clear", "grp_valid"] + bus("grp_index", 0, 5)
               + ["grp_end", "rst_core_n", "scan_en", "crd_return", "grp_stall", "pkt_end"] + bus("pkt_valid", 0, 3))
    lanes = []
    for lane in range(4):
        lanes.append(bus("pkt_index", 10 * lane, 10 * lane + 9) + bus("pkt_data", 32 * lane, 32 * lane + 31))
    windows.append(("centre west", control + lanes[0] + lanes[1] + ["scan_out[1]"],
                    centre_low, CENTRE - CLOCK_CLEAR))
    windows.append(("centre east", ["scan_in[2]"] + lanes[2] + lanes[3], CENTRE + CLOCK_CLEAR, centre_high))
    return windows


def write_plan(revision, out_dir):
    width, height, rows = outline(revision)
    places = sram_places(height)
    out_dir.mkdir(parents=True, exist_ok=True)

    area = out_dir / "area.mk"
    area.write_text(
        f"# generated by flow/sdg_slice/floorplan.py for revision {revision}\n"
        f"export DIE_AREA  = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")

    lines = [f"# generated by flow/sdg_slice/floorplan.py for revision {revision}",
             "",
             f"# Outline {width:.3f} x {height:.3f} um: {rows} rows of {ROW_HEIGHT} um",
             "",
             "# SRAM row on the north edge, west macro of each pair mirrored"]
    for index, orientation, x, y in places:
        lines.append(f"place_sram {index} {orientation:<2} {x:8.3f} {y:8.3f}")

    lines += ["", "# Soft blockages over the pin channels and their mouths"]
    for x_low, y_low, x_high, y_high in channel_blockages(places, height):
        lines.append(f"create_blockage -soft -region {{{x_low:.3f} {y_low:.3f} {x_high:.3f} {y_high:.3f}}}")

    lines += ["", "# Pins on the spine edge, spread west to east inside each window", "place_clock_pin clk_core "
              f"{CENTRE:.3f}"]
    for title, pins, low, high in pin_windows(places):
        lines.append(f"# {title}")
        lines.append(f"place_pin_window {low:8.3f} {high:8.3f} {{")
        for start in range(0, len(pins), 8):
            lines.append("    " + " ".join(pins[start:start + 8]))
        lines.append("}")
    (out_dir / "plan.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the slice floorplan for one revision.")
    parser.add_argument("revision", choices=sorted(HEIGHT))
    parser.add_argument("out_dir", type=Path)
    arguments = parser.parse_args()
    write_plan(arguments.revision, arguments.out_dir)


if __name__ == "__main__":
    main()
