#!/usr/bin/env python3
import argparse
import re
import sys

from em_limits import CUT_LIMITS, WIRE_LIMITS, wire_limit

SUPPLY = 1.2

TABLE_COLUMNS = "net driver cell fanout pin_fF wire_fF total_fF density origin clock scan_en sram".split()
DUMP_ORIGINS = ("vcd", "constant")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NET_KEYWORDS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "PATTERN": 1, "ESTCAP": 1,
                "ORIGINAL": 1, "FREQUENCY": 1, "XTALK": 1, "FIXEDBUMP": 0}
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Unreadable(Exception):
    pass


def tokens_of(path):
    try:
        with open(path) as file:
            lines = file.readlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    tokens = []
    for number, line in enumerate(lines, 1):
        line = re.sub(r'#[^"]*$', "", line)
        tokens.extend((token, number) for token in re.findall(r'"[^"]*"|\S+', line))
    return tokens


def statements(tokens):
    current = []
    for token in tokens:
        if token[0] == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index][0].upper() == "END" and tokens[index + 1][0] == name:
            return index
    raise Unreadable(f"no END {name} after line {tokens[start - 1][1]}")


def via_from_rule(path, name, parts):
    # cut layer between the LAYERS, cuts from ROWCOL
    rows = columns = 1
    layers = None
    for statement in parts:
        keyword = statement[0].upper()
        if keyword == "LAYERS":
            layers = statement[1:4]
        elif keyword == "ROWCOL":
            rows, columns = int(statement[1]), int(statement[2])
        elif keyword == "PATTERN":
            raise Unreadable(f"{path}: via {name} has a cut pattern, which is not understood")
    if not layers or len(layers) != 3:
        raise Unreadable(f"{path}: via {name} has no LAYERS")
    return {"cuts": {layers[1]: rows * columns}, "layers": {layers[0], layers[2]}}


def read_lef(path, technology):
    tokens = tokens_of(path)
    layers, vias, rules = technology["layers"], technology["vias"], technology["rules"]
    index = 0
    while index < len(tokens):
        keyword = tokens[index][0].upper()
        if keyword in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"):
            name = tokens[index + 1][0]
            end = block_end(tokens, index + 2, name)
            body = tokens[index + 2:end]
            if keyword == "LAYER":
                layer = {"type": None, "width": None}
                for statement in statements(body):
                    words = [token for token, _ in statement]
                    if words[0].upper() == "TYPE":
                        layer["type"] = words[1].upper()
                    elif words[0].upper() == "WIDTH" and len(words) == 2:
                        layer["width"] = float(words[1])
                layers[name] = layer
            elif keyword == "VIA":
                vias[name] = lef_via(path, name, body, layers)
            elif keyword == "NONDEFAULTRULE":
                rules[name] = lef_rule(path, body, layers, vias)
            index = end + 2
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            index = block_end(tokens, index + 1, tokens[index][0]) + 2
        elif keyword == "END" and index + 1 < len(tokens) and tokens[index + 1][0].upper() == "LIBRARY":
            break
        else:
            while index < len(tokens) and tokens[index][0] != ";":
                index += 1
            index += 1


def lef_via(path, name, body, layers):
    if body and body[0][0].upper() in ("DEFAULT", "GENERATED"):
        body = body[1:]
    parts = [[token for token, _ in statement] for statement in statements(body)]
    if any(statement[0].upper() == "VIARULE" for statement in parts):
        return via_from_rule(path, name, parts)
    counts = {}
    current = None
    for statement in parts:
        keyword = statement[0].upper()
        if keyword == "LAYER":
            current = statement[1]
            counts.setdefault(current, 0)
        elif keyword in ("RECT", "POLYGON"):
            if current is None:
                raise Unreadable(f"{path}: via {name} has a shape before its first layer")
            counts[current] += 1
    cuts = {layer: count for layer, count in counts.items() if layers.get(layer, {}).get("type") == "CUT"}
    others = {layer for layer in counts if layer not in cuts}
    if not cuts:
        raise Unreadable(f"{path}: via {name} has no cut layer")
    return {"cuts": cuts, "layers": others}


