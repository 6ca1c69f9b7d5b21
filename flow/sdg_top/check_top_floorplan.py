# ============================================================================
# check_top_floorplan.py : top floorplan rules, per revision and between
# ============================================================================
"""Usage, under OpenROAD's Python (openroad -python -exit):
  check_top_floorplan.py BASE.odb [STRIP.odb] [--slices BASE_SLICE.odb STRIP_SLICE.odb]
  check_top_floorplan.py --move-pin PIN --write BAD.odb GOOD.odb

The same rules hold for placed and routed tops. A database's revision
follows from its die height.
"""
# Top pins are compared in die coordinates. West, east and south pins must
# be equal, and north pins equal after moving by the difference of the die
# heights.
#
# Slice pins are compared from the lower left corner of the slice's own die,
# which lies on its spine edge. The strip revision removes rows at the far
# edge, so a pin that keeps its place on the spine edge keeps these
# coordinates. A reference at the far edge or at the centre would move every
# pin by the removed height. Supply pins are left out, because the shorter
# slice has fewer supply straps.
import argparse
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk")

MAX_CHANNEL     = 10.0
SLICE_HALO      = 1.5
TOLERANCE       = 0.05
SIGNAL_LAYERS   = {"M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS   = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
TOP_SIGNAL      = "M7"
LOCKUP_LATCHES  = 48

# Edge of each port, by name
PIN_SIDES = [
    (r"^(axi_|clk_|rst_)", "W"),
    (r"^sb_", "E"),
    (r"^(tile_|ring_in_)", "N"),
    (r"^(ring_out_|scan_|test_mode$)", "S"),
]


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, text):
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            self.failures += 1
        return condition


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise SystemExit(f"FAIL cannot read {path}")
    return db, db.getChip().getBlock()


def revision_of(block):
    height = microns(block, block.getDieArea().dy())
    for revision in floorplan.revisions():
        if abs(floorplan.DIE[revision][1] - height) < TOLERANCE:
            return revision
    raise SystemExit(f"die height {height} um matches no revision")


# Shapes are (layer, x0, y0, x1, y1) in database units from the die's lower
# left corner, and the box bounds them all in um
Pin = collections.namedtuple("Pin", "box layers shapes")


def pins(block):
    die = block.getDieArea()
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        layers = set()
        box = None
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layers.add(shape.getTechLayer().getName())
                shapes.append((shape.getTechLayer().getName(),
                               shape.xMin() - die.xMin(), shape.yMin() - die.yMin(),
                               shape.xMax() - die.xMin(), shape.yMax() - die.yMin()))
                rect = (microns(block, shape.xMin()), microns(block, shape.yMin()),
                        microns(block, shape.xMax()), microns(block, shape.yMax()))
                box = rect if box is None else (min(box[0], rect[0]), min(box[1], rect[1]),
                                                max(box[2], rect[2]), max(box[3], rect[3]))
        found[bterm.getName()] = Pin(box, layers, tuple(sorted(shapes)))
    return found


def shape_text(dbu, shapes):
    return ", ".join(f"{layer} ({x0 / dbu:g} {y0 / dbu:g}) ({x1 / dbu:g} {y1 / dbu:g})"
                     for layer, x0, y0, x1, y1 in shapes) or "no shape"


def differences(dbu, names, pins_a, pins_b):
    if not names:
        return ""
    first = names[0]
    return (f"; {len(names)} differ: {names[:8]}; {first} "
            f"{shape_text(dbu, pins_a[first].shapes)} against {shape_text(dbu, pins_b[first].shapes)}")


def edge_of(block, box):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    if box is None:
        return None
    if box[0] <= TOLERANCE:
        return "W"
    if box[2] >= width - TOLERANCE:
        return "E"
    if box[1] <= TOLERANCE:
        return "S"
    if box[3] >= height - TOLERANCE:
        return "N"
    return "inside"


def expected_side(name):
    for pattern, side in PIN_SIDES:
        if re.search(pattern, name):
            return side
    return None


