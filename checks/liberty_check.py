#!/usr/bin/env python3
# Timing model check

import argparse
import re
import statistics
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]:!*/]+|[(){};,]|\\\n')


class CheckError(Exception):
    pass


def parse(text, path):
    """Read a Liberty file into nested groups: (kind, name, attributes, children)."""
    tokens = [token for token in TOKEN.findall(re.sub(r"/\*.*?\*/", "", text, flags=re.S)) if token != "\\\n"]
    position = 0

    def group(kind, name):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[key] = value.strip('"')
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(key, ",".join(arguments)))
                else:
                    if tokens[position] == ";":
                        position += 1
                    attributes.setdefault(key, []).append(arguments)
            else:
                raise CheckError(f"{path}: unreadable near '{key} {tokens[position]}'")
        raise CheckError(f"{path}: group {kind} ({name}) is never closed")

    if len(tokens) < 4 or tokens[0] != "library":
        raise CheckError(f"{path} is no Liberty library")
    position = 4 if tokens[1] == "(" and tokens[3] == ")" else None
    if position is None or tokens[position] != "{":
        raise CheckError(f"{path}: unreadable library header")
    position += 1
    return group("library", tokens[2].strip('"'))


def table_middle(timing, kind):
    """Return the middle value of a delay table of a timing group, in the library's unit."""
    for child in timing[3]:
        if child[0] == kind:
            rows = child[2].get("values", [])
            numbers = [float(value) for row in rows for entry in row for value in entry.split(",") if value.strip()]
            if numbers:
                return numbers[len(numbers) // 2]
    return None


def read_model(path, design):
    library = parse(path.read_text(), path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != design:
        raise CheckError(f"{path} holds cells {[cell[1] for cell in cells]}, not {design} alone")
    pins = {}
    for child in cells[0][3]:
        if child[0] == "bus":
            members = [grand for grand in child[3] if grand[0] == "pin"]
            for member in members:
                pins[member[1]] = member
            if not members:
                raise CheckError(f"{path}: bus {child[1]} lists no pin")
        elif child[0] == "pin":
            pins[child[1]] = child
    supplies = {child[1]: child[2].get("pg_type") for child in cells[0][3] if child[0] == "pg_pin"}
    model = {}
    for name, pin in pins.items():
        direction = pin[2].get("direction")
        arcs = {}
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin", "")
            value = table_middle(timing, "cell_rise") if kind.endswith("edge") else \
                table_middle(timing, "rise_constraint")
            arcs[(kind, related)] = value
        model[name] = {"direction": direction, "clock": pin[2].get("clock") == "true", "arcs": arcs}
    return model, supplies


def read_back(path, design):
    """Read a model in OpenSTA and return the pin count that it finds."""
    script = (f"read_liberty {path}\n"
              f"set cell [lindex [get_lib_cells */{design}] 0]\n"
              f"puts \"MODEL pins [llength [get_lib_pins -of_objects $cell]]\"\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit"], input=script, capture_output=True,
                            text=True, timeout=600)
    match = re.search(r"^MODEL pins (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not match:
        raise CheckError(f"OpenSTA does not read {path}: {(result.stdout + result.stderr).strip()[-300:]}")
    return int(match.group(1))


def port_names(netlist):
    """Read the ports of the top module of a flat netlist, bits expanded."""
    text = Path(netlist).read_text()
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        direction, _, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{netlist} declares no port")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Hold the timing models to the netlist and to each other")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs=3, type=Path, help="SS, TT and FF models")
    parser.add_argument("--clocks", required=True, nargs="+")
    arguments = parser.parse_args()

    failures = []
    try:
        ports = port_names(arguments.netlist)
        models = {}
        supplies = {}
        for corner, path in zip(CORNERS, arguments.liberty):
            models[corner], supplies[corner] = read_model(path, arguments.design)
            found = read_back(path, arguments.design)
            print(f"      {corner}: {path}, {len(models[corner])} pins, {found} read by OpenSTA", flush=True)
    except (CheckError, OSError, IndexError) as error:
        print(f"LIBERTY CHECK FAILED: {error}")
        return 1

    # Every port is a pin of each model, with its direction, and the clocks are clock pins
    for corner, model in models.items():
        missing = sorted(set(ports) - set(model))
        extra = sorted(set(model) - set(ports))
        if missing or extra:
            failures.append(f"{corner}: {len(missing)} ports missing ({missing[:4]}), {len(extra)} pins not ports")
        wrong = [name for name in ports if name in model and model[name]["direction"] != ports[name]]
        if wrong:
            failures.append(f"{corner}: {len(wrong)} pins with another direction than their port, such as {wrong[0]}")
        if supplies[corner] != {"VDD": "primary_power", "VSS": "primary_ground"}:
            failures.append(f"{corner}: supply pins {supplies[corner]}, not VDD and VSS as primary power and ground")
        for clock in arguments.clocks:
            if clock not in model or not model[clock]["clock"]:
                failures.append(f"{corner}: {clock} is no clock pin")

    # Count the arcs and compare the corners
    # A slow corner's clock-to-output lies above a fast one's; a view
    # written with several corners loaded has the slow figures in all.
    for kind, label in [("rising_edge", "clock-to-output"), ("setup_rising", "setup"), ("hold_rising", "hold")]:
        counts = []
        middles = {}
        for corner in CORNERS:
            values = {}
            for name, pin in models[corner].items():
                for (arc_kind, related), value in pin["arcs"].items():
                    if arc_kind == kind:
                        values[(name, related)] = value
            counts.append(len(values))
            middles[corner] = values
        present = [middles[corner] for corner in CORNERS]
        common = set(present[0]) & set(present[1]) & set(present[2])
        print(f"      {label} arcs: " + ", ".join(f"{corner} {count}" for corner, count in zip(CORNERS, counts)))
        if len(set(counts)) != 1:
            failures.append(f"the corners have {counts} {label} arcs")
        if common:
            medians = {corner: statistics.median(value for key in common if (value := middles[corner][key]) is not None)
                       for corner in CORNERS}
            print(f"      {label} middle table entry, median over the arcs: "
                  + ", ".join(f"{corner} {medians[corner]:.1f}" for corner in CORNERS))

            # A setup or hold arc counts the clock insertion against the
            # data path, so its order over the corners differs from arc to
            # arc, but no arc is the same at two corners
            if kind == "rising_edge":
                wrong = [key for key in common if middles["FF"][key] >= middles["SS"][key]]
                text = "no faster at FF than at SS"
            else:
                wrong = [key for key in common if middles["FF"][key] == middles["SS"][key]]
                text = "the same at FF as at SS"
            if wrong:
                failures.append(f"{len(wrong)} {label} arcs are {text}, such as {sorted(wrong)[0]}")
    if sum(len(pin["arcs"]) for pin in models["SS"].values()) == 0:
        failures.append("the SS model has no arc")

    # List the ports without an arc
    quiet = sorted(name for name, pin in models["SS"].items() if not pin["arcs"] and not pin["clock"])
    print(f"      {len(quiet)} ports without an arc: {' '.join(quiet[:12])}{' ...' if len(quiet) > 12 else ''}")

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"LIBERTY CHECK FAILED: {len(failures)} faults")
        return 1
    print(f"LIBERTY CHECK PASSED: {len(ports)} ports in each of {len(CORNERS)} models, corners in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
