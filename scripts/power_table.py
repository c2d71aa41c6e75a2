#!/usr/bin/env python3
"""Power of the sign-off's instance table by cell class, unit, clock domain and register group."""

import argparse
import bisect
import math
import re
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# Names the flow gives the cells it adds
CLOCK_BUFFER_NAME = re.compile(r"^clk(buf|load)_")
HOLD_BUFFER_NAME = re.compile(r"^hold\d+$")
PORT_BUFFER_NAME = re.compile(r"^(port_buffer\d+|scan_out_buffer_\d+)$")

CLASSES = ["scan flops", "non-scan flops", "clock gates", "clock buffers", "hold buffers", "port buffers",
           "spare flops", "spare gates and ties", "taps, fill and decaps", "macros", "other"]
FLOW_CLASSES = ("clock buffers", "hold buffers", "port buffers", "spare flops", "spare gates and ties",
                "taps, fill and decaps")
MULTIPLE = "several"
NONE = "none"
NOT_A_FLOP = "(not a flop)"
SEQUENTIAL = ("flop", "scan flop", "macro", "clock gate")

TOKEN = re.compile(r"""
    \s*(?:
      (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<symbol>[()\[\]{}.,;:=\#])
    | (?P<other>\S)
    )
""", re.X | re.S)


class TableError(Exception):
    pass


