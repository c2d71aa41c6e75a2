#!/usr/bin/env python3
"""Spare cells of a routed DEF: instance, master, place and pin ties, as CSV,
with the cells that an ECO used marked and their new function."""

import argparse
import csv
import re
import sys
from pathlib import Path


class TableError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        raise TableError(f"no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path, prefix):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if units is None:
        raise TableError(f"{path} gives no distance units")
    dbu = int(units.group(1))

    declared, body = section(text, "COMPONENTS")
    spares = {}
    count = 0
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        count += 1
        if words[0] != "-" or len(words) < 3:
            raise TableError(f"unreadable component: {statement.strip()[:80]}")
        if not words[1].startswith(prefix):
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place is None:
            raise TableError(f"spare {words[1]} is not placed")
        spares[words[1]] = {"master": words[2], "status": place.group(1),
                            "x": int(place.group(2)) / dbu, "y": int(place.group(3)) / dbu,
                            "orient": place.group(4), "pins": {}}
    if count != declared:
        raise TableError(f"{path} declares {declared} components and lists {count}")
    if not spares:
        raise TableError(f"{path} holds no instance named {prefix}*")

    declared, body = section(text, "NETS")
    drivers = {}
    count = 0
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        count += 1
        if words[0] != "-" or len(words) < 2:
            raise TableError(f"unreadable net: {statement.strip()[:80]}")
        net = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        for instance, pin in connections:
            if instance in spares:
                spares[instance]["pins"][pin] = net
            if instance in spares and spares[instance]["master"].startswith("TIELO"):
                drivers[net] = instance
    if count != declared:
        raise TableError(f"{path} declares {declared} nets and lists {count}")
    return spares, drivers


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_used(path, spares):
    used = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, strict=True)
        try:
            header = next(reader, None)
            if header != ["instance", "master", "use", "pins"]:
                raise TableError(f"{path} does not begin with the header instance,master,use,pins")
            for row in reader:
                if len(row) != 4 or not row[0] or not row[1] or not row[2].strip():
                    raise TableError(f"{path} line {reader.line_num} is not instance,master,use,pins: {row}")
                name, master, use, pin_text = row
                if name not in spares:
                    raise TableError(f"{path} names {name}, which is no spare cell of the layout")
                if name in used:
                    raise TableError(f"{path} lists {name} twice")
                if master not in (spares[name]["master"], re.sub(r"_ASAP7_75t_.*$", "", spares[name]["master"])):
                    raise TableError(f"{path} gives {name} as a {master}, the layout as a {spares[name]['master']}")
                pins = {}
                for token in pin_text.split():
                    pin, equals, net = token.partition("=")
                    if not pin or not equals or not net or "=" in net or pin in pins:
                        raise TableError(f"{path} line {reader.line_num} holds {token}, not one PIN=NET a pin")
                    pins[pin] = plain(net)
                placed = {pin: plain(net) for pin, net in spares[name]["pins"].items()}
                if pins != placed:
                    raise TableError(f"{path} gives {name} the pins {pins}, the layout {placed}")
                used[name] = use.strip()
        except csv.Error as error:
            raise TableError(f"{path} line {reader.line_num}: {error}")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", help="the ECO's table of used spares: instance,master,use,pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pins = {}
        for path in args.lef:
            master = None
            for line in Path(path).read_text().splitlines():
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    pins[master] = []
                elif len(words) >= 2 and words[0] == "PIN" and master is not None:
                    pins[master].append(words[1])
        spares, drivers = read_def(args.def_path, args.prefix)
        used = read_used(args.used, spares) if args.used else None
        rows = []
        for name in sorted(spares):
            spare = spares[name]
            if spare["master"] not in pins:
                raise TableError(f"{name} is a {spare['master']}, which no LEF defines")
            ties = []
            for pin in pins[spare["master"]]:
                if pin in ("VDD", "VSS"):
                    continue
                net = spare["pins"].get(pin)
                if net is None:
                    ties.append(f"{pin}=open")
                elif net in drivers and not spare["master"].startswith("TIELO"):
                    ties.append(f"{pin}={net} (tie-low {drivers[net]})")
                else:
                    ties.append(f"{pin}={net}")
            group = re.match(rf"{re.escape(args.prefix)}(\d+)_", name)
            if group is None:
                raise TableError(f"{name} has no group number")
            row = [name, group.group(1), spare["master"], f"{spare['x']:.3f}", f"{spare['y']:.3f}",
                   spare["orient"], spare["status"]]
            if used is not None:
                row += ["yes", used[name]] if name in used else ["no", ""]
            rows.append(row + ["; ".join(ties)])
    except (TableError, OSError) as error:
        print(f"spare_table: ERROR {error}")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "group", "master", "x_um", "y_um", "orient", "status"]
                        + (["used", "use"] if used is not None else []) + ["pins"])
        writer.writerows(rows)
    groups = len({row[1] for row in rows})
    print(f"spare_table: {len(rows)} spare cells in {groups} groups written to {args.out}")
    if used is not None:
        print(f"spare_table: {len(used)} used and {len(rows) - len(used)} unused as {args.used} lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