def lef_rule(path, body, layers, vias):
    widths = {}
    index = 0
    while index < len(body):
        keyword = body[index][0].upper()
        if keyword in ("LAYER", "VIA"):
            inner = body[index + 1][0]
            end = block_end(body, index + 2, inner)
            if keyword == "LAYER":
                for statement in statements(body[index + 2:end]):
                    if statement[0][0].upper() == "WIDTH":
                        widths[inner] = float(statement[1][0])
            else:
                vias[inner] = lef_via(path, inner, body[index + 2:end], layers)
            index = end + 2
        else:
            while index < len(body) and body[index][0] != ";":
                index += 1
            index += 1
    return widths


class Net:
    def __init__(self):
        self.wire = None
        self.via = None
        self.unlimited = set()


class DefReader:
    def __init__(self, path, technology, failures):
        self.path = path
        self.technology = technology
        self.failures = failures
        self.units = None
        self.vias = {}
        self.rules = {}
        self.nets = {}
        self.broken = set()
        self.sections = set()

    def fail(self, line, text):
        self.failures.append(f"{self.path}:{line}: {text}")

    def read(self):
        try:
            file = open(self.path)
        except OSError as error:
            raise Unreadable(f"cannot read {self.path}: {error.strerror}")
        with file:
            section = None
            statement = []
            for number, line in enumerate(file, 1):
                text = line.strip()
                if section is None:
                    found = re.match(r"^(VIAS|NONDEFAULTRULES|NETS) \d+ ;$", text)
                    if found:
                        section = found[1]
                        self.sections.add(section)
                    elif text.startswith("UNITS DISTANCE MICRONS"):
                        units = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                        if not units:
                            raise Unreadable(f"{self.path}:{number}: units not understood: {text}")
                        self.units = int(units[1])
                    continue
                if text == f"END {section}":
                    if statement:
                        self.fail(statement[0][1], f"unterminated statement in {section}")
                    section = None
                    statement = []
                    continue
                statement.extend((token, number) for token in text.split())
                if statement and statement[-1][0] == ";":
                    if section == "VIAS":
                        self.via(statement[:-1])
                    elif section == "NONDEFAULTRULES":
                        self.rule(statement[:-1])
                    else:
                        self.net(statement[:-1])
                    statement = []
            if section is not None:
                raise Unreadable(f"{self.path} ends within its {section} section")
        if self.units is None or not self.sections >= {"NETS"}:
            raise Unreadable(f"{self.path} has no UNITS DISTANCE MICRONS or no NETS section")

    def via(self, statement):
        if statement[0][0] != "-":
            self.fail(statement[0][1], f"via statement not understood: {statement[0][0]}")
            return
        name = statement[1][0]
        parts = []
        for token, _ in statement[2:]:
            if token == "+":
                parts.append([])
            elif parts:
                parts[-1].append(token)
        try:
            if any(part and part[0] == "VIARULE" for part in parts):
                self.vias[name] = via_from_rule(self.path, name, parts)
                return
            counts = {}
            for part in parts:
                if part[0] in ("RECT", "POLYGON"):
                    counts[part[1]] = counts.get(part[1], 0) + 1
        except (IndexError, ValueError, Unreadable):
            self.fail(statement[0][1], f"via {name} not understood")
            return
        layers = self.technology["layers"]
        cuts = {layer: count for layer, count in counts.items() if layers.get(layer, {}).get("type") == "CUT"}
        if not cuts:
            self.fail(statement[0][1], f"via {name} has no cut layer")
            return
        self.vias[name] = {"cuts": cuts, "layers": {layer for layer in counts if layer not in cuts}}

    def rule(self, statement):
        if statement[0][0] != "-" or len(statement) < 2:
            self.fail(statement[0][1], f"non-default rule not understood: {statement[0][0]}")
            return
        name = statement[1][0]
        widths = {}
        words = [token for token, _ in statement]
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                if not words[index + 3].isdigit():
                    self.fail(statement[0][1], f"width of {words[index + 1]} in rule {name} not understood")
                    return
                widths[words[index + 1]] = int(words[index + 3]) / self.units
        self.rules[name] = widths

    def find_via(self, name):
        return self.vias.get(name) or self.technology["vias"].get(name)

    def width(self, layer, rule, taper):
        layers = self.technology["layers"]
        if not taper and rule:
            widths = self.rules.get(rule) or self.technology["rules"].get(rule)
            if widths is None:
                raise ValueError(f"non-default rule {rule} is not defined")
            if layer in widths:
                return widths[layer]
        width = layers.get(layer, {}).get("width")
        if width is None:
            raise ValueError(f"layer {layer} has no width in the technology")
        return width

    def net(self, statement):
        if statement[0][0] != "-" or len(statement) < 2:
            self.fail(statement[0][1], f"net statement not understood: {statement[0][0]}")
            return
        name = statement[1][0].replace("\\", "")
        if name in self.nets:
            self.fail(statement[0][1], f"net {name} is defined twice")
            return
        net = Net()
        rule = None
        index = 2
        try:
            while index < len(statement) and statement[index][0] == "(":
                while statement[index][0] != ")":
                    index += 1
                index += 1
            paths = []
            while index < len(statement):
                if statement[index][0] != "+":
                    raise ValueError(f"'{statement[index][0]}' where a + keyword was expected")
                keyword = statement[index + 1][0]
                index += 2
                if keyword in ROUTING_KEYWORDS:
                    start = index
                    while index < len(statement) and statement[index][0] != "+":
                        index += 1
                    paths.append(statement[start:index])
                elif keyword in NET_KEYWORDS:
                    if keyword == "NONDEFAULTRULE":
                        rule = statement[index][0]
                    index += NET_KEYWORDS[keyword]
                elif keyword == "PROPERTY":
                    while index < len(statement) and statement[index][0] != "+":
                        index += 1
                else:
                    raise ValueError(f"net keyword {keyword} is not understood")
            for path in paths:
                self.routing(net, path, rule)
        except (IndexError, ValueError) as error:
            line = statement[min(index, len(statement) - 1)][1]
            reason = str(error) if isinstance(error, ValueError) else "statement ends early"
            self.fail(line, f"routing of net {name} not understood: {reason}")
            self.broken.add(name)
            return
        self.nets[name] = net

    def routing(self, net, path, rule):
        index = 0
        while index < len(path):
            if index > 0:
                if path[index][0] != "NEW":
                    raise ValueError(f"'{path[index][0]}' where NEW was expected")
                index += 1
            layer = path[index][0]
            index += 1
            taper = False
            piece_rule = rule
            if path[index][0] == "TAPER":
                taper = True
                index += 1
            elif path[index][0] == "TAPERRULE":
                piece_rule = path[index + 1][0]
                index += 2
            if path[index][0] == "STYLE":
                raise ValueError("STYLE wiring is not understood")
            point = None
            while index < len(path) and path[index][0] != "NEW":
                word = path[index][0]
                if word == "MASK":
                    index += 2
                elif word == "(":
                    values = []
                    index += 1
                    while path[index][0] != ")":
                        values.append(path[index][0])
                        index += 1
                    index += 1
                    if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
                        raise ValueError(f"point ( {' '.join(values)} ) is not understood")
                    if point is None and "*" in values[:2]:
                        raise ValueError("the first point repeats a coordinate")
                    reached = tuple(int(value) if value != "*" else point[axis]
                                    for axis, value in enumerate(values[:2]))
                    if point is not None:
                        self.wire(net, layer, piece_rule, taper)
                    point = reached
                elif word == "VIRTUAL":
                    values = [token for token, _ in path[index + 1:index + 5]]
                    if len(values) != 4 or values[0] != "(" or values[3] != ")" \
                            or not all(re.fullmatch(r"-?\d+", value) for value in values[1:3]):
                        raise ValueError("VIRTUAL point is not understood")
                    point = (int(values[1]), int(values[2]))
                    index += 5
                elif word == "RECT":
                    values = [token for token, _ in path[index + 1:index + 7]]
                    if len(values) != 6 or values[0] != "(" or values[5] != ")" \
                            or not all(re.fullmatch(r"-?\d+", value) for value in values[1:5]):
                        raise ValueError("RECT is not understood")
                    self.shape(net, layer)
                    index += 7
                else:
                    via = self.find_via(word)
                    if via is None:
                        raise ValueError(f"via {word} is not defined")
                    if point is None:
                        raise ValueError(f"via {word} has no point")
                    self.cut(net, word, via)
                    others = via["layers"] - {layer}
                    if len(others) != 1:
                        raise ValueError(f"via {word} does not connect {layer}")
                    layer = others.pop()
                    index += 1
                    if index < len(path) and path[index][0] in ORIENTATIONS:
                        index += 1

    def wire(self, net, layer, rule, taper):
        if layer not in WIRE_LIMITS:
            net.unlimited.add(layer)
            return
        width = self.width(layer, rule, taper)
        limit = wire_limit(layer, width)
        if net.wire is None or (limit, width) < net.wire[:2]:
            net.wire = (limit, width, layer)

    # Patches fill out the minimum area or a notch beside a via or pin, so no current runs
    # along them. Their layer must have a limit, but their width limits nothing.
    def shape(self, net, layer):
        if layer not in WIRE_LIMITS:
            net.unlimited.add(layer)

    def cut(self, net, name, via):
        for layer, cuts in via["cuts"].items():
            if layer not in CUT_LIMITS:
                net.unlimited.add(layer)
                continue
            limit = cuts * CUT_LIMITS[layer]
            if net.via is None or limit < net.via[0]:
                net.via = (limit, cuts, layer, name)