# LEF views
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"class": "", "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = pin = None
            elif words[0] == "PIN" and len(words) == 2:
                pin = re.sub(r"\[\d+\]$", "", words[1])
                masters[macro]["pins"].setdefault(pin, {"direction": None, "use": "SIGNAL"})
            elif words[0] == "END" and pin is not None and len(words) == 2 and \
                    re.sub(r"\[\d+\]$", "", words[1]) == pin:
                pin = None
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = " ".join(words[1:])
            elif words[0] == "DIRECTION" and pin is not None and len(words) == 2:
                masters[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None and len(words) == 2:
                masters[macro]["pins"][pin]["use"] = words[1]
        if macro is not None:
            raise TableError(f"{path}:{number}: MACRO {macro} has no END")
    if not masters:
        raise TableError("the LEF files define no MACRO")

    for name, master in masters.items():
        pins = {pin: data for pin, data in master["pins"].items() if data["use"] not in ("POWER", "GROUND")}
        master["pins"] = pins
        master["inputs"] = [pin for pin, data in pins.items() if data["direction"] == "INPUT"]
        master["outputs"] = [pin for pin, data in pins.items() if data["direction"] == "OUTPUT"]
        master["clocks"] = [pin for pin in master["inputs"] if pins[pin]["use"] == "CLOCK"]
        lef_class = master["class"]
        if lef_class.startswith(PHYSICAL_CLASSES):
            kind = "physical"
        elif lef_class.startswith("BLOCK"):
            kind = "macro"
        elif name.startswith("ICG") and master["clocks"]:
            kind = "clock gate"
        elif master["clocks"]:
            kind = "scan flop" if {"SI", "SE"} <= set(pins) else "flop"
        elif len(master["inputs"]) == 1 and len(master["outputs"]) == 1 and len(pins) == 2:
            kind = "buffer"
        else:
            kind = "logic"
        master["kind"] = kind
    return masters


# Netlist
def tokens(text):
    newlines = [match.start() for match in re.finditer("\n", text)]
    stream = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        stream.append((kind, match.group(kind), match.start(kind)))
    return stream, newlines


def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = {}
        self.stream, self.newlines = tokens(Path(path).read_text())
        self.position = 0
        self.parse()

    def line(self, offset):
        return bisect.bisect_left(self.newlines, offset) + 1

    def error(self, message, offset=None):
        if offset is None:
            offset = self.peek()[2]
        return TableError(f"{self.path}:{self.line(offset)}: {message}")

    def peek(self):
        if self.position >= len(self.stream):
            return ("end", "", self.stream[-1][2] if self.stream else 0)
        return self.stream[self.position]

    def take(self, expected=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            raise self.error("the netlist ends early")
        if expected is not None and token[1] != expected:
            raise self.error(f"expected '{expected}', found '{token[1]}'")
        if kind is not None and token[0] != kind:
            raise self.error(f"expected a {kind}, found '{token[1]}'")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            kind, value, offset = self.take()
            if value != "module":
                raise self.error(f"unreadable text outside a module: '{value}'", offset)
            modules += 1
            if modules > 1:
                raise self.error("a second module: only a flat netlist of one module can be read", offset)
            self.take(kind="name")
            self.skip_to(";")
            self.body()
        if modules == 0:
            raise self.error("no module")

    def body(self):
        while True:
            kind, value, offset = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(value)
            elif value == "assign":
                self.take()
                self.assignment(offset)
            elif kind == "name":
                self.instance()
            else:
                raise self.error(f"unreadable statement starting with '{value}'")

    def declaration(self, direction):
        width = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take(kind="number")[1])
            self.take(":")
            lsb = int(self.take(kind="number")[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = plain(self.take(kind="name")[1])
            if width is not None:
                self.buses[name] = width
            if direction != "wire":
                self.ports[name] = direction
            if self.take()[1] == ";":
                return
            if self.stream[self.position - 1][1] != ",":
                raise self.error("unreadable declaration", self.stream[self.position - 1][2])

    def bits(self, name):
        if name not in self.buses:
            return [name]
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value, offset = self.take()
        if kind == "number":
            return [None]
        if value == "{":
            nets = []
            while True:
                nets += self.expression()
                separator = self.take()[1]
                if separator == "}":
                    return nets
                if separator != ",":
                    raise self.error(f"unreadable concatenation at '{separator}'", offset)
        if kind != "name":
            raise self.error(f"unreadable connection '{value}'", offset)
        name = plain(value)
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take()
        first = int(self.take(kind="number")[1])
        if self.peek()[1] == ":":
            self.take()
            last = int(self.take(kind="number")[1])
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def assignment(self, offset):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right) or None in left:
            raise self.error("an assign that is not a plain net alias", offset)
        for target, source in zip(left, right):
            if source is not None:
                self.aliases[target] = source

    def instance(self):
        master, offset = self.take(kind="name")[1:]
        if self.peek()[1] == "#":
            raise self.error(f"parameters on an instance of {master}")
        name = plain(self.take(kind="name")[1])
        if name in self.instances:
            raise self.error(f"instance {name} appears twice", offset)
        self.take("(")
        pins = []
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    raise self.error(f"instance {name} connects by position")
                self.take(".")
                pin = self.take(kind="name")[1]
                self.take("(")
                nets = self.expression() if self.peek()[1] != ")" else []
                self.take(")")
                pins.append((pin, nets))
                if self.take()[1] == ")":
                    break
                if self.stream[self.position - 1][1] != ",":
                    raise self.error(f"unreadable pin list of {name}")
        else:
            self.take(")")
        self.take(";")
        self.instances[name] = {"master": master, "line": self.line(offset), "pins": pins}

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise TableError(f"{self.path}: assigns form a loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net


# Connectivity
def connect(netlist, masters):
    drivers = {}
    loads = {}
    for port, direction in netlist.ports.items():
        for net in netlist.bits(port):
            if direction == "input":
                drivers[net] = ("port", port)
    for name, instance in netlist.instances.items():
        master = masters.get(instance["master"])
        if master is None:
            raise TableError(f"{netlist.path}:{instance['line']}: {name} is a {instance['master']}, "
                             "which no LEF defines")
        instance["kind"] = master["kind"]
        instance["inputs"] = {}
        instance["outputs"] = {}
        for pin, nets in instance["pins"]:
            data = master["pins"].get(pin)
            if data is None:
                raise TableError(f"{netlist.path}:{instance['line']}: {name} connects pin {pin}, "
                                 f"which {instance['master']} does not have")
            nets = [netlist.resolve(net) for net in nets if net is not None]
            if data["direction"] == "OUTPUT":
                instance["outputs"][pin] = nets
                for net in nets:
                    if net in drivers:
                        raise TableError(f"{netlist.path}:{instance['line']}: net {net} has a second driver, "
                                         f"{name}/{pin}")
                    drivers[net] = (name, pin)
            else:
                instance["inputs"][pin] = nets
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))
    return loads


def clock_trace(netlist, masters, loads, clocks):
    network = {}
    sinks = {}
    for clock in clocks:
        if netlist.ports.get(clock) != "input":
            raise TableError(f"{netlist.path}: clock {clock} is not an input port")
        reached = 0
        front = [clock]
        seen = {clock}
        while front:
            net = front.pop()
            for name, pin in loads.get(net, []):
                instance = netlist.instances[name]
                kind = instance["kind"]
                clock_pin = pin in masters[instance["master"]]["clocks"]
                if kind == "buffer" or (kind == "clock gate" and clock_pin):
                    network.setdefault(name, set()).add(clock)
                    for nets in instance["outputs"].values():
                        for output in nets:
                            if output not in seen:
                                seen.add(output)
                                front.append(output)
                elif clock_pin:
                    sinks.setdefault(name, {}).setdefault(pin, set()).add(clock)
                    reached += 1
        if reached == 0:
            raise TableError(f"{netlist.path}: clock {clock} reaches no register or macro clock pin")

    for name, instance in netlist.instances.items():
        for pin in masters[instance["master"]]["clocks"]:
            if pin not in instance["inputs"] or not instance["inputs"][pin]:
                continue
            if instance["kind"] == "clock gate" and name in network:
                continue
            if pin not in sinks.get(name, {}):
                raise TableError(f"{netlist.path}:{instance['line']}: {name}/{pin} is reached by no clock port "
                                 "through buffers, inverters and clock gates")
    return network, sinks


def sink_domains(instance, pin, clock_pins):
    # A macro data pin belongs to the clock pin that shares its prefix
    # (wr_en and wr_clk), or to the macro's only clock.
    if instance["kind"] != "macro" or len(clock_pins) == 1:
        return set().union(*clock_pins.values())
    prefix = pin.split("_")[0]
    for clock_pin, domains in clock_pins.items():
        if clock_pin.split("_")[0] == prefix:
            return domains
    return set().union(*clock_pins.values())


def data_trace(netlist, masters, loads, network, sinks):
    memo = {}

    def net_domains(start):
        # Depth first, without recursion: a net takes the domains of the
        # registers it loads and those of the outputs of the logic it loads.
        # A combinational loop is cut where the walk meets a net it is on.
        stack = [(start, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            if not expanded:
                active.add(net)
                stack.append((net, True))
                for name, pin in loads.get(net, []):
                    instance = netlist.instances[name]
                    if instance["kind"] in SEQUENTIAL:
                        continue
                    for nets in instance["outputs"].values():
                        stack.extend((output, False) for output in nets
                                     if output not in memo and output not in active)
                continue
            domains = set()
            for name, pin in loads.get(net, []):
                instance = netlist.instances[name]
                if instance["kind"] == "clock gate":
                    domains |= network.get(name, set())
                elif instance["kind"] in SEQUENTIAL:
                    if pin not in masters[instance["master"]]["clocks"] and name in sinks:
                        domains |= sink_domains(instance, pin, sinks[name])
                else:
                    for nets in instance["outputs"].values():
                        for output in nets:
                            domains |= memo.get(output, set())
            memo[net] = domains
            active.discard(net)
        return memo[start]

    domains = {}
    for name, instance in netlist.instances.items():
        if name in network:
            domains[name] = network[name]
        elif name in sinks:
            domains[name] = set().union(*sinks[name].values())
        else:
            found = set()
            for nets in instance["outputs"].values():
                for net in nets:
                    found |= net_domains(net)
            domains[name] = found
    return domains


# Power table
def read_instances(path):
    rows = []
    seen = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    raise TableError(f"{path}:1: header is not {' '.join(HEADER)}")
                continue
            if len(fields) != len(HEADER):
                raise TableError(f"{path}:{number}: {len(fields)} columns instead of {len(HEADER)}")
            name, master = fields[:2]
            if not name or not master:
                raise TableError(f"{path}:{number}: empty instance or cell name")
            figures = []
            for column, field in zip(HEADER[2:], fields[2:]):
                try:
                    figure = float(field)
                except ValueError:
                    figure = math.nan
                if not math.isfinite(figure):
                    raise TableError(f"{path}:{number}: {column} of {name} is not a number: '{field}'")
                figures.append(figure)
            internal, switching, leakage, total = figures
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise TableError(f"{path}:{number}: total_w is not the sum of the other three columns")
            if name in seen:
                raise TableError(f"{path}:{number}: {name} was already listed on line {seen[name]}")
            seen[name] = number
            rows.append({"line": number, "name": name, "master": master, "figures": figures})
    if not rows:
        raise TableError(f"{path} lists no instance")
    return rows


def cell_class(name, kind, spare_prefix, on_clock_tree):
    if kind == "physical":
        return "taps, fill and decaps"
    if name.startswith(spare_prefix):
        return "spare flops" if kind in ("flop", "scan flop") else "spare gates and ties"
    if kind == "macro":
        return "macros"
    if kind == "clock gate":
        return "clock gates"
    if kind == "scan flop":
        return "scan flops"
    if kind == "flop":
        return "non-scan flops"
    if CLOCK_BUFFER_NAME.match(name) or (kind == "buffer" and on_clock_tree):
        return "clock buffers"
    if HOLD_BUFFER_NAME.match(name):
        return "hold buffers"
    if PORT_BUFFER_NAME.match(name):
        return "port buffers"
    return "other"


def register_group(name):
    group = name.split("$")[0]
    group = re.sub(r"\[\d+\]", "", group)
    return re.sub(r"^u_lane\d+\.", "u_laneN.", group)


def domain_label(domains):
    if not domains:
        return NONE
    if len(domains) > 1:
        return MULTIPLE
    return next(iter(domains))


def classify(rows, netlist, masters, network, domains, spare_prefix, instances_path):
    listed = set()
    for row in rows:
        name = row["name"]
        instance = netlist.instances.get(name)
        master = masters.get(row["master"])
        where = f"{instances_path}:{row['line']}"
        if master is None:
            raise TableError(f"{where}: {name} is a {row['master']}, which no LEF defines")
        if instance is None:
            if master["kind"] != "physical":
                raise TableError(f"{where}: {name} ({row['master']}) is not in {netlist.path}")
            kind = "physical"
            domain = NONE
        else:
            if instance["master"] != row["master"]:
                raise TableError(f"{where}: {name} is a {row['master']}, but a {instance['master']} "
                                 f"in {netlist.path}:{instance['line']}")
            kind = instance["kind"]
            domain = domain_label(domains[name])
            listed.add(name)
        row["class"] = cell_class(name, kind, spare_prefix, name in network)
        row["domain"] = domain
        # Cells that the flow adds are named after nets, whose names may
        # hold a unit's prefix, so they count by class instead.
        if row["class"] in FLOW_CLASSES:
            row["unit"] = "spares" if row["class"].startswith("spare") else row["class"]
        elif "." in name:
            row["unit"] = name.split(".")[0]
        else:
            row["unit"] = "top"
        flop = row["class"] in ("scan flops", "non-scan flops")
        row["group"] = register_group(name) if flop else NOT_A_FLOP

    missing = [name for name in netlist.instances if name not in listed]
    if missing:
        first = min(missing, key=lambda name: netlist.instances[name]["line"])
        more = f", nor are {len(missing) - 1:,} more netlist instances" if len(missing) > 1 else ""
        raise TableError(f"{netlist.path}:{netlist.instances[first]['line']}: {first} is not in {instances_path}{more}")


def summarize(rows, key):
    sums = {}
    for row in rows:
        entry = sums.setdefault(row[key], [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, figure in enumerate(row["figures"]):
            entry[index + 1] += figure
    return sums


def table(title, heading, sums, order, grand):
    total = [sum(entry[index] for entry in sums.values()) for index in range(5)]
    if total[0] != grand[0] or abs(total[4] - grand[4]) > 1e-9 * abs(grand[4]) + 1e-15:
        raise TableError(f"the table by {heading.lower()} does not sum to the file's total")
    if sorted(order) != sorted(sums):
        raise TableError(f"the table by {heading.lower()} leaves out a row")
    lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
             f"   * - {heading}", "     - Count", "     - Internal (mW)", "     - Switching (mW)",
             "     - Leakage (mW)", "     - Total (mW)"]
    for label in order + [None]:
        entry = total if label is None else sums[label]
        lines.append(f"   * - {'All' if label is None else label}")
        lines.append(f"     - {entry[0]:,}")
        lines += [f"     - {figure * 1e3:.4f}" for figure in entry[1:]]
    lines.append("")
    return lines


def by_total(sums, last=()):
    order = sorted((label for label in sums if label not in last), key=lambda label: (-sums[label][4], label))
    return order + [label for label in last if label in sums]


def write_tables(rows, clocks, instances_path, netlist_path, out_path):
    grand = [len(rows)] + [sum(row["figures"][index] for row in rows) for index in range(4)]
    title = "Power by class, unit, clock domain and register group"
    lines = [title, "=" * len(title), "",
             f"The figures are those of ``{instances_path}`` ({grand[0]:,} instances),",
             f"grouped by the connections of ``{netlist_path}``.", "",
             f"Total power: {grand[4] * 1e3:.4f} mW.", "",
             "A register or macro belongs to the clock port that reaches its clock pin",
             "through buffers, inverters and clock gates, and so do those buffers and",
             "gates. Every other cell takes the domains of the registers and macros that",
             "its outputs reach through combinational logic. A cell that reaches more",
             f"than one domain counts under \"{MULTIPLE}\", one that reaches none under \"{NONE}\".",
             "A data pin of a macro with two clocks belongs to the clock pin of the same",
             "prefix (wr_en to wr_clk).", "",
             "A unit is the first part of a hierarchical name. The cells that the flow",
             "adds (clock, hold and port buffers, spares, taps and fill) count under",
             "their class instead, and the logic that synthesis left without a unit",
             "prefix under top. A register group is a flop's name without its bit and",
             "entry indexes, with the lanes folded into u_laneN.", ""]

    classes = summarize(rows, "class")
    lines += table("Cell class", "Class", classes, [label for label in CLASSES if label in classes], grand)

    units = summarize(rows, "unit")
    lines += table("Unit", "Unit", units, by_total(units), grand)

    domains = summarize(rows, "domain")
    order = [label for label in clocks + [MULTIPLE, NONE] if label in domains]
    lines += table("Clock domain", "Domain", domains, order, grand)

    groups = summarize(rows, "group")
    lines += table("Register group", "Group", groups, by_total(groups, last=(NOT_A_FLOP,)), grand)

    Path(out_path).parent.mkdir(parents=True, exist_ok=True)
    Path(out_path).write_text("\n".join(lines))
    return grand


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows = read_instances(args.instances)
        masters = read_lef(args.lef)
        netlist = Netlist(args.netlist)
        loads = connect(netlist, masters)
        network, sinks = clock_trace(netlist, masters, loads, args.clock)
        domains = data_trace(netlist, masters, loads, network, sinks)
        classify(rows, netlist, masters, network, domains, args.spare_prefix, args.instances)
        grand = write_tables(rows, args.clock, args.instances, args.netlist, args.out)
    except (TableError, OSError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    print(f"power_table: {grand[0]:,} instances, {grand[4] * 1e3:.4f} mW, tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
