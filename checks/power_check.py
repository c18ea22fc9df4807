#!/usr/bin/env python3
# Idle and partial power ratios

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIBERTY_DIR = PLATFORM / "lib" / "NLDM"

# Limits of the specification, in percent of the workload's standard-cell power
LIMITS = {"idle": 15.0, "partial": 40.0}
RUNS = ["workload", "idle", "partial"]

# Liberty of the typical corner, at which sign-off reports power
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
CORNER = "TT"
CORNER_TEXT = "typical corner (TT, 0.7 V, 25 C)"

# Compile the generated model unoptimized, each file on its own. Merged into
# one file per job, as -j does by default, and optimized, one 190 MB file
# compiled for over 16 minutes without ending. This way the build takes about
# 17 minutes and a run about 15 seconds.
COMPILER_OPTIMIZATION = "-O0"

SIMULATION_TIMEOUT_S = 3600
BUILD_TIMEOUT_S = 7200

# Scope of the block in the activity file: harness, bench, design
ACTIVITY_SCOPE = "power_window/bench/dut"

# Transition of every clock pin in ps where the database has no clock tree,
# inside the Liberty tables as a built tree would be
CLOCK_TRANSITION_PS = 20


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def run_logged(command, log_path, timeout, environment=None):
    """Run a command into a log, and fail on a non-zero exit or a time-out."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=ROOT, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = "".join(open(log_path).readlines()[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}:\n{tail}")
    return seconds


def liberty_files():
    files = []
    for flavour in FLAVOURS:
        for group in LIBRARY_GROUPS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_{CORNER}_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {flavour} {CORNER} Liberty file, found {len(found)}")
            files.append(found[0])
    macro = LIBERTY_DIR / "fakeram_256x64.lib"
    if not macro.exists():
        raise CheckError(f"{macro} is missing")
    return files, macro


def netlist_masters(netlist):
    """Return the master of every instance in a flat netlist, and the masters
    whose instances connect nothing (taps, fill)."""
    masters = {}
    connected = set()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    # OpenROAD indents an instance by one space, Yosys by two
    pattern = re.compile(r"^ {1,2}([A-Za-z]\w*) (\\\S+ |\S+) ?\((.?)")
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            masters[match.group(2).strip().lstrip("\\")] = match.group(1)
            if match.group(3) != ")":
                connected.add(match.group(1))
    if not masters:
        raise CheckError(f"no instance found in {netlist}")
    return masters, set(masters.values()) - connected


def write_cell_models(masters, physical, libraries, work):
    """Write a simulation model of every standard cell in the netlist."""
    used = set(masters.values())
    everything = work / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    run_logged(["yosys", "-q", "-p", script + f"write_verilog -noattr {everything}"],
               work / "liberty_cells.log", 600)

    # Keep the used cells, with tracing only on their ports
    # Verilator would otherwise trace every internal node of every cell.
    text = everything.read_text()
    modules = {}
    for match in re.finditer(r"^module (\w+)\((.*?)\);\n(.*?)^endmodule\n", text, re.M | re.S):
        name, ports, body = match.groups()
        ports = {port.strip() for port in ports.split(",")}
        lines = body.splitlines()
        cut = 0
        while cut < len(lines):
            declared = re.match(r"\s*(input|output|wire|reg) (\w+);", lines[cut])
            if declared and declared.group(2) not in ports:
                break
            cut += 1
        lines.insert(cut, "  /* verilator tracing_off */")
        modules[name] = f"module {name}({', '.join(sorted(ports))});\n" + "\n".join(lines) \
            + "\nendmodule\n/* verilator tracing_on */\n"

    # Model clock gates as tb/sim_models.sv does, since Liberty gives them as a state table
    own_models = (ROOT / "tb" / "sim_models.sv").read_text()
    modelled = set(re.findall(r"^module (\w+)", own_models, re.M))
    for name in sorted(used):
        if name.startswith("ICG") and name not in modelled:
            modules[name] = (f"module {name}(input CLK, input ENA, input SE, output GCLK);\n"
                             "  /* verilator tracing_off */\n"
                             "  reg enable_latch;\n"
                             "  always_latch if (!CLK) enable_latch = ENA | SE;\n"
                             "  assign GCLK = CLK & enable_latch;\n"
                             "endmodule\n/* verilator tracing_on */\n")

    # Give taps and fill an empty model
    for name in physical:
        modules.setdefault(name, f"module {name}();\nendmodule\n")

    missing = sorted(name for name in used if name not in modules and name not in modelled)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")
    models = work / "cell_models.v"
    models.write_text("".join(modules[name] for name in sorted(used) if name in modules))
    return models


def build_simulation(netlist, models, work):
    """Verilate the bench around the netlist, under the window harness."""
    design = json.loads((ROOT / "design.json").read_text())
    bench_files = design["bench"]["files"]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "--timescale", "1ns/1ps", "-j", "2", "--threads", "1", "--output-groups", "0",
               "-MAKEFLAGS", f"OPT_FAST={COMPILER_OPTIMIZATION} OPT_SLOW={COMPILER_OPTIMIZATION}",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--top-module", "power_window", "--Mdir", str(work / "simulation"), "-o", "power_simulation",
               str(models), "tb/sim_models.sv", str(netlist), *bench_files, "checks/power_window.sv"]
    binary = work / "simulation" / "power_simulation"

    # Reuse a build whose inputs and command are unchanged, since a build takes about 17 minutes
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [models, ROOT / "tb" / "sim_models.sv", netlist, *[ROOT / name for name in bench_files],
                 ROOT / "checks" / "power_window.sv"]:
        digest.update(Path(path).read_bytes())
    stamp = work / "simulation.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        say(f"Reusing the gate-level bench in {binary}, built from the same inputs")
        return binary, 0.0
    if stamp.exists():
        stamp.unlink()

    say(f"Building the gate-level bench ({len(bench_files)} bench files, netlist {netlist})")
    seconds = run_logged(command, work / "build.log", BUILD_TIMEOUT_S)
    stamp.write_text(digest.hexdigest())
    say(f"  built in {seconds:.0f} s")
    return binary, seconds


def simulate(binary, run, period_ns, work):
    """Run the bench once and return its window in ns."""
    activity = work / f"{run}.saif"
    log = work / f"{run}.log"
    if activity.exists():
        activity.unlink()
    say(f"Simulating run {run}")
    seconds = run_logged([str(binary), f"+test={run}", f"+saif={activity}", f"+period_ns={period_ns}"],
                         log, SIMULATION_TIMEOUT_S)
    figures = {}
    for line in open(log):
        match = re.match(r"POWER (\w+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
        if "BENCH FAIL" in line or "%Error" in line or re.match(r"ERROR\b", line):
            raise CheckError(f"run {run} failed in simulation: {line.strip()} (see {log})")
    for name in ("window_start_ns", "window_end_ns", "bench_errors"):
        if name not in figures:
            raise CheckError(f"run {run} printed no {name}, see {log}")
    if figures["bench_errors"] != 0:
        raise CheckError(f"run {run} counted {figures['bench_errors']:.0f} errors by the window's end, see {log}")
    if not activity.exists():
        raise CheckError(f"run {run} wrote no activity file")
    say(f"  window {figures['window_start_ns']:.3f} to {figures['window_end_ns']:.3f} ns, "
        f"simulated in {seconds:.0f} s")
    return figures["window_start_ns"], figures["window_end_ns"], seconds


def clip_activity(run, start_ns, end_ns, work):
    """Give the activity file the window's duration.

    Verilator counts the duration from time zero although the dump opens at
    the window's start, so DURATION and every T0 are rewritten. T1 and TC
    count from the start already."""
    source = work / f"{run}.saif"
    target = work / f"{run}.window.saif"
    duration = round((end_ns - start_ns) * 1000)
    timescale = None
    nets = 0
    pattern = re.compile(r"^(\s*\(\S+) \(T0 (\d+)\) \(T1 (\d+)\)(.*)$")
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("(TIMESCALE"):
                timescale = line.split()[1].rstrip(")")
            elif line.startswith("(DURATION"):
                total = int(line.split()[1].rstrip(")"))
                if abs(total - round(end_ns * 1000)) > 1:
                    raise CheckError(f"run {run}: the activity file ends at {total} ps, not at the window's end")
                line = f"(DURATION {duration})\n"
            else:
                match = pattern.match(line)
                if match:
                    high = int(match.group(3))
                    if high > duration:
                        raise CheckError(f"run {run}: {match.group(1).strip()} is high longer than the window")
                    line = f"{match.group(1)} (T0 {duration - high}) (T1 {high}){match.group(4)}\n"
                    nets += 1
            writer.write(line)
    if timescale != "1ps":
        raise CheckError(f"run {run}: the activity file's time scale is {timescale}, not 1ps")
    if nets == 0:
        raise CheckError(f"run {run}: the activity file holds no net")
    return target


def openroad_environment(libraries, macro, **settings):
    environment = dict(os.environ)
    environment["FLOW_HOME"] = str(FLOW_HOME)
    environment["POWER_LIBERTY"] = " ".join(str(path) for path in [*libraries, macro])
    environment.update({key: str(value) for key, value in settings.items()})
    return environment


def write_netlist(database, work):
    """Write the netlist of a database that has none beside it."""
    netlist = work / (database.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    say(f"Writing the netlist of {database}")
    run_logged(["openroad", "-exit", "-no_init", "-threads", "2", str(script)], work / "write_netlist.log", 600)
    return netlist


def write_parasitics(database, sdc, mode, libraries, macro, work):
    if mode == "none":
        say("Parasitics: none, every wire load is zero (synthesized netlist)")
        return None
    spef = work / (database.stem + ".spef")
    environment = openroad_environment(libraries, macro, POWER_DB=database, POWER_SDC=sdc,
                                       POWER_PARASITICS=mode, POWER_SPEF=spef)
    say(f"Parasitics: {'extracted from the routed' if mode == 'extract' else 'estimated from the placed'} database")
    seconds = run_logged(["openroad", "-exit", "-no_init", "-threads", "2", "checks/power_parasitics.tcl"],
                         work / "parasitics.log", 3600, environment)
    if not spef.exists() or spef.stat().st_size == 0:
        raise CheckError(f"no parasitics written, see {work / 'parasitics.log'}")
    say(f"  {spef} in {seconds:.0f} s")
    return spef


def power_groups(text, log):
    """Read the group table of report_power in watts."""
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"report_power printed no {name} row, see {log}")
        try:
            groups[name] = [float(value) for value in match.groups()]
        except ValueError:
            raise CheckError(f"unreadable {name} row in report_power, see {log}")
    return groups


def annotation(text, log):
    """Read the share of pins that the activity file annotated."""
    counts = {}
    for line in text.splitlines():
        match = re.match(r"^(saif|vcd|user|unannotated|unknown|clock|constant|propagated|input|default)\s+(\d+)\s*$",
                         line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts:
        raise CheckError(f"report_activity_annotation printed no annotated pin count, see {log}")
    return counts


def parasitic_gaps(text, log):
    """Read how many drivers of a load the parasitics left unannotated."""
    match = re.search(r"^POWER unannotated_loaded_drivers (\d+)$", text, re.M)
    if not match:
        raise CheckError(f"the power report printed no count of unannotated drivers, see {log}")
    return int(match.group(1))


def analyse_power(run, netlist, sdc, spef, activity, libraries, macro, work, clock_transition):
    log = work / f"{run}.power.log"
    environment = openroad_environment(libraries, macro, POWER_NETLIST=netlist, POWER_SDC=sdc,
                                       POWER_SPEF=spef if spef else "", POWER_ACTIVITY=activity,
                                       POWER_SCOPE=ACTIVITY_SCOPE, POWER_CLOCK_TRANSITION=clock_transition)
    say(f"Power of run {run}")
    seconds = run_logged(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", "checks/power_report.tcl"],
                         log, 3600, environment)
    text = log.read_text()
    groups = power_groups(text, log)
    counts = annotation(text, log)
    return groups, counts, seconds, text


def read_cell_activity(activity, masters, wanted):
    """Read the high time and toggle count of each pin of the cells whose
    masters match one of the wanted prefixes."""
    scope = ACTIVITY_SCOPE.split("/")
    stack = []
    cells = {}
    net_line = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
    with open(activity) as reader:
        for line in reader:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(line.split(" ", 1)[1])
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif line.startswith("(") and len(stack) == len(scope) + 2 and stack[:-2] == scope:
                instance = stack[-2]
                master = masters.get(instance, "")
                if master.startswith(wanted):
                    match = net_line.match(line)
                    if not match:
                        raise CheckError(f"unreadable line in {activity}: {line}")
                    pin, high, toggles = match.groups()
                    cells.setdefault(instance, {})[pin] = (int(high), int(toggles))
    return cells


def unit_of(instance):
    """Name the unit of a flop from its instance name: the top-level instance,
    with the eight slices taken together."""
    if "." not in instance:
        return "unnamed"
    unit = instance.split(".", 1)[0]
    return "g_core[*]" if unit.startswith("g_core[") else unit


def activity_figures(activity, masters, period_ns, duration_ps):
    """Summarise the activity behind a run's power."""
    cells = read_cell_activity(activity, masters, ("SDF", "DFF", "ICG", "fakeram"))
    cycles = duration_ps / (period_ns * 1000)
    flops = [pins for name, pins in cells.items() if masters[name].startswith(("SDF", "DFF"))]
    unit_flops = {}
    unit_edges = {}
    for name, pins in cells.items():
        if masters[name].startswith(("SDF", "DFF")) and "CLK" in pins:
            unit = unit_of(name)
            unit_flops[unit] = unit_flops.get(unit, 0) + 1
            unit_edges[unit] = unit_edges.get(unit, 0.0) + pins["CLK"][1] / 2 / cycles
    gates = [pins for name, pins in cells.items() if masters[name].startswith("ICG")]
    srams = [pins for name, pins in cells.items() if masters[name].startswith("fakeram")]
    expected_flops = sum(1 for master in masters.values() if master.startswith(("SDF", "DFF")))
    if len(flops) != expected_flops or not gates or len(srams) != 12:
        raise CheckError(f"{activity} holds {len(flops)} of {expected_flops} flops, {len(gates)} clock gates "
                         f"and {len(srams)} of 12 SRAMs")
    try:
        output_toggles = sum(pins["QN"][1] if "QN" in pins else pins["Q"][1] for pins in flops)
        clock_edges = sum(pins["CLK"][1] / 2 for pins in flops)
        gate_pulses = sum(pins["GCLK"][1] for pins in gates)
        gate_inputs = sum(pins["CLK"][1] for pins in gates)
        closed_gates = sum(1 for pins in gates if pins["GCLK"][1] == 0)
        sram_enabled = sum(pins["ce_in"][0] for pins in srams) / (len(srams) * duration_ps)
    except KeyError as missing:
        raise CheckError(f"{activity} lacks pin {missing} of a flop, clock gate or SRAM")
    return {
        "cycles": cycles,
        "flop_toggle_rate": output_toggles / (len(flops) * cycles),
        "flop_clocked_share": clock_edges / (len(flops) * cycles),
        "gate_open_share": gate_pulses / gate_inputs if gate_inputs else 0.0,
        "gates_closed": closed_gates,
        "gates": len(gates),
        "sram_enabled_share": sram_enabled,
        "unit_flops": unit_flops,
        "unit_clocked": unit_edges,
    }


