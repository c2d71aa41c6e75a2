#!/usr/bin/env python3
"""Pin order of a routed layout, read from its DEF."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict


class DefError(Exception):
    pass


def read_pins(path):
    try:
        with open(path, encoding="ascii", errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read {path}: {error}") from error

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                    text, re.MULTILINE)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.MULTILINE | re.DOTALL)
    for found, what in ((design, "DESIGN statement"), (units, "UNITS DISTANCE MICRONS statement"),
                        (die, "rectangular DIEAREA"), (section, "complete PINS section")):
        if not found:
            raise DefError(f"{path} has no {what}")

    dbu = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())
    declared = int(section.group(1))

    pins = []
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    if len(statements) != declared:
        raise DefError(f"{path} declares {declared} pins and holds {len(statements)}")
    for statement in statements:
        pins.append(parse_pin(statement.split(), path))
    return design.group(1), dbu, die_box, pins


def parse_pin(tokens, path):
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"{path}: cannot read the pin statement '{' '.join(tokens[:6])}'")
    pin = {"name": tokens[1], "use": "SIGNAL", "direction": "", "shapes": [], "location": None}
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
            start = tokens.index("(", index)
            x0, y0 = int(tokens[start + 1]), int(tokens[start + 2])
            x1, y1 = int(tokens[start + 5]), int(tokens[start + 6])
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index = start + 7
            continue
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            pin["location"] = (x, y, tokens[index + 5])
            index += 6
            continue
        index += 1
    return pin


# Pin shapes are given about the pin's origin and turned by its orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def placed_shape(pin, path):
    if pin["location"] is None:
        raise DefError(f"{path}: pin {pin['name']} is not placed")
    if len(pin["shapes"]) != 1:
        raise DefError(f"{path}: pin {pin['name']} has {len(pin['shapes'])} shapes, expected one")
    origin_x, origin_y, orientation = pin["location"]
    if orientation not in ORIENTATIONS:
        raise DefError(f"{path}: pin {pin['name']} has the orientation {orientation}")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    turn = ORIENTATIONS[orientation]
    corners = [turn(x0, y0), turn(x1, y1)]
    xs = [origin_x + x for x, _ in corners]
    ys = [origin_y + y for _, y in corners]
    return layer, min(xs), min(ys), max(xs), max(ys)


def edge_of(box, die_box):
    _, x0, y0, x1, y1 = box
    die_x0, die_y0, die_x1, die_y1 = die_box
    edges = []
    if x0 == die_x0:
        edges.append("west")
    if x1 == die_x1:
        edges.append("east")
    if y1 == die_y1:
        edges.append("north")
    if y0 == die_y0:
        edges.append("south")
    return edges


def pin_rows(path):
    design, dbu, die_box, pins = read_pins(path)
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = placed_shape(pin, path)
        edges = edge_of(box, die_box)
        if len(edges) != 1:
            where = "no edge" if not edges else " and ".join(edges)
            raise DefError(f"{path}: pin {pin['name']} touches {where}")
        layer, x0, y0, x1, y1 = box
        edge = edges[0]
        along_edge = edge in ("north", "south")
        rows.append({
            "port": pin["name"],
            "edge": edge,
            "layer": layer,
            "x": (x0 + x1) / 2 / dbu,
            "y": (y0 + y1) / 2 / dbu,
            "width": ((x1 - x0) if along_edge else (y1 - y0)) / dbu,
        })
    if not rows:
        raise DefError(f"{path} has no signal pins")

    # Order counts from 1 at the west end of the north and south edges and
    # at the south end of the west and east edges.
    for edge in ("north", "east", "south", "west"):
        key = "x" if edge in ("north", "south") else "y"
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row[key])
        for order, row in enumerate(on_edge, start=1):
            row["order"] = order
    edge_rank = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (edge_rank[row["edge"]], row["order"]))
    return design, rows


def bus_of(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def bus_summary(rows):
    buses = defaultdict(list)
    for row in rows:
        name, bit = bus_of(row["port"])
        buses[(row["edge"], name)].append((row, bit))
    summary = []
    for (edge, name), members in buses.items():
        key = "x" if edge in ("north", "south") else "y"
        members.sort(key=lambda member: member[0][key])
        positions = [member[0][key] for member in members]
        bits = [member[1] for member in members]
        if len(members) == 1 or None in bits:
            bit_order = "-"
        elif bits == sorted(bits):
            bit_order = "ascending"
        elif bits == sorted(bits, reverse=True):
            bit_order = "descending"
        else:
            bit_order = "mixed"
        summary.append({
            "bus": name if bits[0] is None else f"{name}[{max(bits)}:{min(bits)}]",
            "edge": edge,
            "layers": " ".join(sorted({member[0]["layer"] for member in members})),
            "count": len(members),
            "first_order": min(member[0]["order"] for member in members),
            "last_order": max(member[0]["order"] for member in members),
            "from_um": positions[0],
            "to_um": positions[-1],
            "bit_order": bit_order,
        })
    summary.sort(key=lambda entry: ({"north": 0, "east": 1, "south": 2, "west": 3}[entry["edge"]],
                                    entry["first_order"]))
    return summary


def write_csv(rows, handle):
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["port", "edge", "order", "layer", "x_um", "y_um", "width_um"])
    for row in rows:
        writer.writerow([row["port"], row["edge"], row["order"], row["layer"],
                         f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['width']:.3f}"])


def write_summary(summary, handle):
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["bus", "edge", "layers", "count", "first_order", "last_order",
                     "from_um", "to_um", "bit_order"])
    for entry in summary:
        writer.writerow([entry["bus"], entry["edge"], entry["layers"], entry["count"],
                         entry["first_order"], entry["last_order"],
                         f"{entry['from_um']:.3f}", f"{entry['to_um']:.3f}", entry["bit_order"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--out", required=True, help="pin order, one row a port (CSV)")
    parser.add_argument("--summary", help="one row a bus and edge (CSV)")
    args = parser.parse_args()

    try:
        design, rows = pin_rows(args.def_file)
    except DefError as error:
        print(f"pin_order: ERROR {error}", file=sys.stderr)
        return 1

    with open(args.out + ".partial", "w", encoding="ascii") as handle:
        write_csv(rows, handle)
    if args.summary:
        with open(args.summary, "w", encoding="ascii") as handle:
            write_summary(bus_summary(rows), handle)
    os.replace(args.out + ".partial", args.out)

    counts = defaultdict(int)
    for row in rows:
        counts[row["edge"]] += 1
    edges = ", ".join(f"{edge} {counts[edge]}" for edge in ("north", "east", "south", "west"))
    print(f"pin_order: {design}, {len(rows)} ports ({edges}) written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
