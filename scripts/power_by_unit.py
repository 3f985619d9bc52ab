#!/usr/bin/env python3
"""Power by unit and by kind from the per-instance tables of scripts/power_report.tcl"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

LANE_ORDER = ["predictor", "transforms and transposition", "quantization", "reconstruction and cost", "control and store"]
FRONT = "sample store and front end"
SELECTOR = "selector and packer"
CLOCK_TREE = "clock tree"
KINDS = ("internal", "switching", "leakage")


class Failure(Exception):
    pass


def unit_order(unit):
    if unit == FRONT:
        return (0, 0, 0)
    lane = re.fullmatch(r"lane (\d+) (.+)", unit)
    if lane and lane[2] in LANE_ORDER:
        return (1, int(lane[1]), LANE_ORDER.index(lane[2]))
    if unit == SELECTOR:
        return (2, 0, 0)
    if unit == CLOCK_TREE:
        return (3, 0, 0)
    raise Failure(f"unknown unit '{unit}'")


def read_units(path):
    units = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                raise Failure(f"{path} line {number} is not an instance and a unit")
            name, unit = fields
            if name in units:
                raise Failure(f"{name} is assigned twice in {path} ({units[name]}, {unit})")
            unit_order(unit)
            units[name] = unit
    if not units:
        raise Failure(f"{path} assigns no cells")
    return units


# Liberty's internal power tables may hold negative energies, so a cell's
# internal power can come out slightly below zero (-5e-15 W on one AND2 cell
# of p20 at TT). Switching power, leakage and the cell's total may not.
NEGATIVE_ALLOWED = ("internal",)


def number(text, where, kind):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or (value < 0 and kind not in NEGATIVE_ALLOWED):
        raise Failure(f"{where}: {kind} power {text} is negative or not finite")
    return value


def read_instances(path, corner):
    header = None
    instances = {}
    with open(path) as table:
        for number_, line in enumerate(table, 1):
            where = f"{path} line {number_}"
            if line.startswith("#"):
                match = re.fullmatch(r"# corner (\S+) window_ns (\d+) (\d+) annotated_pins (\d+) signal_pins (\d+)\n", line)
                if not match or header:
                    raise Failure(f"{where} is not the table's one header")
                if match[1] != corner:
                    raise Failure(f"{path} was measured at {match[1]}, not {corner}")
                header = {"window": (int(match[2]), int(match[3])), "annotated": int(match[4]), "pins": int(match[5])}
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("cell", "clock", "macro"):
                raise Failure(f"{where} is not an instance line")
            name, kind, master = fields[:3]
            if name in instances:
                raise Failure(f"{name} appears twice in {path}")
            instances[name] = (kind, master, *(number(text, where, part) for text, part in zip(fields[3:], (*KINDS, "total"))))
    if header is None:
        raise Failure(f"{path} has no header")
    if not instances:
        raise Failure(f"{path} holds no instances")
    return header, instances


def read_engine(path):
    with open(path) as report:
        try:
            groups = json.load(report)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: {error}")
    try:
        return {group: {part: float(groups[group][part]) for part in (*KINDS, "total")}
                for group in ("Total", "Macro", "Clock")}
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path} lacks the Total, Macro or Clock group")


def close(value, reference, tolerance):
    return abs(value - reference) <= tolerance * max(abs(reference), 1e-9)


def measure(corner, folder, units, args):
    figures = {}
    for run in ("full", "idle"):
        header, instances = read_instances(folder / f"{run}_instances.tsv", corner)
        engine = read_engine(folder / f"{run}_power.json")
        coverage = header["annotated"] / header["pins"] if header["pins"] else 0.0
        if coverage < args.min_coverage:
            raise Failure(f"{corner} {run}: only {100 * coverage:.2f}% of the signal pins have dumped activity")

        missing = [name for name in instances if name not in units]
        if missing:
            raise Failure(f"{len(missing)} cells of the {corner} netlist have no unit, {', '.join(missing[:3])} among them")
        extra = [name for name in units if name not in instances]
        if extra:
            raise Failure(f"{len(extra)} cells of the unit table are not in the {corner} netlist, {', '.join(extra[:3])} among them")

        sums = {}
        engine_sums = dict.fromkeys(KINDS, 0.0)
        clock_sum = 0.0
        macros = {}
        for name, (kind, master, internal, switching, leakage, engine_leakage) in instances.items():
            if kind == "macro":
                macros.setdefault(units[name], []).append(master)
                continue
            unit = CLOCK_TREE if kind == "clock" else units[name]
            entry = sums.setdefault(unit, {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
            entry["cells"] += 1
            entry["internal"] += internal
            entry["switching"] += switching
            entry["leakage"] += leakage
            engine_sums["internal"] += internal
            engine_sums["switching"] += switching
            engine_sums["leakage"] += engine_leakage
            if kind == "clock":
                clock_sum += internal + switching + engine_leakage

        # Units against the engine's own totals
        for part in KINDS:
            reference = engine["Total"][part] - engine["Macro"][part]
            if not close(engine_sums[part], reference, args.tolerance):
                raise Failure(f"{corner} {run}: {part} power of the units sums to {1e3 * engine_sums[part]:.4f} mW, "
                              f"the engine's standard-cell total is {1e3 * reference:.4f} mW")
        if not close(clock_sum, engine["Clock"]["total"], args.tolerance):
            raise Failure(f"{corner} {run}: the clock tree sums to {1e3 * clock_sum:.4f} mW, "
                          f"the engine's clock group is {1e3 * engine['Clock']['total']:.4f} mW")
        figures[run] = {"header": header, "sums": sums, "macros": macros, "engine": engine, "coverage": coverage}
    if figures["full"]["macros"] != figures["idle"]["macros"]:
        raise Failure(f"{corner}: the full-load and idle netlists differ in their macros")
    return figures


def report(corner, figures, args):
    full = figures["full"]
    idle = figures["idle"]
    macros = full["macros"]
    units = sorted(set(full["sums"]) | set(idle["sums"]) | set(macros), key=unit_order)
    begin, end = full["header"]["window"]
    idle_begin, idle_end = idle["header"]["window"]
    lines = [f"Power at {corner}, mW: full load over the workload window {begin} to {end} ns, "
             f"idle over {idle_begin} to {idle_end} ns",
             f"{'unit':38} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'cell sum':>9} "
             f"{'SRAM':>6} {'total':>9} {'idle':>8}"]
    totals = dict.fromkeys(("cells", *KINDS, "standard", "sram", "total", "idle"), 0.0)
    for unit in units:
        entry = full["sums"].get(unit, {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
        standard = sum(entry[part] for part in KINDS) * 1e3
        sram = len(macros.get(unit, [])) * args.sram_mw
        idle_entry = idle["sums"].get(unit, {"internal": 0.0, "switching": 0.0, "leakage": 0.0})
        idle_power = sum(idle_entry[part] for part in KINDS) * 1e3
        lines.append(f"{unit:38} {entry['cells']:7d} {1e3 * entry['internal']:9.3f} {1e3 * entry['switching']:9.3f} "
                     f"{1e3 * entry['leakage']:9.3f} {standard:9.3f} {sram:6.1f} {standard + sram:9.3f} {idle_power:8.3f}")
        totals["cells"] += entry["cells"]
        for part in KINDS:
            totals[part] += entry[part] * 1e3
        totals["standard"] += standard
        totals["sram"] += sram
        totals["total"] += standard + sram
        totals["idle"] += idle_power
    lines.append(f"{'total':38} {int(totals['cells']):7d} {totals['internal']:9.3f} {totals['switching']:9.3f} "
                 f"{totals['leakage']:9.3f} {totals['standard']:9.3f} {totals['sram']:6.1f} {totals['total']:9.3f} "
                 f"{totals['idle']:8.3f}")
    count = sum(len(masters) for masters in macros.values())
    lines.append(f"every one of {int(totals['cells'])} standard cells and {count} macros is counted in exactly one unit")
    lines.append(f"SRAM macros: {count} at {args.sram_mw:g} mW each, as the drop analysis assumes; their own model "
                 f"gives {1e3 * full['engine']['Macro']['total']:.3f} mW at full load, which is not used")
    lines.append(f"pins with dumped activity: {100 * full['coverage']:.2f}% full load, {100 * idle['coverage']:.2f}% idle")
    ratio = totals["idle"] / totals["standard"] if totals["standard"] > 0 else math.inf
    lines.append(f"idle standard-cell power at {corner}: {totals['idle']:.3f} of {totals['standard']:.3f} mW, "
                 f"ratio {100 * ratio:.2f}%, limit {100 * args.idle_limit:.2f}%")
    return lines, ratio


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True, help="instance and unit, one a line, tab-separated")
    parser.add_argument("--corner", action="append", required=True, help="NAME=FOLDER of the measurement")
    parser.add_argument("--sram-mw", type=float, required=True)
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--min-coverage", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="relative, of the sums against the engine")
    args = parser.parse_args()

    failures = []
    try:
        units = read_units(args.units)
        for argument in args.corner:
            corner, _, folder = argument.partition("=")
            if not corner or not folder:
                raise Failure(f"--corner {argument} is not NAME=FOLDER")
            lines, ratio = report(corner, measure(corner, Path(folder), units, args), args)
            print("\n".join(lines) + "\n")
            if ratio > args.idle_limit:
                failures.append(f"idle standard-cell power is {100 * ratio:.2f}% of full load at {corner}, "
                                f"above {100 * args.idle_limit:.2f}%")
    except (Failure, OSError) as error:
        failures.append(str(error))
    for failure in failures:
        print(f"POWER REPORT FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("POWER REPORT PASS")


if __name__ == "__main__":
    main()