def read_table(path, failures):
    try:
        file = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    table = {"level": None, "clocks": {}, "roots": [], "gates": set(), "nets": [], "annotated": None}
    columns = False
    with file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "level" and len(words) == 2:
                    table["level"] = words[1]
                elif kind == "scope" and len(words) == 2:
                    table["scope"] = words[1]
                elif kind == "annotated" and len(words) == 3:
                    table["annotated"] = (int(words[1]), int(words[2]))
                elif kind == "clock" and len(words) == 3:
                    table["clocks"][words[1]] = float(words[2]) * 1e-9
                elif kind == "root" and len(words) == 5:
                    table["roots"].append(dict(zip(("clock", "net", "instance", "cell"), words[1:])))
                elif kind == "gate" and len(words) == 2:
                    table["gates"].add(words[1])
                elif kind == "columns" and words[1:] == TABLE_COLUMNS:
                    columns = True
                elif kind == "net" and len(words) == 13 and columns:
                    table["nets"].append(table_net(words[1:], table["clocks"]))
                else:
                    raise ValueError
            except ValueError:
                failures.append(f"{path}:{number}: line not understood: {line.strip()}")
    if table["level"] is None or not table["nets"] or not table["clocks"] or table["annotated"] is None:
        raise Unreadable(f"{path} lacks its level, clocks, activity count or nets")
    return table


