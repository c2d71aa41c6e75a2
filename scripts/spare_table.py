#!/usr/bin/env python3
"""Spare cells of a routed DEF: instance, master, place and pin ties, as CSV."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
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
            rows.append([name, group.group(1), spare["master"], f"{spare['x']:.3f}", f"{spare['y']:.3f}",
                         spare["orient"], spare["status"], "; ".join(ties)])
    except (TableError, OSError) as error:
        print(f"spare_table: ERROR {error}")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "group", "master", "x_um", "y_um", "orient", "status", "pins"])
        writer.writerows(rows)
    groups = len({row[1] for row in rows})
    print(f"spare_table: {len(rows)} spare cells in {groups} groups written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
