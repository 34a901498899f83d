#!/usr/bin/env python3
"""Run-time copy of the flat design's SDF for the simulator, or for the timer."""

import argparse
import fnmatch
import re
import sys

CHECKS = ("SETUP", "HOLD", "SETUPHOLD", "RECOVERY", "REMOVAL", "RECREM", "SKEW", "WIDTH", "PERIOD", "NOCHANGE")
DATA_CHECKS = ("SETUP", "HOLD", "SETUPHOLD", "RECOVERY", "REMOVAL", "RECREM", "NOCHANGE")
CHECK_LINE = re.compile(r"^(\s*)\((" + "|".join(CHECKS) + r") (.*)\)\s*$")
PATH_LINE = re.compile(r"^(\s*)\(IOPATH (\S+) (\S+) (.*)\)\s*$")
VALUE = re.compile(r"\(([^()]*)\)")


def plain(name):
    """Hierarchy divided by '/', escapes removed."""
    out = []
    escaped = False
    for char in name:
        if escaped:
            out.append(char)
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == ".":
            out.append("/")
        else:
            out.append(char)
    return "".join(out)


def to_slash(name):
    """Unescaped dividers become '/', escapes stay."""
    out = []
    escaped = False
    for char in name:
        if escaped:
            out.append(char)
            escaped = False
        elif char == "\\":
            out.append(char)
            escaped = True
        elif char == ".":
            out.append("/")
        else:
            out.append(char)
    return "".join(out)


def split_terms(text):
    """Top-level parenthesised terms of a check's body."""
    terms = []
    depth = 0
    start = None
    escaped = False
    for index, char in enumerate(text):
        if escaped:
            escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == "(":
            if depth == 0:
                start = index
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                terms.append(text[start:index + 1])
    if depth != 0:
        raise ValueError("unbalanced check: " + text)
    return terms


def port_spec(term):
    """(edge port) and the condition, from a port term that may carry a COND."""
    match = re.match(r"^\(COND (.*) (\((?:posedge|negedge) [^()]+\))\)$", term)
    if match:
        return match.group(2), match.group(1)
    return term, None


def port_name(spec):
    match = re.match(r"^\((?:posedge|negedge) ([^()]+)\)$", spec)
    return match.group(1) if match else spec.strip("()")


def read_cells(stream):
    """Yields the header lines once, then each CELL block as a list of lines, then the tail."""
    block = []
    depth = 0
    inside = False
    for line in stream:
        stripped = line.strip()
        if not inside and stripped == "(CELL":
            inside = True
            block = [line]
            depth = 1
            continue
        if inside:
            block.append(line)
            escaped = False
            for char in line:
                if escaped:
                    escaped = False
                elif char == "\\":
                    escaped = True
                elif char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
            if depth == 0:
                yield "cell", block
                inside = False
            continue
        yield "text", [line]
    if inside:
        raise ValueError("the SDF ends inside a CELL")


def cell_head(block):
    celltype = None
    instance = None
    for line in block[:4]:
        match = re.match(r'^\s*\(CELLTYPE "([^"]*)"\)', line)
        if match:
            celltype = match.group(1)
        match = re.match(r"^\s*\(INSTANCE\s*([^()]*?)\s*\)", line)
        if match:
            instance = match.group(1)
    if celltype is None or instance is None:
        raise ValueError("CELL without CELLTYPE or INSTANCE: " + "".join(block[:4]))
    return celltype, instance


def read_quiet(path):
    quiet = {}
    header = None
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header[:3] != ["instance", "cell", "pin"]:
                    raise ValueError(f"{path}: the header must start with instance, cell, pin")
                continue
            quiet.setdefault(fields[0], set()).add(fields[2])
    if header is None:
        raise ValueError(f"{path}: no header")
    return quiet


CONSTANT_SOURCES = ("L_HI", "L_LO")
BUFFER_TYPES = "sg13g2_buf_*"


def pin_parts(name):
    """Instance and pin name of a pin's plain() name."""
    if "/" not in name:
        return "", name
    return tuple(name.rsplit("/", 1))