def table_net(words, clocks):
    entry = dict(zip(TABLE_COLUMNS, words))
    entry["fanout"] = int(entry["fanout"])
    for column in ("pin_fF", "wire_fF", "total_fF", "density"):
        entry[column] = float(entry[column])
        if entry[column] < 0:
            raise ValueError
    if abs(entry["pin_fF"] + entry["wire_fF"] - entry["total_fF"]) > 0.001 + 1e-4 * entry["total_fF"]:
        raise ValueError
    if entry["fanout"] < 0 or entry["clock"] not in ("-", *clocks):
        raise ValueError
    if entry["scan_en"] not in ("yes", "no") or entry["sram"] not in ("yes", "no"):
        raise ValueError
    return entry


def describe(entry):
    return (f"{entry['net']}  driver {entry['driver']} ({entry['cell']})  fanout {entry['fanout']}  "
            f"C {entry['total_fF']:.1f} fF  D {entry['used_density']:.3e}/s  "
            f"I {entry['current']:.4f} mA  limit {entry['limit']:.2f} mA by {entry['limited_by']}  "
            f"ratio {entry['ratio']:.3f}")


def show(title, entries, count=10):
    print(f"  {title}")
    if not entries:
        print("    none")
    ordered = sorted(entries, key=lambda entry: (-entry["ratio"], -entry["total_fF"]))
    for entry in ordered[:count]:
        print(f"    {describe(entry)}")
    if len(ordered) > count:
        print(f"    ... {len(ordered) - count} more, the lowest ratio {ordered[-1]['ratio']:.3f}")


