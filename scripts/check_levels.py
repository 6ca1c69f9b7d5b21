#!/usr/bin/env python3
# ============================================================================
# check_levels.py : slice and top targets that sign-off does not judge
# ============================================================================
"""Usage: check_levels.py [--revision base|strip|both] [--break]

Runs from the project root, under 'openroad -python' (started so if needed),
on the latest database of each level. Exit status 0 only when every check
passes and every input exists.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from layouts import results_folder

# Outside OpenROAD the script runs itself again under 'openroad -python'
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command).returncode)

ROOT     = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY  = PLATFORM / "lib" / "NLDM"
OUTPUT   = ROOT / "build" / "checks" / "check_levels"

# The slice's floorplan module and the top's share a name, so each checker is
# imported with its own module in place.
sys.path.insert(0, str(ROOT / "flow"))
import check_floorplan  # noqa: E402
sys.modules.pop("floorplan")
sys.path.insert(0, str(ROOT / "flow" / "sdg_top"))
import check_top_floorplan  # noqa: E402
slice_plan = check_floorplan.floorplan

STAGES        = ("6_final", "5_route", "4_cts", "3_place")
BUILT         = ("6_final", "5_route", "4_cts")
CORNERS       = {"slow": "SS", "fast": "FF"}
UTIL_STRIP    = 48.0         # the specification's, after the strip
SLVT_LIMIT    = 25.0         # percent of the cells at each level
PERIOD_PS     = 938.0

# A slice's registers may sit as far from the top's mean clock arrival as
# sign-off allows for registers on ASAP7 port paths: 5% of the period, at
# least 30 ps.
LEVEL_SKEW_PS = max(0.05 * PERIOD_PS, 30.0)

failures = []


def report(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")
    if not passed:
        failures.append(name)


def results(module, revision):
    return results_folder(module, revision)


def latest(module, revision, stages=STAGES):
    for stage in stages:
        path = results(module, revision) / f"{stage}.odb"
        if path.exists():
            return stage, path
    return None, None


# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

def slvt_share(block):
    """SLVT cells over all standard cells, taps, fill and decap apart."""
    cells = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.isFiller() or name.startswith(("TAPCELL", "DECAP", "FILLER")):
            continue
        cells += 1
        if name.endswith("_ASAP7_75t_SL"):
            slvt += 1
    return cells, slvt


def check_slvt(level, block):
    cells, slvt = slvt_share(block)
    share = 100.0 * slvt / cells if cells else 100.0
    report(cells > 0 and share <= SLVT_LIMIT, f"{level} SLVT",
           f"{share:.1f}% ({slvt} of {cells} cells), limit {SLVT_LIMIT:.0f}%")


# ----------------------------------------------------------------------------
# Slice: utilization, SRAM pairs, pin edge, Vt mix
# ----------------------------------------------------------------------------

def utilization_limit(revision):
    """48% of the planned strip outline is the same cell area over this revision's."""
    return UTIL_STRIP * slice_plan.HEIGHT["strip"] / slice_plan.HEIGHT[revision]


def check_slice(revision, broken):
    stage, path = latest("sdg_slice", revision)
    if path is None:
        report(False, f"slice {revision}", f"no database ({', '.join(STAGES)}.odb) in {results('sdg_slice', revision)}")
        return
    print(f"== slice {revision}: {path.relative_to(ROOT)}")
    design = check_floorplan.Slice(path)
    if broken:
        sram = design.macros()[0]
        sram.setPlacementStatus("PLACED")
        sram.setOrient("R0")
        print(f"break: {sram.getName()} turned to R0 in memory")

    # Utilization against this revision's share of the target
    check_floorplan.MAX_UTIL_PCT = round(utilization_limit(revision), 1)
    check_floorplan.check_utilisation(design)
    check_floorplan.check_macros(design, revision)
    check_floorplan.check_pins(design, None)
    check_slvt("slice", design.block)


# ----------------------------------------------------------------------------
# Top: floorplan rules of the top, Vt mix
# ----------------------------------------------------------------------------

def check_top(revision):
    stage, path = latest("sdg_top", revision)
    if path is None:
        report(False, f"top {revision}", f"no database ({', '.join(STAGES)}.odb) in {results('sdg_top', revision)}")
        return None
    checker = check_top_floorplan.Checker()
    check_top_floorplan.check_revision(checker, str(path))
    if checker.failures:
        failures.extend(["top floorplan"] * checker.failures)
    db, block = check_top_floorplan.load(str(path))
    check_slvt("top", block)
    return path


# ----------------------------------------------------------------------------
# Clock across the levels
# ----------------------------------------------------------------------------

