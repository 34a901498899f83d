import re
import sys
import xml.etree.ElementTree as ElementTree

# The kit's density deck flags an 800 um window by its density over the whole window, so a
# window that straddles the top's notch counts the notch as empty. For each flagged window
# the deck's report also gives the density within the outline, which must meet the minimum.
WINDOW_RULES = re.compile(r"^(AFil\.g2|M[1-5]Fil\.h)$")
FIELDS = ("window_area_um2", "layer_area_um2", "ratio_percent", "limit_percent")

if len(sys.argv) != 2:
    sys.exit("usage: density_windows.py DENSITY_REPORT")
try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"FAIL density_windows: no readable report: {error}")
    sys.exit(1)
if root.find("categories") is None or root.find("items") is None:
    print(f"FAIL density_windows: {sys.argv[1]} is no marker database")
    sys.exit(1)

worst = {}
needs = {}
misses = []
for item in root.iterfind("items/item"):
    rule = item.findtext("category", "").strip("'")
    if not WINDOW_RULES.match(rule):
        continue
    text = " ".join(value.text or "" for value in item.iterfind("values/value"))
    figures = {}
    for field in FIELDS:
        found = re.search(rf"{field}\s*:\s*([-\d.]+)", text)
        if not found:
            print(f"FAIL density_windows: a {rule} marker has no {field}")
            sys.exit(1)
        figures[field] = float(found[1])
    window = re.search(r"window_bbox_um\s*:\s*(\(([-\d.]+),([-\d.]+)\) - \(([-\d.]+),([-\d.]+)\))", text)
    if not window:
        print(f"FAIL density_windows: a {rule} marker has no window_bbox_um")
        sys.exit(1)
    place = window[1]
    x1, y1, x2, y2 = (float(window[index]) for index in range(2, 6))
    whole = (x2 - x1) * (y2 - y1)
    ratio = 100 * figures["layer_area_um2"] / figures["window_area_um2"]
    if abs(ratio - figures["ratio_percent"]) > 0.01:
        print(f"FAIL density_windows: {rule} at {place} gives {figures['ratio_percent']}%, its areas {ratio:.3f}%")
        sys.exit(1)
    # density that the part of the window outside the outline needs for the whole to meet the minimum
    if whole - figures["window_area_um2"] <= 0:
        print(f"FAIL density_windows: {rule} at {place} lies within the outline")
        sys.exit(1)
    need = 100 * (figures["limit_percent"] / 100 * whole - figures["layer_area_um2"]) / (whole - figures["window_area_um2"])
    if rule not in needs or need > needs[rule][0]:
        needs[rule] = (need, place, whole - figures["window_area_um2"])
    if rule not in worst or ratio < worst[rule][0]:
        worst[rule] = (ratio, place, figures["window_area_um2"], figures["limit_percent"])
    if ratio < figures["limit_percent"]:
        misses.append(f"{rule} at {place}: {ratio:.2f}% within the outline, minimum {figures['limit_percent']}%")

for rule, (ratio, place, area, limit) in sorted(worst.items()):
    print(f"{rule}: worst flagged window {place}, {ratio:.2f}% over its {area:.0f} um2 within the outline, minimum {limit}%")
for rule, (need, place, area) in sorted(needs.items()):
    print(f"{rule}: the neighbour's {area:.0f} um2 of window {place} need at least {need:.1f}% for the window to meet its minimum")
if not worst:
    print("no window markers in the report")
for miss in misses:
    print(f"FAIL {miss}")
print(f"{'FAIL' if misses else 'PASS'} density_windows")
sys.exit(1 if misses else 0)
