#!/usr/bin/env python3
import sys

from spef_compare import read_spef

if len(sys.argv) != 5:
    sys.exit("usage: fill_layer_probe.py WITHOUT_FILL.spef PROBE_FILL.spef PROBE_GROUNDED.spef PROBE_NETS.txt")
without = read_spef(sys.argv[1])
probe = read_spef(sys.argv[2])
grounded = read_spef(sys.argv[3])

nets = {}
try:
    with open(sys.argv[4]) as listing:
        for line_number, line in enumerate(listing, 1):
            words = line.split()
            if len(words) != 3 or words[1] not in ("0", "1"):
                sys.exit(f"fill_layer_probe: {sys.argv[4]}:{line_number}: unreadable line {line.strip()}")
            nets[words[0].replace("\\", "")] = (words[1] == "1", float(words[2]))
except OSError as error:
    sys.exit(f"fill_layer_probe: {error}")
missing = set(without) - set(nets) | set(without) ^ set(probe) | set(without) ^ set(grounded)
if missing:
    sys.exit(f"fill_layer_probe: {len(missing)} nets are not in all four files, such as {sorted(missing)[0]}")

# nets without wires are listed but not extracted
unextracted = set(nets) - set(without)
if any(nets[name] != (False, 0.0) for name in unextracted):
    sys.exit("fill_layer_probe: a net that runs against the fill is not extracted")
for name in unextracted:
    del nets[name]

groups = {"on the layer": [], "under or over its fill only": [], "away from it": []}
for name, (on_layer, overlap) in nets.items():
    change = probe[name][0] - without[name][0]
    if on_layer:
        key = "on the layer"
    elif overlap > 0:
        key = "under or over its fill only"
    else:
        key = "away from it"
    groups[key].append((abs(change), overlap, name, change, grounded[name][0] - without[name][0]))

print("nets by where they run against the probe layer's fill, capacitance change in fF, as fill and as grounded shapes")
for key, rows in groups.items():
    changed = [row for row in rows if row[0] > 1e-6]
    largest = max(rows, default=(0.0, 0.0, "-"))
    added = sum(row[3] for row in rows)
    added_grounded = sum(row[4] for row in rows)
    print(f"{key:28s} {len(rows):6d} nets, {len(changed):6d} changed, largest {largest[0]:.4f} ({largest[2]}), "
          f"in all {added:.1f} as fill and {added_grounded:.1f} grounded")
    if key == "under or over its fill only" and rows:
        widest = max(rows, key=lambda row: row[1])
        print(f"{'':28s} {sum(row[1] for row in rows):.0f} um2 of wire under or over fill in all, "
              f"most {widest[1]:.1f} um2 on {widest[2]} ({widest[3]:+.4f} fF as fill, {widest[4]:+.4f} grounded)")
