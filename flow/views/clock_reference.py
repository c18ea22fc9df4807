#!/usr/bin/env python3
# Reference pin of each clock for the hand-off constraints of one mode
#
# Reads the arrivals that flow/views/clock_reference.tcl writes, one file a
# corner, and picks for each clock the register clock pin nearest the
# clock's mean arrival at every corner together: the least of the largest
# offset over the corners, the first name on a tie, as the project's
# constraints rank the pins in a session (at_mean_arrival). Writes the
# references file that flow/views/handoff_sdc.py reads.

import argparse
import sys
from pathlib import Path


class ReferenceError(Exception):
    pass


def read_arrivals(path):
    """Return the corner, and for each clock its mean and its pins' arrivals."""
    corner = None
    means = {}
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split(None, 3)
        if len(fields) == 2 and fields[0] == "corner":
            corner = fields[1]
        elif len(fields) == 3 and fields[0] == "mean":
            means[fields[1]] = float(fields[2])
        elif len(fields) == 4 and fields[0] == "pin":
            pins.setdefault(fields[1], {})[fields[3]] = float(fields[2])
        else:
            raise ReferenceError(f"{path}:{number}: unread line: {line!r}")
    if corner is None:
        raise ReferenceError(f"{path} names no corner")
    if not means:
        raise ReferenceError(f"{path} gives no clock")
    for clock in means:
        if not pins.get(clock):
            raise ReferenceError(f"{path}: no register pin for {clock}")
    return corner, means, pins


def pick(sessions):
    """Return {clock: (pin, {corner: (arrival, mean)})} over every session."""
    corners = [corner for corner, _, _ in sessions]
    if len(set(corners)) != len(corners):
        raise ReferenceError(f"a corner comes twice: {corners}")
    clocks = set(sessions[0][1])
    for corner, means, _ in sessions:
        if set(means) != clocks:
            raise ReferenceError(f"{corner} gives clocks {sorted(means)}, {corners[0]} gives {sorted(clocks)}")
    chosen = {}
    for clock in sorted(clocks):
        common = set.intersection(*(set(pins[clock]) for _, _, pins in sessions))
        if not common:
            raise ReferenceError(f"{clock}: no register pin is reached upright at every corner")
        ranked = sorted(
            (max(abs(pins[clock][name] - means[clock]) for _, means, pins in sessions), name)
            for name in common)
        name = ranked[0][1]
        chosen[clock] = (name, {corner: (pins[clock][name], means[clock]) for corner, means, pins in sessions})
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", required=True, nargs="+", type=Path)
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()
    try:
        chosen = pick([read_arrivals(path) for path in arguments.arrivals])
    except (ReferenceError, OSError, ValueError) as error:
        print(f"Clock reference: error: {error}", file=sys.stderr)
        return 1
    lines = []
    for clock, (name, corners) in chosen.items():
        lines.append(f"reference {clock} {name}")
        for corner, (arrival, mean) in corners.items():
            lines.append(f"arrival {clock} at {corner}: pin {arrival * 1e12:.1f}, mean {mean * 1e12:.1f}")
            print(f"Clock reference: {clock} at {corner}: {name} arrives at {arrival * 1e12:.1f} ps, "
                  f"mean {mean * 1e12:.1f} ps")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"Clock reference: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