def slices(block):
    found = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == "sdg_slice":
            box = inst.getBBox()
            found.append((inst.getName(), inst.getOrient(),
                          (microns(block, box.xMin()), microns(block, box.yMin()),
                           microns(block, box.xMax()), microns(block, box.yMax())), inst))
    return found


def bus_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2)) if match.group(2) else -1


# ----------------------------------------------------------------------------
# One revision
# ----------------------------------------------------------------------------
def check_revision(checker, path):
    db, block = load(path)
    revision = revision_of(block)
    plan = floorplan.outline(revision)
    print(f"== {path}: revision {revision}")

    die = block.getDieArea()
    die_size = (round(microns(block, die.dx()), 3), round(microns(block, die.dy()), 3))
    checker.check(die_size == floorplan.DIE[revision], f"die {die_size[0]} x {die_size[1]} um")

    # Slices: two rows of four, the south row mirrored, pins toward the spine
    found = slices(block)
    checker.check(len(found) == 8, f"{len(found)} slices placed")
    centre_y = microns(block, die.dy()) / 2
    north = sorted((s for s in found if (s[2][1] + s[2][3]) / 2 > centre_y), key=lambda s: s[2][0])
    south = sorted((s for s in found if (s[2][1] + s[2][3]) / 2 < centre_y), key=lambda s: s[2][0])
    checker.check(len(north) == 4 and len(south) == 4, f"rows of {len(north)} north and {len(south)} south")
    for name, orient, box, inst in north:
        checker.check(orient == "R0", f"{name} north of the spine is {orient} (R0)")
    for name, orient, box, inst in south:
        checker.check(orient == "MX", f"{name} south of the spine is {orient} (MX)")

    for row_name, row, face in (("north", north, "bottom"), ("south", south, "top")):
        for name, orient, box, inst in row:
            signal_boxes = [term.getBBox() for term in inst.getITerms()
                            if term.getSigType() not in ("POWER", "GROUND")
                            and term.getMTerm().getMPins()]
            edge = box[1] if face == "bottom" else box[3]
            off_edge = [b for b in signal_boxes
                        if abs(microns(block, b.yMin() if face == "bottom" else b.yMax()) - edge) > TOLERANCE]
            checker.check(not off_edge, f"{name} pins all on its {face} edge, toward the spine"
                          + (f" ({len(off_edge)} elsewhere)" if off_edge else ""))
        for left, right in zip(row, row[1:]):
            channel = right[2][0] - left[2][2]
            checker.check(0 < channel <= MAX_CHANNEL,
                          f"{row_name} channel {left[0]} to {right[0]}: {channel:.3f} um (at most {MAX_CHANNEL})")

    if north and south:
        spine = (max(s[2][3] for s in south), min(s[2][1] for s in north))
        checker.check(abs(spine[1] - spine[0] - floorplan.SPINE_HEIGHT) < TOLERANCE,
                      f"spine {spine[0]:.3f} to {spine[1]:.3f} um, {spine[1] - spine[0]:.3f} um high")
    else:
        spine = plan["spine"]

    # Pins: sides, layers, bands and channels
    band = floorplan.common_band()
    placed = pins(block)
    wrong_side = [n for n, (box, layers, shapes) in placed.items() if edge_of(block, box) != expected_side(n)]
    checker.check(not wrong_side, f"{len(placed)} pins on their edges" + (f"; wrong: {wrong_side[:8]}" if wrong_side else ""))

    high = [n for n, (box, layers, shapes) in placed.items() if not layers <= SIGNAL_LAYERS]
    checker.check(not high, f"pins on {sorted(SIGNAL_LAYERS)} only" + (f"; not: {high[:8]}" if high else ""))

    # The strip is the band that the base die has beyond the strip die's
    # north edge. A west, east or south pin in it could not keep its place.
    dbu = block.getDbUnitsPerMicron()
    strip = (min(size[1] for size in floorplan.DIE.values()), max(size[1] for size in floorplan.DIE.values()))
    strip_low = round(strip[0] * dbu)
    kept = [n for n, pin in placed.items()
            if expected_side(n) in ("W", "E", "S") or edge_of(block, pin.box) in ("W", "E", "S")]
    in_strip = [n for n in kept if any(shape[4] > strip_low for shape in placed[n].shapes)]
    checker.check(kept and not in_strip,
                  f"{len(kept)} west, east and south pins below the strip, {strip[0]} to {strip[1]} um"
                  + (f"; in it: {in_strip[:8]}" if in_strip else ""))

    axi = {n: v for n, v in placed.items() if n.startswith("axi_")}
    outside = [n for n, (box, layers, shapes) in axi.items()
               if box[1] < band[0] - TOLERANCE or box[3] > band[1] + TOLERANCE]
    checker.check(axi and not outside,
                  f"{len(axi)} AXI pins inside the spine band of every revision, {band[0]} to {band[1]} um"
                  + (f"; outside: {outside[:8]}" if outside else ""))
    off_layer = [n for n, (box, layers, shapes) in axi.items() if not layers <= {"M4", "M6"}]
    checker.check(not off_layer, "AXI pins on M4 and M6" + (f"; not: {off_layer[:8]}" if off_layer else ""))

    sb = {n: v for n, v in placed.items() if n.startswith("sb_")}
    outside = [n for n, (box, layers, shapes) in sb.items()
               if box[1] < spine[0] - TOLERANCE or box[3] > spine[1] + TOLERANCE]
    checker.check(sb and not outside, f"{len(sb)} state bus pins at the spine")

    clock_y = (placed["clk_core"][0][1] + placed["clk_core"][0][3]) / 2
    checker.check(abs(clock_y - (band[0] + band[1]) / 2) < 0.5,
                  f"clk_core at {clock_y:.3f} um, the centre of the common spine band")

    channel_of = {}
    if len(north) == 4:
        channel_of["first"] = (north[0][2][2], north[1][2][0])
        channel_of["centre"] = (north[1][2][2], north[2][2][0])
    if len(south) == 4:
        channel_of["centre south"] = (south[1][2][2], south[2][2][0])
    for label, prefix, channel in (("tile pins", "tile_", "first"),
                                   ("ring_in pins", "ring_in_", "centre"),
                                   ("ring_out pins", "ring_out_", "centre south")):
        group = {n: v for n, v in placed.items() if n.startswith(prefix)}
        if channel not in channel_of:
            checker.check(False, f"{label}: channel not found")
            continue
        low, high_x = channel_of[channel]
        outside = [n for n, (box, layers, shapes) in group.items() if box[0] < low or box[2] > high_x]
        checker.check(group and not outside, f"{len(group)} {label} over the {channel} channel, {low:.3f} to {high_x:.3f} um")

    # Keep-outs: no top cell on a slice or its halo
    halo = SLICE_HALO
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x0, y0, x1, y1 = (microns(block, box.xMin()), microns(block, box.yMin()),
                          microns(block, box.xMax()), microns(block, box.yMax()))
        for name, orient, sbox, sinst in found:
            if x0 < sbox[2] + halo - TOLERANCE and x1 > sbox[0] - halo + TOLERANCE and \
               y0 < sbox[3] + halo - TOLERANCE and y1 > sbox[1] - halo + TOLERANCE:
                intruders += 1
                break
    checker.check(intruders == 0, f"no top cell on a slice or within {halo} um of one ({intruders} found)")

    # Routing layers: the flow's signal layers and the supply straps. Signal
    # wires themselves are judged once routed, by sign-off's top_layer.
    settings = {}
    with open(CONFIG) as config:
        for line in config:
            match = re.match(r"^export\s+(MIN|MAX)_ROUTING_LAYER\s*=\s*(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    checker.check(settings.get("MAX") == TOP_SIGNAL, f"flow routes signals up to {settings.get('MAX')} ({TOP_SIGNAL})")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or max(shape.getDX(), shape.getDY()) < block.getDbUnitsPerMicron():
                    continue
                supply_layers.add(shape.getTechLayer().getName())
    checker.check({"M8", "M9"} <= supply_layers <= SUPPLY_LAYERS,
                  f"supply straps on {sorted(supply_layers)}, mesh on M8 and M9")

    # Scan: every scan flop stitched, lockup latches at the slices
    open_inputs = 0
    scan_flops = 0
    latches = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            scan_flops += 1
            if inst.findITerm("SI").getNet() is None or inst.findITerm("SE").getNet() is None:
                open_inputs += 1
        elif name.startswith("DLL"):
            latches += 1
    checker.check(scan_flops > 0 and open_inputs == 0, f"{scan_flops} scan flops, {open_inputs} with SI or SE open")
    checker.check(latches == LOCKUP_LATCHES, f"{latches} lockup latches ({LOCKUP_LATCHES})")

    result = {"path": path, "revision": revision, "pins": placed, "dbu": dbu, "height": die.dy()}
    odb.dbDatabase.destroy(db)
    return result


# ----------------------------------------------------------------------------
# Between revisions: kept edges equal, north pins moved with the north edge
# ----------------------------------------------------------------------------
def compare(checker, first, second):
    print(f"== pins of {first['path']} ({first['revision']}) against {second['path']} ({second['revision']})")
    if not checker.check(first["dbu"] == second["dbu"], f"database units {first['dbu']} and {second['dbu']} per um"):
        return
    dbu = first["dbu"]
    pins_a, pins_b = first["pins"], second["pins"]
    only = sorted(set(pins_a) ^ set(pins_b))
    checker.check(not only, f"same {len(pins_a)} ports" + (f"; on one side only: {only[:8]}" if only else ""))

    # North pins follow the north edge, by the difference of the die heights,
    # which is at least one tenth of the base slice's height as built
    shift = second["height"] - first["height"]
    if first["revision"] != second["revision"]:
        checker.check(abs(shift) >= round(floorplan.STRIP * dbu),
                      f"north edges {abs(shift) / dbu:g} um apart (at least {floorplan.STRIP:g})")
    kept_differ = []
    north_differ = []
    for name in sorted(set(pins_a) & set(pins_b)):
        if expected_side(name) == "N":
            expected = tuple(sorted((layer, x0, y0 + shift, x1, y1 + shift)
                                    for layer, x0, y0, x1, y1 in pins_a[name].shapes))
            if pins_b[name].shapes != expected:
                north_differ.append(name)
        elif pins_b[name].shapes != pins_a[name].shapes:
            kept_differ.append(name)

    kept_count = sum(1 for name in pins_a if expected_side(name) != "N")
    checker.check(not kept_differ, f"{kept_count} west, east and south pins equal in position and layer"
                  + differences(dbu, kept_differ, pins_a, pins_b))
    checker.check(not north_differ,
                  f"{len(pins_a) - kept_count} north pins keep x and layer, {shift / dbu:g} um with the north edge"
                  + differences(dbu, north_differ, pins_a, pins_b))

    def north_order(found):
        return [n for n, _ in sorted(((n, pin.box[0]) for n, pin in found.items() if expected_side(n) == "N"),
                                     key=lambda item: (item[1], item[0]))]

    north_a, north_b = north_order(pins_a), north_order(pins_b)
    checker.check(north_a == north_b, f"north pin order equal ({len(north_a)} pins)")
    order = sorted((n for n in north_a if n.startswith("tile_desc")), key=bus_key)
    positions = [pins_a[n].box[0] for n in order]
    checker.check(positions == sorted(positions), "tile_desc bits in rising x order")


# ----------------------------------------------------------------------------
# Slices of the two revisions: same signal pins from the spine edge
# ----------------------------------------------------------------------------
def slice_pins(checker, path):
    db, block = load(path)
    die = block.getDieArea()
    found = pins(block)
    off_edge = sorted(n for n, pin in found.items() if not pin.shapes or min(shape[2] for shape in pin.shapes) != 0)
    checker.check(found and not off_edge,
                  f"{path}: {len(found)} slice pins on the spine edge, {microns(block, die.dx()):g} x "
                  f"{microns(block, die.dy()):g} um" + (f"; elsewhere: {off_edge[:8]}" if off_edge else ""))
    result = {"path": path, "pins": found, "dbu": block.getDbUnitsPerMicron(), "width": die.dx(), "height": die.dy()}
    odb.dbDatabase.destroy(db)
    return result


def compare_slices(checker, first_path, second_path):
    print(f"== slice pins of {first_path} against {second_path}")
    first, second = slice_pins(checker, first_path), slice_pins(checker, second_path)
    if not checker.check(first["dbu"] == second["dbu"], f"database units {first['dbu']} and {second['dbu']} per um"):
        return
    dbu = first["dbu"]
    removed = (first["height"] - second["height"]) / dbu
    checker.check(first["width"] == second["width"],
                  f"slice width {first['width'] / dbu:g} and {second['width'] / dbu:g} um, "
                  f"{removed:g} um of height removed ({removed / floorplan.ROW_HEIGHT:g} rows)")
    pins_a, pins_b = first["pins"], second["pins"]
    only = sorted(set(pins_a) ^ set(pins_b))
    checker.check(not only, f"same {len(pins_a)} slice pins" + (f"; on one side only: {only[:8]}" if only else ""))
    differ = [n for n in sorted(set(pins_a) & set(pins_b)) if pins_a[n].shapes != pins_b[n].shapes]
    checker.check(not differ, "slice pins equal in layer and shape from the spine edge"
                  + differences(dbu, differ, pins_a, pins_b))


# ----------------------------------------------------------------------------
# Negative test input: one pin moved along its edge by one routing track
# ----------------------------------------------------------------------------
def move_pin(good, name, bad):
    db, block = load(good)
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        raise SystemExit(f"FAIL no placed pin {name} in {good}")
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for shape in list(bpin.getBoxes()):
            layer = shape.getTechLayer()
            grid = block.findTrackGrid(layer)
            if grid is None:
                raise SystemExit(f"FAIL no routing tracks on {layer.getName()}")
            # Along the west and east edges the pin moves in y, on the north
            # and south edges in x
            along_y = shape.xMin() == die.xMin() or shape.xMax() == die.xMax()
            pattern = grid.getGridPatternY(0) if along_y else grid.getGridPatternX(0)
            step = pattern[2]
            odb.dbBox_create(bpin, layer,
                             shape.xMin() + (0 if along_y else step), shape.yMin() + (step if along_y else 0),
                             shape.xMax() + (0 if along_y else step), shape.yMax() + (step if along_y else 0))
            print(f"{name}: {shape.getTechLayer().getName()} moved by {step / block.getDbUnitsPerMicron():g} um "
                  f"in {'y' if along_y else 'x'}")
            odb.dbBox_destroy(shape)
    odb.write_db(db, bad)


def main():
    parser = argparse.ArgumentParser(description="top floorplan rules, per revision and between")
    parser.add_argument("databases", nargs="+", help="placed or routed top of one or two revisions")
    parser.add_argument("--slices", nargs=2, metavar=("BASE", "STRIP"), help="the slices of the two revisions")
    parser.add_argument("--move-pin", metavar="PIN", help="write a copy of the database with PIN moved by one track")
    parser.add_argument("--write", metavar="BAD.odb", help="the copy written by --move-pin")
    arguments = parser.parse_args()

    if arguments.move_pin:
        if not arguments.write or len(arguments.databases) != 1:
            parser.error("--move-pin takes one database and --write")
        move_pin(arguments.databases[0], arguments.move_pin, arguments.write)
        return 0
    if len(arguments.databases) > 2:
        parser.error("at most two databases")

    checker = Checker()
    results = [check_revision(checker, path) for path in arguments.databases]
    if len(results) == 2:
        compare(checker, results[0], results[1])
    if arguments.slices:
        compare_slices(checker, *arguments.slices)
    print(f"{checker.failures} failed" if checker.failures else "all floorplan checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
