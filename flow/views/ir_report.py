#!/usr/bin/env python3
# Full-load IR report from sign-off's power and ir groups

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "checks"))
sys.path.insert(0, str(ROOT / "flow" / "views"))
import power_check  # noqa: E402
import drop_map  # noqa: E402

# Supply at the typical corner, where sign-off's power and ir groups work
SUPPLY_V = 0.7

# The specification's figures
LIMIT_PCT = 3.0
LOAD_FACTOR = 1.25
SRAM_ENABLED_MW = 1.5
SRAM_DISABLED_MW = 0.1
SRAM_MASTER = "fakeram_256x64"

# The plan's bump array, as flow/power_sources.tcl places it
BUMP_PITCH_UM = 50.0
BUMP_FIRST_UM = 25.0
BUMP_SQUARE_UM = 20.0


class ReportError(Exception):
    pass


def read_table(path, delimiter):
    if not path.exists():
        raise ReportError(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter=delimiter))
    if not rows:
        raise ReportError(f"{path} holds no row")
    return rows


def column(rows, path, *names):
    """Return the first of the named columns that the table has."""
    for name in names:
        if name in rows[0]:
            return name
    raise ReportError(f"{path} has none of the columns {names}, only {list(rows[0])}")


def rail_nodes(path, supply, volts):
    """Read a rail's voltage table as (x, y, layer, drop in volts) for each node."""
    rows = read_table(path, ",")
    voltage = column(rows, path, "Voltage")
    x_name = column(rows, path, "X location")
    y_name = column(rows, path, "Y location")
    layer = column(rows, path, "Layer")
    instance = column(rows, path, "Instance")
    nodes = []
    for row in rows:
        value = float(row[voltage])
        drop = value if supply == "VSS" else volts - value
        nodes.append((float(row[x_name]), float(row[y_name]), f"{row[layer]} at {row[instance]}", drop))
    return nodes


def worst_node(nodes):
    x, y, place, drop = max(nodes, key=lambda node: node[3])
    return {"drop_mv": 1e3 * drop, "x": x, "y": y, "place": place, "nodes": len(nodes)}


def sram_power(path):
    """Read each SRAM's counted power in mW from the per-instance table."""
    rows = read_table(path, "\t")
    instance = column(rows, path, "instance")
    master = column(rows, path, "cell")
    total = column(rows, path, "total_w")
    found = {row[instance]: 1e3 * float(row[total]) for row in rows if row[master] == SRAM_MASTER}
    if len(found) != 12:
        raise ReportError(f"{path} gives {len(found)} SRAMs, not 12")
    return found


def liberty_power(path, period_ns):
    """Return the SRAM's clock pin power at the period and its leakage, in mW,
    from its Liberty view (energy in pF x V2 = pJ, leakage in its own unit)."""
    text = Path(path).read_text()
    clock = re.search(r"pin\(clk\)\s*\{(.*?)\n\s*pin\(", text, re.S)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.]+)", text, re.M)
    unit = re.search(r'leakage_power_unit\s*:\s*"1(uW|nW|mW)"', text)
    if not clock or not leakage or not unit or "capacitive_load_unit (1,pf)" not in text:
        raise ReportError(f"{path}: no clock pin power, leakage or units found")
    energies = {}
    for kind in ("rise_power", "fall_power"):
        found = re.search(kind + r"\(\w+\)\s*\{.*?values\s*\(\"([^\"]+)\"\)", clock.group(1), re.S)
        if not found:
            raise ReportError(f"{path}: no {kind} of the clock pin")
        energies[kind] = max(float(value) for value in found.group(1).split(","))
    clock_mw = (energies["rise_power"] + energies["fall_power"]) / period_ns
    leakage_mw = float(leakage.group(1)) * {"nW": 1e-6, "uW": 1e-3, "mW": 1.0}[unit.group(1)]
    return clock_mw, leakage_mw


def sram_enabled(activity, netlist):
    """Return each SRAM's share of the window with its chip enable asserted."""
    masters, _ = power_check.netlist_masters(netlist)
    cells = power_check.read_cell_activity(activity, masters, ("fakeram",))
    duration = None
    for line in open(activity):
        if line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
            break
    if not duration or len(cells) != 12:
        raise ReportError(f"{activity} gives {len(cells)} SRAMs or no duration")
    return {name: pins["ce_in"][0] / duration for name, pins in cells.items()}


