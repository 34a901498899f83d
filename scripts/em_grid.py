#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

from em_limits import CUT_LIMITS, WIRE_LIMITS, wire_limit
from tap_table import tap_currents

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# grid of the shape index, and how far a merged node of the analysis may lie from its via
BUCKET_UM = 10.0
VIA_REACH_UM = 20.0
# cross-sections are looked for this far each side of a piece, wider metal counts as this
SECTION_REACH_UM = 40.0
# pins of the memories, and pieces this near them, carry estimated currents
MEMORY_REACH_UM = 2.0
# tap currents must add up to the analysed power over the supply within this share
BALANCE = 0.01


class Failures:
    def __init__(self):
        self.messages = []

    def add(self, message):
        if message not in self.messages:
            self.messages.append(message)


def buckets(x1, y1, x2, y2):
    for column in range(math.floor(x1 / BUCKET_UM), math.floor(x2 / BUCKET_UM) + 1):
        for row in range(math.floor(y1 / BUCKET_UM), math.floor(y2 / BUCKET_UM) + 1):
            yield column, row


class ShapeIndex:
    def __init__(self):
        self.rects = defaultdict(list)
        self.grid = defaultdict(lambda: defaultdict(list))

    def add(self, key, rect):
        index = len(self.rects[key])
        self.rects[key].append(rect)
        for bucket in buckets(*rect[:4]):
            self.grid[key][bucket].append(index)

    def near(self, key, x1, y1, x2, y2):
        found = set()
        grid = self.grid.get(key, {})
        for bucket in buckets(x1, y1, x2, y2):
            found.update(grid.get(bucket, ()))
        rects = self.rects[key]
        return [rects[index] for index in found]


def read_geometry(path, failures):
    shapes = ShapeIndex()
    vias = ShapeIndex()
    memories = ShapeIndex()
    taps = defaultdict(list)
    resistance = {}
    units = None
    try:
        handle = open(path)
    except OSError as error:
        failures.add(f"cannot read {path}: {error.strerror}")
        return None
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                kind = fields[0]
                if kind == "units":
                    units = float(fields[1])
                elif kind == "layer":
                    resistance[fields[1]] = float(fields[3])
                elif kind in ("wire", "tap", "memory"):
                    net, layer = fields[1], fields[2]
                    box = [int(value) for value in fields[3:7]]
                    rect = tuple(value / units for value in box)
                    if kind == "wire":
                        shapes.add((net, layer), rect)
                    elif kind == "tap":
                        taps[net].append((layer, *box))
                    else:
                        memories.add(net, rect)
                elif kind == "via":
                    net, bottom, top, cut, cuts = fields[1], fields[2], fields[3], fields[4], int(fields[5])
                    rect = tuple(int(value) / units for value in fields[6:10])
                    vias.add((net, bottom, top), (*rect, cut, cuts))
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError, TypeError):
                failures.add(f"{path}:{number}: unparsed line: {line.strip()}")
    if units is None:
        failures.add(f"{path}: no units")
        return None
    return {"units": units, "shapes": shapes, "vias": vias, "memories": memories, "taps": taps,
            "resistance": resistance}


def read_currents(path, scale, failures):
    pieces = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        failures.add(f"cannot read {path}: {error.strerror}")
        return None
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            failures.add(f"{path}: unexpected header {header}")
            return None
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                pieces.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1),
                               abs(float(amperes)) * 1e3 * scale))
            except ValueError:
                failures.add(f"{path}:{number}: unparsed line: {','.join(row)}")
    return pieces


def read_analysis(path, failures):
    try:
        text = open(path).read()
    except OSError as error:
        failures.add(f"cannot read {path}: {error.strerror}")
        return None
    figures = {}
    for name, pattern in (("power", r"^Total power\s*:\s*(\S+) W$"), ("volts", r"^Supply voltage\s*:\s*(\S+) V$"),
                          ("resistors", r"^Number of resistors\s*:\s*(\d+)$")):
        match = re.search(pattern, text, re.M)
        if not match:
            failures.add(f"{path}: no line for the {name}")
            return None
        figures[name] = float(match.group(1))
    return figures