def constant_trees(path):
    """The tie cells' outputs and every buffer fed from them alone, traced through INTERCONNECT.

    Returns the constant source pins (plain names), the buffer instances on them, and the
    count of the trees' end pins by pin name."""
    celltypes = {}
    loads = {}
    with open(path) as stream:
        celltype = None
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE "):
                celltype = stripped[len('(CELLTYPE "'):-2]
            elif stripped.startswith("(INSTANCE") and celltype is not None:
                match = re.match(r"^\(INSTANCE\s*([^()]*?)\s*\)", stripped)
                celltypes[plain(match.group(1))] = celltype
                celltype = None
            elif stripped.startswith("(INTERCONNECT "):
                fields = stripped.split()
                loads.setdefault(plain(fields[1]), []).append(fields[2])
    sources = [pin for pin in loads if pin_parts(pin)[1] in CONSTANT_SOURCES
               and pin_parts(pin)[0] not in celltypes]
    constant = set()
    buffers = set()
    ends = {}
    queue = list(sources)
    while queue:
        pin = queue.pop()
        if pin in constant:
            continue
        constant.add(pin)
        for load in loads.get(pin, []):
            instance, name = pin_parts(plain(load))
            if fnmatch.fnmatch(celltypes.get(instance, ""), BUFFER_TYPES) and name == "A":
                buffers.add(instance)
                queue.append(f"{instance}/X" if instance else "X")
            else:
                bus = re.sub(r"\[\d+\]$", "", name)
                ends[bus] = ends.get(bus, 0) + 1
    return constant, buffers, ends


