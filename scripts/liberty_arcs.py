#!/usr/bin/env python3
"""Port arcs of a block's Liberty timing model, read at one slew and load."""

import argparse
import bisect
import csv
import fnmatch
import re
import sys

TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


class LibertyError(Exception):
    pass


def groups(text, start, end):
    """Yield (kind, argument, body) of each group between start and end, one level down."""
    pattern = re.compile(r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= end:
                raise LibertyError(f"group {match.group(1)}({match.group(2)}) is not closed")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), (match.end(), index - 1)
        position = index


def numbers(body, name):
    match = re.search(name + r'\s*\(\s*((?:"[^"]*"\s*,?\s*\\?\s*)+)\)', body)
    if not match:
        return None
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return [[float(value) for value in row.split(",")] for row in rows]


def attribute(body, name):
    match = re.search(r"\b" + name + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def read_library(path):
    try:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"cannot read {path}: {error}") from error
    library = re.search(r"library\s*\(([^)]*)\)\s*\{", text)
    if not library:
        raise LibertyError(f"{path} holds no library group")

    templates = {}
    cells = []
    for kind, name, (start, end) in groups(text, library.end(), len(text)):
        body = text[start:end]
        if kind == "lu_table_template":
            templates[name] = {
                "variables": [attribute(body, f"variable_{n}") for n in (1, 2)],
                "index_1": (numbers(body, "index_1") or [None])[0],
                "index_2": (numbers(body, "index_2") or [None])[0],
            }
        elif kind == "cell":
            cells.append((name, start, end))
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells, expected one")

    name, start, end = cells[0]
    pin_spans = []
    for kind, pin_name, span in groups(text, start, end):
        if kind == "pin":
            pin_spans.append((pin_name, span))
        elif kind == "bus":
            pin_spans.extend((member, member_span) for member_kind, member, member_span
                             in groups(text, *span) if member_kind == "pin")
    pins = []
    for pin_name, (pin_start, pin_end) in pin_spans:
        pin_body = text[pin_start:pin_end]
        arcs = []
        for timing_kind, _, (arc_start, arc_end) in groups(text, pin_start, pin_end):
            if timing_kind != "timing":
                continue
            arc_body = text[arc_start:arc_end]
            arc = {
                "related_pin": attribute(arc_body, "related_pin"),
                "timing_type": attribute(arc_body, "timing_type") or "combinational",
                "early": attribute(arc_body, "sdf_cond") is not None,
                "tables": {},
            }
            for table_kind, template, (table_start, table_end) in groups(text, arc_start, arc_end):
                if table_kind not in TABLES:
                    continue
                table_body = text[table_start:table_end]
                if template not in templates and template != "scalar":
                    raise LibertyError(f"{path}: pin {pin_name} names the unknown template {template}")
                shape = templates.get(template, {"variables": [None, None], "index_1": None, "index_2": None})
                arc["tables"][table_kind] = {
                    "variables": shape["variables"],
                    "index_1": (numbers(table_body, "index_1") or [shape["index_1"]])[0],
                    "index_2": (numbers(table_body, "index_2") or [shape["index_2"]])[0],
                    "values": numbers(table_body, "values"),
                }
            arcs.append(arc)
        capacitance = attribute(pin_body, "capacitance")
        pins.append({"name": pin_name, "direction": attribute(pin_body, "direction"),
                     "capacitance": float(capacitance) if capacitance else 0.0, "arcs": arcs})
    return name, pins


def interpolate(axis, value):
    """Index below and weight for linear interpolation, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, inputs):
    values = table["values"]
    points = [inputs[variable] for variable in table["variables"] if variable]
    if len(values) == 1 and len(values[0]) == 1:
        return values[0][0]
    if len(values) == 1:
        column, weight = interpolate(table["index_1"], points[0])
        row = values[0]
        return row[column] + weight * (row[column + 1] - row[column])
    row, row_weight = interpolate(table["index_1"], points[0])
    column, column_weight = interpolate(table["index_2"], points[1])
    low = values[row][column] + column_weight * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + column_weight * (values[row + 1][column + 1] - values[row + 1][column])
    return low + row_weight * (high - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--pins", nargs="+", default=["*"], help="pin names or patterns")
    parser.add_argument("--clock-slew", type=float, default=0.0, help="clock pin transition")
    parser.add_argument("--data-slew", type=float, default=0.0, help="data pin transition")
    parser.add_argument("--load", type=float, default=0.0, help="output load outside the pin")
    parser.add_argument("--out", help="CSV file; default standard output")
    args = parser.parse_args()

    try:
        cell, pins = read_library(args.liberty)
    except LibertyError as error:
        print(f"liberty_arcs: ERROR {error}", file=sys.stderr)
        return 1

    inputs = {
        "related_pin_transition": args.clock_slew,
        "constrained_pin_transition": args.data_slew,
        "input_net_transition": args.clock_slew,
        "total_output_net_capacitance": args.load,
    }
    # Brackets are bus indices here, never character classes.
    patterns = [pattern.replace("[", "[[]") for pattern in args.pins]
    chosen = [pin for pin in pins if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]
    if not chosen:
        print(f"liberty_arcs: ERROR no pin of {cell} matches {' '.join(args.pins)}", file=sys.stderr)
        return 1

    handle = open(args.out, "w", encoding="ascii") if args.out else sys.stdout
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["pin", "direction", "related_pin", "timing_type", "side", "table", "value"])
    for pin in chosen:
        if not pin["arcs"]:
            writer.writerow([pin["name"], pin["direction"], "", "none", "", "", ""])
        for arc in pin["arcs"]:
            side = "early" if arc["early"] else "late"
            # A timing tool adds the pin's own capacitance to the load
            # outside, and the output tables start at that total.
            pin_inputs = dict(inputs)
            pin_inputs["total_output_net_capacitance"] = args.load + pin["capacitance"]
            for table_kind, table in arc["tables"].items():
                try:
                    value = lookup(table, pin_inputs)
                except (KeyError, IndexError, TypeError) as error:
                    print(f"liberty_arcs: ERROR cannot read {table_kind} of {pin['name']}: {error}", file=sys.stderr)
                    return 1
                writer.writerow([pin["name"], pin["direction"], arc["related_pin"], arc["timing_type"],
                                 side, table_kind, f"{value:.2f}"])
    if args.out:
        handle.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
