#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import pathlib
import shutil
import sys

from netlist_simulation import OWN_MODELS, kit_models, rename_flavours, run_logged

THREADS = 2
TRACE_SECONDS = 1200
COMPILE_SECONDS = 3600
RUN_SECONDS = 3600
CHAINS = 17


def fail(message):
    print(f"SCAN CHECK FAILED: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database with the chains stitched")
    parser.add_argument("--netlist", required=True, help="netlist written from that database")
    parser.add_argument("--work", default="build/checks/scan")
    arguments = parser.parse_args()

    # Find the tools and the inputs
    for tool in ["openroad", "iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in [arguments.db, arguments.netlist] + kit_models() + OWN_MODELS:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Trace the chains in the database
    table = work / "chains.txt"
    table.unlink(missing_ok=True)
    print(f"      tracing the chains of {arguments.db}")
    environment = dict(os.environ, SCAN_DB=arguments.db, SCAN_TABLE=str(table))
    status, output, seconds = run_logged(
        ["openroad", "-exit", "-no_init", "-threads", str(THREADS), "checks/scan_chains.tcl"],
        work / "trace.log", TRACE_SECONDS, environment)
    for line in output.splitlines():
        if line.startswith(("      ", "FAIL", "SCAN TRACE")):
            print(line)
    if status != 0:
        fail(f"the trace ended with status {status}, see {work / 'trace.log'}")
    print(f"      traced in {seconds:.0f} s")
    rows = [line.split() for line in table.read_text().splitlines() if line and not line.startswith("#")]
    if len(rows) != CHAINS or any(len(row) != 4 for row in rows):
        fail(f"{table} does not hold {CHAINS} chains")

    # Compile the netlist with the cell models and the testbench
    netlist = work / "netlist.v"
    renamed = rename_flavours(arguments.netlist, netlist)
    print(f"      {renamed} cells renamed to their RVT models, compiling with Icarus")
    image = work / "scan_shift.vvp"
    sources = ["checks/scan_shift_tb.sv", str(netlist)] + OWN_MODELS + [str(path) for path in kit_models()]
    status, output, seconds = run_logged(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb"] + sources,
                                         work / "compile.log", COMPILE_SECONDS)
    if status != 0:
        print(output[-3000:])
        fail(f"compilation ended with status {status}, see {work / 'compile.log'}")
    print(f"      compiled in {seconds:.0f} s")

    # Shift every chain
    print("      shifting")
    status, output, seconds = run_logged(["vvp", "-n", str(image), f"+table={table}"],
                                         work / "shift.log", RUN_SECONDS)
    lines = output.splitlines()
    for line in lines:
        if line.startswith(("      ", "PASS", "FAIL", "SCAN SHIFT")):
            print(line)
    print(f"      simulated in {seconds:.0f} s")
    passed_chains = [line for line in lines if line.startswith("PASS  chain")]
    if status != 0 or len(passed_chains) != CHAINS or "SCAN SHIFT PASSED" not in lines \
            or any(line.startswith(("FAIL", "SCAN SHIFT FAILED")) for line in lines):
        fail(f"the shift run ended with status {status}, see {work / 'shift.log'}")
    print(f"SCAN CHECK PASSED: {CHAINS} chains return their patterns")


if __name__ == "__main__":
    main()
