#!/usr/bin/env python3
"""Plan of ECO 1: the registers whose next state the patched RTL changes,
the gating of each counter's increment, and the spare cells that build it.

The release netlist and DEF are compared with the synthesized patched
copy. Registers are paired by name. Every object is found by query: the
changed registers by simulation, the increment's condition by testing each
register of the support, the entry points by tracing from that register,
and the spares by their names and places."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

WIDTH = 2048
SEED = 12
# A changed net is routed again whole, so its old wires must lie on these
MOVABLE_LAYERS = {"M1", "M2", "M3", "M4"}


class PlanError(Exception):
    pass


# Layout

def read_def(path):
    text = Path(path).read_text()
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s+- (\S+) (\S+)(?: \+ \w+)*? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                             section, re.M):
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layers = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        used = set(re.findall(r"(?:ROUTED|NEW) (M\d+)\b", block))
        for via in re.findall(r"\bVIA(\d)(\d)\b", block):
            used |= {f"M{via[0]}", f"M{via[1]}"}
        layers[name] = used
    return components, layers, dbu


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


class Layout:
    def __init__(self, def_path, lef_paths):
        self.components, self.layers, self.dbu = read_def(def_path)
        self.sizes = read_sizes(lef_paths)

    def centre(self, instance):
        master, x, y, _ = self.components[instance]
        width, height = self.sizes.get(master, (0.0, 0.0))
        return (x / self.dbu + width / 2, y / self.dbu + height / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Comparison

def variables_of(models):
    names = set()
    for model in models:
        names |= set(model.netlist.inputs)
        names |= {f"reg:{register}" for register in model.registers}
        for instance in model.macros.values():
            for pin, nets in instance.pins.items():
                if pin in model.macro_outputs:
                    names |= {f"{instance.name}/{pin}[{index}]" for index in range(len(nets))}
    return sorted(names)


def compare_points(model):
    """Every point whose function must agree: register data pins, macro
    inputs and output ports, as (key, net)."""
    points = []
    for register in model.registers:
        for pin in model.data_pins(register):
            nets = model.netlist.instances[register].pins.get(pin, [])
            points.append((f"{register}/{pin}", nets[0] if nets else None))
    for instance in model.macros.values():
        for pin, nets in instance.pins.items():
            if pin not in model.macro_outputs:
                for index, net in enumerate(nets):
                    points.append((f"{instance.name}/{pin}[{index}]", net))
    for port in model.netlist.outputs:
        points.append((f"port:{port}", port))
    return points


def differences(release, patched, values, ignore=()):
    left = nl.Evaluator(release, WIDTH, values)
    right = nl.Evaluator(patched, WIDTH, values)
    right_points = dict(compare_points(patched))
    result = []
    for key, net in compare_points(release):
        if key.split("/")[0] in ignore:
            continue
        # the chains are stitched in layout, and synthesis ties scan_out low
        if key.startswith("port:scan_out"):
            continue
        if key not in right_points:
            raise PlanError(f"{key} is not in the patched netlist")
        if net is None or right_points[key] is None:
            raise PlanError(f"{key} is unconnected")
        if left.net(net) != right.net(right_points[key]):
            result.append(key)
    return result


# Structure

class Cones:
    def __init__(self, model):
        self.model = model

    def fanin(self, nets):
        """Combinational cells behind the nets, and the boundary variables."""
        cells = set()
        support = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.model.driver.get(net)
            if driver is None:
                support.add(net)
                continue
            instance_name, pin, index = driver
            instance = self.model.netlist.instances[instance_name]
            cell = self.model.cells.get(instance.master)
            if cell is None:
                support.add(f"{instance_name}/{pin}[{index}]")
                continue
            if cell.state is not None:
                support.add(f"reg:{instance_name}")
                continue
            if cell.clock_gate:
                continue
            cells.add(instance_name)
            for input_pin in cell.inputs:
                stack += instance.pins.get(input_pin, [])
        return cells, support

    def endpoints(self, instance_name):
        """Sequential and macro input pins and ports that a cell's output reaches."""
        result = set()
        stack = []
        instance = self.model.netlist.instances[instance_name]
        cell = self.model.cells[instance.master]
        for pin in cell.outputs:
            stack += instance.pins.get(pin, [])
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.model.netlist.outputs:
                result.add(f"port:{net}")
            for load, pin, _ in self.model.loads.get(net, []):
                load_instance = self.model.netlist.instances[load]
                load_cell = self.model.cells.get(load_instance.master)
                if load_cell is None or load_cell.state is not None or load_cell.clock_gate:
                    result.add(f"{load}/{pin}")
                    continue
                for out in load_cell.outputs:
                    stack += load_instance.pins.get(out, [])
        return result


