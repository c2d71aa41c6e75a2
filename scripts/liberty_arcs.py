#!/usr/bin/env python3
"""Port arcs of a block's Liberty timing model, read at one slew and load,
and set against the block's own timing of the same ports."""

import argparse
import bisect
import csv
import fnmatch
import os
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


def model_rows(pins, inputs):
    rows = []
    for pin in pins:
        if not pin["arcs"]:
            rows.append([pin["name"], pin["direction"], "", "none", "", "", ""])
        for arc in pin["arcs"]:
            side = "early" if arc["early"] else "late"
            # A timing tool adds the pin's own capacitance to the load
            # outside, and the output tables start at that total.
            pin_inputs = dict(inputs)
            pin_inputs["total_output_net_capacitance"] += pin["capacitance"]
            for table_kind, table in arc["tables"].items():
                try:
                    value = lookup(table, pin_inputs)
                except (KeyError, IndexError, TypeError, ValueError) as error:
                    raise LibertyError(f"cannot read {table_kind} of {pin['name']}: {error}") from error
                rows.append([pin["name"], pin["direction"], arc["related_pin"], arc["timing_type"],
                             side, table_kind, f"{value:.2f}"])
    return rows


# Model arcs in the block report's terms
CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
          "rising_edge": "clock_to_output", "falling_edge": "clock_to_output"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
BLOCK_COLUMNS = ["port", "arc", "edge", "clock", "block_ps", "no_derate_ps", "path_end", "note"]


def model_arcs(rows):
    arcs = {}
    for pin, _, clock, timing_type, side, table, value in rows:
        if timing_type == "none":
            arcs[(pin, "none", "", "")] = None
            continue
        if timing_type not in CHECKS:
            raise LibertyError(f"cannot compare the {timing_type} arc of {pin}")
        check = CHECKS[timing_type]
        if check == "clock_to_output":
            check += "_" + side
        key = (pin, check, EDGES[table], clock)
        if key in arcs:
            raise LibertyError(f"{pin} has two {check} arcs for {EDGES[table]} data from {clock}")
        arcs[key] = float(value)
    return arcs


def figure(text, where):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError as error:
        raise LibertyError(f"{where}: {text!r} is not a figure") from error


def read_block(path):
    try:
        with open(path, encoding="ascii", newline="") as handle:
            lines = list(csv.reader(handle))
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"cannot read {path}: {error}") from error
    if not lines or lines[0] != BLOCK_COLUMNS:
        raise LibertyError(f"{path} does not start with the columns {','.join(BLOCK_COLUMNS)}")
    block = {}
    for number, line in enumerate(lines[1:], start=2):
        if len(line) != len(BLOCK_COLUMNS):
            raise LibertyError(f"{path} line {number} has {len(line)} columns: {','.join(line)}")
        port, check, edge, clock, derated, plain, path_end, note = line
        where = f"{path} line {number}"
        if (port, check, edge, clock) in block:
            raise LibertyError(f"{where} repeats {port} {check} {edge} {clock}")
        block[(port, check, edge, clock)] = {"block": figure(derated, where), "no_derate": figure(plain, where),
                                             "path_end": path_end, "note": note}
    if len(block) == 0:
        raise LibertyError(f"{path} holds no arc")
    return block


