#!/usr/bin/env python3
import re
import sys
import time
from pathlib import Path

LEVELS = ("plane", "top")
SETS = ("unfilled", "filled", "grounded")
CORNERS = ("slow", "fast")
NUMBER = r"[-+]?[0-9.]+"


def fail(message):
    sys.exit(f"fill_summary: {message}")


def text_of(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def blocks(path):
    """Rows of each table that spef_compare prints, by the table's title line."""
    tables = {}
    title = None
    for line in text_of(path).splitlines():
        words = line.split()
        if line.startswith(("net ", "all nets, pF")) or re.match(r"^\d+ nets of .*, pF$", line):
            title = line
            tables[title] = {}
        elif title and len(words) == 4 and all(re.fullmatch(NUMBER, word) for word in words[1:]):
            tables[title][words[0]] = [float(word) for word in words[1:]]
        elif not line.strip():
            title = None
    return tables


def row(tables, path, title, label):
    if title not in tables or label not in tables[title]:
        fail(f"{path}: no {label} in the table {title}")
    return tables[title][label]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: fill_summary.py FOLDER")
    folder = Path(sys.argv[1])
    lines = ["capacitance of all nets, nominal, pF",
             f"{'level':6} {'set':15} {'total':>9} {'ground':>9} {'coupling':>9}"]
    named = []
    same = []
    for level in LEVELS:
        decaps_path = folder / f"decaps_{level}.txt"
        compare_path = folder / f"compare_{level}.txt"
        decaps = blocks(decaps_path)
        compare = blocks(compare_path)
        for tables, path, labels in ((decaps, decaps_path, ("before_fill", "without_decaps")),
                                     (compare, compare_path, ("without_fill", "with_fill", "grounded"))):
            for label in labels:
                total, ground, coupling = row(tables, path, "all nets, pF", label)
                lines.append(f"{level:6} {label:15} {total:9.3f} {ground:9.3f} {coupling:9.3f}")
        found = re.search(r"^without_decaps: (\d+) of (\d+) nets", text_of(decaps_path), re.M)
        if not found:
            fail(f"{decaps_path}: no count of equal nets")
        same.append(f"{level:6} {found[1]} of {found[2]} nets")
        for title in compare:
            if title.startswith("net "):
                name = title[4:].removesuffix(", fF")
                figures = [row(decaps, decaps_path, title, "before_fill")[0]]
                figures += [row(compare, compare_path, title, label)[0] for label in ("without_fill", "with_fill", "grounded")]
                named.append(f"{level:6} {name:32}" + "".join(f" {value:9.3f}" for value in figures))

    lines += ["", "nets whose capacitance in 6_final without fill and decap cells equals 6_5_finish", *same]
    lines += ["", "named nets, nominal, fF: before_fill without_fill with_fill grounded", *named]

    lines += ["", "clock nets, slow corner, pF: before after grounded"]
    gaps = []
    for level in LEVELS:
        path = folder / f"clock_compare_{level}.txt"
        tables = blocks(path)
        titles = [title for title in tables if re.match(r"^\d+ nets of ", title)]
        if len(titles) != 1:
            fail(f"{path}: no table of the clock nets")
        figures = [row(tables, path, titles[0], label)[0] for label in ("before", "after", "grounded")]
        lines.append(f"{level:6} {titles[0].split()[0]:>5} nets" + "".join(f" {value:9.3f}" for value in figures))
        path = folder / f"clock_nets_{level}.txt"
        low = [None] * 6
        for line in text_of(path).splitlines()[1:]:
            words = line.split()
            if len(words) != 11:
                fail(f"{path}: unreadable line {line}")
            if words[4] == "0":
                continue
            for index, word in enumerate(words[5:]):
                if not word.startswith(">") and (low[index] is None or float(word) < low[index]):
                    low[index] = float(word)
        gaps.append(f"{level:6}" + "".join(" >10" if value is None else f" {value:.2f}" for value in low))
    lines += ["smallest gap from a clock net to fill, um: wire below, same, above; via below, same, above", *gaps]

    lines += ["", "flat timing, func, ns: setup hold"]
    for name in SETS:
        for corner in CORNERS:
            path = folder / f"timing_{name}_{corner}.rpt"
            found = re.search(rf"^RESULT func {corner} ({NUMBER}) {NUMBER} ({NUMBER}) ", text_of(path), re.M)
            if not found:
                fail(f"{path}: no result")
            lines.append(f"{name:9} {corner:5} {float(found[1]):+.3f} {float(found[2]):+.3f}")

    lines += ["", "clock arrival changes against unfilled, ps: largest and mean of late rise, then of early rise"]
    for name in SETS[1:]:
        for corner in CORNERS:
            path = folder / f"arrival_changes_{name}_{corner}.rpt"
            text = text_of(path)
            figures = []
            for edge in ("late_rise", "early_rise"):
                found = re.search(rf"^{edge} +smallest +{NUMBER} +largest +({NUMBER}) +mean +({NUMBER}) ", text, re.M)
                if not found:
                    fail(f"{path}: no {edge} line")
                figures += [float(found[1]), float(found[2])]
            lines.append(f"{name:9} {corner:5}" + "".join(f" {value:+7.2f}" for value in figures))

    lines += ["", "Metal4 fill alone against no fill, nets by where they run, fF"]
    for level in LEVELS:
        path = folder / f"probe_{level}.txt"
        text = text_of(path)
        for key in ("on the layer", "under or over its fill only", "away from it"):
            found = re.search(rf"^{key} +(\d+) nets, +(\d+) changed, .* in all ({NUMBER}) as fill and ({NUMBER}) grounded$",
                              text, re.M)
            if not found:
                fail(f"{path}: no line for the nets {key}")
            lines.append(f"{level:6} {key:28} {found[1]:>6} nets {found[2]:>6} changed {float(found[3]):9.1f} "
                         f"as fill {float(found[4]):9.1f} grounded")

    start = int(text_of(folder / "start").split()[0])
    lines += ["", f"elapsed {int(time.time()) - start} s"]
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