def check_level(table_path, def_path, technology, scale, failures):
    table = read_table(table_path, failures)
    level = table["level"]
    layout = DefReader(def_path, technology, failures)
    layout.read()

    annotated, pins = table["annotated"]
    if annotated < 0.95 * pins:
        failures.append(f"{level}: the dump annotates {annotated} of {pins} pins, under 95%")

    # current and limit of each net, gated clocks taken as ungated
    checked = []
    unrouted = 0
    densest = {}
    for entry in table["nets"]:
        if entry["clock"] != "-":
            entry["used_density"] = max(2.0 / table["clocks"][entry["clock"]], entry["density"])
            if entry["origin"] == "vcd" and entry["density"] > densest.get(entry["clock"], (0.0, ""))[0]:
                densest[entry["clock"]] = (entry["density"], entry["net"])
        elif entry["origin"] in DUMP_ORIGINS:
            entry["used_density"] = entry["density"]
        else:
            failures.append(f"{level} net {entry['net']} has no activity from the dump (origin {entry['origin']})")
            continue
        entry["current"] = scale * entry["total_fF"] * 1e-15 * SUPPLY * entry["used_density"] * 1e3

        if entry["net"] in layout.broken:
            continue
        net = layout.nets.get(entry["net"])
        if net is None or (net.wire is None and net.via is None and not net.unlimited):
            if entry["fanout"] > 0:
                failures.append(f"{level} net {entry['net']} has {entry['fanout']} loads but no routed wire")
            else:
                unrouted += 1
            continue
        for layer in sorted(net.unlimited):
            failures.append(f"{level} net {entry['net']} has a piece on {layer}, which has no current limit")
        if net.unlimited:
            continue
        limits = []
        if net.wire:
            limit, width, layer = net.wire
            limits.append((limit, f"{layer} {width:.2f} um"))
        if net.via:
            limit, cuts, layer, name = net.via
            limits.append((limit, f"{layer} {cuts} cut{'s' if cuts > 1 else ''} ({name})"))
        entry["limit"], entry["limited_by"] = min(limits)
        entry["ratio"] = entry["current"] / entry["limit"]
        checked.append(entry)
        if entry["ratio"] > 1.0:
            failures.append(f"{level} net {entry['net']} {entry['current']:.4f} mA over {entry['limit']:.2f} mA "
                            f"of {entry['limited_by']}, ratio {entry['ratio']:.2f}, needs a piece-by-piece check")

    # figures of the level
    print(f"{level}: {len(checked)} nets checked of {len(table['nets'])} driven nets in the table, "
          f"{unrouted} without loads or wires, at {scale:g} times the full-load current")
    print(f"  activity of {table.get('scope', '?')}, {annotated} of {pins} pins from the dump")
    for clock, period in sorted(table["clocks"].items()):
        line = f"  clock {clock} {period * 1e9:.3f} ns, its nets take {2.0 / period:.4e} transitions/s"
        if clock in densest:
            density, name = densest[clock]
            line += f", densest in the dump {density:.4e} ({density * period:.3f} a cycle, {name})"
        print(line)
    root_nets = {root["net"] for root in table["roots"]}
    root_instances = {root["instance"] for root in table["roots"]}
    roots = [entry for entry in checked
             if entry["net"] in root_nets or entry["driver"].rsplit("/", 1)[0] in root_instances]
    show("clock ports and root buffers", roots)
    clock_nets = sorted((entry for entry in checked if entry["clock"] != "-"),
                        key=lambda entry: (-entry["fanout"], -entry["ratio"]))
    print("  clock buffers and gates with the largest fanout")
    for entry in clock_nets[:5]:
        print(f"    {describe(entry)}")
    gates = [entry for entry in clock_nets if entry["net"] in table["gates"]]
    if gates:
        print(f"  clock gates ({len(gates)}) with the largest fanout")
        for entry in gates[:5]:
            print(f"    {describe(entry)}")
    show(f"scan_en tree ({sum(entry['scan_en'] == 'yes' for entry in checked)} nets)",
         [entry for entry in checked if entry["scan_en"] == "yes"], 5)
    show(f"nets on memory pins ({sum(entry['sram'] == 'yes' for entry in checked)} nets)",
         [entry for entry in checked if entry["sram"] == "yes"], 5)
    show("worst nets", checked, 10)


def main():
    parser = argparse.ArgumentParser(description="average driver current of each signal net against the "
                                     "DC limit of its narrowest wire and of its via with the fewest cuts")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, repeatable")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current")
    parser.add_argument("levels", nargs="+", metavar="TABLE DEF", help="table and routed DEF of each level")
    arguments = parser.parse_args()
    if len(arguments.levels) % 2:
        parser.error("give a table and a DEF for each level")
    if arguments.scale <= 0:
        parser.error("the scale must be positive")

    failures = []
    technology = {"layers": {}, "vias": {}, "rules": {}}
    for lef in arguments.lef:
        try:
            read_lef(lef, technology)
        except Unreadable as error:
            print(f"FAIL {error}")
            sys.exit(1)
        except (IndexError, ValueError):
            print(f"FAIL {lef} not understood")
            sys.exit(1)

    for index in range(0, len(arguments.levels), 2):
        table_path, def_path = arguments.levels[index:index + 2]
        try:
            check_level(table_path, def_path, technology, arguments.scale, failures)
        except Unreadable as error:
            failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("em signal nets pass")


if __name__ == "__main__":
    main()
