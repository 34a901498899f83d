#!/usr/bin/env python3
"""Verdict on the simulator's SDF annotation of one run."""

import argparse
import re
import sys

NUMBER = r"([0-9]+)"
SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<side>Min|Typ|Max), scope (?P<scope>\S+)\): "
    rf"cells {NUMBER}/{NUMBER} matched \({NUMBER} not found, {NUMBER} CELLTYPE mismatch\); "
    rf"IOPATH {NUMBER} \({NUMBER} applied\); "
    rf"INTERCONNECT/PORT {NUMBER} \({NUMBER} applied, {NUMBER} unresolved\); "
    rf"TIMINGCHECK {NUMBER} \({NUMBER} applied\); "
    rf"empty selected delval components {NUMBER}; "
    rf"negative delays clamped {NUMBER}; "
    rf"skipped constructs {NUMBER}; "
    rf"parse errors {NUMBER}; "
    rf"NTC \(31\.9\) {NUMBER} delayed nets shifted on {NUMBER} instances \(max {NUMBER} ticks\), "
    rf"{NUMBER} check offsets \({NUMBER} looser than their own limit from sharing\), {NUMBER} infeasible"
    rf"(?:; coverage: {NUMBER} of {NUMBER} annotatable instances fully annotated "
    rf"\({NUMBER} partial, {NUMBER} not, {NUMBER} path rows at default\))?$")
NOT_APPLIED = re.compile(r"^poppy: warning: (\S+): ([0-9]+) entries were not applied$")
COVERAGE_ROW = re.compile(r"^([a-z][a-z ]*[a-z])\t([0-9]+)\t([0-9]+)\t([0-9]+)$")
NET_ARCS = ("internal net arcs", "net arcs from primary inputs", "net arcs to primary outputs")


def read_allowed(path):
    allowed = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].strip():
                raise ValueError(f"{path}:{number}: a kind and its reason, separated by a tab")
            allowed[fields[0]] = fields[1]
    return allowed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the simulator's output")
    parser.add_argument("--allowed", required=True, help="kinds that may be nonzero, each with its reason")
    parser.add_argument("--coverage", help="the timer's count of the netlist's arcs and how many the SDF covers")
    parser.add_argument("--sdf", help="the SDF that the run must have read")
    args = parser.parse_args()

    allowed = read_allowed(args.allowed)
    failures = []
    counts = {}
    summaries = []
    warnings = []
    strays = []
    with open(args.log, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("[sdf]"):
                summaries.append(line)
            elif NOT_APPLIED.match(line):
                warnings.append(NOT_APPLIED.match(line))
            elif re.search(r"\bsdf\b|\.sdf\b|SDF", line):
                strays.append(line)

    if len(summaries) != 1:
        failures.append(f"{len(summaries)} SDF summaries in the log, where one was expected")
    for line in strays:
        failures.append(f"unparsed SDF message: {line}")
    match = SUMMARY.match(summaries[0]) if len(summaries) == 1 else None
    if len(summaries) == 1 and not match:
        failures.append(f"unparsed SDF summary: {summaries[0]}")

    if match:
        values = [int(value) if value is not None else None for value in match.groups()[3:]]
        (matched, cells, not_found, mismatched, iopaths, iopaths_applied, interconnects, interconnects_applied,
         unresolved, checks, checks_applied, empty, clamped, skipped, parse_errors, shifted, shifted_instances,
         most_ticks, offsets, looser, infeasible, full, annotatable, partial, missing, default_rows) = values
        if args.sdf and match.group("file") != args.sdf:
            failures.append(f"the run read {match.group('file')}, not {args.sdf}")
        # The simulator leaves the coverage clause out when every annotatable instance is fully
        # annotated; a run with any instance partly or not annotated prints it.
        if full is None:
            partial = missing = default_rows = 0
        counts = {
            "cells not matched": cells - matched,
            "cells not found": not_found,
            "cells of another CELLTYPE": mismatched,
            "IOPATH entries not applied": iopaths - iopaths_applied,
            "INTERCONNECT entries not applied": interconnects - interconnects_applied,
            "INTERCONNECT entries unresolved": unresolved,
            "TIMINGCHECK entries not applied": checks - checks_applied,
            "empty selected delay values": empty,
            "negative delays clamped": clamped,
            "skipped constructs": skipped,
            "parse errors": parse_errors,
            "timing limits loosened by shared delayed signals": looser,
            "negative timing checks without a solution": infeasible,
            "instances partly annotated": partial,
            "instances not annotated": missing,
            "path rows at their default delay": default_rows,
        }
        print(f"SDF {match.group('file')} ({match.group('side')}, scope {match.group('scope')}): "
              f"{matched} cells, {iopaths_applied} IOPATH, {interconnects_applied} INTERCONNECT, "
              f"{checks_applied} TIMINGCHECK applied")

    not_applied = sum(int(warning.group(2)) for warning in warnings)
    counts["entries not applied"] = not_applied

    if args.coverage:
        rows = {}
        with open(args.coverage) as stream:
            for line in stream:
                row = COVERAGE_ROW.match(line.rstrip("\n"))
                if not row:
                    failures.append(f"unparsed coverage line: {line.rstrip()}")
                    continue
                rows[row.group(1)] = [int(value) for value in row.groups()[1:]]
        for kind in ("cell arcs",) + NET_ARCS:
            if kind not in rows:
                failures.append(f"no row '{kind}' in {args.coverage}")
        for kind, (total, annotated, missing) in rows.items():
            counts[f"netlist {kind} without an SDF value"] = missing
        if match and all(kind in rows for kind in ("cell arcs",) + NET_ARCS):
            net_arcs = sum(rows[kind][0] for kind in NET_ARCS)
            if interconnects_applied != net_arcs:
                failures.append(f"{interconnects_applied} INTERCONNECT entries applied, where the netlist has {net_arcs} net arcs")
            if iopaths_applied < rows["cell arcs"][0]:
                failures.append(f"{iopaths_applied} IOPATH entries applied, fewer than the netlist's {rows['cell arcs'][0]} cell arcs")

    for kind, count in counts.items():
        if count == 0:
            continue
        if kind in allowed:
            print(f"allowed: {kind}: {count} ({allowed[kind]})")
        else:
            failures.append(f"{kind}: {count}")

    for reason in failures:
        print(f"SDF ANNOTATION FAIL {reason}")
    if failures:
        return 1
    print("SDF ANNOTATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
