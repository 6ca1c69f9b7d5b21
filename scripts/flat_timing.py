#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of the top over its slices, per mode and corner
# ============================================================================
"""Usage: flat_timing.py [--revision base|strip] [--source auto|signoff|orfs|placed] [--no-slice-spef]
                      [--threads N] [--self-test]

Runs from the project root. Exit status 0 only when every mode and corner
meets setup and hold with every driver annotated and every cell linked.
The placed source writes netlists from the latest clock-tree or routed
databases and estimates their parasitics from placement, for figures
before the final files exist. The self-test times one mode and corner
with port budgets against every register's mean clock arrival, and passes
only when that run fails on the budgets' reference.
"""

import argparse
import gzip
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layouts import results_folder

ROOT     = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY  = PLATFORM / "lib" / "NLDM"
OUTPUT   = ROOT / "build" / "checks" / "flat_timing"
MODES    = ("func", "shift")
BUILT    = ("5_route", "4_cts")
CORNERS  = {"slow": "SS", "fast": "FF"}
THREADS  = 3
SDC      = ROOT / "constraints" / "sdg_top.sdc"
BAD_SDC  = ROOT / "tests" / "cases" / "flat_timing" / "all_register_reference.sdc"
CLOCKS   = ("clk_core", "clk_ring")
TIMEOUT  = 3600          # seconds for one sta session

failures = []


def report(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
    if not passed:
        failures.append(name)


def finish():
    print(f"flat_timing: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def flow_files(module, revision, corner):
    folder = results_folder(module, revision)
    return folder / "6_final.v", folder / "6_final.spef"


def signoff_files(module, revision, corner):
    folder = ROOT / "build" / "signoff" / f"{module}-{revision}"
    # The sign-off command names its extractions by corner: SS.spef, FF.spef
    return folder / "layout" / "final.v", folder / "parasitics" / f"{CORNERS[corner]}.spef"


def placed_files(module, revision, corner, work):
    """Netlist and placement-estimated SPEF of the latest database with a tree."""
    folder = results_folder(module, revision)
    found = [folder / f"{stage}.odb" for stage in BUILT if (folder / f"{stage}.odb").exists()]
    if not found:
        return folder / f"{BUILT[-1]}.odb", folder / f"{BUILT[-1]}.spef"
    database = found[0]
    netlist = work / f"{module}_{database.stem}.v"
    spef = work / f"{module}_{database.stem}_{corner}.spef"
    if not netlist.exists() or netlist.stat().st_mtime < database.stat().st_mtime:
        environment = dict(os.environ, NETLIST_ODB=str(database), NETLIST_FILE=str(netlist))
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "write_netlist.tcl")],
                       env=environment, cwd=ROOT, capture_output=True)
    if not spef.exists() or spef.stat().st_mtime < database.stat().st_mtime:
        libraries = liberty(corner)
        sdc = "sdg_top.sdc" if module == "sdg_top" else "sdg_slice.sdc"
        if module == "sdg_top":
            libraries.append(ROOT / "build" / "sdg_slice" / revision / "views" / f"sdg_slice_{corner}.lib")
        environment = dict(os.environ, SIGNOFF_MODE="func", ESTIMATE_ODB=str(database),
                           ESTIMATE_LIBERTY=" ".join(str(path) for path in libraries),
                           ESTIMATE_SDC=str(ROOT / "constraints" / sdc),
                           ESTIMATE_RC_TCL=str(PLATFORM / "setRC.tcl"), ESTIMATE_SPEF=str(spef))
        with open(work / f"{spef.stem}.log", "w") as stream:
            subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "estimate_spef.tcl")],
                           env=environment, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    return netlist, spef


def inputs(source, revision, corner, work):
    """Netlists and SPEF of both levels for one corner, from sign-off or the flow."""
    if source == "placed":
        top_netlist, top_spef = placed_files("sdg_top", revision, corner, work)
        slice_netlist, slice_spef = placed_files("sdg_slice", revision, corner, work)
        return source, {"top_netlist": top_netlist, "top_spef": top_spef,
                        "slice_netlist": slice_netlist, "slice_spef": slice_spef}
    if source == "auto":
        wanted = signoff_files("sdg_top", revision, corner) + signoff_files("sdg_slice", revision, corner)
        source = "signoff" if all(path.exists() for path in wanted) else "orfs"
    find = signoff_files if source == "signoff" else flow_files
    top_netlist, top_spef = find("sdg_top", revision, corner)
    slice_netlist, slice_spef = find("sdg_slice", revision, corner)
    return source, {"top_netlist": top_netlist, "top_spef": top_spef,
                    "slice_netlist": slice_netlist, "slice_spef": slice_spef}