def output_net(model, instance_name):
    instance = model.netlist.instances[instance_name]
    cell = model.cells[instance.master]
    outputs = [pin for pin in cell.outputs if instance.pins.get(pin)]
    if len(outputs) != 1:
        raise PlanError(f"{instance_name} has {len(outputs)} connected outputs")
    return instance.pins[outputs[0]][0]


def bus_of(register):
    match = re.match(r"^(.*)\[(\d+)\](\$.*)?$", register)
    if not match:
        raise PlanError(f"register {register} is not a bus bit")
    return match.group(1), int(match.group(2))


# Spares

# How a spare serves each function: pins of the operands a and b, and pins
# held low or high. A cost in um favours the plain gates.
SPARE_FORMS = {
    "nor2": [("NOR2x1", {"A": "a", "B": "b"}, 0.0),
             ("OAI22x1", {"A1": "a", "A2": "b", "B1": "high", "B2": "low"}, 1.0),
             ("OAI21x1", {"A1": "a", "A2": "b", "B": "high"}, 1.0),
             ("AOI21x1", {"A1": "a", "A2": "high", "B": "b"}, 1.0),
             ("AOI22x1", {"A1": "a", "A2": "high", "B1": "b", "B2": "high"}, 1.0)],
    "nand2": [("NAND2x1", {"A": "a", "B": "b"}, 0.0),
              ("AOI21x1", {"A1": "a", "A2": "b", "B": "low"}, 1.0),
              ("AOI22x1", {"A1": "a", "A2": "b", "B1": "low", "B2": "low"}, 1.0),
              ("OAI21x1", {"A1": "a", "A2": "low", "B": "b"}, 1.0),
              ("OAI22x1", {"A1": "a", "A2": "low", "B1": "b", "B2": "low"}, 1.0)],
    # a | (b & c), written with the operands a, b and c
    "or_and": [("AO22x1", {"A1": "b", "A2": "c", "B1": "a", "B2": "a"}, 0.0)],
    # a & b
    "and2": [("AO22x1", {"A1": "a", "A2": "b", "B1": "low", "B2": "low"}, 0.0)],
    "inv": [("INVx2", {"A": "a"}, 0.0)],
}


class Spares:
    def __init__(self, model, layout, prefix):
        self.model = model
        self.layout = layout
        self.free = {}
        self.tie_low = {}
        self.high_nets = {}
        for name, instance in model.netlist.instances.items():
            match = re.match(rf"^{prefix}_(\d+)_", name)
            if not match:
                continue
            group = int(match.group(1))
            kind = re.sub(r"_ASAP7_75t_\w+$", "", instance.master)
            if kind.startswith("TIELO"):
                self.tie_low[group] = instance.pins["L"][0]
            elif kind.startswith("TIEHI"):
                continue
            else:
                self.free.setdefault(kind, []).append((name, group))
        self.used = {}
        self.group = None

    def fits(self, group, functions):
        """Whether one group's free spares can take all these functions."""
        free = {kind: sum(1 for _, other in names if other == group) for kind, names in self.free.items()}
        order = {"or_and": 0, "and2": 0, "inv": 1, "nor2": 2, "nand2": 3}
        for function in sorted(functions, key=lambda item: order[item]):
            for kind, pins, _ in SPARE_FORMS[function]:
                if free.get(kind, 0) > 0:
                    free[kind] -= 1
                    break
            else:
                return False
        return True

    def group_place(self, group):
        for names in self.free.values():
            for name, other in names:
                if other == group:
                    return self.layout.centre(name)
        for name, use in self.used.items():
            if use["group"] == group:
                return self.layout.centre(name)
        return None

    def groups_by_distance(self, near, also=None):
        places = {}
        for kind, names in self.free.items():
            for name, group in names:
                places.setdefault(group, self.layout.centre(name))
        return sorted(places, key=lambda group: distance(places[group], near)
                      + (distance(places[group], also) if also else 0.0))

    def take(self, function, operands, near, label):
        """The nearest spare for a function, in the chosen group if one is
        set; operands maps a, b, c to nets."""
        best = None
        for kind, pins, cost in SPARE_FORMS[function]:
            for name, group in self.free.get(kind, []):
                if any(role == "high" for role in pins.values()) and not self.can_make_high(group):
                    continue
                if self.group is not None and group != self.group:
                    continue
                score = distance(self.layout.centre(name), near) + cost
                if best is None or score < best[0]:
                    best = (score, kind, name, group, pins)
        if best is None and self.group is not None:
            chosen, self.group = self.group, None
            try:
                return self.take(function, operands, near, label)
            finally:
                self.group = chosen
        if best is None:
            raise PlanError(f"no free spare for {function} ({label})")
        _, kind, name, group, pins = best
        self.free[kind].remove((name, group))
        connections = {}
        for pin, role in pins.items():
            if role == "low":
                connections[pin] = self.tie_low[group]
            elif role == "high":
                connections[pin] = self.high_net(group)
            else:
                connections[pin] = operands[role]
        self.used[name] = {"kind": kind, "group": group, "function": function, "use": label,
                           "inputs": connections}
        return name

    def can_make_high(self, group):
        return group in self.high_nets or any(other == group for _, other in self.free.get("INVx2", []))

    def high_net(self, group):
        """A constant 1 for the group: one of its inverters, whose input
        stays on the group's tie-low net. The TIEHIx1 would serve as well,
        but its output is open in the release, so that the sign-off would
        count it as a cell added."""
        if group not in self.high_nets:
            inverter = next(name for name, other in self.free["INVx2"] if other == group)
            self.free["INVx2"].remove((inverter, group))
            net = f"eco1_spare_{group}_high"
            self.high_nets[group] = net
            self.used[inverter] = {"kind": "INVx2", "group": group, "function": "constant",
                                   "use": f"constant 1 of group {group}", "inputs": {"A": self.tie_low[group]},
                                   "output": net}
        return self.high_nets[group]


