#!/usr/bin/env python3
"""Setup, hold and clock-to-output of a block's Liberty model against its flat timing."""

import argparse
import bisect
import re
import sys

CONSTRAINT_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
OUTPUT_TYPES = {"rising_edge"}
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
FIGURES = ("setup", "hold", "late", "early")
NUMBER = r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?"


class LibertyError(Exception):
    pass


# Liberty groups, attributes and tables
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+')
    return pattern.findall(text)


def parse(text):
    """A Liberty file as nested groups: (kind, arguments, attributes, subgroups)."""
    items = tokens(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        groups = []
        while True:
            if position >= len(items):
                raise LibertyError(f"group {kind} not closed")
            word = items[position]
            if word == "}":
                position += 1
                return (kind, arguments, attributes, groups)
            following = items[position + 1] if position + 1 < len(items) else ""
            if following == ":":
                value = items[position + 2]
                attributes[word] = value.strip('"')
                position += 3
                if items[position] == ";":
                    position += 1
                continue
            if following == "(":
                close = items.index(")", position)
                values = [item.strip('"') for item in items[position + 2:close] if item != ","]
                position = close + 1
                if position < len(items) and items[position] == "{":
                    position += 1
                    groups.append(group(word, values))
                else:
                    if position < len(items) and items[position] == ";":
                        position += 1
                    attributes.setdefault(word, values)
                continue
            raise LibertyError(f"unexpected '{word}' in group {kind}")

    if items[:2] != ["library", "("]:
        raise LibertyError("no library group")
    close = items.index(")")
    position = close + 2
    return group("library", items[2:close])


def numbers(values):
    joined = ",".join(values)
    found = re.findall(NUMBER, joined)
    if not found:
        raise LibertyError(f"no numbers in {values}")
    return [float(value) for value in found]


def subgroups(group, kind):
    return [child for child in group[3] if child[0] == kind]


def interpolate(axis, values, point):
    """Linear in one axis, and beyond its ends along the last two points, as a timer does."""
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[at], axis[at + 1]
    share = (point - low) / (high - low)
    return values[at] + share * (values[at + 1] - values[at])


def table_value(table, templates, point):
    template_name = table[1][0] if table[1] else "scalar"
    values = numbers(table[2].get("values", []))
    if template_name == "scalar":
        if len(values) != 1:
            raise LibertyError("scalar table with more than one value")
        return values[0]
    if template_name not in templates:
        raise LibertyError(f"unknown table template {template_name}")
    template = templates[template_name]
    variables = []
    for number in ("1", "2"):
        variable = template[2].get(f"variable_{number}")
        if variable is None:
            continue
        index = table[2].get(f"index_{number}") or template[2].get(f"index_{number}")
        if index is None:
            raise LibertyError(f"template {template_name} has no index_{number}")
        if variable not in point:
            raise LibertyError(f"no representative value for {variable}")
        variables.append((numbers(index), point[variable]))
    if len(variables) == 1:
        axis, at = variables[0]
        if len(values) != len(axis):
            raise LibertyError(f"{len(values)} values against an index of {len(axis)}")
        return interpolate(axis, values, at)
    (rows, row_at), (columns, column_at) = variables
    if len(values) != len(rows) * len(columns):
        raise LibertyError(f"{len(values)} values against {len(rows)} x {len(columns)}")
    by_row = [interpolate(columns, values[row * len(columns):(row + 1) * len(columns)], column_at)
              for row in range(len(rows))]
    return interpolate(rows, by_row, row_at)


def model_arcs(text, point):
    """{(port, clock, figure, edge): ps} of the model's only cell."""
    library = parse(text)
    templates = {group[1][0]: group for group in subgroups(library, "lu_table_template")}
    cells = subgroups(library, "cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, one expected")
    pins = subgroups(cells[0], "pin")
    for bus in subgroups(cells[0], "bus"):
        pins += subgroups(bus, "pin")
    arcs = {}
    directions = {}
    for pin in pins:
        name = pin[1][0]
        if pin[2].get("clock") != "true":
            directions[name] = pin[2].get("direction")
        for timing in subgroups(pin, "timing"):
            kind = timing[2].get("timing_type")
            clock = timing[2].get("related_pin")
            tables = {table[0]: table for table in timing[3]}
            if kind in CLOCK_PIN_TYPES:
                continue
            if kind in CONSTRAINT_TYPES:
                figure = CONSTRAINT_TYPES[kind]
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind in OUTPUT_TYPES:
                figure = "early" if "sdf_cond" in timing[2] else "late"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                raise LibertyError(f"{name}: timing type {kind} is not checked here")
            for edge, table_name in names.items():
                if table_name not in tables:
                    raise LibertyError(f"{name}: {kind} has no {table_name}")
                key = (name, clock, figure, edge)
                if key in arcs:
                    raise LibertyError(f"{name}: two {figure} arcs to {clock}")
                # The pin's own capacitance (its wire inside the block) adds to the
                # load outside, as a timer sums them
                here = dict(point)
                if kind in OUTPUT_TYPES:
                    own = pin[2].get(f"{edge}_capacitance", pin[2].get("capacitance"))
                    if own is None:
                        raise LibertyError(f"{name}: output without capacitance")
                    here["total_output_net_capacitance"] += float(own)
                arcs[key] = table_value(tables[table_name], templates, here)
    return arcs, directions


# Constraints that the model and the flat timing share
def sdc_settings(path):
    derates = {}
    loads = []
    for line in open(path):
        line = line.strip()
        match = re.fullmatch(rf"set_timing_derate\s+-(early|late)\s+({NUMBER})\s+-cell_delay", line)
        if match:
            if match.group(1) in derates:
                raise SystemExit(f"liberty check: two {match.group(1)} cell derates in {path}")
            derates[match.group(1)] = float(match.group(2))
        match = re.fullmatch(rf"set_load\s+({NUMBER})\s+\[all_outputs\]", line)
        if match:
            loads.append(float(match.group(1)))
    if set(derates) != {"early", "late"}:
        raise SystemExit(f"liberty check: {path} lacks a global early or late cell derate")
    if len(loads) != 1:
        raise SystemExit(f"liberty check: {path} has {len(loads)} set_load lines on all outputs, one expected")
    return derates, loads[0]


def flat_figures(path):
    """Worst flat figure by input slew and (port, clock, figure, edge), with its pin; bounds apart."""
    figures = {}
    bounds = {}
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header != ["slew", "port", "direction", "clock", "figure", "edge", "ps", "check", "pin", "macro"]:
            raise SystemExit(f"liberty check: {path} has no header line")
        for number, line in enumerate(report, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10 or fields[4] not in FIGURES or fields[5] not in ("rise", "fall"):
                raise SystemExit(f"liberty check: {path}:{number} unread: {line.strip()}")
            slew, port, direction, clock, figure, edge, value, check, pin, macro = fields
            slew = float(slew)
            value = float(value)
            key = (port, clock, figure, edge)
            if direction == "input" and check == "0":
                bounds.setdefault(port, set()).add(figure)
                continue
            found = figures.setdefault(slew, {})
            worse = min if figure == "early" else max
            if key not in found or worse(value, found[key][0]) == value:
                found[key] = (value, pin, macro == "1")
    if not figures:
        raise SystemExit(f"liberty check: {path} holds no paths")
    return figures, bounds


def compare(arcs, flat, bounds, derates, tolerance):
    """Report lines and faults of one representative point."""
    faults = []
    worst = {figure: (0.0, None) for figure in FIGURES}
    counts = dict.fromkeys(FIGURES, 0)
    estimates = []
    unbounded = []
    for key in sorted(arcs):
        port, clock, figure, edge = key
        model = arcs[key]
        if figure == "late":
            model *= derates["late"]
        elif figure == "early":
            model *= derates["early"]
        if key not in flat:
            if figure in bounds.get(port, ()):
                unbounded.append(f"{port} {figure} {edge}")
                continue
            faults.append(f"{port} {figure} {edge} to {clock}: model {model:.1f}, no such path in the flat block")
            continue
        value, pin, macro = flat[key]
        difference = model - value
        counts[figure] += 1
        if abs(difference) > abs(worst[figure][0]):
            worst[figure] = (difference, f"{port} {edge}")
        if macro:
            estimates.append(f"{port} {figure} {edge} ({pin})")
        if abs(difference) > tolerance:
            faults.append(f"{port} {figure} {edge} to {clock}: model {model:.1f}, flat {value:.1f}, "
                          f"differs by {difference:+.1f}")
    for key in sorted(set(flat) - set(arcs)):
        port, clock, figure, edge = key
        faults.append(f"{port} {figure} {edge} to {clock}: flat {flat[key][0]:.1f}, no arc in the model")

    lines = [f"{'figure':8} {'arcs':>5} {'largest difference':>19}  port"]
    for figure in FIGURES:
        difference, where = worst[figure]
        lines.append(f"{figure:8} {counts[figure]:5d} {difference:+19.2f}  {where or '-'}")
        if not counts[figure]:
            faults.append(f"no {figure} arc was compared")
    largest = max(FIGURES, key=lambda figure: abs(worst[figure][0]))
    lines.append(f"largest difference: {worst[largest][0]:+.2f} ps, {largest} of {worst[largest][1]}")
    lines.append(f"arcs on SRAM pins, estimates from their typical views: {len(estimates)}")
    lines += [f"  {item}" for item in estimates]
    if unbounded:
        lines.append(f"not compared, a set_max_delay bound in the constraints: {', '.join(unbounded)}")
    return lines, faults, abs(worst[largest][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="flat port timing from check_liberty.tcl")
    parser.add_argument("--sdc", required=True, help="the constraints of both")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report")
    args = parser.parse_args()

    derates, load = sdc_settings(args.sdc)
    flat, bounds = flat_figures(args.flat)
    text = open(args.liberty).read()
    lines = [f"Liberty model {args.liberty} against the flat block at {args.corner} (ps)",
             f"Outputs carry {load:g} fF beside their own capacitance; clock-to-output is derated "
             f"by {derates['late']:g} late and {derates['early']:g} early"]
    faults = []
    largest = 0.0
    for slew in sorted(flat):
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                 "input_net_transition": slew, "total_output_net_capacitance": load}
        try:
            arcs, directions = model_arcs(text, point)
        except (LibertyError, ValueError, IndexError) as error:
            raise SystemExit(f"liberty check: {args.liberty} unread: {error}")
        if not arcs:
            raise SystemExit(f"liberty check: {args.liberty} has no port arcs")
        lines += ["", f"Input transition {slew:g} ps on data and clock ports"]
        found, point_faults, point_largest = compare(arcs, flat[slew], bounds, derates, args.tolerance)
        lines += found
        faults += [f"at {slew:g} ps: {fault}" for fault in point_faults]
        largest = max(largest, point_largest)
    silent = sorted(name for name, direction in directions.items()
                    if direction in ("input", "output") and not any(key[0] == name for key in arcs)
                    and not any(key[0] == name for slew in flat for key in flat[slew]))
    lines += ["", f"ports without timing paths in the model or the flat block: {len(silent)}"]
    lines += faults
    lines.append(f"largest difference at {args.corner}: {largest:.2f} ps, tolerance {args.tolerance:g} ps")
    lines.append(f"liberty check {args.corner}: {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
