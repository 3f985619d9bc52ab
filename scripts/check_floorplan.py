#!/usr/bin/env python3
"""Holds a placed isp_top and the flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys

TARGET_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
SHORTEST_ROW_UM = 14.0
# Die fixed at the RTL freeze (um)
FROZEN_DIE_UM = (376.542, 252.450)
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = "M7"
PIN_SIDES = {
    "west": ("smp_", "job_", "clk", "rst_n"),
    "east": ("res_",),
    "south": ("apb_", "pclk", "presetn", "scan_"),
}
# Setup repair can also put a clock inverter (CKINVDC) on a data net.
THROUGH_CELLS = re.compile(r"^(BUF|HB|INV|CKINVDC)")


def platform_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
    names += ["fakeram_256x128.lef", "fakeram7_64x256.lef"]
    return [os.path.join(platform, name) for name in names]


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"block": False, "size": (0.0, 0.0)}
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                masters[name]["block"] = True
    return masters


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * step))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for item in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item.group(3))
        location = (int(placed.group(1)), int(placed.group(2)), placed.group(3)) if placed else None
        design["components"][item.group(1)] = (item.group(2), location)
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for item in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        if "+ SPECIAL" in item.group(3):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item.group(3))
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item.group(3))
        box = None
        if shape and placed:
            x, y = int(placed.group(1)), int(placed.group(2))
            box = (x + int(shape.group(2)), y + int(shape.group(3)), x + int(shape.group(4)), y + int(shape.group(5)))
        design["pins"][item.group(1)] = {
            "net": item.group(2),
            "layer": shape.group(1) if shape else None,
            "box": box,
        }
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for item in re.finditer(r"- (\S+)(.*?);", section, re.S):
        design["nets"][item.group(1)] = re.findall(r"\( (\S+) (\S+) \)", item.group(2).split("+")[0])
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows))


def utilization(design, masters):
    """Cells and macros over the core, taps left out, in percent."""
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_box(design)
    row_height = min(masters[master]["size"][1] for master, _ in design["components"].values()
                     if not masters[master]["block"])
    area = 0.0
    for master, _ in design["components"].values():
        if master.startswith("TAPCELL"):
            continue
        width, height = masters[master]["size"]
        area += width * height
    core = (x1 - x0) / dbu * ((y1 - y0) / dbu + row_height)
    return 100.0 * area / core


# The outline was sized at 62% for the netlist of the RTL freeze and stays
# fixed for later netlists. One that fills it beyond the tolerance has
# outgrown the room planned for it; one that fills it less leaves room over.
def check_utilization(design, masters, failures):
    value = utilization(design, masters)
    print("utilization at the floorplan: %.2f%% (planned %.0f%%, at most %.0f%%)"
          % (value, TARGET_UTILIZATION, TARGET_UTILIZATION + UTILIZATION_TOLERANCE))
    if value > TARGET_UTILIZATION + UTILIZATION_TOLERANCE:
        failures.append("utilization %.2f%% is above %.0f%%, the planned %.0f%% and %.1f over"
                        % (value, TARGET_UTILIZATION + UTILIZATION_TOLERANCE, TARGET_UTILIZATION,
                           UTILIZATION_TOLERANCE))
    elif value < TARGET_UTILIZATION - UTILIZATION_TOLERANCE:
        print("note: utilization %.2f%% is below the planned %.0f%%; the frozen outline has room over"
              % (value, TARGET_UTILIZATION))


def check_outline(design, failures):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    print("die: %.3f x %.3f um (frozen %.3f x %.3f um)" % (width, height, *FROZEN_DIE_UM))
    if abs(width - FROZEN_DIE_UM[0]) > 0.0005 or abs(height - FROZEN_DIE_UM[1]) > 0.0005:
        failures.append("die %.3f x %.3f um is not the frozen outline %.3f x %.3f um"
                        % (width, height, *FROZEN_DIE_UM))


def check_rows(design, failures):
    dbu = design["dbu"]
    short = [(x0, y) for x0, y, x1 in design["rows"] if (x1 - x0) / dbu < SHORTEST_ROW_UM]
    print("rows: %d, shortest %.2f um" % (len(design["rows"]),
                                          min((r[2] - r[0]) / dbu for r in design["rows"])))
    for x, y in short[:5]:
        failures.append("row at (%.2f, %.2f) um is under %.0f um long beside a macro"
                        % (x / dbu, y / dbu, SHORTEST_ROW_UM))


def check_macros(design, masters, failures):
    pairs = {}
    for name, (master, location) in design["components"].items():
        if not masters[master]["block"]:
            continue
        if location is None:
            failures.append("macro %s is not placed" % name)
            continue
        x, y, orientation = location
        if orientation not in ("N", "FN", "S", "FS"):
            failures.append("macro %s is turned by 90 degrees (%s)" % (name, orientation))
        sample = re.search(r"u_sample_store\.u_bank\\?\[(\d+)\\?\]", name)
        lane = re.search(r"u_lane\\?\[(\d+)\\?\]\..*u_bank\\?\[(\d+)\\?\]", name)
        if sample:
            key, side = ("sample", int(sample.group(1)) // 2), int(sample.group(1)) % 2
        elif lane:
            key, side = ("lane", int(lane.group(1))), int(lane.group(2))
        else:
            failures.append("macro %s belongs to no planned pair" % name)
            continue
        pairs.setdefault(key, {})[side] = (x, y, orientation, name)
    for key, pair in sorted(pairs.items()):
        if sorted(pair) != [0, 1]:
            failures.append("%s pair %d is incomplete" % key)
            continue
        west, east = pair[0], pair[1]
        # West macro mirrored so its pins face east, east macro upright facing west
        if west[2] not in ("FN", "FS") or east[2] not in ("N", "S") or west[0] >= east[0] or west[1] != east[1]:
            failures.append("%s pair %d is not a facing pair: %s %s at x %d, %s %s at x %d"
                            % (key[0], key[1], west[3], west[2], west[0], east[3], east[2], east[0]))
    print("macro pairs: %d" % len(pairs))


def check_pins(design, failures):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    placed = 0
    for name, pin in design["pins"].items():
        if pin["box"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        placed += 1
        x0, y0, x1, y1 = pin["box"]
        side = ("west" if x0 == die_x0 else "east" if x1 == die_x1 else
                "south" if y0 == die_y0 else "north" if y1 == die_y1 else "inside")
        wanted = [edge for edge, prefixes in PIN_SIDES.items() if name.startswith(prefixes)]
        if wanted and side != wanted[0]:
            failures.append("pin %s is on the %s side, planned %s" % (name, side, wanted[0]))
        if layer_number(pin["layer"]) > layer_number(TOP_SIGNAL_LAYER):
            failures.append("pin %s is on %s, above %s" % (name, pin["layer"], TOP_SIGNAL_LAYER))
    print("pins placed: %d" % placed)


def layer_number(layer):
    return int(layer[1:]) if re.match(r"M\d+$", layer) else 0


def check_layers(settings, failures):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    print("routing layers: %s to %s" % (bottom, top))
    if top != TOP_SIGNAL_LAYER:
        failures.append("MAX_ROUTING_LAYER is %s, not %s" % (top, TOP_SIGNAL_LAYER))
    if bottom is None or layer_number(bottom) < 1:
        failures.append("MIN_ROUTING_LAYER is not set to a metal layer")


def check_chains(design, failures):
    components = design["components"]
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                loads.setdefault(net, []).append((instance, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, _) in components.items() if master.startswith(("DFF", "DHL", "DLL"))]
    for name in plain_flops[:5]:
        failures.append("flop %s has no scan" % name)
    on_chains = set()
    for chain in range(SCAN_CHAINS):
        start = design["pins"].get("scan_in[%d]" % chain)
        end = design["pins"].get("scan_out[%d]" % chain)
        if start is None or end is None:
            failures.append("chain %d has no scan_in or scan_out port" % chain)
            continue
        net, length, last = start["net"], 0, None
        while True:
            reached, seen, frontier = [], set(), [net]
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in loads.get(current, []):
                    master = components[instance][0]
                    if pin == "SI" and instance in scan_flops:
                        reached.append(instance)
                    elif THROUGH_CELLS.match(master) and pin == "A":
                        frontier.append(pin_net.get((instance, "Y")))
            if end["net"] in seen:
                break
            if len(reached) != 1:
                failures.append("chain %d breaks after %d flops at net %s (%d scan inputs)"
                                % (chain, length, net, len(reached)))
                last = None
                break
            last = reached[0]
            if last in on_chains:
                failures.append("chain %d loops back to %s" % (chain, last))
                break
            on_chains.add(last)
            length += 1
            net = pin_net.get((last, "QN"))
        if last is not None and "sync_stage1" in last:
            failures.append("chain %d ends on the synchronizer stage %s" % (chain, last))
        if length == 0:
            failures.append("chain %d holds no flop" % chain)
        print("chain %d: %d flops" % (chain, length))
    missing = len(scan_flops - on_chains)
    if missing:
        failures.append("%d scan flops are on no chain" % missing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    arguments = parser.parse_args()

    masters = read_masters(platform_lefs())
    failures = []
    check_layers(read_settings(arguments.config), failures)
    check_utilization(read_def(arguments.floorplan), masters, failures)
    check_outline(read_def(arguments.floorplan), failures)
    placed = read_def(arguments.placed)
    check_rows(placed, failures)
    check_macros(placed, masters, failures)
    check_pins(placed, failures)
    check_chains(placed, failures)

    for failure in failures[:40]:
        print("FAIL: " + failure)
    if len(failures) > 40:
        print("FAIL: ... and %d more" % (len(failures) - 40))
    print("floorplan check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
