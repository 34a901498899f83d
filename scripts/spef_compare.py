#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def fail(message):
    sys.exit(f"spef_compare: {message}")


def number(word, path, line_number):
    try:
        return float(word)
    except ValueError:
        fail(f"{path}:{line_number}: {word} is not a number")


def read_spef(path):
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    if not Path(path).is_file():
        fail(f"no file {path}")
    with open(path) as spef:
        for line_number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if head == "*C_UNIT":
                if len(words) != 3 or words[2] not in UNITS:
                    fail(f"{path}:{line_number}: unreadable unit {line.strip()}")
                scale = number(words[1], path, line_number) * UNITS[words[2]]
            elif head == "*NAME_MAP":
                section = "names"
            elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
            elif head == "*D_NET":
                if scale is None:
                    fail(f"{path}: no *C_UNIT before the first net")
                if len(words) != 3:
                    fail(f"{path}:{line_number}: unreadable net {line.strip()}")
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [number(words[2], path, line_number) * scale, 0.0, 0.0]
                section = None
            elif head == "*CAP":
                section = "cap"
            elif head == "*CONN":
                section = "connections"
            elif head in ("*RES", "*INDUC"):
                section = "resistors"
            elif head == "*END":
                if net is None:
                    fail(f"{path}:{line_number}: *END outside a net")
                net = None
                section = None
            elif section == "names":
                if len(words) != 2 or not head.startswith("*"):
                    fail(f"{path}:{line_number}: unreadable name map line {line.strip()}")
                names[head] = words[1]
            elif section == "cap":
                if len(words) == 3:
                    nets[net][1] += number(words[2], path, line_number) * scale
                elif len(words) == 4:
                    nets[net][2] += number(words[3], path, line_number) * scale
                else:
                    fail(f"{path}:{line_number}: unreadable capacitance {line.strip()}")
            elif section == "connections" and head in ("*I", "*P") and len(words) >= 3:
                continue
            elif section == "connections" and head in ("*N", "*C", "*L", "*S", "*D"):
                continue
            elif section == "resistors" and len(words) == 4:
                number(words[3], path, line_number)
            elif section == "ports" and len(words) >= 2:
                continue
            elif head.startswith("*") and section is None and not head[1:2].isdigit():
                continue
            else:
                fail(f"{path}:{line_number}: unexpected line {line.strip()}")
    if not nets:
        fail(f"{path}: no nets")
    for name, (total, ground, coupling) in nets.items():
        if abs(total - ground - coupling) > 1e-3 * max(total, 1e-3) + 1e-6:
            fail(f"{path}: net {name} totals {total:.6f} fF, not ground {ground:.6f} plus coupling {coupling:.6f}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--top", type=int, default=0, help="also list the nets that change most")
    parser.add_argument("--label", action="append", default=[])
    parser.add_argument("--nets", help="file whose lines begin with the names of the nets to rank and list")
    parser.add_argument("--table", help="write every ranked net's total in each file here")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    if len(arguments.files) < 2:
        fail("give a reference and at least one other file")
    labels = arguments.label or [Path(name).stem for name in arguments.files]
    if len(labels) != len(arguments.files):
        fail("give one label for each file")

    spefs = [read_spef(name) for name in arguments.files]
    reference = spefs[0]
    for label, nets in zip(labels[1:], spefs[1:]):
        if set(nets) != set(reference):
            only = sorted(set(nets) ^ set(reference))
            fail(f"{label} and {labels[0]} differ in nets, for example {only[:5]}")

    width = max(len(label) for label in labels)
    columns = f"%-{width}s %12s %12s %12s"
    for name in arguments.net:
        if name not in reference:
            fail(f"no net {name} in {arguments.files[0]}")
        print(f"net {name}, fF")
        print(columns % ("", "total", "ground", "coupling"))
        for label, nets in zip(labels, spefs):
            print(columns % (label, *(f"{value:.3f}" for value in nets[name])))
        print()

    print("all nets, pF")
    print(columns % ("", "total", "ground", "coupling"))
    for label, nets in zip(labels, spefs):
        sums = [sum(values[index] for values in nets.values()) / 1e3 for index in range(3)]
        print(columns % (label, *(f"{value:.3f}" for value in sums)))

    ranked = sorted(reference)
    if arguments.nets:
        ranked = []
        for line in Path(arguments.nets).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                ranked.append(line.split()[0])
        if not ranked:
            fail(f"no nets in {arguments.nets}")
        missing = [name for name in ranked if name not in reference]
        if missing:
            fail(f"{len(missing)} nets of {arguments.nets} are not in {arguments.files[0]}, for example {missing[:3]}")
        print(f"{len(ranked)} nets of {arguments.nets}, pF")
        print(columns % ("", "total", "ground", "coupling"))
        for label, nets in zip(labels, spefs):
            sums = [sum(nets[name][index] for name in ranked) / 1e3 for index in range(3)]
            print(columns % (label, *(f"{value:.3f}" for value in sums)))
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write(" ".join(["net"] + labels) + "\n")
            for name in ranked:
                table.write(" ".join([name] + [f"{nets[name][0]:.4f}" for nets in spefs]) + "\n")

    for label, nets in zip(labels[1:], spefs[1:]):
        same = sum(1 for name in ranked if abs(nets[name][0] - reference[name][0]) <= 1e-6 * max(reference[name][0], 1.0))
        print(f"{label}: {same} of {len(ranked)} nets with the total of {labels[0]}")
        if arguments.top:
            changes = sorted(ranked, key=lambda name: abs(nets[name][0] - reference[name][0]), reverse=True)
            for name in changes[: arguments.top]:
                before = reference[name][0]
                after = nets[name][0]
                share = f"{100 * (after - before) / before:+.1f}%" if before else "new"
                print(f"  {name} {before:.3f} -> {after:.3f} fF ({after - before:+.3f}, {share})")


if __name__ == "__main__":
    main()
