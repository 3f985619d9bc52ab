#!/usr/bin/env python3
"""SLVT share of the standard cells and utilization of a placed or routed isp_top."""

import argparse
import collections
import re
import sys

from check_floorplan import platform_lefs, read_def, read_masters, utilization

SLVT_LIMIT = 35.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the placed or routed design")
    arguments = parser.parse_args()

    masters = read_masters(platform_lefs())
    design = read_def(arguments.layout)
    failures = []

    # Vt mix over the logic cells; taps, fillers and decaps carry no logic
    counts = collections.Counter()
    for master, _ in design["components"].values():
        if master not in masters:
            failures.append("cell %s is in no LEF that was read" % master)
            continue
        if masters[master]["block"] or PHYSICAL_ONLY.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            failures.append("cell %s has no Vt flavour in its name" % master)
            continue
        counts[flavour.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        failures.append("no standard cells in %s" % arguments.layout)
    else:
        for name, key in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
            print("%-4s %7d cells  %5.1f%%" % (name, counts[key], 100.0 * counts[key] / cells))
        share = 100.0 * counts["SL"] / cells
        if share > SLVT_LIMIT:
            failures.append("SLVT share %.1f%% of %d cells is over %.0f%%" % (share, cells, SLVT_LIMIT))

    # Utilization of the logic and the macros; fill and decap cells only
    # take up what is left
    if not failures:
        logic = dict(design)
        logic["components"] = {name: item for name, item in design["components"].items()
                               if not PHYSICAL_ONLY.match(item[0])}
        print("utilization: %.2f%% of the core (cells and macros; taps, fill and decaps left out)"
              % utilization(logic, masters))

    for failure in failures[:20]:
        print("FAIL: " + failure)
    print("cell figures: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