# The clock gates' clock-to-output arcs hold only "when" the enable or the
# test enable is high. With scan_en held at 1 in shift mode the timer took
# those arcs as disabled by the constant, and 9,240 of clk_core's 10,406
# registers, all behind gates, saw no rising clock (run clean-base3). The
# sequential libraries are read from copies without that condition, whose
# every occurrence must be found in a clock gate.
GATE_WHEN = 'when : "(ENA) + (!ENA * SE)";'


def ungated(path):
    copy = OUTPUT / "liberty" / path.name.removesuffix(".gz")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        lines = stream.read().split("\n")
    cell, gates, removed, kept = None, set(), set(), []
    for line in lines:
        found = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
        if found:
            cell = found.group(1)
            if cell.startswith("ICG"):
                gates.add(cell)
        if line.strip() == GATE_WHEN:
            if cell is None or not cell.startswith("ICG"):
                sys.exit(f"flat_timing: {path}: the clock gates' condition outside a clock gate, in {cell}")
            removed.add(cell)
            continue
        kept.append(line)
    if gates != removed:
        sys.exit(f"flat_timing: {path}: clock gates without the expected condition: {sorted(gates - removed)}")
    copy.parent.mkdir(parents=True, exist_ok=True)
    text = "\n".join(kept)
    if not copy.exists() or copy.read_text() != text:
        copy.write_text(text)
    return copy


def liberty(corner):
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_{CORNERS[corner]}_nldm_*.lib*"))[:1]
            files += [ungated(path) for path in found] if group == "SEQ" else found
    files.append(LIBERTY / "fakeregfile_64x64.lib")
    return files


# ----------------------------------------------------------------------------
# One sta session
# ----------------------------------------------------------------------------