def section(rects, along_x, position, across):
    # Width of metal across the flow at one point: the union of the shapes that cross the
    # line there, as far as it holds together around the piece's centre line.
    spans = []
    for x1, y1, x2, y2 in rects:
        if along_x and x1 <= position <= x2:
            spans.append((y1, y2))
        elif not along_x and y1 <= position <= y2:
            spans.append((x1, x2))
    spans.sort()
    low = high = None
    for start, end in spans:
        if high is not None and start <= high:
            high = max(high, end)
        elif start <= across:
            low, high = start, end
        else:
            break
    if low is None or high < across:
        return 0.0
    return min(high - low, 2 * SECTION_REACH_UM)


def drawn_width(shapes, key, piece):
    # The narrowest cross-section along the piece. It can only change at a shape's edge, so
    # each stretch between edges is sampled once. A slanted piece takes the narrower way.
    layer0, x0, y0, layer1, x1, y1, current = piece
    widths = []
    for along_x in (True, False):
        if (along_x and y0 != y1 and x0 == x1) or (not along_x and x0 != x1 and y0 == y1):
            continue
        start, end = sorted((x0, x1)) if along_x else sorted((y0, y1))
        middle = (y0 + y1) / 2 if along_x else (x0 + x1) / 2
        if along_x:
            rects = shapes.near(key, start, middle - SECTION_REACH_UM, end, middle + SECTION_REACH_UM)
            edges = {value for rect in rects for value in (rect[0], rect[2]) if start < value < end}
        else:
            rects = shapes.near(key, middle - SECTION_REACH_UM, start, middle + SECTION_REACH_UM, end)
            edges = {value for rect in rects for value in (rect[1], rect[3]) if start < value < end}
        points = sorted({start, end} | edges)
        samples = [(a + b) / 2 for a, b in zip(points, points[1:])] or [start]
        widths.append(min(section(rects, along_x, sample, middle) for sample in samples))
    return min(widths)


def on_metal(shapes, key, x, y):
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in shapes.near(key, x, y, x, y))


def near_memory(memories, net, x, y):
    reach = MEMORY_REACH_UM
    return any(x1 - reach <= x <= x2 + reach and y1 - reach <= y <= y2 + reach
               for x1, y1, x2, y2 in memories.near(net, x - reach, y - reach, x + reach, y + reach))


def check_wires(net, pieces, geometry, failures, results):
    shapes = geometry["shapes"]
    candidates = []
    for piece in pieces:
        layer0, x0, y0, layer1, x1, y1, current = piece
        if layer0 != layer1:
            continue
        if layer0 not in WIRE_LIMITS:
            failures.add(f"{net}: a piece on {layer0}, which has no limit, at ({x0}, {y0})")
            continue
        key = (net, layer0)
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        if not on_metal(shapes, key, *middle):
            failures.add(f"{net}: a piece from ({x0}, {y0}) to ({x1}, {y1}) lies on no drawn {layer0}")
            continue
        # a layer's fixed limit for narrow wires bounds the ratio at any width
        bound = current / WIRE_LIMITS[layer0][1] if WIRE_LIMITS[layer0][1] else math.inf
        candidates.append((bound, piece))

    # exact widths in order of the bound, until no piece left can reach the worst or 0.5
    candidates.sort(key=lambda entry: -entry[0])
    worst = defaultdict(float)
    for bound, piece in candidates:
        layer = piece[0]
        if bound <= 0.5 and bound <= worst[layer]:
            results.setdefault((layer, "wire"), []).append(None)
            continue
        width = drawn_width(shapes, (net, layer), piece)
        if width <= 0:
            failures.add(f"{net}: no cross-section of {layer} along ({piece[1]}, {piece[2]}) to ({piece[4]}, {piece[5]})")
            continue
        limit = wire_limit(layer, width)
        ratio = piece[6] / limit
        worst[layer] = max(worst[layer], ratio)
        place = ((piece[1] + piece[4]) / 2, (piece[2] + piece[5]) / 2)
        results.setdefault((layer, "wire"), []).append(
            (ratio, net, place, piece[6], f"{width:.2f} um", limit, near_memory(geometry["memories"], net, *place)))