def main():
    parser = argparse.ArgumentParser(description="Write the full-load IR report from a sign-off run")
    parser.add_argument("--run", required=True, type=Path, help="sign-off output folder of the power and ir groups")
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--sources", required=True, type=Path)
    parser.add_argument("--activity", type=Path, help="workload window of the power check, for the SRAM enables")
    parser.add_argument("--netlist", type=Path, help="netlist of that power check")
    parser.add_argument("--liberty", required=True, type=Path, help="the SRAM's Liberty view")
    parser.add_argument("--image", type=Path, help="picture of the drop map to write")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    lines = []
    say = lines.append
    try:
        report = json.loads((arguments.run / "report.json").read_text())
        checks = report.get("checks", {})
        figures = report.get("figures", {})
        for group in ("power", "ir"):
            if group not in checks:
                raise ReportError(f"{arguments.run}/report.json has no {group} group")
        config = tomllib.loads(arguments.config.read_text())
        added = config.get("power", {}).get("macro_mw", {}).get(SRAM_MASTER, 0.0)
        sources = tomllib.loads(arguments.sources.read_text())["power"]["sources"]

        say("Full-load IR report of tile_replay_scheduler")
        say(f"Sign-off run {arguments.run}: power {checks['power']['status']}, ir {checks['ir']['status']}")
        say(f"Workload power {figures['power_mw']:.2f} mW at the typical corner, "
            f"SRAMs {figures['macro_power_mw']:.2f} mW"
            + (f", with {added} mW added to each SRAM by [power] macro_mw" if added else ""))
        say("")

        # Worst static drop on each rail
        volts = SUPPLY_V
        say("Worst static drop at the workload's power")
        say(f"{'rail':6} {'drop mV':>8} {'drop %':>7} {'at 1.25x %':>11} {'limit %':>8}  place")
        worst = {}
        nodes = {}
        for supply in ("VDD", "VSS"):
            nodes[supply] = rail_nodes(arguments.run / "ir" / f"{supply}.voltage.csv", supply, volts)
            node = worst_node(nodes[supply])
            worst[supply] = node
            percent = 100 * node["drop_mv"] / (1e3 * volts)
            say(f"{supply:6} {node['drop_mv']:8.2f} {percent:7.3f} {LOAD_FACTOR * percent:11.3f} {LIMIT_PCT:8.1f}  "
                f"({node['x']:.2f}, {node['y']:.2f}) um, {node['place']}, of {node['nodes']} pins")
        for item in checks["ir"].get("items", []):
            say(f"  sign-off: {item['name']} {item['status']}: {item['text']}")
        say("")
        say(f"A static drop is linear in the current, so {LIMIT_PCT}% at {LOAD_FACTOR} times the workload's power is "
            f"{LIMIT_PCT / LOAD_FACTOR:.1f}% at the workload's power, the limit that sign-off holds.")
        say("")

        # Bumps and feed points
        say(f"Bumps: a {BUMP_PITCH_UM:.0f} um pitch from ({BUMP_FIRST_UM:.0f}, {BUMP_FIRST_UM:.0f}) um, VDD and VSS "
            f"in a checkerboard, each over a {BUMP_SQUARE_UM:.0f} um square of the M9 straps")
        for supply in ("VDD", "VSS"):
            points = sources.get(supply, [])
            bumps = {(round((x - BUMP_FIRST_UM) / BUMP_PITCH_UM), round((y - BUMP_FIRST_UM) / BUMP_PITCH_UM))
                     for _, x, y in points}
            say(f"  {supply}: {len(points)} feed points on M9 under {len(bumps)} bumps")
        say("")

        # Draw each rail's drop over its worst, with its feed points
        if arguments.image:
            side = math.ceil(max(max(x, y) for supply in nodes for x, y, _, _ in nodes[supply]))
            notch = side / 2

            def inside(x, y):
                return x <= side and y <= side and (x <= notch or y <= notch)

            panels = [([(x, y, drop) for x, y, _, drop in nodes[supply]], worst[supply]["drop_mv"] / 1e3,
                       [(x, y) for _, x, y in sources.get(supply, [])]) for supply in ("VDD", "VSS")]
            drop_map.draw(arguments.image, panels, side, inside, pixels_per_um=1.0)
            say(f"Drop map: {arguments.image}, VDD left and VSS right, each from dark blue (no drop) to red "
                f"(its worst drop), feed points in white, the notch in light grey")
            say("")

        # Power of each SRAM against the specification's figures
        # An SRAM whose chip enable is asserted in the workload counts as
        # enabled for the whole run, which bounds the drop for any share.
        counted = sram_power(arguments.run / "power" / "instances.tsv")
        period_ns = float(json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"])
        clock_mw, leakage_mw = liberty_power(arguments.liberty, period_ns)
        enabled = sram_enabled(arguments.activity, arguments.netlist) if arguments.activity else {}
        say(f"SRAM power: the Liberty view gives {clock_mw + leakage_mw:.3f} mW with the clock running at "
            f"{period_ns} ns ({clock_mw:.3f} mW in the clock pin, {leakage_mw:.3f} mW leakage) and "
            f"{leakage_mw:.3f} mW with it stopped, above the specification's {SRAM_ENABLED_MW} mW enabled "
            f"and {SRAM_DISABLED_MW} mW disabled.")
        say("The analysis counts each SRAM's clock as the workload gates it, and adds [power] macro_mw:")
        say(f"{'instance':38} {'enabled':>8} {'Liberty mW':>11} {'analysis mW':>12} {'added mW':>9} "
            f"{'counted mW':>11} {'required mW':>12}  state")
        short = 0
        for name in sorted(counted):
            share = next((value for key, value in enabled.items() if key.replace("\\", "") == name), None)
            required = SRAM_ENABLED_MW if share is None or share > 0 else SRAM_DISABLED_MW
            liberty = clock_mw + leakage_mw if required == SRAM_ENABLED_MW else leakage_mw
            total = counted[name] + added
            state = "meets" if total >= required - 5e-4 else "below"
            short += state == "below"
            share_text = "-" if share is None else f"{100 * share:.1f}%"
            say(f"{name:38} {share_text:>8} {liberty:11.3f} {counted[name]:12.3f} {added:9.3f} {total:11.3f} "
                f"{required:12.1f}  {state}")
        lowest = min(counted.values())
        say(f"The enabled column is the share of the power check's workload window with the chip enable "
            f"asserted; an SRAM enabled at all counts as enabled throughout. Lowest in the analysis "
            f"{lowest:.3f} mW; {short} of 12 below their required figure.")
        if short:
            say(f"To count the requirement's figure, set [power] macro_mw.{SRAM_MASTER} = "
                f"{math.ceil(1e3 * (SRAM_ENABLED_MW - lowest)) / 1e3:.3f}, which lifts the lowest to "
                f"{SRAM_ENABLED_MW} mW, and run the power and ir groups again.")
    except (ReportError, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"IR REPORT FAILED: {error}")
        return 1

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"Wrote {arguments.output}")
    return 0 if short == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