def session(mode, corner, files, work, sdc=SDC):
    name = f"{mode}_{corner}"
    if not files["slice_spef"]:
        name += "_no_slice_spef"
    if sdc != SDC:
        name += f"_{sdc.stem}"
    log = work / f"{name}.log"
    environment = dict(os.environ,
                       SIGNOFF_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_DESIGN="sdg_top",
                       FLAT_BLOCK_CELL="sdg_slice",
                       FLAT_LIBERTY=" ".join(str(path) for path in liberty(corner)),
                       FLAT_NETLISTS=f"{files['slice_netlist']} {files['top_netlist']}",
                       FLAT_TOP_SPEF=str(files["top_spef"]),
                       FLAT_BLOCK_SPEF=str(files["slice_spef"]) if files["slice_spef"] else "",
                       FLAT_SDC=str(sdc),
                       FLAT_REPORT=str(work / f"{name}.rpt"))
    command = ["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "flat_timing.tcl")]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, env=environment, cwd=ROOT, stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=TIMEOUT)
        status = done.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    results = {}
    for line in log.read_text().splitlines():
        match = re.match(r"flat_timing: (\w+) (.*)$", line)
        if match:
            results[match.group(1)] = match.group(2)
    results["status"] = status
    results["log"] = log
    return mode, corner, results


def reference(name, results):
    """Both clocks' budgets count from the top's own registers, every one of them reached by its clock."""
    found, problems = [], []
    for clock in CLOCKS:
        line = results.get(f"reference_{clock}")
        match = re.search(r"registers (\d+) of (\d+)$", line or "")
        if not match:
            problems.append(f"no reference among the top's registers for {clock}")
            continue
        found.append(f"{clock} {line}")
        if match.group(1) != match.group(2):
            problems.append(f"{clock} reaches only {match.group(1)} of {match.group(2)} registers at their active edge")
    report(not problems, f"{name} reference", "; ".join(problems + found))


def self_test(arguments, work):
    """An SDC that counts the budgets from every register's mean must fail here."""
    source, files = inputs(arguments.source, arguments.revision, "slow", work)
    files["slice_spef"] = None
    missing = [f"{key} {path}" for key, path in files.items() if path and not path.exists()]
    if not BAD_SDC.exists():
        missing.append(str(BAD_SDC))
    if missing:
        print("flat_timing: self-test FAIL, missing: " + "; ".join(missing))
        sys.exit(1)
    mode, corner, results = session("func", "slow", files, work, sdc=BAD_SDC)
    ran = results["status"] == 0 and "setup_slack_ps" in results
    reference(f"{mode} {corner}", results)
    rejected = ran and failures == [f"{mode} {corner} reference"]
    print(f"flat_timing: self-test {'PASS' if rejected else 'FAIL'}, {BAD_SDC.relative_to(ROOT)} "
          f"{'rejected' if rejected else 'not rejected'} (log {results['log']})")
    sys.exit(0 if rejected else 1)


def main():
    parser = argparse.ArgumentParser(description="Flat timing of sdg_top with its slices' netlists and parasitics.")
    parser.add_argument("--revision", choices=("base", "strip"), default="base")
    parser.add_argument("--source", choices=("auto", "signoff", "orfs", "placed"), default="auto",
                        help="sign-off's layout and per-corner parasitics, the flow's final files, "
                             "or placement estimates of the latest databases with a clock tree")
    parser.add_argument("--no-slice-spef", action="store_true",
                        help="leave the slices' parasitics out (must fail)")
    parser.add_argument("--threads", type=int, default=THREADS, help="sta sessions at a time")
    parser.add_argument("--self-test", action="store_true",
                        help="time func at the slow corner against every register's mean (must be rejected)")
    arguments = parser.parse_args()

    work = OUTPUT / f"{arguments.revision}_{arguments.source}"
    work.mkdir(parents=True, exist_ok=True)
    if arguments.self_test:
        self_test(arguments, work)

    # Inputs of every corner must exist before any session starts
    plan = []
    for corner in CORNERS:
        source, files = inputs(arguments.source, arguments.revision, corner, work)
        missing = [f"{key} {path}" for key, path in files.items() if not path.exists()]
        if arguments.no_slice_spef:
            files["slice_spef"] = None
        missing += [str(path) for path in liberty(corner) if not path.exists()]
        if len(liberty(corner)) != 16:
            missing.append(f"Liberty of {corner}: {len(liberty(corner)) - 1} of 15 cell libraries found")
        report(not missing, f"inputs {corner}", f"from {source}" if not missing else "missing: " + "; ".join(missing))
        for mode in MODES:
            plan.append((mode, corner, files))
    if failures:
        finish()
    for key, path in plan[0][2].items():
        print(f"{key:<14} {path}")

    # Sessions, a few at a time
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        outcomes = list(pool.map(lambda item: session(item[0], item[1], item[2], work), plan))

    # Table
    print()
    if arguments.source == "placed":
        print("Parasitics estimated from placement: figures are estimates, not sign-off results.")
    print(f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'hold ps':>9} {'setup viol':>10} {'hold viol':>9} "
          f"{'unannotated':>11} {'cells':>8}")
    for mode, corner, results in outcomes:
        print(f"{mode:<6} {corner:<6} {results.get('setup_slack_ps', '-'):>9} {results.get('hold_slack_ps', '-'):>9} "
              f"{results.get('setup_violations', '-'):>10} {results.get('hold_violations', '-'):>9} "
              f"{results.get('unannotated_drivers', '-'):>11} {results.get('leaf_cells', '-'):>8}")
    print()

    # Verdicts
    for mode, corner, results in outcomes:
        name = f"{mode} {corner}"
        if results["status"] != 0 or "setup_slack_ps" not in results:
            error = results.get("error", f"sta ended with status {results['status']}")
            report(False, name, f"{error} (log {results['log']})")
            continue
        blocks = int(results.get("block_instances", 0))
        unannotated = int(results["unannotated_drivers"]) + int(results["partially_unannotated_drivers"])
        setup = float(results["setup_slack_ps"])
        hold = float(results["hold_slack_ps"])
        report(blocks == 8, f"{name} slices", f"{blocks} sdg_slice instances linked flat")
        reference(name, results)
        report(unannotated == 0, f"{name} parasitics",
               f"{results['unannotated_drivers']} unannotated and {results['partially_unannotated_drivers']} "
               f"partly annotated drivers with loads, {results.get('unannotated_without_load', '?')} without")
        report(setup >= 0, f"{name} setup", f"worst slack {setup:.1f} ps, {results['setup_violations']} endpoints")
        report(hold >= 0, f"{name} hold", f"worst slack {hold:.1f} ps, {results['hold_violations']} endpoints")
        if "slew_violations" not in results or "slew_worst" not in results:
            report(False, f"{name} slew", f"no slew result (log {results['log']})")
        else:
            slews = int(results["slew_violations"])
            detail = f"{slews} pins over their Liberty limit, {results.get('slew_inside_slices', '?')} inside the slices"
            if slews:
                detail += f", worst {results['slew_worst']} ps"
            report(slews == 0, f"{name} slew", detail)
    finish()


if __name__ == "__main__":
    main()
