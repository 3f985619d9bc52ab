#!/usr/bin/env python3
"""Placed layout coloured by unit, drawn from a DEF and the cell LEFs.

Synthesis keeps hierarchical names only on registers and clock gates, so every
other cell takes the unit that most of its neighbours on small nets have,
spread out from the registers a step at a time until no cell changes. With
--units the same rule writes the unit of every cell for the power report."""

import argparse
import gzip
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Unit groups, in the order they are tried
GROUPS = [
    ("lane 1", re.compile(r"^u_lane\\?\[1\\?\]"), (220, 60, 60)),
    ("lane 0", re.compile(r"^u_lane\\?\[0\\?\]"), (50, 110, 220)),
    ("selector and packer", re.compile(r"^u_(selector|result_packer)\b"), (240, 170, 20)),
    ("sample store and front end",
     re.compile(r"^u_(sample_store|sample_loader|job_queue|block_ctrl|apb_regs|config_cdc|rate_table|clock_reset)\b"),
     (40, 160, 70)),
]
# Units inside one lane, in loop order, for --lane N
LANE_UNITS = [
    ("predictor and buffers", r"u_predict_front", (230, 60, 60)),
    ("quantization", r"u_xform_path\.(u_quant|u_dequant)", (200, 200, 0)),
    ("forward and inverse transforms", r"u_xform_path", (240, 150, 20)),
    ("reconstruction", r"u_recon", (40, 170, 60)),
    ("cost", r"u_cost", (40, 160, 200)),
    ("lane control and store", r"[a-z]", (170, 60, 190)),
]
OTHER = (165, 165, 165)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    nets = []
    in_components = False
    in_nets = False
    connecting = False
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                # A routed net lists its wires after the first '+', and
                # their points would read as connections
                if line.lstrip().startswith("- "):
                    pending, connecting = "", True
                if not connecting:
                    continue
                pending += line.split(" + ")[0].split(";")[0]
                if " + " not in line and not line.rstrip().endswith(";"):
                    continue
                connecting = False
                nets.append([inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pending) if inst != "PIN"])
            elif in_components:
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                statement, pending = pending, ""
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if match and place:
                    components.append((*match.groups(), int(place[1]), int(place[2]), place[3]))
                elif match:
                    components.append((*match.groups(), None, None, "N"))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return units, die, components, nets


# Units of the power report, each lane's taken apart as the report lists them
POWER_LANE_UNITS = [
    ("predictor", r"u_predict_front"),
    ("quantization", r"u_xform_path\.(u_quant|u_dequant)"),
    ("transforms and transposition", r"u_xform_path"),
    ("reconstruction and cost", r"u_(recon|cost)"),
    ("control and store", r""),
]
PHYSICAL_CELLS = ("TAPCELL_", "FILLER", "DECAP")


def power_groups(components):
    lanes = sorted({int(match[1]) for name, *_ in components if (match := re.match(r"^u_lane\\?\[(\d+)\\?\]", name))})
    groups = []
    for lane in lanes:
        prefix = r"^u_lane\\?\[%d\\?\]\.(u_lane_unit\.)?" % lane
        groups += [(f"lane {lane} {label}", re.compile(prefix + pattern), None) for label, pattern in POWER_LANE_UNITS]
    return groups + [(label, pattern, None) for label, pattern, _ in GROUPS if not label.startswith("lane ")]


def assign_units(components, nets):
    """Unit index of every cell that a named cell reaches through small nets"""
    labels = {}
    for name, *_ in components:
        for index, (label, pattern, _) in enumerate(GROUPS):
            if pattern.match(name):
                labels[name] = index
                break
    neighbours = {}
    for members in nets:
        if 2 <= len(members) <= 16:
            for member in members:
                neighbours.setdefault(member, []).append(members)
    while True:
        added = {}
        for name, member_lists in neighbours.items():
            if name in labels:
                continue
            votes = {}
            for members in member_lists:
                for other in members:
                    if other in labels:
                        votes[labels[other]] = votes.get(labels[other], 0) + 1
            if votes:
                added[name] = max(votes, key=votes.get)
        if not added:
            break
        labels.update(added)

    # Buffers of wide nets reach no register through small nets, and take
    # the unit that most cells on their nets have, whatever the net's size
    while True:
        votes = {}
        for members in nets:
            waiting = [member for member in members if member not in labels]
            if not waiting or len(waiting) == len(members):
                continue
            counts = {}
            for member in members:
                if member in labels:
                    counts[labels[member]] = counts.get(labels[member], 0) + 1
            for member in waiting:
                for label, count in counts.items():
                    votes.setdefault(member, {})[label] = votes.get(member, {}).get(label, 0) + count
        if not votes:
            break
        labels.update({name: max(counts, key=counts.get) for name, counts in votes.items()})
    return labels


def write_units(path, components, labels):
    unassigned = 0
    with open(path, "w") as table:
        for name, master, *_ in components:
            if master.startswith(PHYSICAL_CELLS) or name.startswith(("TAP_", "PHY_")):
                continue
            if name in labels:
                table.write(f"{name.replace(chr(92), '')}\t{GROUPS[labels[name]][0]}\n")
            else:
                unassigned += 1
    print(f"{len(labels)} cells assigned to {len(GROUPS)} units, {unassigned} logic cells left without a unit")