# Plan

def find_event(release, patched, bits, support, base_values, width_mask):
    """The register of the support whose gating by the all-ones term turns
    the release next state into the patched one."""
    bit_keys = [f"reg:{bit}" for bit in bits]
    all_ones = width_mask
    for key in bit_keys:
        all_ones &= base_values[key]
    patched_eval = nl.Evaluator(patched, WIDTH, base_values)
    patched_d = [patched_eval.net(patched.netlist.instances[bit].pins["D"][0]) for bit in bits]
    found = []
    for candidate in sorted(support):
        if not candidate.startswith("reg:") or candidate in bit_keys:
            continue
        values = dict(base_values)
        values[candidate] = base_values[candidate] & (width_mask ^ all_ones)
        evaluator = nl.Evaluator(release, WIDTH, values)
        release_d = [evaluator.net(release.netlist.instances[bit].pins["D"][0]) for bit in bits]
        if release_d == patched_d:
            found.append(candidate[4:])
    return found


def constant_when(model, net, event, event_value, values):
    """The net's value when the event register holds event_value, if that
    alone fixes it."""
    trial = dict(values)
    trial[f"reg:{event}"] = (1 << WIDTH) - 1 if event_value else 0
    value = nl.Evaluator(model, WIDTH, trial).net(net)
    if value == 0:
        return 0
    if value == (1 << WIDTH) - 1:
        return 1
    return None


# Timing estimate at SS, for choosing where to gate: the release's own
# arrival and slack at every pin, a detector level of DETECTOR_LEVEL after
# the latest register output, wires and slew DETECTOR_WIRE, and the gating
# cell GATING; a cut keeps MARGIN.
DETECTOR_LEVEL = 65.0
DETECTOR_WIRE = 25.0
GATING = 80.0
MARGIN = 30.0
REUSE_SLACK = 250.0
# a term built for one gating point serves another within this distance
SHARE_DISTANCE = 15.0