def zero_values(text):
    return VALUE.sub("(0::0)", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf_in")
    parser.add_argument("sdf_out")
    parser.add_argument("--top-celltype", help="new CELLTYPE of the top cell, whose INSTANCE is empty")
    parser.add_argument("--strip-check-conditions", action="store_true",
                        help="take COND off every timing check")
    parser.add_argument("--copy-path", action="append", default=[], metavar="CELLS:FROM:TO",
                        help="for cells matching CELLS, give TO each IOPATH of FROM that TO lacks")
    parser.add_argument("--quiet-checks", metavar="LIST",
                        help="zero the data checks of the listed instance pins (tab-separated: instance, cell, pin, ...)")
    parser.add_argument("--drop-instance", action="append", default=[], metavar="NAME",
                        help="leave out every entry of this instance and below it")
    parser.add_argument("--settle-constants", action="store_true",
                        help="zero the delays of the tie cells' nets and of the buffers fed from them alone")
    parser.add_argument("--timer", action="store_true", help="write the divider as '/' for the timer")
    parser.add_argument("--summary", help="file for the counts of what was changed")
    args = parser.parse_args()

    copies = []
    for text in args.copy_path:
        fields = text.split(":")
        if len(fields) != 3:
            parser.error("--copy-path takes CELLS:FROM:TO")
        copies.append(fields)
    quiet = read_quiet(args.quiet_checks) if args.quiet_checks else {}
    quiet_found = {name: set() for name in quiet}
    dropped = [plain(name) for name in args.drop_instance]
    constant, constant_buffers, constant_ends = constant_trees(args.sdf_in) if args.settle_constants else (set(), set(), {})

    counts = {"cells": 0, "cells dropped": 0, "interconnects dropped": 0, "check conditions removed": 0,
              "paths copied": 0, "checks zeroed": 0, "top cells renamed": 0}
    if args.settle_constants:
        counts.update({"constant buffers zeroed": 0, "constant net arcs zeroed": 0})
    divider_seen = False

    def under_dropped(name):
        name = plain(name)
        return any(name == prefix or name.startswith(prefix + "/") for prefix in dropped)

    with open(args.sdf_in) as source, open(args.sdf_out, "w") as out:
        for kind, block in read_cells(source):
            if kind == "text":
                line = block[0]
                if line.strip().startswith("(DIVIDER"):
                    if line.strip() != "(DIVIDER .)":
                        raise ValueError("only the divider '.' is read: " + line.strip())
                    divider_seen = True
                    if args.timer:
                        line = line.replace("(DIVIDER .)", "(DIVIDER /)")
                out.write(line)
                continue

            if not divider_seen:
                raise ValueError("no (DIVIDER .) before the first CELL")
            celltype, instance = cell_head(block)
            if instance and under_dropped(instance):
                counts["cells dropped"] += 1
                continue
            counts["cells"] += 1
            name = plain(instance)
            copy_rules = [(old, new) for cells, old, new in copies if fnmatch.fnmatch(celltype, cells)]
            zero_pins = quiet.get(name, set())
            present = set()
            if copy_rules:
                for line in block:
                    match = PATH_LINE.match(line)
                    if match:
                        present.add((match.group(2), match.group(3)))

            lines = []
            signatures = set()
            for line in block:
                if not instance and args.top_celltype and line.strip() == f'(CELLTYPE "{celltype}")':
                    line = line.replace(f'"{celltype}"', f'"{args.top_celltype}"')
                    counts["top cells renamed"] += 1

                if "(INTERCONNECT " in line:
                    fields = line.split()
                    if dropped and (under_dropped(fields[1]) or under_dropped(fields[2])):
                        counts["interconnects dropped"] += 1
                        continue
                    if plain(fields[1]) in constant:
                        indent = line[:len(line) - len(line.lstrip())]
                        line = f"{indent}(INTERCONNECT {fields[1]} {fields[2]} {zero_values(' '.join(fields[3:]))}\n"
                        counts["constant net arcs zeroed"] += 1
                    if args.timer:
                        indent = line[:len(line) - len(line.lstrip())]
                        line = f"{indent}(INTERCONNECT {to_slash(fields[1])} {to_slash(fields[2])} {' '.join(fields[3:])}\n"

                if args.timer and line.lstrip().startswith("(INSTANCE"):
                    line = line.replace(instance, to_slash(instance), 1) if instance else line

                match = CHECK_LINE.match(line)
                if match and not args.timer:
                    indent, check, body = match.groups()
                    terms = split_terms(body)
                    ports = 1 if check in ("WIDTH", "PERIOD") else 2
                    specs = [port_spec(term) for term in terms[:ports]]
                    values = terms[ports:]
                    if args.strip_check_conditions and any(condition for _, condition in specs):
                        counts["check conditions removed"] += 1
                        terms = [spec for spec, _ in specs] + values
                    signature = (check, tuple(spec for spec, _ in specs))
                    if args.strip_check_conditions:
                        if signature in signatures:
                            raise ValueError(f"{instance}: two {check} checks on {signature[1]} once their conditions are gone")
                        signatures.add(signature)
                    if check in DATA_CHECKS and port_name(specs[0][0]) in zero_pins:
                        quiet_found[name].add(port_name(specs[0][0]))
                        terms = terms[:ports] + ["(0::0)" for _ in values]
                        counts["checks zeroed"] += 1
                    line = f"{indent}({check} {' '.join(terms)})\n"

                if name in constant_buffers:
                    match = PATH_LINE.match(line)
                    if match:
                        indent, start, end, values = match.groups()
                        line = f"{indent}(IOPATH {start} {end} {zero_values(values)})\n"
                        counts["constant buffers zeroed"] += 1

                lines.append(line)
                match = PATH_LINE.match(line)
                if match and copy_rules:
                    indent, start, end, values = match.groups()
                    for old, new in copy_rules:
                        if start == old and (new, end) not in present:
                            lines.append(f"{indent}(IOPATH {new} {end} {values})\n")
                            present.add((new, end))
                            counts["paths copied"] += 1
            out.writelines(lines)

    missing = [f"{name} {pin}" for name, pins in quiet.items() for pin in pins - quiet_found[name]]
    summary = [f"{key}: {value}" for key, value in counts.items()]
    if args.settle_constants:
        summary.append("constant tree ends: " + ", ".join(f"{pin} {count}" for pin, count in sorted(constant_ends.items())))
    if args.summary:
        with open(args.summary, "w") as stream:
            stream.write("\n".join(summary) + "\n")
    print("; ".join(summary))
    if dropped and counts["cells dropped"] == 0:
        print("error: no CELL under " + ", ".join(args.drop_instance), file=sys.stderr)
        return 1
    if args.settle_constants and (not constant_buffers or counts["constant buffers zeroed"] < len(constant_buffers)):
        print("error: no constant tree, or a buffer of one without an IOPATH", file=sys.stderr)
        return 1
    if missing:
        print("error: no data check in the SDF for " + ", ".join(missing), file=sys.stderr)
        return 1
    if args.top_celltype and counts["top cells renamed"] != 1:
        print("error: no top CELL with an empty INSTANCE", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
