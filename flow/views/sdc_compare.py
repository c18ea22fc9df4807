#!/usr/bin/env python3
# Hand-off constraints against the project's

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
MODES = {
    "func": ["constraints/func.sdc", "constraints/scan.sdc"],
    "shift": ["constraints/shift.sdc", "constraints/scan.sdc"],
}

# Setup is read at SS and hold at FF, the corners that bind them
CORNERS = ["SS", "FF"]

# The hand-off file names one register clock pin for all three corners,
# where sign-off takes the pin nearest the mean at the corner it times, so
# the two may differ by the distance between those pins' arrivals
TOLERANCE_PS = 5.0
SESSION_TIMEOUT_S = 3600


def session(kind, mode, corner, files, arguments):
    log = arguments.work / f"{kind}_{mode}_{corner}.log"
    environment = dict(os.environ, COMPARE_KIND=kind, COMPARE_MODE=mode, COMPARE_CORNER=corner,
                       COMPARE_SDC=" ".join(str(path) for path in files), COMPARE_DB=str(arguments.database),
                       COMPARE_NETLIST=str(arguments.netlist), COMPARE_DESIGN=arguments.design,
                       COMPARE_SPEF=str(arguments.spef))
    # The hand-off files are read in OpenSTA alone, as an integrator would read them
    if kind == "project":
        command = ["openroad", "-exit", "-no_init", "-threads", "1"]
    else:
        command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit"]
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command + ["flow/views/sdc_slack.tcl"],
                                    stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                    timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    slacks = {}
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SLACK":
            slacks[(fields[1], fields[2])] = fields[3]
    print(f"      {kind} constraints, {mode} mode at {corner}: {time.monotonic() - start:.0f} s", flush=True)
    return status, slacks, log


def main():
    parser = argparse.ArgumentParser(description="Time the database with the project's constraints, as sign-off "
                                     "does, and the hand-off netlist with the hand-off constraints")
    parser.add_argument("--database", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path, help="hand-off netlist, timed with the hand-off files")
    parser.add_argument("--design", default="tile_replay_scheduler")
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--handoff", required=True, nargs=2, type=Path, help="func and shift files")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("-j", type=int, default=2)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    arguments.database = arguments.database.absolute()
    arguments.spef = arguments.spef.absolute()
    arguments.netlist = arguments.netlist.absolute()
    handoff = dict(zip(MODES, (path.absolute() for path in arguments.handoff)))

    jobs = []
    for mode in arguments.modes:
        files = MODES[mode]
        for corner in arguments.corners:
            jobs.append(("project", mode, corner, files))
            jobs.append(("handoff", mode, corner, [handoff[mode]]))
    print(f"Timing {len(jobs)} sessions, {arguments.j} at a time", flush=True)
    with ThreadPoolExecutor(max_workers=arguments.j) as pool:
        results = list(pool.map(lambda job: session(*job, arguments), jobs))

    failures = []
    table = {}
    for job, (status, slacks, log) in zip(jobs, results):
        kind, mode, corner, _ = job
        if status != 0 or len(slacks) != 6:
            failures.append(f"{kind} constraints, {mode} at {corner}: status {status}, {len(slacks)} of 6 slacks, see {log}")
        table[(kind, mode, corner)] = slacks

    print(f"{'mode':6} {'corner':6} {'check':6} {'paths':8} {'project ps':>11} {'hand-off ps':>12}")
    for mode in arguments.modes:
        for corner in arguments.corners:
            for delay in ("max", "min"):
                for group in ("inputs", "outputs", "design"):
                    project = table[("project", mode, corner)].get((delay, group), "missing")
                    handed = table[("handoff", mode, corner)].get((delay, group), "missing")
                    check = "setup" if delay == "max" else "hold"
                    print(f"{mode:6} {corner:6} {check:6} {group:8} {project:>11} {handed:>12}")
                    if project == "none" and handed == "none":
                        continue
                    try:
                        difference = abs(float(project) - float(handed))
                    except ValueError:
                        failures.append(f"{mode} {corner} {check} {group}: {project} against {handed}")
                        continue
                    if difference > TOLERANCE_PS:
                        failures.append(f"{mode} {corner} {check} {group}: {project} ps against {handed} ps")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"HAND-OFF SDC CHECK FAILED: {len(failures)} differences beyond {TOLERANCE_PS} ps or sessions that failed")
        return 1
    print(f"HAND-OFF SDC CHECK PASSED: every port and design slack within {TOLERANCE_PS} ps of the project's constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