def macro_power(text, count, log):
    """Sum the total power of the SRAMs from the per-instance report."""
    section = text.split(f"POWER macro_count {count}", 1)
    if len(section) != 2:
        raise CheckError(f"the report names {count} SRAMs nowhere, see {log}")
    number = r"([-+0-9.eE]+)"
    rows = re.findall(rf"^\s*{number}\s+{number}\s+{number}\s+{number}\s+(\S+)\s*$", section[1], re.M)
    if len(rows) != count:
        raise CheckError(f"the report gives {len(rows)} of {count} SRAMs, see {log}")
    return sum(float(row[3]) for row in rows)


def main():
    parser = argparse.ArgumentParser(description="Idle and partial power against the workload's")
    parser.add_argument("--database", type=Path, help="placed or routed database; not read with --parasitics none")
    parser.add_argument("--netlist", default="", help="netlist of the database; empty to write it from the database")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--parasitics", choices=["extract", "estimate", "none"], default="extract",
                        help="none takes a synthesized netlist with zero wire load, to compare netlists only")
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()

    work = arguments.work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    times = {}
    try:
        without_parasitics = arguments.parasitics == "none"
        if without_parasitics and not arguments.netlist:
            raise CheckError("--parasitics none needs the synthesized netlist in --netlist")
        if not without_parasitics and arguments.database is None:
            raise CheckError(f"--parasitics {arguments.parasitics} needs --database")
        for path in ([] if without_parasitics else [arguments.database]) + [arguments.sdc]:
            if not path.exists():
                raise CheckError(f"{path} is missing")
        database = None if without_parasitics else arguments.database.absolute()
        sdc = arguments.sdc.absolute()
        if arguments.netlist:
            netlist = Path(arguments.netlist).absolute()
            if not netlist.exists():
                raise CheckError(f"{netlist} is missing")
        else:
            netlist = write_netlist(database, work)
        design = json.loads((ROOT / "design.json").read_text())
        period_ns = float(design["clocks"][0]["period_ns"])

        # Build the bench around the netlist
        libraries, macro = liberty_files()
        masters, physical = netlist_masters(netlist)
        say(f"Netlist {netlist}: {len(masters)} instances of {len(set(masters.values()))} masters")
        models = write_cell_models(masters, physical, libraries, work)
        binary, times["build"] = build_simulation(netlist, models, work)
        spef = write_parasitics(database, sdc, arguments.parasitics, libraries, macro, work)

        # Only a routed database has its clock tree
        clock_transition = "" if arguments.parasitics == "extract" else str(CLOCK_TRANSITION_PS)
        if clock_transition:
            say(f"No clock tree: every clock pin is given a transition of {clock_transition} ps")

        # Simulate each run and analyse its window
        results = {}
        for run in RUNS:
            start_ns, end_ns, times[f"simulate {run}"] = simulate(binary, run, period_ns, work)
            window = clip_activity(run, start_ns, end_ns, work)
            groups, counts, times[f"power {run}"], text = analyse_power(
                run, netlist, sdc, spef, window, libraries, macro, work, clock_transition)

            # Parasitics from another netlist leave most drivers unannotated.
            # A matching file misses only drivers of no load and, before the
            # clock tree, the ideal clock nets.
            gaps = 0 if without_parasitics else parasitic_gaps(text, work / f"{run}.power.log")
            if gaps > 0.01 * len(masters):
                raise CheckError(f"run {run}: {gaps} drivers have no parasitics, so they do not match the netlist")
            sram_count = sum(1 for master in masters.values() if master.startswith("fakeram"))
            srams = macro_power(text, sram_count, work / f"{run}.power.log")
            total = groups["Total"][3]
            if abs(srams - groups["Macro"][3]) > 0.01 * max(total, 1e-12):
                raise CheckError(f"run {run}: the SRAMs sum to {srams:.4g} W but the macro group holds "
                                 f"{groups['Macro'][3]:.4g} W")
            annotated = counts["saif"] / (counts["saif"] + counts.get("unannotated", 0))
            if annotated < 0.95:
                raise CheckError(f"run {run}: the activity file annotates only {100 * annotated:.1f}% of the pins")
            results[run] = {
                "window": (start_ns, end_ns),
                "total": total,
                "macro": srams,
                "cells": total - srams - groups["Pad"][3],
                "groups": groups,
                "annotated": annotated,
                "parasitic_gaps": gaps,
                **activity_figures(window, masters, period_ns, (end_ns - start_ns) * 1000),
            }
    except CheckError as error:
        say(f"POWER CHECK FAILED: {error}")
        return 1

    # Report power and activity for each run
    full = results["workload"]["cells"]
    say("")
    parasitics_text = {"extract": "extracted", "estimate": "estimated from placement",
                       "none": "none (synthesized netlist, zero wire load)"}[arguments.parasitics]
    say(f"Power at the {CORNER_TEXT}, parasitics {parasitics_text}"
        + ("" if arguments.parasitics == "extract" else f", clock pins at {CLOCK_TRANSITION_PS} ps"))
    say(f"{'run':10} {'window ns':>19} {'cycles':>7} {'total mW':>9} {'clock mW':>9} {'seq mW':>9} "
        f"{'comb mW':>9} {'leak mW':>8} {'SRAMs mW':>9} {'cells mW':>9}")
    columns = {}
    for run in RUNS:
        result = results[run]
        groups = result["groups"]
        columns[run] = [result["total"], groups["Clock"][3], groups["Sequential"][3], groups["Combinational"][3],
                        sum(groups[name][2] for name in ("Sequential", "Combinational", "Clock")),
                        result["macro"], result["cells"]]
        say(f"{run:10} {result['window'][0]:9.1f}-{result['window'][1]:9.1f} {result['cycles']:7.0f} "
            + " ".join(f"{1e3 * value:{8 if index == 4 else 9}.3f}" for index, value in enumerate(columns[run])))
    say("Leakage is that of the standard cells; the SRAMs' column holds their own.")
    say("")
    say("Each figure against the workload's")
    say(f"{'run':10} {'total':>7} {'clock':>7} {'seq':>7} {'comb':>7} {'leak':>7} {'SRAMs':>7} {'cells':>7} {'limit':>6}")
    for run in RUNS:
        limit = f"{LIMITS[run]:.0f}%" if run in LIMITS else ""
        say(f"{run:10} " + " ".join(f"{100 * value / reference:6.1f}%" if reference else f"{'-':>7}"
                                     for value, reference in zip(columns[run], columns["workload"]))
            + f" {limit:>6}")
    say("")
    say("Activity behind each run, and the command that writes it again")
    for run in RUNS:
        say(f"{run:10} {work / (run + '.window.saif')} (window of {work / (run + '.saif')})")
        say(f"{'':10} {binary} +test={run} +saif={work / (run + '.saif')} +period_ns={period_ns}")
    say("")
    say(f"{'run':10} {'cycles':>7} {'pins annotated':>15} {'flop toggles':>13} {'flops clocked':>14} "
        f"{'gates open':>11} {'gates shut':>11} {'SRAMs enabled':>14}")
    for run in RUNS:
        result = results[run]
        say(f"{run:10} {result['cycles']:7.0f} {100 * result['annotated']:14.1f}% {result['flop_toggle_rate']:13.4f} "
            f"{100 * result['flop_clocked_share']:13.1f}% {100 * result['gate_open_share']:10.1f}% "
            f"{result['gates_closed']:5d} of {result['gates']:3d} {100 * result['sram_enabled_share']:13.1f}%")
    say("")
    say("Flops by unit, and those that get a clock edge in an average cycle of each run")
    say(f"{'unit':22} {'flops':>7} " + " ".join(f"{run:>9}" for run in RUNS))
    units = sorted(results["workload"]["unit_flops"])
    for unit in units + ["total"]:
        if unit == "total":
            count = sum(results["workload"]["unit_flops"].values())
            rates = [sum(results[run]["unit_clocked"].values()) for run in RUNS]
        else:
            count = results["workload"]["unit_flops"][unit]
            rates = [results[run]["unit_clocked"].get(unit, 0.0) for run in RUNS]
        say(f"{unit:22} {count:7d} " + " ".join(f"{rate:9.0f}" for rate in rates))
    say("")
    say("Times: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times.items()))

    # Judge the ratios
    failures = []
    for run, limit in LIMITS.items():
        ratio = 100 * results[run]["cells"] / full
        say(f"FIGURE {run}_power_ratio_pct {ratio:.2f}")
        if ratio > limit:
            failures.append(f"{run} at {ratio:.1f}% of the workload's standard-cell power, above {limit:.0f}%")
    if failures:
        say("POWER CHECK FAILED: " + "; ".join(failures))
        return 1
    say("POWER CHECK PASSED: " + ", ".join(
        f"{run} at {100 * results[run]['cells'] / full:.1f}% (at most {limit:.0f}%)" for run, limit in LIMITS.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
