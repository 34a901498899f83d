#!/usr/bin/env python3
"""Verdict of one timing-simulation run of the bench, and the table of all runs."""

import argparse
import re
import sys

# lines that the simulator, its compiler or the harness print, not the bench
FOREIGN = re.compile(r"^(\[sdf\] |\[tchk\] |poppy: |HARNESS |\S+:[0-9]+: warning: )")
COLUMNS = ["corner", "run", "verdict", "wall_s", "threads", "reasons"]


def bench_lines(path):
    with open(path, errors="replace") as stream:
        return [line.rstrip("\n") for line in stream if line.strip() and not FOREIGN.match(line)]


def verdict_line(path, word):
    """The PASS or FAIL line that a checker left in its output."""
    try:
        with open(path, errors="replace") as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError:
        return None, [f"no output of the {word.lower()} check"]
    failed = [line for line in lines if line.startswith(f"{word} FAIL")]
    passed = [line for line in lines if line == f"{word} PASS"]
    if failed:
        return False, failed
    if len(passed) != 1:
        return False, [f"no verdict in {path}"]
    return True, []


def run(args):
    reasons = []
    lines = bench_lines(args.log)
    if not lines or lines[-1] != "BENCH PASS":
        reasons.append(f"the bench's last line is not BENCH PASS: {lines[-1] if lines else 'no output'}")
    reasons += [line for line in lines if re.search(r"^(BENCH FAIL|%Error|%Fatal|error:)|^\S+:[0-9]+: error:", line)][:10]

    rtl = bench_lines(args.rtl)
    if not rtl or rtl[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in rtl):
        reasons.append(f"the RTL run {args.rtl} did not pass")
    figures = [line for line in lines if line.startswith("FIGURE ")]
    expected = [line for line in rtl if line.startswith("FIGURE ")]
    if figures != expected:
        reasons.append(f"FIGURE lines differ from the RTL's: {figures} against {expected}")

    with open(args.log, errors="replace") as stream:
        harness = [line.rstrip("\n") for line in stream if line.startswith("HARNESS ")]
    if "HARNESS PASS" not in harness:
        reasons.append("no HARNESS PASS")
    reasons += [line for line in harness if line.startswith("HARNESS FAIL")][:10]

    for path, word in ((args.annotation, "SDF ANNOTATION"), (args.tchk, "TIMING CHECKS")):
        passed, lines_failed = verdict_line(path, word)
        if not passed:
            reasons += lines_failed

    try:
        status = open(args.status).read().strip()
    except OSError:
        status = "missing"
    if status != "0":
        reasons.append(f"simulator exit status {status}")

    wall = open(args.wall).read().strip() if args.wall else "-"
    verdict = "FAIL" if reasons else "PASS"
    row = [args.corner, args.name, verdict, wall, str(args.threads), "; ".join(reasons)]
    with open(args.row, "w") as stream:
        stream.write("\t".join(row) + "\n")
    print(f"{args.corner} {args.name}: {verdict}, {wall} s on {args.threads} threads")
    for reason in reasons:
        print(f"  {reason}")
    return 0 if verdict == "PASS" else 1


def table(args):
    failed = 0
    rows = []
    for path in args.rows:
        try:
            with open(path) as stream:
                fields = stream.readline().rstrip("\n").split("\t")
        except OSError:
            fields = []
        if len(fields) != len(COLUMNS):
            rows.append(["-", path, "FAIL", "-", "-", "no row"])
        else:
            rows.append(fields)
    print(f"{'corner':6}  {'run':9}  {'verdict':7}  {'wall (s)':>8}  {'threads':>7}  reasons")
    for corner, name, verdict, wall, threads, reasons in rows:
        print(f"{corner:6}  {name:9}  {verdict:7}  {wall:>8}  {threads:>7}  {reasons[:300]}")
        failed += verdict != "PASS"
    print(f"{len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    one = modes.add_parser("run")
    one.add_argument("--name", required=True)
    one.add_argument("--corner", required=True)
    one.add_argument("--log", required=True)
    one.add_argument("--rtl", required=True, help="the simulator's log of the same run on the RTL")
    one.add_argument("--annotation", required=True, help="output of sdf_annotation_check.py")
    one.add_argument("--tchk", required=True, help="output of tchk_verdict.py")
    one.add_argument("--status", required=True, help="file with the simulator's exit status")
    one.add_argument("--wall", help="file with the run's wall time in seconds")
    one.add_argument("--threads", type=int, required=True)
    one.add_argument("--row", required=True)
    many = modes.add_parser("table")
    many.add_argument("rows", nargs="+")
    args = parser.parse_args()
    return run(args) if args.mode == "run" else table(args)


if __name__ == "__main__":
    sys.exit(main())
