#!/usr/bin/env python3
"""Verdict on the simulator's timing-check violation report."""

import argparse
import collections
import re
import sys

HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
SUMMARY = re.compile(r"^\[tchk\] timing checks \((?P<mode>[^)]*), unit 1ps\): "
                     r"(?P<violations>[0-9]+) violation\(s\) on (?P<instances>[0-9]+) instance\(s\)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the simulator's violation report")
    parser.add_argument("--log", help="the simulator's output, whose summary must agree with the report")
    parser.add_argument("--xgen", action="store_true", help="the run must have had notifier x-injection on")
    parser.add_argument("--show", type=int, default=10, help="violations listed in full")
    args = parser.parse_args()

    failures = []
    rows = []
    try:
        with open(args.report) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != HEADER:
                failures.append(f"unexpected report header: {' '.join(header)}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(HEADER) or not all(re.fullmatch(r"-?[0-9]+", fields[i]) for i in (0, 4, 5, 6, 7)):
                    failures.append(f"unparsed report line {number}: {line.rstrip()}")
                    continue
                rows.append(dict(zip(HEADER, fields)))
    except OSError as error:
        failures.append(f"no report: {error}")

    if args.log:
        summaries = []
        with open(args.log, errors="replace") as stream:
            for line in stream:
                if line.startswith("[tchk]"):
                    summaries.append(line.rstrip("\n"))
        if len(summaries) != 1:
            failures.append(f"{len(summaries)} timing-check summaries in the log, where one was expected")
        else:
            summary = SUMMARY.match(summaries[0])
            if not summary:
                failures.append(f"unparsed timing-check summary: {summaries[0]}")
            else:
                if int(summary.group("violations")) != len(rows):
                    failures.append(f"the log counts {summary.group('violations')} violations, the report {len(rows)}")
                if args.xgen and "x-injection ON" not in summary.group("mode"):
                    failures.append(f"notifier x-injection was not on ({summary.group('mode')})")
                print(f"timing checks: {summary.group('mode')}")

    groups = collections.OrderedDict()
    for row in rows:
        key = (row["instance"], row["cell"], row["check"])
        group = groups.setdefault(key, {"count": 0, "first": int(row["t"]), "worst": 0})
        group["count"] += 1
        group["worst"] = max(group["worst"], int(row["short_by"]))
    print(f"{len(rows)} violations on {len(set(key[0] for key in groups))} instances")
    if groups:
        print("count  first (ns)  worst (ps)  check       cell                instance")
        for (instance, cell, check), group in sorted(groups.items(), key=lambda item: item[1]["first"]):
            print(f"{group['count']:5d}  {group['first'] / 1000:10.3f}  {group['worst']:10d}  {check:10s}  {cell:18s}  {instance}")
        print("first violations: t, instance, check, reference and data event (ps), limit, short by")
        for row in rows[:args.show]:
            print(f"  {row['t']} {row['instance']} {row['check']} {row['t_ref']} {row['t_event']} {row['limit']} {row['short_by']}")
        failures.append(f"{len(rows)} timing-check violations")

    for reason in failures:
        print(f"TIMING CHECKS FAIL {reason}")
    if failures:
        return 1
    print("TIMING CHECKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