def plan_bus(name, bits, release, patched, layout, spares, values, cones, timing, report):
    mask = (1 << WIDTH) - 1
    d_nets = [release.netlist.instances[bit].pins["D"][0] for bit in bits]
    cone_cells, support = cones.fanin(d_nets)
    bit_keys = {f"reg:{bit}" for bit in bits}
    events = find_event(release, patched, bits, support, values, mask)
    if len(events) != 1:
        raise PlanError(f"{name}: {len(events)} registers gate the increment ({events})")
    event = events[0]
    report.append(f"{name}: {len(bits)} bits, increment condition {event}")
    endpoints = {f"{bit}/D" for bit in bits}
    index_of = {bit: bus_of(bit)[1] for bit in bits}

    def implied(net):
        """Bits that must all be 1 for the net to leave its value without
        the event: a 0 on any of them holds it there."""
        constant = constant_when(release, net, event, 0, values)
        result = set()
        for bit in bits:
            trial = dict(values)
            trial[f"reg:{bit}"] = 0
            value = nl.Evaluator(release, WIDTH, trial).net(net)
            if value == (mask if constant else 0):
                result.add(bit)
        return constant, result

    # Terms of the all-ones detector
    # A bit's term is its register output, or a net that the netlist
    # already has for it. A partial all-ones term of the incrementer that
    # does not hold the event serves a set of bits that it covers exactly.
    bit_keys = {f"reg:{bit}" for bit in bits}
    evaluator = nl.Evaluator(release, WIDTH, values)
    bit_of_key = {f"reg:{bit}": bit for bit in bits}
    cut_nets = set()
    existing = {}
    def spare_slack(net):
        driver_name, driver_pin, _ = release.driver[net]
        return timing.get(f"{driver_name}/{driver_pin}", (0.0, 0.0))[1]

    # A net of the incrementer's carry path would carry the detector's load
    # on its own critical path, so only nets with slack to spare are reused.
    for instance_name in sorted(cone_cells):
        net = output_net(release, instance_name)
        if net in cut_nets or not layout.layers.get(net, set()) <= MOVABLE_LAYERS:
            continue
        if spare_slack(net) < REUSE_SLACK:
            continue
        _, net_support = cones.fanin([net])
        if not net_support <= bit_keys:
            continue
        value = evaluator.net(net)
        conjunction = mask
        for key in net_support:
            conjunction &= values[key]
        members = frozenset(bit_of_key[key] for key in net_support)
        if value == conjunction:
            existing.setdefault((members, True), net)
        elif value == mask ^ conjunction:
            existing.setdefault((members, False), net)
        elif len(net_support) == 1:
            continue
    for instance_name in sorted(cone_cells):
        net = output_net(release, instance_name)
        if net in cut_nets or not layout.layers.get(net, set()) <= MOVABLE_LAYERS:
            continue
        if spare_slack(net) < REUSE_SLACK:
            continue
        value = evaluator.net(net)
        for bit in bits:
            state = values[f"reg:{bit}"]
            if value == state:
                existing.setdefault((frozenset([bit]), True), net)
            elif value == mask ^ state:
                existing.setdefault((frozenset([bit]), False), net)
    for bit in bits:
        instance = release.netlist.instances[bit]
        for pin in release.cells[instance.master].outputs:
            for net in instance.pins.get(pin, []):
                if layout.layers.get(net, set()) <= MOVABLE_LAYERS:
                    existing.setdefault((frozenset([bit]), release.register_output(bit, pin) > 0), net)
    reused = set()
    built = {}
    serial = [0]

    def new_net(what):
        serial[0] += 1
        return f"eco1_{name.split('.')[-1]}_{what}{serial[0]}".replace("[", "_").replace("]", "")

    def place_of(net):
        driver = release.driver.get(net)
        if driver:
            return layout.centre(driver[0])
        for spare, use in spares.used.items():
            if use.get("output") == net:
                return layout.centre(spare)
        raise PlanError(f"no place for {net}")

    def bits_text(members):
        return ", ".join(str(index) for index in sorted(index_of[bit] for bit in members))

    # Trees over runs of bits in index order: each level a NOR of low
    # terms or a NAND of high ones, an inverter where a polarity is
    # missing. The shallowest tree wins, then the one with fewest gates.
    best_tree = {}
    built_here = set()

    def tree(members, high):
        members = frozenset(members)
        key = (members, high)
        if key in best_tree:
            return best_tree[key]
        if key in existing:
            best_tree[key] = ((0, 0), ("existing", existing[key]))
            return best_tree[key]
        best_tree[key] = ((99, 99), None)
        options = []
        ordered = sorted(members, key=lambda bit: index_of[bit])
        if len(ordered) > 1:
            for position in range(1, len(ordered)):
                first, second = frozenset(ordered[:position]), frozenset(ordered[position:])
                (depth_a, gates_a), _ = tree(first, not high)
                (depth_b, gates_b), _ = tree(second, not high)
                options.append(((max(depth_a, depth_b) + 1, gates_a + gates_b + 1), ("gate", first, second)))
        if (members, not high) in existing or len(ordered) == 1 or options:
            (depth_o, gates_o), choice = tree(members, not high) if len(ordered) > 1 or (members, not high) in existing \
                else ((99, 99), None)
            if choice is not None:
                options.append(((depth_o + 1, gates_o + 1), ("inv",)))
        best_tree[key] = min(options, key=lambda option: option[0]) if options else ((99, 99), None)
        return best_tree[key]

    def term_key():
        return spares.group if spares.group == ("plan",) else None

    def reusable(members, high):
        """A term built for an earlier gating point, if its gate lies near
        enough to the group in use to share."""
        net = built.get((members, high, term_key()))
        if net is None or spares.group in (None, ("plan",)) or net not in built_here:
            return net
        here = spares.group_place(spares.group)
        if here is not None and distance(place_of(net), here) > SHARE_DISTANCE:
            return None
        return net

    def gates_needed(members, high, planned):
        """The gates that term() would add, without adding them."""
        members = frozenset(members)
        if (members, high, term_key()) in built or (members, high) in planned:
            return []
        planned.add((members, high))
        cost, choice = tree(members, high)
        if choice is None or choice[0] == "existing":
            return []
        if choice[0] == "inv":
            return gates_needed(members, not high, planned) + ["inv"]
        return gates_needed(choice[1], not high, planned) + gates_needed(choice[2], not high, planned) + \
            ["nor2" if high else "nand2"]

    def term(members, high):
        """A net that is the AND of the bits (high) or its inverse (low)."""
        members = frozenset(members)
        if reusable(members, high) is not None:
            return reusable(members, high)
        cost, choice = tree(members, high)
        if choice is None:
            raise PlanError(f"{name}: no term for bits {bits_text(members)}")
        if choice[0] == "existing":
            net = choice[1]
            if len(members) > 1 and net not in reused:
                reused.add(net)
                report.append(f"{name}: the incrementer's {'AND' if high else 'NAND'} of bits "
                              f"{bits_text(members)} ({net}) reused")
            built[(members, high, term_key())] = net
            return net
        net = new_net("ones" if high else "notones")
        if choice[0] == "inv":
            other = term(members, not high)
            spare = spares.take("inv", {"a": other}, place_of(other), f"{name} all-ones, bits {bits_text(members)}")
        else:
            a = term(choice[1], not high)
            b = term(choice[2], not high)
            where = tuple((p + q) / 2 for p, q in zip(place_of(a), place_of(b)))
            function = "nor2" if high else "nand2"
            spare = spares.take(function, {"a": a, "b": b}, where, f"{name} all-ones, bits {bits_text(members)}")
        spares.used[spare]["output"] = net
        built[(members, high, term_key())] = net
        built_here.add(net)
        return net

    def halves(members):
        """Two runs whose high terms are cheapest, for a gating cell that
        makes the last AND."""
        ordered = sorted(members, key=lambda bit: index_of[bit])
        choices = []
        for position in range(1, len(ordered)):
            first, second = frozenset(ordered[:position]), frozenset(ordered[position:])
            (depth_a, gates_a), _ = tree(first, True)
            (depth_b, gates_b), _ = tree(second, True)
            choices.append(((max(depth_a, depth_b), gates_a + gates_b), first, second))
        return min(choices, key=lambda choice: choice[0])[1:]

    # Entry points
    # A cut moves some loads of a net to a gated copy of it: the net or
    # all-ones (if the event's absence holds it at 1) or the net and not
    # all-ones, where all-ones covers only the bits that the net does not
    # already need. The gated copy is as late as the slower of the net and
    # the detector, plus the gating cell; a load whose path cannot take that
    # is passed, and the gating moves to its output, where fewer bits
    # remain and the net itself arrives later.
    event_instance = release.netlist.instances[event]
    cell = release.cells[event_instance.master]
    frontier = [net for pin in cell.outputs for net in event_instance.pins.get(pin, [])]
    start = max(timing[f"{bit}/{pin}"][0] for bit in bits for pin in release.cells[
        release.netlist.instances[bit].master].outputs)

    def pin_timing(instance_name, pin):
        key = f"{instance_name}/{pin}"
        if key not in timing:
            raise PlanError(f"no timing for {key}")
        return timing[key]

    def detector_arrival(constant, members):
        if constant == 1 and len(members) > 1:
            first, second = halves(members)
            depth = max(tree(first, True)[0][0], tree(second, True)[0][0])
        else:
            depth = tree(members, constant == 1)[0][0] if constant == 1 else tree(members, False)[0][0]
        return start + DETECTOR_LEVEL * depth + DETECTOR_WIRE

    def inverse_of(net):
        """A net of the release that is the inverse of this one, if any:
        an inverter's input, or a bit's other polarity."""
        driver = release.driver.get(net)
        if driver:
            instance = release.netlist.instances[driver[0]]
            if re.match(r"INV", instance.master):
                source = instance.pins["A"][0]
                if layout.layers.get(source, set()) <= MOVABLE_LAYERS:
                    return source
        for (members, high), other in existing.items():
            if len(members) == 1 and other == net:
                return existing.get((members, not high))
        return None

    def supported_by_event(net):
        _, net_support = cones.fanin([net])
        return f"reg:{event}" in net_support

    def cell_value(instance_name, pin, value):
        """The cell's output with one input held at a value."""
        instance = release.netlist.instances[instance_name]
        cell = release.cells[instance.master]
        inputs = {}
        for input_pin in cell.inputs:
            nets = instance.pins.get(input_pin, [])
            inputs[input_pin] = evaluator.net(nets[0]) if nets else 0
        inputs[pin] = mask if value else 0
        out_pin = release.driver[output_net(release, instance_name)][1]
        return eval(release.functions[(cell.name, out_pin)], {"ALL": mask, "v": inputs}) & mask

    def gating_arrival(constant, members):
        return detector_arrival(constant, members) + GATING

    # Entry points
    # Every path from the event to the data pins passes one gating point.
    # A net may be cut for some of its loads (they move to a gated copy),
    # or a cell on the path may have a side input gated instead, an input
    # that holds the cell's output at its value without the event: the
    # cell's output then carries the gated value and the path itself keeps
    # its wires and load. A load whose path cannot take either is passed,
    # and the choice is made again at its output.
    jobs = []
    pending = list(frontier)
    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        loads = [load for load in release.loads.get(net, []) if load[0] in cone_cells]
        if not loads:
            continue
        constant, needed = implied(net)
        rest = frozenset(bit for bit in bits if bit not in needed)
        arrival_time = pin_timing(*release.driver[net][:2])[0]
        movable = layout.layers.get(net, set()) <= MOVABLE_LAYERS
        for load in loads:
            load_name, load_pin, _ = load
            exclusive = cones.endpoints(load_name) <= endpoints
            out = output_net(release, load_name)
            out_pin = release.driver[out][1]
            slack = pin_timing(load_name, out_pin)[1]
            out_constant = constant_when(release, out, event, 0, values)
            options = []
            if exclusive and constant is not None and rest and movable:
                penalty = max(0.0, gating_arrival(constant, rest) - arrival_time)
                options.append((slack - penalty, "cut", net, constant, rest, [load]))
            if exclusive and out_constant is not None:
                _, out_needed = implied(out)
                out_rest = frozenset(bit for bit in bits if bit not in out_needed)
                instance = release.netlist.instances[load_name]
                latest = max(pin_timing(*release.driver[nets[0]][:2])[0]
                             for pin_name, nets in instance.pins.items()
                             if nets and pin_name in release.cells[instance.master].inputs)
                for side_pin in release.cells[instance.master].inputs:
                    side_nets = instance.pins.get(side_pin, [])
                    if not side_nets or side_pin == load_pin or not out_rest:
                        continue
                    side = side_nets[0]
                    if supported_by_event(side) or not layout.layers.get(side, set()) <= MOVABLE_LAYERS:
                        continue
                    holding = [value for value in (1, 0)
                               if cell_value(load_name, side_pin, value) == (mask if out_constant else 0)]
                    if not holding:
                        continue
                    side_arrival = max(pin_timing(*release.driver[side][:2])[0],
                                       detector_arrival(holding[0], out_rest)) + GATING
                    penalty = max(0.0, side_arrival - latest)
                    options.append((slack - penalty + 1.0, "side", side, holding[0], out_rest,
                                    [(load_name, side_pin, 0)]))
            best = max(options, key=lambda option: option[0]) if options else None
            if best is not None and best[0] >= MARGIN:
                jobs.append(best)
            elif out_constant is not None:
                pending.append(out)
            elif best is not None:
                jobs.append(best)
                report.append(f"{name}: {load_name} gated at {best[0]:.0f} ps, short of the margin")
            else:
                raise PlanError(f"{name}: {load_name} on {net} can be neither gated nor passed")

    # Jobs on one net share a gated copy
    merged = {}
    for estimate, kind, net, constant, rest, loads in jobs:
        key = (kind, net)
        if key in merged:
            old = merged[key]
            merged[key] = (min(old[0], estimate), kind, net, constant, old[4] | rest, old[5] + loads)
        else:
            merged[key] = (estimate, kind, net, constant, rest, list(loads))
    # Gating points that the function does not need
    # A gating point is dropped when the bus's next state with the others
    # alone still equals the patched netlist's on the biased vectors. Bit k
    # of a ripple incrementer, for one, needs only its own carry-out gated.
    # The widest points are tried first, since they cost the most.
    patched_eval = nl.Evaluator(patched, WIDTH, values)
    goal = [patched_eval.net(patched.netlist.instances[bit].pins["D"][0]) for bit in bits]

    def equal_with(chosen):
        edited = nl.Netlist.__new__(nl.Netlist)
        edited.path = release.netlist.path
        edited.inputs = release.netlist.inputs
        edited.outputs = release.netlist.outputs
        edited.instances = dict(release.netlist.instances)
        trial = dict(values)
        for number, (estimate, kind, net, constant, rest, loads) in enumerate(chosen):
            all_ones = mask
            for bit in rest:
                all_ones &= values[f"reg:{bit}"]
            original = evaluator.net(net)
            pseudo = f"gated:{number}"
            trial[pseudo] = (original | all_ones) if constant == 1 else (original & (mask ^ all_ones))
            for load, pin, _ in loads:
                instance = edited.instances[load]
                copy = nl.Instance(instance.master, instance.name, dict(instance.pins))
                copy.pins[pin] = [pseudo]
                edited.instances[load] = copy
        model = nl.Model.__new__(nl.Model)
        model.__dict__.update(release.__dict__)
        model.netlist = edited
        check = nl.Evaluator(model, WIDTH, trial)
        return [check.net(edited.instances[bit].pins["D"][0]) for bit in bits] == goal

    chosen = list(merged.values())
    if not equal_with(chosen):
        raise PlanError(f"{name}: the gating points do not give the patched function")
    for job in sorted(list(chosen), key=lambda item: (-len(item[4]), item[2])):
        trial_jobs = [other for other in chosen if other is not job]
        if trial_jobs and equal_with(trial_jobs):
            chosen = trial_jobs
            report.append(f"{name}: gating of {job[2]} is not needed")
    merged = {(job[1], job[2]): job for job in chosen}

    for estimate, kind, net, constant, rest, loads in merged.values():
        where = ", ".join(f"{load}/{pin}" for load, pin, _ in loads)
        report.append(f"{name}: {'side input' if kind == 'side' else 'cut'} {net} for {where}, "
                      f"bits {bits_text(rest)}, about {estimate:.0f} ps of slack after")

    # Gating cells
    rewires = []

    def job_place(kind, net, loads):
        return layout.centre(loads[-1][0]) if kind == "side" else layout.centre(release.driver[net][0])

    def gate(kind, net, constant, members, loads, group):
        gated = new_net("gated")
        where = job_place(kind, net, loads)
        inverse = inverse_of(net)
        text = f"{net} {'or' if constant == 1 else 'and not'} all-ones of bits {bits_text(members)}"

        # One group takes the gating cell and every new gate of its terms,
        # so that the tree's own wires stay short. The group is chosen by
        # its distance to the gating point and to the registers.
        flops = [layout.centre(bit) for bit in sorted(members)]
        leaves = (sum(x for x, _ in flops) / len(flops), sum(y for _, y in flops) / len(flops))
        planned = set()
        spares.group = None
        if constant == 1 and inverse is None:
            if len(members) == 1:
                functions = gates_needed(members, True, planned) + ["or_and"]
            else:
                part_a, part_b = halves(members)
                functions = gates_needed(part_a, True, planned) + gates_needed(part_b, True, planned) + ["or_and"]
        elif constant == 1:
            functions = gates_needed(members, False, planned) + ["nand2"]
        elif inverse is not None:
            functions = gates_needed(members, True, planned) + ["nor2"]
        else:
            functions = gates_needed(members, False, planned) + ["and2"]
        for candidate in spares.groups_by_distance(where, leaves):
            if spares.fits(candidate, functions):
                spares.group = candidate
                break
        if constant == 1:
            if inverse is not None:
                spare = spares.take("nand2", {"a": inverse, "b": term(members, False)}, where, f"{name} increment, {text}")
            else:
                if len(members) == 1:
                    first = second = term(members, True)
                else:
                    part_a, part_b = halves(members)
                    first, second = term(part_a, True), term(part_b, True)
                spare = spares.take("or_and", {"a": net, "b": first, "c": second}, where, f"{name} increment, {text}")
        else:
            if inverse is not None:
                spare = spares.take("nor2", {"a": inverse, "b": term(members, True)}, where, f"{name} increment, {text}")
            else:
                spare = spares.take("and2", {"a": net, "b": term(members, False)}, where, f"{name} increment, {text}")
        spares.used[spare]["output"] = gated
        spares.group = None
        for load, pin, _ in loads:
            rewires.append((load, pin, net, gated))

    result = []
    for estimate, kind, net, constant, rest, loads in merged.values():
        flops = [layout.centre(bit) for bit in sorted(rest)]
        leaves = (sum(x for x, _ in flops) / len(flops), sum(y for _, y in flops) / len(flops))
        result.append({"estimate": estimate, "place": job_place(kind, net, loads), "leaves": leaves,
                       "label": f"{name} {net}",
                       "run": lambda group, kind=kind, net=net, constant=constant, rest=rest, loads=loads:
                       gate(kind, net, constant, rest, loads, group)})
    return result, rewires