def insertion_delay(view):
    """Mean insertion delay of clk_core from the clock tree path arcs of a view."""
    text = view.read_text()
    pin = re.search(r'\n\s*pin\s*\(\s*"?clk_core"?\s*\)\s*\{', text)
    if not pin:
        return None
    values = re.findall(r'timing_type\s*:\s*max_clock_tree_path\s*;.*?cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)',
                        text[pin.end():pin.end() + 4000], re.DOTALL)
    return float(values[0]) if values else None


def clock_session(revision, corner, database, view, work):
    flavours = [sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_{CORNERS[corner]}_nldm_*.lib*"))[:1]
                for flavour in ("LVT", "RVT", "SLVT") for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")]
    libraries = [str(found[0]) for found in flavours if found] + [str(view)]
    spef = database.with_suffix(".spef")
    environment = dict(os.environ,
                       SIGNOFF_MODE="func",
                       LEVEL_ODB=str(database),
                       LEVEL_LIBERTY=" ".join(libraries),
                       LEVEL_SDC=str(ROOT / "constraints" / "sdg_top.sdc"),
                       LEVEL_SPEF=str(spef) if spef.exists() else "",
                       LEVEL_RC_TCL=str(PLATFORM / "setRC.tcl"),
                       LEVEL_BLOCK_CELL="sdg_slice")
    log = work / f"clock_{revision}_{corner}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "level_clock.tcl")]
    with open(log, "w") as stream:
        done = subprocess.run(command, env=environment, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    found = {"blocks": {}, "status": done.returncode, "log": log}
    for line in log.read_text().splitlines():
        match = re.match(r"level_clock: (\w+) (.*)$", line)
        if not match:
            continue
        key, value = match.groups()
        if key == "block":
            name, arrival = value.split()
            found["blocks"][name] = None if arrival == "none" else float(arrival)
        else:
            found[key] = value
    return found


def check_clock(revision, work):
    stage, database = latest("sdg_top", revision, BUILT)
    if database is None:
        report(False, f"clock {revision}", f"no top database with a clock tree ({', '.join(BUILT)}.odb)")
        return
    for corner in CORNERS:
        view = ROOT / "build" / "sdg_slice" / revision / "views" / f"sdg_slice_{corner}.lib"
        name = f"clock {corner}"
        if not view.exists():
            report(False, name, f"slice timing view {view.relative_to(ROOT)} missing")
            continue
        insertion = insertion_delay(view)
        if insertion is None:
            report(False, name, f"{view.relative_to(ROOT)} has no clock tree path arc on clk_core")
            continue
        found = clock_session(revision, corner, database, view, work)
        if found["status"] != 0 or "register_mean" not in found:
            report(False, name, f"timing session failed ({found.get('error', 'exit ' + str(found['status']))}, "
                                f"log {found['log']})")
            continue
        mean = float(found["register_mean"])
        spread = float(found["register_max"]) - float(found["register_min"])
        blocks = found["blocks"]
        missing = [block for block, arrival in blocks.items() if arrival is None]
        offsets = {block: arrival + insertion - mean for block, arrival in blocks.items() if arrival is not None}
        worst = max(offsets, key=lambda block: abs(offsets[block])) if offsets else None
        detail = (f"top registers {mean:.1f} ps mean, {spread:.1f} ps spread ({found['registers']} registers); "
                  f"slice insertion {insertion:.1f} ps; ")
        if worst is None or missing or len(blocks) != 8:
            report(False, name, detail + f"{len(blocks)} slices, clock missing at {missing}")
            continue
        for block in sorted(offsets):
            print(f"      {block:<10} pin {blocks[block]:7.1f} ps + {insertion:.1f} ps = "
                  f"{blocks[block] + insertion:7.1f} ps, {offsets[block]:+6.1f} ps from the top's mean")
        report(abs(offsets[worst]) <= LEVEL_SKEW_PS, name,
               detail + f"worst slice {worst} {offsets[worst]:+.1f} ps from the top's mean, "
                        f"limit {LEVEL_SKEW_PS:.1f} ps ({stage}, {found.get('parasitics', '?')})")


def main():
    parser = argparse.ArgumentParser(description="Targets across the slice and top databases.")
    parser.add_argument("--revision", choices=("base", "strip", "both"), default="both")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="turn the slice's u_sram0 to R0 in memory before the checks (must fail)")
    arguments = parser.parse_args()
    revisions = ("base", "strip") if arguments.revision == "both" else (arguments.revision,)
    OUTPUT.mkdir(parents=True, exist_ok=True)

    for revision in revisions:
        check_slice(revision, arguments.broken)
        check_top(revision)
        check_clock(revision, OUTPUT)

    failures.extend(check_floorplan.failures)
    print(f"check_levels: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
