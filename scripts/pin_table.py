#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)"

# A signal pin must touch its edge, the notch's edges included.
SIGNAL_REACH_UM = 0.0

# orientation: x and y of a shape point in the pin's frame
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failures:
    def __init__(self):
        self.messages = []

    def add(self, message):
        self.messages.append(message)

    def exit_if_any(self):
        if self.messages:
            for message in self.messages:
                print("FAIL " + message)
            sys.exit(1)


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.ports = []

    def shapes(self):
        # one (layer, x1, y1, x2, y2) per shape of every placed port, in database units
        placed = []
        for port in self.ports:
            if port["origin"] is None:
                continue
            x0, y0 = port["origin"]
            turn = TRANSFORMS[port["orient"]]
            for layer, (a, b, c, d) in port["layers"]:
                corners = [turn(a, b), turn(c, d)]
                xs = [x0 + corner[0] for corner in corners]
                ys = [y0 + corner[1] for corner in corners]
                placed.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return placed


def read_def(path, failures):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.add(f"cannot read {path}: {error.strerror}")
        failures.exit_if_any()

    design = {"units": None, "die": None, "pins": [], "blockages": [], "placement": [], "declared": None}
    section = None
    pin = None
    port = None
    statement_open = False
    found_pins = False

    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{path}:{number}"

        if section is None:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;$", line):
                design["units"] = int(match.group(1))
            elif line.startswith("DIEAREA"):
                points = [(float(x), float(y)) for x, y in re.findall(POINT, line)]
                if len(points) < 2 or not line.endswith(";"):
                    failures.add(f"{where}: unparsed DIEAREA: {line}")
                design["die"] = points
            elif match := re.match(r"PINS (\d+) ;$", line):
                section = "PINS"
                found_pins = True
                design["declared"] = int(match.group(1))
            elif re.match(r"BLOCKAGES \d+ ;$", line):
                section = "BLOCKAGES"
            continue

        if section == "BLOCKAGES":
            if line == "END BLOCKAGES":
                section = None
            elif match := re.match(rf"- PLACEMENT RECT {POINT} {POINT} ;$", line):
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                design["placement"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif match := re.match(rf"- LAYER (\S+)(?: \+ \S+(?: \d+)?)* RECT {POINT} {POINT} ;$", line):
                layer = match.group(1)
                x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
                design["blockages"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            continue

        # PINS section
        if line == "END PINS":
            section = None
            continue
        if not line:
            continue
        if match := re.match(r"- (\S+)((?: \+ .*?)?)( ;)?$", line):
            pin = Pin(match.group(1), number)
            design["pins"].append(pin)
            port = None
            statement_open = match.group(3) is None
            rest = match.group(2)
            for key, value in re.findall(r"\+ (NET|DIRECTION|USE) (\S+)", rest):
                if key == "NET":
                    pin.net = value
                elif key == "DIRECTION":
                    pin.direction = value
                else:
                    pin.use = value
            pin.special = "+ SPECIAL" in rest
            leftover = re.sub(r"\+ (NET|DIRECTION|USE) \S+|\+ SPECIAL", "", rest).strip()
            if leftover:
                failures.add(f"{where}: unparsed pin option in {pin.name}: {leftover}")
            continue
        if pin is None or not statement_open:
            failures.add(f"{where}: unparsed line in PINS: {line}")
            continue

        ends = line.endswith(";")
        body = line[:-1].strip() if ends else line
        if body == "+ PORT":
            port = {"layers": [], "origin": None, "orient": "N"}
            pin.ports.append(port)
        elif match := re.match(rf"\+ LAYER (\S+) {POINT} {POINT}$", body):
            if port is None:
                port = {"layers": [], "origin": None, "orient": "N"}
                pin.ports.append(port)
            a, b, c, d = (float(value) for value in match.groups()[1:])
            port["layers"].append((match.group(1), (a, b, c, d)))
        elif match := re.match(rf"\+ (PLACED|FIXED|COVER) {POINT} (N|S|E|W|FN|FS|FE|FW)$", body):
            if port is None:
                failures.add(f"{where}: placement before any shape of {pin.name}")
            else:
                port["origin"] = (float(match.group(2)), float(match.group(3)))
                port["orient"] = match.group(4)
        else:
            failures.add(f"{where}: unparsed line in PINS: {line}")
        if ends:
            statement_open = False

    if not found_pins:
        failures.add(f"{path}: no PINS section")
    elif section == "PINS":
        failures.add(f"{path}: PINS section without END PINS")
    if design["units"] is None:
        failures.add(f"{path}: no UNITS DISTANCE MICRONS")
    if design["die"] is None:
        failures.add(f"{path}: no DIEAREA")
    if found_pins and design["declared"] != len(design["pins"]):
        failures.add(f"{path}: PINS declares {design['declared']} pins, {len(design['pins'])} read")
    for pin in design["pins"]:
        if not pin.shapes():
            failures.add(f"{path}:{pin.line}: pin {pin.name} has no placed shape")
    if not found_pins or design["units"] is None or design["die"] is None:
        failures.exit_if_any()
    return design


def outline_edges(design):
    # Boundary of the die less its notches, as merged segments that each face one way.
    # A notch is a hard placement blockage in a corner of the die that every layer of the
    # blockage list blocks too, up to a band of the layer's spacing (2 um at most) along its edges.
    die = design["die"]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        polygon = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    else:
        polygon = die
    die_x1, die_y1 = min(x for x, _ in polygon), min(y for _, y in polygon)
    die_x2, die_y2 = max(x for x, _ in polygon), max(y for _, y in polygon)
    die_corners = {(die_x1, die_y1), (die_x2, die_y1), (die_x1, die_y2), (die_x2, die_y2)}
    band = 2 * design["units"]
    all_layers = set(layer for layer, *_ in design["blockages"])

    def blocked_on(rect):
        layers = set()
        for layer, *box in design["blockages"]:
            if all(0 <= box[index] - rect[index] <= band for index in (0, 1)) \
                    and all(0 <= rect[index] - box[index] <= band for index in (2, 3)):
                layers.add(layer)
        return layers

    notches = [rect for rect in design["placement"]
               if {(rect[0], rect[1]), (rect[2], rect[1]), (rect[0], rect[3]), (rect[2], rect[3])} & die_corners
               and all_layers and blocked_on(rect) == all_layers]

    xs = sorted(set([x for x, _ in polygon] + [value for rect in notches for value in (rect[0], rect[2])]))
    ys = sorted(set([y for _, y in polygon] + [value for rect in notches for value in (rect[1], rect[3])]))

    def inside(column, row):
        if column < 0 or row < 0 or column >= len(xs) - 1 or row >= len(ys) - 1:
            return False
        cx = (xs[column] + xs[column + 1]) / 2
        cy = (ys[row] + ys[row + 1]) / 2
        if any(a < cx < c and b < cy < d for a, b, c, d in notches):
            return False
        crossings = 0
        for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
            if ax == bx and ax > cx and min(ay, by) < cy < max(ay, by):
                crossings += 1
        return crossings % 2 == 1

    die_box = (min(xs), min(ys), max(xs), max(ys))
    segments = []
    for column in range(-1, len(xs)):
        for row in range(-1, len(ys)):
            here = inside(column, row)
            if 0 <= row < len(ys) - 1 and here != inside(column + 1, row):
                facing = "east" if here else "west"
                segments.append((facing, xs[column + 1], ys[row], ys[row + 1]))
            if 0 <= column < len(xs) - 1 and here != inside(column, row + 1):
                facing = "north" if here else "south"
                segments.append((facing, ys[row + 1], xs[column], xs[column + 1]))

    merged = []
    for segment in sorted(segments):
        facing, level, start, end = segment
        if merged and merged[-1][0] == facing and merged[-1][1] == level and merged[-1][3] == start:
            merged[-1] = (facing, level, merged[-1][2], end)
        else:
            merged.append(segment)

    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
    outer = {"north": die_box[3], "south": die_box[1], "east": die_box[2], "west": die_box[0]}
    edges = []
    for facing, level, start, end in merged:
        if level == outer[facing]:
            name = facing
        else:
            name = f"notch {opposite[facing]}"
        edges.append({"name": name, "facing": facing, "level": level, "start": start, "end": end})
    return edges, die_box, notches


def place_on_edge(shapes, edges, reach):
    # the edge that a pin's shapes touch or come within reach of, from inside the outline
    x1 = min(shape[1] for shape in shapes)
    y1 = min(shape[2] for shape in shapes)
    x2 = max(shape[3] for shape in shapes)
    y2 = max(shape[4] for shape in shapes)
    best = None
    for edge in edges:
        facing, level = edge["facing"], edge["level"]
        if facing in ("north", "south"):
            along = (x1 + x2) / 2
            gap = level - y2 if facing == "north" else y1 - level
        else:
            along = (y1 + y2) / 2
            gap = level - x2 if facing == "east" else x1 - level
        if not edge["start"] <= along <= edge["end"] or gap < 0 or gap > reach:
            continue
        if best is None or gap < best[1]:
            best = (edge, gap, along)
    return best


def bus_parts(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def microns(value, units):
    return value / units


def layer_text(layers):
    if len(set(layers)) == 1:
        return layers[0]
    if all(layers[i] == layers[i % 2] for i in range(len(layers))):
        return f"{layers[0]}/{layers[1]} alternating"
    return None


def runs(entries):
    # Split one bus on one edge into runs of consecutive bits at a constant pitch, with one
    # layer or two alternating.
    entries = sorted(entries, key=lambda entry: entry["position"])
    result = []
    current = []
    for entry in entries:
        if current:
            trial = current + [entry]
            steps = {trial[i + 1]["bit"] - trial[i]["bit"] for i in range(len(trial) - 1)}
            pitches = {round(trial[i + 1]["position"] - trial[i]["position"]) for i in range(len(trial) - 1)}
            same = {(item["direction"], item["size"]) for item in trial}
            if len(steps) == 1 and steps <= {1, -1} and len(pitches) == 1 and 0 not in pitches \
                    and len(same) == 1 and layer_text([item["layer"] for item in trial]):
                current = trial
                continue
            result += split_short(current)
        current = [entry]
    return result + split_short(current)


def split_short(run):
    # two pins in a row are listed as they are
    return [run] if len(run) >= 3 else [[entry] for entry in run]


def format_um(value):
    return f"{value:.2f}"


def rows_for_edge(entries, units):
    buses = defaultdict(list)
    for entry in entries:
        buses[entry["base"]].append(entry)
    rows = []
    for base, members in buses.items():
        for run in runs(members):
            first, last = run[0], run[-1]
            row = {"position": first["position"], "pins": first["name"], "count": len(run),
                   "first": format_um(microns(first["position"], units)), "last": "", "pitch": "",
                   "layer": first["layer"], "direction": first["direction"], "size": first["size"],
                   "inset": max(item["inset"] for item in run)}
            if len(run) > 1:
                row["pins"] = f"{base}[{first['bit']}:{last['bit']}]"
                row["last"] = format_um(microns(last["position"], units))
                row["pitch"] = format_um(microns(abs(run[1]["position"] - run[0]["position"]), units))
                row["layer"] = layer_text([item["layer"] for item in run])
            rows.append(row)
    return sorted(rows, key=lambda row: (row["position"], row["pins"]))


EDGE_ORDER = ["north", "east", "south", "west", "notch north", "notch east", "notch south", "notch west"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "": "?"}


def main():
    parser = argparse.ArgumentParser(description="pin table of a placed block, by edge")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--commit", required=True, help="commit of the checkout that writes the table")
    arguments = parser.parse_args()

    failures = Failures()
    design = read_def(arguments.def_file, failures)
    units = design["units"]
    edges, die_box, notches = outline_edges(design)
    reach = SIGNAL_REACH_UM * units

    by_edge = defaultdict(list)
    for pin in design["pins"]:
        if pin.special or pin.use in ("POWER", "GROUND"):
            continue
        shapes = pin.shapes()
        if not shapes:
            continue
        placed = place_on_edge(shapes, edges, reach)
        if placed is None:
            x = (min(s[1] for s in shapes) + max(s[3] for s in shapes)) / 2 / units
            y = (min(s[2] for s in shapes) + max(s[4] for s in shapes)) / 2 / units
            failures.add(f"pin {pin.name} at ({x:.3f}, {y:.3f}) lies on no edge of the outline")
            continue
        edge, gap, along = placed
        layers = sorted(set(shape[0] for shape in shapes))
        width = microns(max(s[3] for s in shapes) - min(s[1] for s in shapes), units)
        height = microns(max(s[4] for s in shapes) - min(s[2] for s in shapes), units)
        base, bit = bus_parts(pin.name)
        by_edge[edge["name"]].append({
            "name": pin.name, "base": base, "bit": bit, "position": along,
            "layer": " and ".join(layers), "direction": DIRECTIONS.get(pin.direction, pin.direction.lower()),
            "size": f"{width:g} x {height:g}", "inset": microns(gap, units),
        })
    failures.exit_if_any()

    digest = hashlib.sha256(open(arguments.def_file, "rb").read()).hexdigest()
    count = sum(len(entries) for entries in by_edge.values())
    out = [
        f".. generated by scripts/pin_table.py from {arguments.def_file}, do not edit",
        f".. sha256 {digest}, checkout {arguments.commit}",
        "",
        f"Generated by ``scripts/pin_table.py`` from ``{arguments.def_file}`` "
        f"(SHA-256 ``{digest[:12]}``, checkout ``{arguments.commit}``): {count} signal pins.",
        "",
    ]

    def corner(x, y):
        return f"({x / units:.2f}, {y / units:.2f})"

    outline = f"The outline is the box from {corner(*die_box[:2])} to {corner(*die_box[2:])} um"
    if notches:
        outline += " less " + " and ".join(f"the notch from {corner(*rect[:2])} to {corner(*rect[2:])}"
                                           for rect in notches)
        outline += ", which is blocked for cells and on every routing layer, each layer from one spacing inside the notch's inner edges"
    out += [
        outline + ".",
        "Positions are pin centres from the lower-left corner of the box, and the inset is the distance "
        "from the edge to the nearest side of the pin.",
        "Where two layers alternate, the first named is at the first position.",
        "",
    ]
    empty = [name for name in EDGE_ORDER if name in {edge["name"] for edge in edges} and name not in by_edge]
    if empty:
        spoken = [name.replace("notch ", "notch's ") for name in empty]
        names = ", ".join(spoken[:-1]) + " and " + spoken[-1] if len(spoken) > 1 else spoken[0]
        out += [f"No signal pins stand on the {names} edge{'s' if len(spoken) > 1 else ''}.", ""]

    for name in sorted(by_edge, key=lambda edge: EDGE_ORDER.index(edge) if edge in EDGE_ORDER else 99):
        rows = rows_for_edge(by_edge[name], units)
        horizontal = any(edge["name"] == name and edge["facing"] in ("north", "south") for edge in edges)
        title = name.replace("notch ", "notch's ").capitalize() + " edge"
        on_edge = len(by_edge[name])
        columns = ["Pins", "Count", "First", "Last", "Pitch", "Layer", "Direction"]
        sizes = {row["size"] for row in rows}
        insets = {f"{row['inset']:.2f}" for row in rows}
        if len(sizes) > 1:
            columns.append("Shape (um)")
        if len(insets) > 1:
            columns.append("Inset (um)")
        out += [
            f".. csv-table:: {title}, {on_edge} pin{'s' if on_edge > 1 else ''}, positions in {'x' if horizontal else 'y'} (um)",
            "   :header: " + ", ".join(f'"{column}"' for column in columns),
            "",
        ]
        for row in rows:
            cells = [f"``{row['pins']}``", str(row["count"]), row["first"], row["last"], row["pitch"],
                     row["layer"], row["direction"]]
            if len(sizes) > 1:
                cells.append(row["size"])
            if len(insets) > 1:
                cells.append(f"{row['inset']:.2f}")
            out.append("   " + ", ".join(f'"{cell}"' for cell in cells))
        out.append("")
        notes = []
        if len(sizes) == 1:
            notes.append(f"is {sizes.pop()} um")
        if len(insets) == 1:
            inset = insets.pop()
            notes.append("touches the edge" if inset == "0.00" else f"stands {inset} um inside it")
        if notes:
            out += ["Every pin on this edge " + " and ".join(notes) + ".", ""]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"{count} signal pins on {len(by_edge)} edges written to {arguments.output}")


if __name__ == "__main__":
    main()
