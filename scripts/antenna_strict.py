#!/usr/bin/env python3
"""Antenna check of a GDS in which a diffusion protects a gate only from the metal that joins it.

The kit's antenna deck decides once per net whether a diode is present, over the whole
stack, so a gate whose only diffusion joins above Metal1 is judged against the diode
limit on every metal. The run-time copy written here gives each metal's area to the
gate only while no diffusion is joined up to that metal, and judges every net against
the limit without a diode.

usage: antenna_strict.py GDS TOPCELL OUT_DIR [THREADS]
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# klayout takes a relative report path from the layout's folder
gds, topcell, out_dir = sys.argv[1:4]
gds = os.path.abspath(gds)
out_dir = os.path.abspath(out_dir)
threads = sys.argv[4] if len(sys.argv) > 4 else "1"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
decks = os.path.join(kit, "tech", "drc", "rule_decks")
os.makedirs(out_dir, exist_ok=True)
deck_out = os.path.join(out_dir, "antenna_strict.drc")
report = os.path.join(out_dir, "antenna_strict.lyrdb")
log = os.path.join(out_dir, "antenna_strict.log")


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


def replace_once(text, pattern, replacement):
    new_text, count = re.subn(pattern, replacement, text)
    if count != 1:
        fail(f"kit deck has {count} matches of {pattern!r}, expected 1")
    return new_text


if not os.path.isfile(gds):
    fail(f"no layout {gds}")

deck = open(os.path.join(decks, "antenna.drc")).read()

# per-metal ratios see the diffusions joined so far
deck = replace_once(deck, r"\{ var => eval\(layer\.to_s\) \}",
                    "{ 'd' => diode, var => eval(layer.to_s) }")
deck = replace_once(deck, r"\"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)\"",
                    "\"put('#{ratio_name}', area(d) > #{drc_rules['Ant_g'].to_f} ? 0 : area(#{var}) / area)\"")

# no net counts as protected over the whole stack
deck = replace_once(deck, r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)", "put('has_diode', 0)")
open(deck_out, "w").write(deck)

for stale in (report, log):
    if os.path.exists(stale):
        os.remove(stale)
command = ["klayout", "-b", "-r", deck_out,
           "-rd", f"input={gds}", "-rd", f"topcell={topcell}", "-rd", f"report={report}",
           "-rd", f"log={log}", "-rd", f"threads={threads}",
           "-rd", f"drc_json_default={os.path.join(decks, 'sg13g2_tech_default.json')}",
           "-rd", f"drc_json={os.path.join(kit, 'python', 'sg13g2_pycell_lib', 'sg13g2_tech_mod.json')}"]
result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
output_lines = result.stdout.splitlines()
print("\n".join(output_lines[-3:]))
if result.returncode != 0:
    fail(f"klayout exited with {result.returncode}")
if not any("Executing rule Ant.i" in line for line in output_lines):
    fail("the deck did not reach its last rule")
if not os.path.isfile(report):
    fail(f"no report {report}")

# markers by rule
database = ElementTree.parse(report).getroot()
rules = [category.findtext("name") for category in database.iter("category")]
if "Ant.b_Metal1" not in rules:
    fail("report lists no Ant.b rules")
counts = {}
for item in database.iter("item"):
    rule = item.findtext("category").strip("'")
    counts[rule] = counts.get(rule, 0) + 1

print(f"rules {len(rules)}, markers {sum(counts.values())}")
for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count}")
if counts:
    fail(f"{sum(counts.values())} markers in {len(counts)} rules")
print(f"PASS antenna_strict {topcell}")