def share_within(piece, rect):
    # the share of a piece's length that lies within a rectangle
    x0, y0, x1, y1 = piece[1], piece[2], piece[4], piece[5]
    low, high = 0.0, 1.0
    for start, delta, minimum, maximum in ((x0, x1 - x0, rect[0], rect[2]), (y0, y1 - y0, rect[1], rect[3])):
        if delta == 0:
            if not minimum <= start <= maximum:
                return 0.0
            continue
        first, second = sorted(((minimum - start) / delta, (maximum - start) / delta))
        low, high = max(low, first), min(high, second)
    if x0 == x1 and y0 == y1:
        return 1.0
    return max(high - low, 0.0)


def check_vias(net, pieces, geometry, failures, results):
    vias = geometry["vias"]
    resistance = geometry["resistance"]
    shapes = geometry["shapes"]
    plates = ShapeIndex()
    for piece in pieces:
        layer0, x0, y0, layer1, x1, y1, current = piece
        if layer0 == layer1 and layer0 in WIRE_LIMITS:
            plates.add(layer0, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), piece))

    # Each piece of the analysis between two layers goes to the nearest drawn via. Where the
    # analysis merged the nodes of several vias, the nearest takes all of their current.
    arrays = defaultdict(float)
    for piece in pieces:
        layer0, x0, y0, layer1, x1, y1, current = piece
        if layer0 == layer1:
            continue
        key = (net, layer0, layer1)
        if key not in vias.rects:
            key = (net, layer1, layer0)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        best = None
        for rect in vias.near(key, x - VIA_REACH_UM, y - VIA_REACH_UM, x + VIA_REACH_UM, y + VIA_REACH_UM):
            distance = math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))
            if distance <= VIA_REACH_UM and (best is None or distance < best[0]):
                best = (distance, rect)
        if best is None:
            failures.add(f"{net}: a piece between {layer0} and {layer1} at ({x0}, {y0}) has no drawn via "
                         f"within {VIA_REACH_UM:g} um")
            continue
        arrays[(key, best[1])] += current

    # A cut carries (V top - V bottom) / R cut at its place, so no cut of an array exceeds
    # the array's mean share by more than the two plates' voltage spread over the array,
    # divided by the cut's resistance. A plate's spread is at most the sum of the drops
    # along the analysis's pieces on that plate, over the part of each that lies within the
    # cut field, at each piece's narrowest drawn width.
    drops = {}
    for ((_, bottom, top), rect), current in arrays.items():
        x1, y1, x2, y2, cut, cuts = rect
        if cut not in CUT_LIMITS:
            failures.add(f"{net}: a via on {cut}, which has no limit, at ({x1}, {y1})")
            continue
        spread = 0.0
        for plate in (bottom, top):
            for entry in plates.near(plate, x1, y1, x2, y2):
                if entry[0] > x2 or entry[2] < x1 or entry[1] > y2 or entry[3] < y1:
                    continue
                piece = entry[4]
                share = share_within(piece, (x1, y1, x2, y2))
                if share == 0:
                    continue
                if id(piece) not in drops:
                    width = drawn_width(shapes, (net, plate), piece)
                    length = math.hypot(piece[4] - piece[1], piece[5] - piece[2])
                    drops[id(piece)] = piece[6] * resistance[plate] * length / width if width > 0 else math.inf
                spread += drops[id(piece)] * share
        per_cut = current / cuts + spread / resistance[cut]
        limit = CUT_LIMITS[cut]
        place = ((x1 + x2) / 2, (y1 + y2) / 2)
        results.setdefault((cut, "via"), []).append(
            (per_cut / limit, net, place, per_cut, f"{cuts} cuts, {current:.3f} mA in all", limit,
             near_memory(geometry["memories"], net, *place)))


