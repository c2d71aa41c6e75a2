#!/usr/bin/env python3
"""Spare cells of a routed DEF: instance, master, place, pin ties and the
flops' clocks, as CSV, with the cells that an ECO used marked and their new
function."""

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
    masters = {}
    spares = {}
    count = 0
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        count += 1
        if words[0] != "-" or len(words) < 3:
            raise TableError(f"unreadable component: {statement.strip()[:80]}")
        masters[words[1]] = words[2]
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
    nets = {}
    count = 0
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        count += 1
        if words[0] != "-" or len(words) < 2:
            raise TableError(f"unreadable net: {statement.strip()[:80]}")
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        for instance, pin in nets[words[1]]:
            if instance in spares:
                spares[instance]["pins"][pin] = words[1]
    if count != declared:
        raise TableError(f"{path} declares {declared} nets and lists {count}")
    return spares, masters, nets


class Clocks:
    """The clock port behind a net, through buffers and inverters."""

    def __init__(self, masters, nets, directions):
        self.drivers = {}
        self.inputs = {}
        self.ports = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.ports[net] = pin
                    continue
                direction = directions.get(masters.get(instance), {}).get(pin)
                if direction == "OUTPUT":
                    self.drivers[net] = instance
                elif direction == "INPUT":
                    self.inputs.setdefault(instance, []).append(net)

    def port(self, net):
        for _ in range(64):
            if net in self.ports and net not in self.drivers:
                return self.ports[net]
            driver = self.drivers.get(net)
            if driver is None or len(self.inputs.get(driver, [])) != 1:
                return None
            net = self.inputs[driver][0]
        return None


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


def group_of(name, prefix):
    match = re.match(rf"{re.escape(prefix)}(\d+|[a-z]+\d*_\d+)_", name)
    if match is None:
        raise TableError(f"{name} has no group number")
    return match.group(1)


def read_lefs(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master is not None:
                pin = words[1]
                directions[master][pin] = None
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin is not None:
                directions[master][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return directions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--clock", action="append", required=True,
                        help="a clock whose tree must reach at least one spare flop")
    parser.add_argument("--used", help="the ECO's table of used spares: instance,master,use,pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    try:
        directions = read_lefs(args.lef)
        spares, masters, nets = read_def(args.def_path, args.prefix)
        used = read_used(args.used, spares) if args.used else None
        clocks = Clocks(masters, nets, directions)

        # Tie cells of every group, by the net they drive
        ties = {}
        tie_nets = {}
        untied = set()
        for name in sorted(spares):
            spare = spares[name]
            kind = {"TIELO": "tie-low", "TIEHI": "tie-high"}.get(spare["master"][:5])
            if kind is None:
                continue
            pin = "L" if kind == "tie-low" else "H"
            net = spare["pins"].get(pin)
            group = group_of(name, args.prefix)
            if net is None:
                problems.append(f"{name}/{pin} is open, so group {group} has no {kind} net")
                untied.add(group)
                continue
            in_use = used is not None and name in used
            if not in_use and not any(instance != name and instance in spares for instance, _ in nets[net]):
                problems.append(f"the {kind} net {net} of {name} drives no spare input")
            ties[net] = (kind, name)
            tie_nets.setdefault(group, set()).add(net)

        flop_clocks = {clock: 0 for clock in args.clock}
        rows = []
        for name in sorted(spares):
            spare = spares[name]
            if spare["master"] not in directions:
                raise TableError(f"{name} is a {spare['master']}, which no LEF defines")
            group = group_of(name, args.prefix)
            is_used = used is not None and name in used
            pins = []
            for pin, direction in directions[spare["master"]].items():
                if pin in ("VDD", "VSS"):
                    continue
                net = spare["pins"].get(pin)
                if pin == "CLK" and net is not None:
                    clock = clocks.port(net)
                    if clock in flop_clocks:
                        flop_clocks[clock] += 1
                    pins.append(f"{pin}={net} (clock {clock or 'unknown'})")
                elif net is None:
                    pins.append(f"{pin}=open")
                elif net in ties and ties[net][1] != name:
                    pins.append(f"{pin}={net} ({ties[net][0]} {ties[net][1]})")
                else:
                    pins.append(f"{pin}={net}")
                if (direction == "INPUT" and pin != "CLK" and not is_used and group not in untied
                        and net not in tie_nets.get(group, ())):
                    problems.append(f"{name}/{pin} is on neither tie net of group {group}")
            row = [name, group, spare["master"], f"{spare['x']:.3f}", f"{spare['y']:.3f}",
                   spare["orient"], spare["status"]]
            if used is not None:
                row += ["yes", used[name]] if is_used else ["no", ""]
            rows.append(row + ["; ".join(pins)])
        for clock, count in flop_clocks.items():
            if count == 0:
                problems.append(f"{clock} reaches no spare flop")
    except (TableError, OSError) as error:
        problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"spare_table: ERROR {problem}")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "group", "master", "x_um", "y_um", "orient", "status"]
                        + (["used", "use"] if used is not None else []) + ["pins"])
        writer.writerows(rows)
    groups = len({row[1] for row in rows})
    print(f"spare_table: {len(rows)} spare cells in {groups} groups and sites written to {args.out}")
    print("spare_table: spare flops by clock " + ", ".join(f"{clock} {count}" for clock, count in flop_clocks.items()))
    if used is not None:
        print(f"spare_table: {len(used)} used and {len(rows) - len(used)} unused as {args.used} lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