def compare(model, block, input_tolerance, output_tolerance, output_pessimism):
    """One row per arc in either. Input checks are set against the block
    with its on-chip variation, clock to output against the block without
    it, and there a model may be later on the late side or earlier on the
    early side by output_pessimism, but optimistic by output_tolerance only."""
    results = []
    for key in sorted(set(model) | set(block)):
        port, check, edge, clock = key
        value = model.get(key)
        found = block.get(key)
        output = check.startswith("clock_to_output")
        column = "no_derate" if output else "block"
        if not output:
            low, high = -input_tolerance, input_tolerance
        elif check.endswith("late"):
            low, high = -output_tolerance, output_pessimism
        else:
            low, high = -output_pessimism, output_tolerance
        row = {"port": port, "arc": check, "edge": edge, "clock": clock,
               "model_ps": "" if value is None else f"{value:.2f}",
               "block_ps": "", "no_derate_ps": "", "compared_with": column,
               "difference_ps": "", "allowed_ps": f"{low:+g} to {high:+g}", "result": "", "path_end": ""}
        if found:
            for name in ("block", "no_derate"):
                if found[name] is not None:
                    row[name + "_ps"] = f"{found[name]:.2f}"
            row["path_end"] = found["path_end"]
        if check == "none":
            row["result"] = "no arc in the model" if key in model else "no path in the block"
        elif key not in model:
            row["result"] = "missing in the model"
        elif key not in block:
            row["result"] = "missing in the block"
        elif "max_delay" in found["note"]:
            row["result"] = "not comparable: " + found["note"]
        elif found[column] is None:
            row["result"] = "no figure in the block" + (" without derates" if output else "")
        else:
            difference = round(value - found[column], 2)
            row["difference_ps"] = f"{difference:+.2f}"
            row["result"] = "match" if low - 1e-9 <= difference <= high + 1e-9 else "differs"
        results.append(row)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--pins", nargs="+", default=["*"], help="pin names or patterns")
    parser.add_argument("--clock-slew", type=float, default=0.0, help="clock pin transition")
    parser.add_argument("--data-slew", type=float, default=0.0, help="data pin transition")
    parser.add_argument("--load", type=float, default=0.0, help="output load outside the pin")
    parser.add_argument("--out", help="CSV file; default standard output")
    parser.add_argument("--against", help="the block's own arcs of the same pins, from port_timing.tcl")
    parser.add_argument("--report", help="CSV file of the comparison, with --against")
    parser.add_argument("--input-tolerance", type=float, default=0.01, help="ps, setup and hold")
    parser.add_argument("--output-tolerance", type=float, default=0.3,
                        help="ps, clock to output: a late arc earlier or an early arc later than the block")
    parser.add_argument("--output-pessimism", type=float, default=1.0,
                        help="ps, clock to output: a late arc later or an early arc earlier than the block")
    args = parser.parse_args()
    if args.report and not args.against:
        parser.error("--report needs --against")

    inputs = {
        "related_pin_transition": args.clock_slew,
        "constrained_pin_transition": args.data_slew,
        "input_net_transition": args.clock_slew,
        "total_output_net_capacitance": args.load,
    }
    try:
        cell, pins = read_library(args.liberty)
        # Brackets are bus indices here, never character classes.
        patterns = [pattern.replace("[", "[[]") for pattern in args.pins]
        chosen = [pin for pin in pins if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]
        missing = [pattern for pattern, name in zip(patterns, args.pins)
                   if not any(fnmatch.fnmatchcase(pin["name"], pattern) for pin in pins)]
        if missing:
            raise LibertyError(f"no pin of {cell} matches {' '.join(missing)}")
        rows = model_rows(chosen, inputs)
        results = None
        if args.against:
            results = compare(model_arcs(rows), read_block(args.against),
                              args.input_tolerance, args.output_tolerance, args.output_pessimism)
    except LibertyError as error:
        print(f"liberty_arcs: ERROR {error}", file=sys.stderr)
        return 1

    handle = open(args.out, "w", encoding="ascii") if args.out else sys.stdout
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["pin", "direction", "related_pin", "timing_type", "side", "table", "value"])
    writer.writerows(rows)
    if args.out:
        handle.close()
    if results is None:
        return 0

    if args.report:
        with open(args.report, "w", encoding="ascii") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(results[0]), lineterminator="\n")
            writer.writeheader()
            writer.writerows(results)
    failed = [row for row in results if row["result"] != "match"]
    library = os.path.basename(args.liberty)
    for row in failed:
        print(f"liberty_arcs: ERROR {row['port']} {row['arc']} {row['edge']} {row['clock']}: {row['result']}"
              f" (model {row['model_ps'] or '-'}, block {row['block_ps'] or '-'},"
              f" without derates {row['no_derate_ps'] or '-'})", file=sys.stderr)
    for kind in ("setup", "hold", "clock_to_output_late", "clock_to_output_early"):
        compared = [row for row in results if row["difference_ps"] and row["arc"] == kind]
        if compared:
            differences = [float(row["difference_ps"]) for row in compared]
            print(f"liberty_arcs: {library} {kind}, {len(compared)} arcs, model - block"
                  f" {min(differences):+.2f} to {max(differences):+.2f} ps")
    print(f"liberty_arcs: {library} {len(results) - len(failed)} of {len(results)} arcs match"
          f" (inputs within {args.input_tolerance:g} ps, outputs {args.output_tolerance:g} ps optimistic"
          f" or {args.output_pessimism:g} ps pessimistic)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
