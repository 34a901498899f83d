#!/usr/bin/env python3
"""The kit's filler tables on the whole GDS of a level, its placed partitions' fill included.

The top's sign-off DRC checks a copy of the top's layout without its partitions' shapes, so
it does not judge the fill rules between the top's own metal and a placed partition's fill
(README, Sign-off). This check runs the
kit's runner, unchanged, with only the tables of the fill rules (Activ, GatPoly, Metal1 to
Metal5, TopMetal1 and TopMetal2 filler) on the GDS as it is, and fails on any marker, on a
table whose rules its logs don't show, and on a run that ends in an error.

usage: fill_drc.py GDS TOPCELL OUT_DIR [THREADS]
"""

import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

TABLES = ["activfiller", "gatpolyfiller", "metalnfiller", "topmetal1filler", "topmetal2filler"]
# a rule of each table whose execution its log must show
FIRST_RULES = {"activfiller": "AFil.", "gatpolyfiller": "GFil.", "metalnfiller": "M1Fil.",
               "topmetal1filler": "TM1Fil.", "topmetal2filler": "TM2Fil."}

gds, topcell, out_dir = sys.argv[1:4]
gds = os.path.abspath(gds)
out_dir = os.path.abspath(out_dir)
threads = sys.argv[4] if len(sys.argv) > 4 else "1"
runner_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")


def fail(message):
    print(f"FAIL fill_drc: {message}")
    sys.exit(1)


if not os.path.isfile(gds):
    fail(f"no layout {gds}")
if os.path.isdir(out_dir):
    shutil.rmtree(out_dir)
os.makedirs(out_dir)

command = ["python3", "run_drc.py", f"--path={gds}", f"--topcell={topcell}", f"--mp={threads}",
           f"--run_dir={out_dir}"] + [f"--table={table}" for table in TABLES]
result = subprocess.run(command, cwd=runner_dir, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
open(os.path.join(out_dir, "runner.log"), "w").write(result.stdout)
print("\n".join(result.stdout.splitlines()[-3:]))
# the runner exits 1 when it finds markers, and otherwise on an error
if result.returncode not in (0, 1):
    fail(f"the kit's runner exited with {result.returncode}")

# The runner writes a log for each table, or one for a group of tables. With one job it
# leaves a report of the same name; with several it merges the reports into one, named
# *_full.lyrdb, and keeps the tables' own reports only where they hold markers.
reports = [name for name in os.listdir(out_dir) if name.endswith("_full.lyrdb")]
if not reports:
    reports = [name for name in os.listdir(out_dir) if name.endswith(".lyrdb")]
logs = [name for name in os.listdir(out_dir)
        if name.endswith(".log") and name != "runner.log" and not name.startswith("drc_run_")]
if not reports or not logs:
    fail("the runner left no report or no log of a table")
executed = "".join(open(os.path.join(out_dir, name)).read() for name in logs)
for table in TABLES:
    if f"Executing rule {FIRST_RULES[table]}" not in executed:
        fail(f"the logs show no rule of table {table}")
counts = {}
for name in reports:
    for item in ElementTree.parse(os.path.join(out_dir, name)).getroot().iter("item"):
        rule = item.findtext("category").strip("'")
        counts[rule] = counts.get(rule, 0) + 1

total = sum(counts.values())
if result.returncode == 1 and total == 0:
    fail("the runner reported markers that no table's report holds")
print(f"tables {len(TABLES)}, markers {total}")
for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count}")
if total:
    fail(f"{total} markers in {len(counts)} rules")
print(f"PASS fill_drc {topcell}")
