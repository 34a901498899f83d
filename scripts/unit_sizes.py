#!/usr/bin/env python3
import re
import sys

USAGE = "usage: unit_sizes.py CELLS_BY_MODULE [FLAT_CELLS]"

SECTION = re.compile(r"^=== (.+) ===$")
CELL = re.compile(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")
PORTS = re.compile(r"^\s+\d+\s+-\s+(ports|port bits)$")


# logic cells are the kit's cells without buffers and ties, as the plan counts them
def kind(cell):
    if re.match(r"sg13g2_(buf|tie)", cell):
        return "buffers"
    if re.match(r"sg13g2_(s?df|dl[hl])", cell):
        return "registers"
    if cell.startswith("sg13g2_"):
        return "gates"
    if cell.startswith("RM_IHPSG13_"):
        return "memories"
    return "blocks"


def read_modules(path):
    modules = {}
    name = None
    in_submodules = False
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            section = SECTION.match(line)
            if section:
                name = section.group(1)
                if name == "design hierarchy":
                    name = None
                    continue
                modules[name] = {"own": {}, "children": []}
                in_submodules = False
                continue
            if name is None or not line.strip() or PORTS.match(line):
                continue
            if line.strip().startswith(("Chip area", "of which")):
                continue

            submodule = SUBMODULE.match(line)
            if submodule:
                count, child = int(submodule.group(1)), submodule.group(2)
                if child == "submodules":
                    in_submodules = True
                elif in_submodules:
                    modules[name]["children"].append((child, count))
                else:
                    sys.exit(f"unparsed line in {path}: {line!r}")
                continue

            cell = CELL.match(line)
            if cell:
                count, cell_name = int(cell.group(1)), cell.group(3)
                if cell_name != "cells":
                    group = kind(cell_name)
                    modules[name]["own"][group] = modules[name]["own"].get(group, 0) + count
                continue

            sys.exit(f"unparsed line in {path}: {line!r}")

    if not modules:
        sys.exit(f"no module found in {path}")
    return modules


# one instance with the modules below it
def total(modules, name):
    if name not in modules:
        sys.exit(f"module {name} is instantiated but has no section")
    figures = dict(modules[name]["own"])
    for child, count in modules[name]["children"]:
        for group, value in total(modules, child).items():
            figures[group] = figures.get(group, 0) + count * value
    return figures


def top_module(modules):
    children = {child for module in modules.values() for child, _ in module["children"]}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        sys.exit(f"expected one top module, found {tops}")
    return tops[0]


def logic(figures):
    return figures.get("registers", 0) + figures.get("gates", 0)


def row(label, count, figures):
    return (f"{label:<40} {count:>9} {logic(figures):>7} {figures.get('registers', 0):>9} "
            f"{figures.get('gates', 0):>6} {figures.get('buffers', 0):>8}")


# every instance of a module in one row, indented under its parent
def show(modules, name, count, depth, lines):
    if depth > 0:
        figures = {group: count * value for group, value in total(modules, name).items()}
        lines.append(row("  " * (depth - 1) + name, count, figures))
    for child, child_count in modules[name]["children"]:
        show(modules, child, count * child_count, depth + 1, lines)


def flat_logic(path):
    figures = {}
    with open(path) as report:
        for line in report:
            cell = CELL.match(line.rstrip("\n"))
            if cell and cell.group(3) != "cells":
                group = kind(cell.group(3))
                figures[group] = figures.get(group, 0) + int(cell.group(1))
    if not figures.get("gates"):
        sys.exit(f"no cell found in {path}")
    return logic(figures)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(USAGE)
    modules = read_modules(sys.argv[1])
    top = top_module(modules)

    lines = [f"{'module':<40} {'instances':>9} {'logic':>7} {'registers':>9} {'gates':>6} {'buffers':>8}",
             row(f"{top}, own cells", 1, modules[top]["own"])]
    show(modules, top, 1, 0, lines)
    whole = total(modules, top)
    lines.append(row(f"{top}, all modules", 1, whole))
    print("\n".join(lines))

    if len(sys.argv) == 3:
        flat = flat_logic(sys.argv[2])
        difference = logic(whole) - flat
        print(f"logic cells {logic(whole)} by module, {flat} flat, difference {difference:+d} "
              f"({100.0 * difference / flat:+.2f}%)")


if __name__ == "__main__":
    main()
