#!/usr/bin/env python3
"""Worst setup slack after detailed placement, held to zero unless signoff/pending lists it."""
import re
import sys

report_path, pending_path = sys.argv[1], sys.argv[2]
key = "placed_setup_slack"

try:
    text = open(report_path).read()
except OSError as error:
    print(f"placed slack: cannot read {report_path}: {error}")
    sys.exit(1)

match = re.search(r"^worst slack max\s+(-?[0-9.]+)", text, re.M)
if not match:
    print(f"placed slack: no 'worst slack max' line in {report_path}")
    sys.exit(1)
slack_ps = float(match.group(1))
print(f"placed slack: worst setup slack at the slow corner {slack_ps:.1f} ps")

listed = False
try:
    for line in open(pending_path):
        if line.split() and line.split()[0] == key:
            listed = True
except OSError:
    pass

if slack_ps >= 0:
    if listed:
        print(f"placed slack: met, but still listed in {pending_path} under {key}; remove the row")
        sys.exit(1)
    sys.exit(0)

if listed:
    print(f"placed slack: negative, listed in {pending_path} under {key}")
    sys.exit(0)
print(f"placed slack: negative and not listed in {pending_path}")
sys.exit(1)