def legend(width, height, counts):
    """ImageMagick options that add a band below the picture with a swatch and label per unit"""
    entries = [(label, colour) for label, _, colour in GROUPS if counts[label][0]] + [("SRAM macros", MACRO)]
    if counts["other"][0]:
        entries.append(("other", OTHER))
    size = max(14, width // 90)
    step = width // 4
    rows = (len(entries) + 3) // 4
    options = ["-background", "white", "-gravity", "south", "-splice", f"0x{rows * size * 2 + size // 2}",
               "-gravity", "northwest", "-font", "DejaVu-Sans", "-pointsize", str(size)]
    for index, (label, colour) in enumerate(entries):
        x = size + (index % 4) * step
        y = height + (index // 4) * size * 2 + size // 2
        options += ["-fill", "rgb(%d,%d,%d)" % colour, "-draw", f"rectangle {x},{y} {x + size},{y + size}",
                    "-fill", "black", "-annotate", f"+{x + size * 3 // 2}+{y - size // 8}", label]
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", help="PNG to draw; without it only the figures are printed")
    parser.add_argument("--um-per-pixel", type=float, default=0.4)
    parser.add_argument("--width", type=int, help="picture width in pixels, instead of --um-per-pixel")
    parser.add_argument("--lane", type=int, help="colour the units of this lane instead")
    parser.add_argument("--units", help="write the power report's unit of every logic cell to this file")
    args = parser.parse_args()
    if args.lane is not None:
        prefix = r"^u_lane\\?\[%d\\?\]\.u_lane_unit\." % args.lane
        GROUPS[:] = [(label, re.compile(prefix + "(" + pattern + ")"), colour) for label, pattern, colour in LANE_UNITS]
        GROUPS.append(("rest of the design", re.compile(r"^u_"), OTHER))

    sizes = read_sizes(args.lef)
    units, die, components, nets = read_def(args.def_path)
    if args.units:
        GROUPS[:] = power_groups(components)
        labels = assign_units(components, nets)
        write_units(args.units, components, labels)
        return
    labels = assign_units(components, nets)

    if args.width:
        args.um_per_pixel = (die[2] - die[0]) / units / (args.width - 1)
    scale = 1.0 / (units * args.um_per_pixel)
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(bytes(BACKGROUND) * width * height)
    missing = set()

    def paint(x0, y0, x1, y1, colour):
        column0 = max(0, int((x0 - die[0]) * scale))
        column1 = min(width, max(column0 + 1, int((x1 - die[0]) * scale)))
        row0 = max(0, int((y0 - die[1]) * scale))
        row1 = min(height, max(row0 + 1, int((y1 - die[1]) * scale)))
        line = bytes(colour) * (column1 - column0)
        for row in range(row0, row1):
            start = ((height - 1 - row) * width + column0) * 3
            pixels[start:start + len(line)] = line

    counts = {label: [0, 0, 0.0] for label, _, _ in GROUPS}
    counts["other"] = [0, 0, 0.0]
    macros = []
    for name, master, x, y, orientation in components:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        placed = x is not None
        if not placed:
            x = y = 0
        if orientation in ("N", "S", "FN", "FS"):
            x1, y1 = x + cell_width * units, y + cell_height * units
        else:
            x1, y1 = x + cell_height * units, y + cell_width * units
        if master.startswith("fakeram"):
            macros.append((x, y, x1, y1))
            continue
        if master.startswith(PHYSICAL_CELLS):
            continue
        colour = OTHER
        group = "other"
        if name in labels and not name.startswith(("TAP_", "PHY_")):
            group, _, colour = GROUPS[labels[name]]
        if not name.startswith(("TAP_", "PHY_")):
            figures = counts[group]
            figures[0] += 1
            figures[1] += master.startswith(("DFF", "SDF"))
            figures[2] += cell_width * cell_height
        if placed:
            paint(x, y, x1, y1, colour)
    for box in macros:
        paint(*box, MACRO)

    if missing:
        sys.exit(f"no LEF size for {', '.join(sorted(missing))}")
    if args.out:
        with tempfile.NamedTemporaryFile(suffix=".ppm") as image:
            image.write(b"P6 %d %d 255\n" % (width, height))
            image.write(pixels)
            image.flush()
            subprocess.run(["magick", image.name, *legend(width, height, counts), "-colors", "16", args.out], check=True)
    print(f"{'unit':32} {'cells':>9} {'flops':>8} {'area um2':>10}")
    for label, (cells, flops, area) in counts.items():
        print(f"{label:32} {cells:9d} {flops:8d} {area:10.1f}")
    total = [sum(figures[i] for figures in counts.values()) for i in range(3)]
    print(f"{'total, taps left out':32} {total[0]:9d} {total[1]:8d} {total[2]:10.1f}")


if __name__ == "__main__":
    main()
