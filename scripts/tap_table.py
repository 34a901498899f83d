#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re

from pin_table import Failures, outline_edges, place_on_edge, read_def

# Taps stand on the supply ring, whose lines lie in the 36 um strips along the north and
# west edges, so they may sit that far inside the edge.
SUPPLY_REACH_UM = 40.0

# Tap currents must add up to the rail's current within this share.
BALANCE = 0.005


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def supply_voltage(log, failures):
    # the drop analysis log of one rail
    try:
        text = open(log).read()
    except OSError as error:
        failures.add(f"cannot read {log}: {error.strerror}")
        return None
    volts = re.search(r"^Supply voltage\s*:\s*(\S+) V$", text, re.M)
    watts = re.search(r"^Total power\s*:\s*(\S+) W$", text, re.M)
    if not volts or not watts:
        failures.add(f"{log}: no supply voltage or total power")
        return None
    return float(volts.group(1)), float(watts.group(1))


def tap_currents(path, taps, units, failures):
    # Current out of each tap: the sum over the resistors that join a node on the tap to a
    # node off it. The analysis holds every node of a tap at the supply, so the current in
    # each such resistor leaves the tap.
    boxes = [(layer, x1 / units, y1 / units, x2 / units, y2 / units) for layer, x1, y1, x2, y2 in taps]
    tolerance = 1e-3

    def on_tap(layer, x, y):
        for index, (tap_layer, x1, y1, x2, y2) in enumerate(boxes):
            if layer == tap_layer and x1 - tolerance <= x <= x2 + tolerance and y1 - tolerance <= y <= y2 + tolerance:
                return index
        return None

    currents = [0.0] * len(taps)
    try:
        handle = open(path, newline="")
    except OSError as error:
        failures.add(f"cannot read {path}: {error.strerror}")
        return None
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if header != expected:
            failures.add(f"{path}: unexpected header {header}")
            return None
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1, amperes = float(x0), float(y0), float(x1), float(y1), float(amperes)
            except ValueError:
                failures.add(f"{path}:{number}: unparsed line: {','.join(row)}")
                continue
            first = on_tap(layer0, x0, y0)
            second = on_tap(layer1, x1, y1)
            if first != second:
                for index in (first, second):
                    if index is not None:
                        currents[index] += abs(amperes)
    return currents


def main():
    parser = argparse.ArgumentParser(description="supply taps of a placed block with their currents")
    parser.add_argument("def_file")
    parser.add_argument("ir_folder", help="drop analysis of the sign-off run, NET.current.csv and NET.log")
    parser.add_argument("report", help="report.json of the same sign-off run")
    parser.add_argument("output")
    parser.add_argument("--commit", required=True, help="commit of the checkout that writes the table")
    arguments = parser.parse_args()

    failures = Failures()
    design = read_def(arguments.def_file, failures)
    failures.exit_if_any()
    units = design["units"]
    edges = outline_edges(design)[0]

    try:
        report = json.load(open(arguments.report))
        power_mw = float(report["figures"]["power_mw"])
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.add(f"{arguments.report}: no power_mw figure or inputs ({error})")
        failures.exit_if_any()

    # the sign-off run must have read this very layout
    if digest(arguments.def_file) not in inputs.values():
        failures.add(f"{arguments.report}: the sign-off run read no file with the digest of {arguments.def_file}")

    rails = [pin for pin in design["pins"] if pin.use in ("POWER", "GROUND")]
    if not rails:
        failures.add(f"{arguments.def_file}: no supply pins")
    rows = []
    totals = []
    volts = None
    for rail in sorted(rails, key=lambda pin: pin.use != "POWER"):
        taps = rail.shapes()
        supply = supply_voltage(os.path.join(arguments.ir_folder, f"{rail.net}.log"), failures)
        currents = tap_currents(os.path.join(arguments.ir_folder, f"{rail.net}.current.csv"), taps, units, failures)
        if supply is None or currents is None:
            continue
        # the ground rail's analysis reports 0 V, so its current follows the supply's voltage
        analysed_volts, analysed_watts = supply
        if rail.use == "POWER":
            volts = analysed_volts
        if not volts:
            failures.add(f"{rail.net}: no supply voltage from a power rail's analysis")
            continue
        if abs(analysed_watts * 1e3 - power_mw) > 0.01 * power_mw:
            failures.add(f"{rail.net}: the drop analysis ran at {analysed_watts * 1e3:.1f} mW, "
                         f"the power check gives {power_mw:.1f} mW")
        expected = power_mw * 1e-3 / volts
        total = sum(currents)
        if abs(total - expected) > BALANCE * expected:
            failures.add(f"{rail.net}: taps carry {total * 1e3:.2f} mA, {power_mw:.2f} mW at {volts:.2f} V "
                         f"needs {expected * 1e3:.2f} mA")
        for tap, current in zip(taps, currents):
            layer, x1, y1, x2, y2 = tap
            placed = place_on_edge([tap], edges, SUPPLY_REACH_UM * units)
            if placed is None:
                failures.add(f"{rail.net} tap at ({(x1 + x2) / 2 / units:.3f}, {(y1 + y2) / 2 / units:.3f}) "
                             f"lies on no edge of the outline")
                continue
            edge, gap, along = placed
            rows.append({
                "rail": rail.net, "edge": edge["name"].replace("notch ", "notch's "),
                "axis": "x" if edge["facing"] in ("north", "south") else "y",
                "position": along / units, "inset": gap / units, "layer": layer,
                "size": f"{(x2 - x1) / units:g} x {(y2 - y1) / units:g}", "current": current * 1e3,
                "share": 100 * current / total if total else 0.0,
            })
        totals.append((rail.net, total * 1e3, expected * 1e3, volts))
    failures.exit_if_any()

    out = [
        f".. generated by scripts/tap_table.py from {arguments.def_file} and {arguments.ir_folder}, do not edit",
        f".. sha256 {digest(arguments.def_file)[:12]} (layout), {digest(arguments.report)[:12]} (sign-off report), "
        f"checkout {arguments.commit}",
        "",
        f"Generated by ``scripts/tap_table.py`` from ``{arguments.def_file}`` and the drop analysis in "
        f"``{arguments.ir_folder}`` (checkout ``{arguments.commit}``), at the {power_mw:.2f} mW that the same run's "
        "power check gives.",
        "Positions are tap centres from the lower-left corner of the block's box, and the inset is the distance "
        "from the edge to the nearest side of the tap.",
        "",
        ".. csv-table:: Supply taps and their currents at full load",
        '   :header: "Rail", "Edge", "Position (um)", "Inset (um)", "Layer", "Size (um)", "Current (mA)", "Share"',
        "",
    ]
    for row in sorted(rows, key=lambda row: (row["rail"], row["edge"] != "north", row["edge"], row["position"])):
        out.append(f'   "``{row["rail"]}``", "{row["edge"]}", "{row["axis"]} = {row["position"]:.2f}", '
                   f'"{row["inset"]:.2f}", "{row["layer"]}", "{row["size"]}", "{row["current"]:.2f}", '
                   f'"{row["share"]:.1f}%"')
    for net, total, expected, volts in totals:
        out.append(f'   "``{net}`` total", "", "", "", "", "", "{total:.2f}", '
                   f'"{power_mw:.2f} mW / {volts:.2f} V = {expected:.2f} mA"')
    out.append("")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"{len(rows)} taps written to {arguments.output}: " +
          ", ".join(f"{net} {total:.2f} mA of {expected:.2f} mA" for net, total, expected, _ in totals))


if __name__ == "__main__":
    main()
