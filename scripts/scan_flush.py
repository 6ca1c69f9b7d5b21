#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan chain flush simulation of a placed netlist
# ============================================================================
"""Usage: scan_flush.py [--level slice|top] [--revision base|strip] [--break CHAIN] [--slice-netlist V]

Runs from the project root. Exit status 0 only when every chain passes.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from layouts import results_folder

ROOT     = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY  = PLATFORM / "lib" / "NLDM"
OUTPUT   = ROOT / "build" / "checks" / "scan_flush"

CHAINS   = {"slice": 4, "top": 17}
MODULE   = {"slice": "sdg_slice", "top": "sdg_top"}
STAGES   = ("6_final", "5_route", "4_cts", "3_place")

# Delays are searched up to twice the mean chain length, and each found delay
# must reproduce at least this many bits.
WINDOW   = 512
THREADS  = 3

failures = []


def report(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    if not passed:
        failures.append(name)


def finish():
    print(f"scan_flush: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def results(level, revision):
    return results_folder(MODULE[level], revision)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def netlist(level, revision, work):
    """The final netlist, else one written from the latest placed database."""
    folder = results(level, revision)
    final = folder / "6_final.v"
    if final.exists():
        return final
    for stage in STAGES:
        database = folder / f"{stage}.odb"
        if not database.exists():
            continue
        written = work / f"{MODULE[level]}_{stage}.v"
        environment = dict(os.environ, NETLIST_ODB=str(database), NETLIST_FILE=str(written))
        command = ["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "write_netlist.tcl")]
        done = subprocess.run(command, env=environment, capture_output=True, text=True)
        if done.returncode != 0 or not written.exists():
            report(False, f"{level} netlist", f"cannot write a netlist from {database}: {done.stderr.strip()[-300:]}")
            return None
        return written
    report(False, f"{level} netlist", f"no 6_final.v and no placed database ({', '.join(STAGES)}.odb) in {folder}")
    return None


def cut_scan_input(path, module, chain, work):
    """Copy of the netlist with every connection to scan_in[chain] removed."""
    text = path.read_text()
    start = text.find(f"module {module} ")
    if start < 0:
        start = text.find(f"module {module}(")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        report(False, "break", f"module {module} not found in {path}")
        return None
    pattern = re.compile(rf"\.(\w+)\(\s*scan_in\[{chain}\]\s*\)")
    body, count = pattern.subn(r".\1()", text[start:end])
    if count == 0:
        report(False, "break", f"no connection to scan_in[{chain}] in {path}")
        return None
    broken = work / f"{path.stem}_cut_scan_in{chain}.v"
    broken.write_text(text[:start] + body + text[end:])
    print(f"break: scan_in[{chain}] cut from {count} pin(s) in {broken}")
    return broken


def cell_counts(path):
    """Instances by master, counted from the netlist text."""
    counts = {}
    for master in re.findall(r"^\s*([A-Za-z_][\w]*)\s+[\\\w]", path.read_text(), re.MULTILINE):
        counts[master] = counts.get(master, 0) + 1
    return counts


def scan_flops(counts):
    return sum(number for master, number in counts.items() if master.startswith("SDFH"))


def plain_flops(counts):
    return sum(number for master, number in counts.items()
               if re.match(r"DFF(HQN|HQ|LQN|LQ)x", master))


# ----------------------------------------------------------------------------
# Shift cone: the cells that can reach a scan output while scan_en is 1
# ----------------------------------------------------------------------------
# With scan_en and test_mode at 1 a scan flop takes SI, so the cone follows a
# scan flop's SI, SE and CLK and leaves out D and the logic behind it. Every
# other cell keeps all of its inputs: a clock gate its enable, a lockup latch
# its data, a plain flop everything. Left out, a D input floats, which a flop
# with SE at 1 ignores. The simulator then parses the chains and the clock
# tree only, a small part of the netlist.

OUTPUT_PINS   = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
FOLLOWED_PINS = {"SDFH": {"SI", "SE", "CLK"}, "SDFL": {"SI", "SE", "CLK"}}
DECLARATION   = re.compile(r"^\s*(input|output|inout|wire)\b(.*)$", re.DOTALL)
INSTANCE      = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION    = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def parse_modules(text):
    """module name: (header, declarations, instances, port directions, port widths)."""
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.DOTALL | re.MULTILINE):
        name, ports, body = match.groups()
        declarations, instances, directions, widths = [], [], {}, {}
        for statement in body.split(";"):
            if not statement.strip():
                continue
            declared = DECLARATION.match(statement)
            if declared:
                declarations.append(statement.strip())
                kind, rest = declared.groups()
                bounds = re.match(r"\s*\[(\d+):(\d+)\]", rest)
                for signal in re.sub(r"\[[^\]]*\]", " ", rest).replace(",", " ").split():
                    directions[signal] = kind
                    widths[signal] = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1 if bounds else 1
                continue
            instance = INSTANCE.match(statement)
            if instance is None or statement.lstrip().startswith("assign"):
                raise ValueError(f"netlist statement not understood in {name}: {statement.strip()[:120]}")
            master, label, connections = instance.groups()
            pins = {pin: [net.strip() for net in expression.strip().strip("{}").split(",") if net.strip()]
                    for pin, expression in CONNECTION.findall(connections)}
            instances.append((master, label, pins, statement.strip()))
        modules[name] = (f"module {name} ({ports});", declarations, instances, directions, widths)
    return modules


def prune(module, boundaries):
    """Kept instances of a module and the input ports that its scan outputs need.

    boundaries holds, for each module already pruned, the input ports that its
    scan outputs need and its output ports."""
    header, declarations, instances, directions, widths = module
    drivers = {}
    for index, (master, label, pins, text) in enumerate(instances):
        outputs = boundaries[master][1] if master in boundaries else OUTPUT_PINS
        for pin, nets in pins.items():
            if pin in outputs:
                for net in nets:
                    drivers[net] = index

    pending = [f"scan_out[{bit}]" for bit in range(widths.get("scan_out", 0))]
    kept, needed, seen = set(), set(), set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if directions.get(net.split("[")[0]) == "input":
            needed.add(net.split("[")[0])
        if net not in drivers or drivers[net] in kept:
            continue
        index = drivers[net]
        kept.add(index)
        master, label, pins, text = instances[index]
        if master in boundaries:
            followed = boundaries[master][0]
        else:
            followed = next((pins_of for prefix, pins_of in FOLLOWED_PINS.items() if master.startswith(prefix)),
                            {pin for pin in pins if pin not in OUTPUT_PINS})
        for pin in followed:
            pending += pins.get(pin, [])
    return kept, needed


def shift_cone(netlists, top, work):
    """One netlist holding the shift cone of the top module and its submodules."""
    modules = {}
    for path in netlists:
        modules.update(parse_modules(path.read_text()))
    if top not in modules:
        raise ValueError(f"module {top} not found in {', '.join(str(path) for path in netlists)}")
    boundaries = {}
    lines, kept_cells, all_cells = [], 0, 0
    for name in [name for name in modules if name != top] + [top]:
        header, declarations, instances, directions, widths = modules[name]
        kept, needed = prune(modules[name], boundaries)
        boundaries[name] = (needed, {port for port, kind in directions.items() if kind == "output"})
        lines.append(header)
        if name != top:
            # Verilated once as a block of its own, not once for each copy
            lines.append("  /*verilator hier_block*/")

        # An escaped name ends at white space, so each statement keeps one
        # before its semicolon
        lines += [f"  {declaration} ;" for declaration in declarations]
        lines += [f"  {instances[index][3]} ;" for index in sorted(kept)]
        lines.append("endmodule")
        kept_cells += len(kept)
        all_cells += len(instances)
    cone = work / f"{top}_shift_cone.v"
    cone.write_text("\n".join(lines) + "\n")
    print(f"shift cone: {kept_cells} of {all_cells} instances kept in {cone}")
    return cone


# ----------------------------------------------------------------------------
# Cell models and simulation
# ----------------------------------------------------------------------------

def cell_models(work):
    """Functional models of every ASAP7 cell flavour, from the TT Liberty views."""
    models = work.parent / "asap7_cells.v"
    if models.exists():
        return models
    commands = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                report(False, "cell models", f"no {group} {flavour} TT Liberty in {LIBERTY}")
                return None
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    commands.append(f"write_verilog -noattr {models}")
    done = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if done.returncode != 0 or not models.exists():
        report(False, "cell models", f"yosys failed: {done.stderr.strip()[-300:]}")
        return None
    return models


def build(level, sources, work):
    binary = work / "obj" / "scan_flush"
    # The simulation is short, so the C++ is compiled without optimization
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-O1", "-MAKEFLAGS", "OPT_FAST=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               f"-DSCAN_CHAINS={CHAINS[level]}", "--top-module", "scan_flush_tb",
               "--Mdir", str(work / "obj"), "-o", "scan_flush"]
    if level == "top":
        command += ["-DSCAN_TOP", "--hierarchical"]
    command += [str(source) for source in sources]
    log = work / "verilator.log"
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not binary.exists():
        errors = [line for line in log.read_text().splitlines() if "%Error" in line]
        report(False, "build", f"Verilator failed ({log}): {'; '.join(errors[:3])}")
        return None
    return binary


def simulate(binary, cycles, work):
    trace = work / "scan_flush.trace"
    if trace.exists():
        trace.unlink()
    done = subprocess.run([str(binary), f"+cycles={cycles}", f"+trace={trace}"],
                          capture_output=True, text=True, cwd=work)
    if done.returncode != 0 or not trace.exists():
        report(False, "simulation", f"exit {done.returncode}: {done.stdout.strip()[-200:]} {done.stderr.strip()[-200:]}")
        return None
    return trace


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

def read_trace(trace, chains):
    """Per chain: input bits, output bits and unknown output bits, as integers."""
    applied = [0] * chains
    seen = [0] * chains
    unknown = [0] * chains
    length = 0
    for number, line in enumerate(trace.read_text().splitlines()):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains:
            report(False, "trace", f"line {number + 1} unreadable: {line!r}")
            return None
        for chain in range(chains):
            bit_in = fields[0][chains - 1 - chain]
            bit_out = fields[1][chains - 1 - chain]
            if bit_in == "1":
                applied[chain] |= 1 << number
            if bit_out == "1":
                seen[chain] |= 1 << number
            elif bit_out != "0":
                unknown[chain] |= 1 << number
        length = number + 1
    return applied, seen, unknown, length


def chain_delay(applied, seen, unknown, length, longest):
    """Smallest delay d with out[t] = in[t - d] (or its inverse) for all t >= d."""
    everything = (1 << length) - 1
    for delay in range(0, min(longest, length - WINDOW) + 1):
        window = everything ^ ((1 << delay) - 1)
        if unknown & window:
            continue
        difference = (seen ^ (applied << delay)) & window
        if difference == 0:
            return delay, False
        if difference == window:
            return delay, True
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a placed netlist.")
    parser.add_argument("--level", choices=sorted(CHAINS), default="slice")
    parser.add_argument("--revision", choices=("base", "strip"), default="base")
    parser.add_argument("--break", dest="cut", type=int, metavar="CHAIN",
                        help="cut scan_in[CHAIN] in a copy of the netlist")
    parser.add_argument("--slice-netlist", type=Path,
                        help="slice netlist to use in place of the revision's latest")
    arguments = parser.parse_args()

    level = arguments.level
    chains = CHAINS[level]
    name = f"{level}_{arguments.revision}" + (f"_break{arguments.cut}" if arguments.cut is not None else "")
    work = OUTPUT / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    print(f"scan_flush: {level} {arguments.revision}, work folder {work}")

    # Netlists
    slice_netlist = arguments.slice_netlist or netlist("slice", arguments.revision, work)
    if slice_netlist is not None and not slice_netlist.exists():
        report(False, "slice netlist", f"{slice_netlist} does not exist")
        finish()
    top_netlist = netlist("top", arguments.revision, work) if level == "top" else None
    if slice_netlist is None or (level == "top" and top_netlist is None):
        finish()
    design = top_netlist if level == "top" else slice_netlist
    print(f"netlist: {design}" + (f" with {slice_netlist}" if level == "top" else ""))

    # Flops expected on the chains
    slice_counts = cell_counts(slice_netlist)
    expected = scan_flops(slice_counts)
    unscanned = plain_flops(slice_counts)
    if level == "top":
        top_counts = cell_counts(top_netlist)
        copies = top_counts.get("sdg_slice", 0)
        report(copies == 8, "slice copies", f"{copies} sdg_slice instances in the top netlist")
        expected = scan_flops(top_counts) + copies * expected
        unscanned = plain_flops(top_counts) + copies * unscanned
    report(unscanned == 0, "scan flops", f"{expected} scan flops, {unscanned} flops without scan")

    if arguments.cut is not None:
        if not 0 <= arguments.cut < chains:
            report(False, "break", f"chain {arguments.cut} does not exist")
            finish()
        broken = cut_scan_input(design, MODULE[level], arguments.cut, work)
        if broken is None:
            finish()
        if level == "top":
            top_netlist = broken
        else:
            slice_netlist = broken

    # Simulation
    models = cell_models(work)
    if models is None:
        finish()
    try:
        cone = shift_cone([slice_netlist] + ([top_netlist] if level == "top" else []), MODULE[level], work)
    except ValueError as error:
        report(False, "shift cone", str(error))
        finish()
    sources = [ROOT / "scripts" / "scan_flush_tb.sv", models, ROOT / "scripts" / "scan_flush_icg.v",
               ROOT / "sim" / "fakeregfile_64x64.sv", cone]
    longest = 2 * max(1, expected // chains) + 64
    cycles = longest + WINDOW
    binary = build(level, sources, work)
    if binary is None:
        finish()
    trace = simulate(binary, cycles, work)
    if trace is None:
        finish()
    found = read_trace(trace, chains)
    if found is None:
        finish()
    applied, seen, unknown, length = found

    # One line per chain
    total = 0
    for chain in range(chains):
        delay, inverted = chain_delay(applied[chain], seen[chain], unknown[chain], length, longest)
        if delay is None:
            report(False, f"chain {chain}",
                   f"scan_out[{chain}] does not follow scan_in[{chain}] at any delay up to {longest} cycles")
            continue
        total += delay
        report(delay > 0, f"chain {chain}",
               f"{delay} flops, {'inverting' if inverted else 'not inverting'}, "
               f"{length - delay} bits compared")
    report(total == expected, "flops on chains", f"chain lengths add up to {total}, netlist has {expected} scan flops")
    finish()


if __name__ == "__main__":
    main()
