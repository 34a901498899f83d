#!/usr/bin/env python3
"""Excerpts of sign-off logs for the run records: the command, each check's line, failed and
open items, figures and the verdict, lines over 300 characters cut.

usage: signoff_excerpt.py TITLE LOG... > runs/signoff_COMMIT.txt
Each LOG is a log under build/signoff_logs, headed by its file name.
"""

import os
import re
import sys

KEEP = re.compile(r"^(signoff run |(PASS|FAIL|OPEN|N/A|ERROR)  |\s+(fail|open) |figures: |SIGNOFF )")

title, logs = sys.argv[1], sys.argv[2:]
if not logs:
    sys.exit("usage: signoff_excerpt.py TITLE LOG...")
print(title)
for log in logs:
    lines = [line.rstrip("\n") for line in open(log, errors="replace")]
    kept = [line[:300] for line in lines if KEEP.match(line)]
    if not any(line.startswith("SIGNOFF ") for line in kept):
        sys.exit(f"{log}: no verdict line")
    print()
    print(f"== {os.path.basename(log)[:-4]}")
    print("\n".join(kept))