def main():
    parser = argparse.ArgumentParser(description="current density of a block's supply grid against the kit's limits")
    parser.add_argument("level")
    parser.add_argument("folder", help="drop analysis with its wire currents and the supply geometry")
    parser.add_argument("--current-scale", type=float, default=1.0, help="multiplies every current")
    parser.add_argument("--geometry", help="supply geometry, if not the folder's em_LEVEL_geometry.txt")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    failures = Failures()
    geometry_path = arguments.geometry or os.path.join(arguments.folder, f"em_{arguments.level}_geometry.txt")
    geometry = read_geometry(geometry_path, failures)
    results = {}
    taps = {}
    if geometry is not None:
        volts = None
        for net in arguments.nets:
            currents_path = os.path.join(arguments.folder, f"em_{arguments.level}_{net}.csv")
            analysis = read_analysis(os.path.join(arguments.folder, f"ir_{arguments.level}_{net}.log"), failures)
            pieces = read_currents(currents_path, arguments.current_scale, failures)
            if analysis is None or pieces is None:
                continue
            if len(pieces) != analysis["resistors"]:
                failures.add(f"{net}: {len(pieces)} pieces read, the analysis has {int(analysis['resistors'])}")
            if not pieces:
                continue
            check_wires(net, pieces, geometry, failures, results)
            check_vias(net, pieces, geometry, failures, results)

            # the ground rail's analysis is at 0 V, so its current follows the supply's voltage
            volts = analysis["volts"] or volts
            net_taps = geometry["taps"].get(net, [])
            if not net_taps:
                failures.add(f"{net}: no supply pins")
                continue
            tap_list = tap_currents(currents_path, net_taps, geometry["units"], failures)
            if tap_list is None or not volts:
                failures.add(f"{net}: no tap currents or no supply voltage")
                continue
            tap_list = [current * 1e3 * arguments.current_scale for current in tap_list]
            expected = analysis["power"] / volts * 1e3 * arguments.current_scale
            if abs(sum(tap_list) - expected) > BALANCE * expected:
                failures.add(f"{net}: the pins carry {sum(tap_list):.2f} mA, the analysed power needs {expected:.2f} mA")
            taps[net] = (net_taps, tap_list, expected)

    print(f"em grid {arguments.level}: current over limit, each piece at its drawn width, each via per cut"
          + (f", currents times {arguments.current_scale:g}" if arguments.current_scale != 1.0 else ""))
    print(f"{'layer':<10} {'pieces':>7} {'worst':>6} {'current mA':>10} {'limit mA':>9}  "
          f"{'at um':<20} {'net':<4} {'>0.5':>5} {'>1.0':>5}  drawn")
    order = list(WIRE_LIMITS) + list(CUT_LIMITS)
    for (layer, kind), entries in sorted(results.items(), key=lambda item: order.index(item[0][0])):
        judged = [entry for entry in entries if entry is not None]
        if not judged:
            failures.add(f"{layer}: no piece judged")
            continue
        ratio, net, place, current, drawn, limit, memory = max(judged, key=lambda entry: entry[0])
        over_half = sum(1 for entry in judged if entry[0] > 0.5)
        over_one = sum(1 for entry in judged if entry[0] > 1.0)
        where = f"({place[0]:.2f}, {place[1]:.2f})"
        note = ", next to a memory pin (estimate)" if memory else ""
        print(f"{layer:<10} {len(entries):>7} {ratio:>6.3f} {current:>10.4f} {limit:>9.3f}  "
              f"{where:<20} {net:<4} {over_half:>5} {over_one:>5}  {drawn}{note}")
        if over_one:
            failures.add(f"{layer}: {over_one} {kind} pieces over the limit, worst {ratio:.3f} at {where} on {net}")
        memory_entries = [entry for entry in judged if entry[6]]
        if memory_entries:
            ratio = max(entry[0] for entry in memory_entries)
            print(f"{'':<10} {len(memory_entries):>7} {ratio:>6.3f}  worst next to a memory pin (estimate)")

    for net, (net_taps, tap_list, expected) in taps.items():
        units = geometry["units"]
        if len(net_taps) <= 10:
            for (layer, x1, y1, x2, y2), current in zip(net_taps, tap_list):
                print(f"tap {net} {layer} ({(x1 + x2) / 2 / units:.2f}, {(y1 + y2) / 2 / units:.2f}) "
                      f"{(x2 - x1) / units:g} x {(y2 - y1) / units:g} um: {current:.2f} mA")
        print(f"pins {net}: {len(net_taps)} carry {sum(tap_list):.2f} mA, the most {max(tap_list):.2f} mA; "
              f"the analysed power needs {expected:.2f} mA")

    for message in failures.messages:
        print(f"FAIL {message}")
    if failures.messages:
        sys.exit(1)
    print(f"em grid {arguments.level} passes")


if __name__ == "__main__":
    main()
