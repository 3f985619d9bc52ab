#!/usr/bin/env python3
"""Router violations and slack of the routed design, held to zero unless signoff/pending lists them."""
import re
import sys

drc_path, finish_path, pending_path = sys.argv[1], sys.argv[2], sys.argv[3]


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        print(f"routed checks: cannot read {path}: {error}")
        sys.exit(1)


def figure(text, pattern, path):
    match = re.search(pattern, text, re.M)
    if not match:
        print(f"routed checks: no line matching '{pattern}' in {path}")
        sys.exit(1)
    return float(match.group(1))


pending = set()
try:
    for line in open(pending_path):
        if line.split():
            pending.add(line.split()[0])
except OSError:
    pass

drc = read(drc_path)
finish = read(finish_path)
violations = len(re.findall(r"^violation type:", drc, re.M))
setup_slack = figure(finish, r"^worst slack max\s+(-?[0-9.]+)", finish_path)
setup_count = figure(finish, r"^setup violation count\s+([0-9]+)", finish_path)
hold_count = figure(finish, r"^hold violation count\s+([0-9]+)", finish_path)

# Each figure with its pending key
results = [
    ("router_violations", violations == 0, f"{violations} router violations left"),
    ("routed_setup_slack", setup_slack >= 0 and setup_count == 0,
     f"worst setup slack {setup_slack:.1f} ps, {setup_count:.0f} setup violations"),
    ("routed_hold", hold_count == 0, f"{hold_count:.0f} hold violations"),
]
failed = False
for key, met, text in results:
    if met:
        print(f"routed checks: {text}")
    elif key in pending:
        print(f"routed checks: {text}, listed in {pending_path} under {key}")
    else:
        print(f"routed checks: {text}, not listed in {pending_path}")
        failed = True
sys.exit(1 if failed else 0)