def apply_plan(netlist, spares, rewires):
    """The plan applied to a parsed netlist, for the self-check."""
    for name, use in spares.used.items():
        instance = netlist.instances[name]
        for pin, net in use["inputs"].items():
            instance.pins[pin] = [net]
        instance.pins["Y"] = [use["output"]]
    for load, pin, old, new in rewires:
        instance = netlist.instances[load]
        if instance.pins[pin] != [old]:
            raise PlanError(f"{load}/{pin} is not on {old}")
        instance.pins[pin] = [new]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release-netlist", required=True)
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--patched-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--timing", required=True, help="arrival and slack of the release at SS, by pin")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--plan-tcl", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []
    cells = nl.read_liberty(args.liberty)
    release = nl.Model(nl.Netlist(args.release_netlist), cells)
    patched = nl.Model(nl.Netlist(args.patched_netlist), cells)
    layout = Layout(args.release_def, args.lef)
    spare_names = {name for name in release.registers if name.startswith(f"{args.spare_prefix}_")}
    missing = set(patched.registers) - set(release.registers)
    extra = set(release.registers) - set(patched.registers) - spare_names
    if missing or extra:
        raise PlanError(f"registers differ by name: {sorted(missing)[:5]} {sorted(extra)[:5]}")
    values = nl.random_vectors(variables_of([release, patched]), WIDTH, SEED, fixed={"scan_en": 0})

    changed = differences(release, patched, values, ignore=spare_names)
    report.append(f"points that differ: {len(changed)}")
    registers = sorted({key.rsplit("/", 1)[0] for key in changed})
    if len(registers) != len(changed) or any(key.rsplit("/", 1)[1] != "D" for key in changed):
        raise PlanError(f"changes other than register data inputs: {changed[:10]}")
    buses = {}
    for register in registers:
        base, _ = bus_of(register)
        buses.setdefault(base, set())
    for register in release.registers:
        try:
            base, index = bus_of(register)
        except PlanError:
            continue
        if base in buses:
            buses[base].add(register)
    cones = Cones(release)
    spares = Spares(release, layout, args.spare_prefix)
    timing = {}
    for line in Path(args.timing).read_text().splitlines():
        pin, arrival_time, slack = line.split()
        timing[pin] = (float(arrival_time), float(slack))
    rewires = []
    # The gating points take spares in order of their slack, the tightest
    # first, so that the nearest spares serve them: first the tightest point
    # of every counter, then the next of each, and so on.
    jobs = []
    bus_rewires = []
    for base in sorted(buses):
        bits = sorted(buses[base], key=lambda bit: bus_of(bit)[1])
        bus_jobs, bus_list = plan_bus(base, bits, release, patched, layout, spares, values, cones, timing, report)
        jobs += bus_jobs
        bus_rewires.append(bus_list)
    # Tightest point first; each takes the group nearest to its gating
    # point and registers that has room for its new gates
    for job in sorted(jobs, key=lambda job: job["estimate"]):
        job["run"]("nearest")
    for bus_list in bus_rewires:
        rewires += bus_list

    # Self-check on the netlist with the plan applied
    edited = nl.Netlist(args.release_netlist)
    apply_plan(edited, spares, rewires)
    edited_model = nl.Model(edited, cells)
    for seed in (SEED + 1, SEED + 2):
        check_values = nl.random_vectors(variables_of([edited_model, patched]), WIDTH, seed, fixed={"scan_en": 0})
        left = differences(edited_model, patched, check_values, ignore=spare_names)
        if left:
            raise PlanError(f"the planned netlist still differs at {left[:10]}")
    report.append(f"planned netlist equals the patched one at every register, macro input and output "
                  f"on {2 * WIDTH} biased random vectors")

    # Changed nets and their routing
    changed_nets = set()
    for use in spares.used.values():
        changed_nets |= set(use["inputs"].values())
        if "output" in use:
            changed_nets.add(use["output"])
    changed_nets |= set(spares.high_nets.values())
    changed_nets |= {spares.tie_low[use["group"]] for use in spares.used.values()}
    for _, _, old, new in rewires:
        changed_nets |= {old, new}
    connections = []
    new_nets = set()
    for name, use in sorted(spares.used.items()):
        for pin, net in sorted(use["inputs"].items()):
            connections.append((name, pin, net))
        net = use["output"]
        connections.append((name, "Y", net))
        new_nets.add(net)
    for load, pin, _, new in rewires:
        connections.append((load, pin, new))
    existing = set(release.driver) | set(release.loads)
    if new_nets & existing:
        raise PlanError(f"new nets already exist: {sorted(new_nets & existing)[:5]}")
    with open(args.plan_tcl, "w") as file:
        file.write("# ECO 1 edits, written by eco/eco1_plan.py\n")
        file.write("set eco_spares {\n" + "".join(f"    {{{name}}}\n" for name in sorted(spares.used)) + "}\n")
        file.write("set eco_new_nets {\n" + "".join(f"    {{{net}}}\n" for net in sorted(new_nets)) + "}\n")
        file.write("set eco_nets {\n" + "".join(f"    {{{net}}}\n" for net in sorted(changed_nets)) + "}\n")
        file.write("set eco_connections {\n" + "".join(
            f"    {{{{{instance}}} {pin} {{{net}}}}}\n" for instance, pin, net in connections) + "}\n")
    Path(args.nets).write_text("".join(f"{net}\n" for net in sorted(changed_nets)))
    plan = {"spares": spares.used, "high_nets": {str(key): value for key, value in spares.high_nets.items()},
            "rewires": rewires, "nets": sorted(changed_nets)}
    Path(args.plan).write_text(json.dumps(plan, indent=1, sort_keys=True) + "\n")

    with open(args.spares, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["instance", "master", "use", "pins"])
        for name in sorted(spares.used, key=lambda item: (spares.used[item]["group"], item)):
            use = spares.used[name]
            instance = release.netlist.instances[name]
            pins = dict(use["inputs"])
            pins["Y"] = use["output"]
            for pin in release.cells[instance.master].inputs:
                if pin not in pins:
                    pins[pin] = instance.pins.get(pin, [""])[0]
            writer.writerow([name, instance.master, use["use"],
                             " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))])
    kinds = {}
    for use in spares.used.values():
        kinds[use["kind"]] = kinds.get(use["kind"], 0) + 1
    report.append("spares used: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    report.append(f"loads moved: {len(rewires)}; nets changed: {len(changed_nets)}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except (PlanError, ValueError, KeyError) as error:
        print(f"eco1_plan: {error}", file=sys.stderr)
        sys.exit(1)
