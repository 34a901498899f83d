#!/usr/bin/env python3
"""The kit's DRC decks, the main rules and the extra ones, on windows cut out of a level's GDS.

The extra rules run on one core and take hours on the whole top, so they run here on windows
of WINDOW um where the top's shapes meet its partitions' shapes: each partition's corners and
the middles of its edges, each supply tap, and any points given. The windows are cut from
the GDS with their hierarchy, set side by side 50 um apart in a layout of their own, and
checked flat by the kit's runner, unchanged, without the density rules, which a window
can't judge. A marker within CUT um of a window's edge that cuts the layout (one inside the
top cell's box) may come from the cut itself (a shape cut short), so it is listed apart and
not judged; any other marker fails, as do a runner error and a run that leaves no report.

usage: kit_drc_windows.py GDS TOPCELL PARTITION OUT_DIR THREADS [X,Y ...]
"""

import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WINDOW = 100.0
GAP = 50.0
CUT = 5.0
COLUMNS = 8

gds, topcell, partition, out_dir, threads = sys.argv[1:6]
points = [tuple(float(value) for value in point.split(",")) for point in sys.argv[6:]]
gds = os.path.abspath(gds)
out_dir = os.path.abspath(out_dir)
runner_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")


def fail(message):
    print(f"FAIL kit_drc_windows: {message}")
    sys.exit(1)


if not os.path.isfile(gds):
    fail(f"no layout {gds}")
if os.path.isdir(out_dir):
    shutil.rmtree(out_dir)
os.makedirs(out_dir)

layout = db.Layout()
layout.read(gds)
top = layout.cell(topcell)
if top is None:
    fail(f"no cell {topcell} in {gds}")

# window centres, each with its name
centres = []
for instance in top.each_inst():
    if instance.cell.name != partition:
        continue
    box = instance.dbbox()
    name = f"{partition} at ({box.left:.2f}, {box.bottom:.2f})"
    xs = (box.left, box.center().x, box.right)
    ys = (box.bottom, box.center().y, box.top)
    for x in xs:
        for y in ys:
            if (x, y) != (xs[1], ys[1]):
                centres.append((f"{name}, edge point ({x:.2f}, {y:.2f})", x, y))
if not centres:
    fail(f"no instance of {partition} in {topcell}")
pin_layer = layout.find_layer(134, 2)
if pin_layer is None:
    fail("no TopMetal2 pin shapes")
taps = [shape.dbbox() for shape in top.shapes(pin_layer).each()]
if not taps:
    fail("no supply taps")
for box in taps:
    centres.append((f"tap at ({box.center().x:.2f}, {box.center().y:.2f})", box.center().x, box.center().y))
for x, y in points:
    centres.append((f"point ({x:.3f}, {y:.3f})", x, y))

# windows on a 1 um grid, clipped to the top cell's box, set side by side on a 1 um grid
outline = top.dbbox()
windows = []
holder = layout.create_cell("kit_drc_windows")
for index, (name, x, y) in enumerate(centres):
    left = max(outline.left, min(outline.right - WINDOW, round(x - WINDOW / 2)))
    bottom = max(outline.bottom, min(outline.top - WINDOW, round(y - WINDOW / 2)))
    window = db.DBox(left, bottom, left + WINDOW, bottom + WINDOW)
    clip = layout.clip(top.cell_index(), window)
    slot_x = (index % COLUMNS) * (WINDOW + GAP)
    slot_y = (index // COLUMNS) * (WINDOW + GAP)
    holder.insert(db.DCellInstArray(clip, db.DTrans(slot_x - left, slot_y - bottom)))
    windows.append((name, window, slot_x, slot_y))
    print(f"window {index}: {name}: {window}")
cut_gds = os.path.join(out_dir, "windows.gds")
options = db.SaveLayoutOptions()
options.select_cell(holder.cell_index())
layout.write(cut_gds, options)

command = ["python3", "run_drc.py", f"--path={cut_gds}", "--topcell=kit_drc_windows", f"--mp={threads}",
           f"--run_dir={out_dir}", "--run_mode=flat", "--no_density"]
result = subprocess.run(command, cwd=runner_dir, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
open(os.path.join(out_dir, "runner.log"), "w").write(result.stdout)
print("\n".join(result.stdout.splitlines()[-3:]))
if result.returncode not in (0, 1):
    fail(f"the kit's runner exited with {result.returncode}")
logs = [name for name in os.listdir(out_dir)
        if name.endswith(".log") and name != "runner.log" and not name.startswith("drc_run_")]
if not any("maximal" in name for name in logs):
    fail("no log of the extra rules")
reports = [name for name in os.listdir(out_dir) if name.endswith("_full.lyrdb")]
if not reports:
    reports = [name for name in os.listdir(out_dir) if name.endswith(".lyrdb")]
if not reports:
    fail("the runner left no report")
# every rule of the extra deck must stand in the reports, markers or not
extra_deck = os.path.join(runner_dir, "rule_decks", "sg13g2_maximal.drc")
extra_rules = set(re.findall(r'output\("([^"]+)"', open(extra_deck).read()))
reported = set()
for report in reports:
    for category in ElementTree.parse(os.path.join(out_dir, report)).getroot().iter("category"):
        name = category.findtext("name")
        if name:
            reported.add(name.strip("'"))
missing = sorted(extra_rules - reported)
if not extra_rules or missing:
    fail(f"{len(missing)} of the extra deck's {len(extra_rules)} rules are not in the reports, such as {missing[:3]}")
print(f"rules of the extra deck in the reports: {len(extra_rules)}")

number = re.compile(r"-?\d+(?:\.\d+)?")
inside = {}
at_cut = {}
for report in reports:
    for item in ElementTree.parse(os.path.join(out_dir, report)).getroot().iter("item"):
        rule = item.findtext("category").strip("'")
        text = " ".join(value.text or "" for value in item.iter("value"))
        values = [float(value) for value in number.findall(text.split(":", 1)[-1])]
        if len(values) < 2:
            fail(f"a marker of {rule} without coordinates: {text!r}")
        xs, ys = values[0::2], values[1::2]
        slot = (int(min(xs) // (WINDOW + GAP)), int(min(ys) // (WINDOW + GAP)))
        index = slot[1] * COLUMNS + slot[0]
        if index >= len(windows):
            fail(f"a marker of {rule} outside every window: {text!r}")
        name, window, slot_x, slot_y = windows[index]
        near = ((window.left > outline.left and min(xs) - slot_x < CUT)
                or (window.right < outline.right and slot_x + WINDOW - max(xs) < CUT)
                or (window.bottom > outline.bottom and min(ys) - slot_y < CUT)
                or (window.top < outline.top and slot_y + WINDOW - max(ys) < CUT))
        where = f"({min(xs) - slot_x + window.left:.3f}, {min(ys) - slot_y + window.bottom:.3f})"
        (at_cut if near else inside).setdefault(rule, []).append(f"{name}, {where}")

print(f"windows {len(windows)} of {WINDOW:.0f} um, reports {len(reports)}")
for label, markers in (("within the windows", inside), (f"within {CUT:.0f} um of a cut, not judged", at_cut)):
    print(f"markers {label}: {sum(len(found) for found in markers.values())}")
    for rule, found in sorted(markers.items()):
        print(f"  {rule}: {len(found)}, first at {found[0]}")
if inside:
    fail(f"{sum(len(found) for found in inside.values())} markers within the windows")
print(f"PASS kit_drc_windows {topcell}")
