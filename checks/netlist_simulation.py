# Simulation helpers for the netlist checks

import os
import pathlib
import re
import subprocess
import time

KIT_MODELS = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]

# The kit's flop and clock gate models are replaced by the own ones, and its
# SRAM model, which Icarus cannot read, by the testbench's
OWN_MODELS = ["checks/sequential_cells.v", "tb/sim_models.sv"]


def run_logged(command, log_path, seconds, environment=None):
    """Run a command with its output in a log, and return its status, output and time."""
    started = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=seconds, env=environment)
        status = result.returncode
        output = result.stdout
    except subprocess.TimeoutExpired as expired:
        status = f"time-out after {seconds} s"
        output = expired.stdout or b""
    output = output.decode(errors="replace")
    log_path.write_text(output)
    return status, output, time.monotonic() - started


def kit_models():
    """Return the kit's Verilog models of its combinational cells."""
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    return [folder / name for name in KIT_MODELS]


def rename_flavours(netlist, renamed):
    """Copy a netlist with every cell named after its RVT model, and return the count renamed.

    The kit models each cell once, as its RVT flavour, and the flavours differ
    only in timing.
    """
    count = 0
    flavour = re.compile(r"^(\s+\w+)_ASAP7_75t_(L|SL|SRAM) ")
    with open(netlist) as source, open(renamed, "w") as target:
        for line in source:
            line, found = flavour.subn(r"\1_ASAP7_75t_R ", line)
            count += found
            target.write(line)
    return count
