#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import pathlib
import shutil
import sys

from netlist_simulation import OWN_MODELS, kit_models, rename_flavours, run_logged

ORDERS = ["core_first", "fabric_first"]
COMPILE_SECONDS = 900
RUN_SECONDS = 600


def fail(message):
    print(f"RESET CHECK FAILED: {message}")
    sys.exit(1)


def rtl_sources(rtl_dir):
    """Return the design's files, from another folder in place of rtl/ if asked."""
    design = json.loads(pathlib.Path("design.json").read_text())
    sources = []
    for name in design["files"]:
        path = pathlib.Path(name)
        if path.parts[0] == "rtl":
            path = pathlib.Path(rtl_dir, *path.parts[1:])
        sources.append(str(path))
    return ["tb/sim_models.sv"] + sources


def netlist_sources(netlist, work):
    """Return a netlist renamed to the kit's RVT models, with every model it needs."""
    if not pathlib.Path(netlist).is_file():
        fail(f"{netlist} is missing")
    work.mkdir(parents=True, exist_ok=True)
    renamed = work / "netlist.v"
    rename_flavours(netlist, renamed)
    return [str(renamed)] + OWN_MODELS + [str(path) for path in kit_models()]


def check(name, sources, work):
    """Compile one view of the design with the testbench and release its resets in either order."""
    for path in sources:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
    work.mkdir(parents=True, exist_ok=True)
    image = work / "reset_check.vvp"
    print(f"      compiling the {name} with Icarus")
    status, output, seconds = run_logged(
        ["iverilog", "-g2012", "-o", str(image), "-s", "reset_check_tb", "checks/reset_check_tb.sv"] + sources,
        work / "compile.log", COMPILE_SECONDS)
    if status != 0:
        print(output[-3000:])
        fail(f"iverilog ended with status {status} on the {name}, see {work / 'compile.log'}")
    print(f"      compiled in {seconds:.1f} s")

    failures = 0
    for order in ORDERS:
        status, output, seconds = run_logged(["vvp", "-n", str(image), f"+order={order}"],
                                             work / f"{order}.log", RUN_SECONDS)
        lines = output.splitlines()
        print(f"      {name}, run {order}, {seconds:.1f} s:")
        for line in lines:
            print(f"  {line}")
        passed = status == 0 and any(line.startswith("RESET RUN PASSED") for line in lines) \
            and not any(line.startswith(("FAIL", "RESET RUN FAILED")) for line in lines)
        if not passed:
            print(f"FAIL  {name}, run {order} (status {status})")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-dir", default="rtl", help="folder that stands in for rtl/")
    parser.add_argument("--netlist", help="synthesized netlist to check after the RTL")
    parser.add_argument("--work", default="build/checks/reset")
    arguments = parser.parse_args()

    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work = pathlib.Path(arguments.work)

    # Check the RTL, then the netlist, which shows unknowns that the RTL's if statements hide
    failures = check("RTL", rtl_sources(arguments.rtl_dir), work / "rtl")
    runs = len(ORDERS)
    if arguments.netlist:
        sources = netlist_sources(arguments.netlist, work / "netlist")
        failures += check("netlist", sources, work / "netlist")
        runs += len(ORDERS)

    if failures:
        fail(f"{failures} of {runs} runs")
    print(f"RESET CHECK PASSED: {runs} runs")


if __name__ == "__main__":
    main()
