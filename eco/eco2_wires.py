#!/usr/bin/env python3
"""Wiring of a metal-only ECO: the old wires of every changed net are kept where they
still serve, and only the new connections are routed.

prune    cuts back the wires of each net that lost pins to what still joins
         its remaining pins, and writes a scratch DEF for the router: every
         net is held as fixed special shapes, and each net that gained pins
         is to be routed between its new pins and one pin that it keeps
splice   adds the routed branches to the pruned nets and checks that every
         changed net joins all of its pins"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_wires as hw  # noqa: E402


class WireError(Exception):
    pass


# Library geometry

def read_cell_pins(lef_paths):
    """Pin shapes of every macro, as {macro: {pin: [(layer, x1, y1, x2, y2)]}}
    in microns, and the macros' sizes."""
    pins = {}
    sizes = {}
    for path in lef_paths:
        macro = pin = layer = None
        in_port = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = []
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port and pin:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[macro][pin].append((layer, x1, y1, x2, y2))
            elif words[0] == "END":
                if in_port and len(words) == 1:
                    in_port = False
                elif pin and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins, sizes


def via_layers(tech_lef, def_text):
    layers = {}
    via = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via = words[1]
            layers[via] = set()
        elif via and words[:1] == ["LAYER"] and re.match(r"M\d+$", words[1]):
            layers[via].add(words[1])
        elif via and words[:1] == ["END"]:
            via = None
    start, end = hw.sections(def_text, "VIAS")
    for block in hw.net_blocks(def_text[start:end]):
        name = hw.entry_name(block)
        metals = set(re.findall(r"\b(M\d+)\b", block))
        if len(metals) < 2:
            raise WireError(f"via {name} of the DEF names no two metal layers")
        layers[name] = metals
    result = {}
    for name, metals in layers.items():
        if len(metals) != 2:
            continue
        result[name] = tuple(sorted(metals, key=lambda metal: int(metal[1:])))
    return result


def components(def_text):
    start, end = hw.sections(def_text, "COMPONENTS")
    placed = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                             def_text[start:end], re.M):
        placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return placed


def block_masters(lef_paths):
    """Macros of CLASS BLOCK, whose pins the ECO's layers may not reach."""
    masters = set()
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                masters.add(macro)
    return masters


def reaches_block(block, placed, masters):
    """Whether a net has a pin on a macro of CLASS BLOCK."""
    connections, _, _ = parse_net(block)
    return any(placed.get(instance, ("",))[0] in masters for instance, _ in connections)


def pin_rects(instance, pin, placed, cell_pins, sizes, dbu):
    master, x, y, orient = placed[instance]
    width, height = sizes[master]
    rects = []
    for layer, x1, y1, x2, y2 in cell_pins[master].get(pin, []):
        corners = []
        for px, py in ((x1, y1), (x2, y2)):
            if orient == "N":
                qx, qy = px, py
            elif orient == "FS":
                qx, qy = px, height - py
            elif orient == "S":
                qx, qy = width - px, height - py
            elif orient == "FN":
                qx, qy = width - px, py
            else:
                raise WireError(f"{instance}: orientation {orient} is not handled")
            corners.append((x + round(qx * dbu), y + round(qy * dbu)))
        (ax, ay), (bx, by) = corners
        rects.append((layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
    if not rects:
        raise WireError(f"{instance}/{pin} has no shape in the LEF")
    return rects


# Net wiring as elements

def parse_net(block):
    """Connections and wiring elements of one NETS entry."""
    head, _, wiring = block.partition("+ ROUTED")
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
    elements = []
    if not wiring:
        return connections, elements, head
    wiring = ("ROUTED" + wiring).rstrip().rstrip(";")
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", wiring)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        layer = tokens[0]
        position = 1
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    values.append(tokens[position])
                    position += 1
                position += 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y, values[2] if len(values) > 2 else None)
                if last is not None:
                    elements.append({"kind": "segment", "layer": layer, "points": (last, point)})
                last = point
            elif token == "RECT":
                values = []
                position += 2
                while tokens[position] != ")":
                    values.append(int(tokens[position]))
                    position += 1
                position += 1
                elements.append({"kind": "patch", "layer": layer, "at": last, "rect": tuple(values)})
            elif token in ("MASK", "TAPERRULE", "STYLE", "VIRTUAL", "SHAPE"):
                raise WireError(f"{hw.entry_name(block)}: {token} is not handled")
            elif token == "TAPER":
                position += 1
            else:
                elements.append({"kind": "via", "layer": layer, "via": token, "at": last})
                position += 1
    return connections, elements, head


def point_text(point):
    x, y, extension = point
    return f"( {x} {y} {extension} )" if extension is not None else f"( {x} {y} )"


def wiring_text(elements):
    statements = []
    for element in elements:
        if element["kind"] == "segment":
            first, second = element["points"]
            statements.append(f"{element['layer']} {point_text(first)} {point_text(second)}")
        elif element["kind"] == "via":
            statements.append(f"{element['layer']} {point_text(element['at'])} {element['via']}")
        else:
            dx1, dy1, dx2, dy2 = element["rect"]
            statements.append(f"{element['layer']} {point_text(element['at'])} RECT ( {dx1} {dy1} {dx2} {dy2} )")
    if not statements:
        return ""
    return "\n      + ROUTED " + "\n      NEW ".join(statements)


def on_segment(point, element):
    (x1, y1, _), (x2, y2, _) = element["points"]
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def element_layers(element, vias):
    if element["kind"] == "via":
        if element["via"] not in vias:
            raise WireError(f"via {element['via']} has no known layers")
        return set(vias[element["via"]])
    return {element["layer"]}


def element_points(element):
    if element["kind"] == "segment":
        return [(point[0], point[1]) for point in element["points"]]
    return [(element["at"][0], element["at"][1])]


def touches(first, second, vias):
    common = element_layers(first, vias) & element_layers(second, vias)
    if not common:
        return False
    for one, other in ((first, second), (second, first)):
        for point in element_points(one):
            if other["kind"] == "segment":
                if on_segment(point, other):
                    return True
            elif point == element_points(other)[0]:
                return True
    return False


def element_box(element, widths, dbu):
    if element["kind"] == "segment":
        first, second = element["points"]
        half = round(widths[element["layer"]] * dbu) // 2
        return (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                max(first[0], second[0]) + half, max(first[1], second[1]) + half)
    x, y = element_points(element)[0]
    if element["kind"] == "patch":
        dx1, dy1, dx2, dy2 = element["rect"]
        return (x + dx1, y + dy1, x + dx2, y + dy2)
    return (x, y, x, y)


def on_pin(element, rects, vias, widths, dbu):
    layers = element_layers(element, vias)
    x1, y1, x2, y2 = element_box(element, widths, dbu)
    for layer, a1, b1, a2, b2 in rects:
        if layer in layers and x1 <= a2 and a1 <= x2 and y1 <= b2 and b1 <= y2:
            return True
    return False


class NetGraph:
    def __init__(self, elements, terminals, vias, widths, dbu):
        """terminals: {name: rects}"""
        self.elements = elements
        self.neighbours = [set() for _ in elements]
        for index, element in enumerate(elements):
            for other in range(index + 1, len(elements)):
                if touches(element, elements[other], vias):
                    self.neighbours[index].add(other)
                    self.neighbours[other].add(index)
        self.pins = [{name for name, rects in terminals.items() if on_pin(element, rects, vias, widths, dbu)}
                     for element in elements]

    def components(self, alive):
        """Groups of live elements joined by wires or by a pin that they both touch."""
        by_pin = {}
        for index in alive:
            for name in self.pins[index]:
                by_pin.setdefault(name, []).append(index)
        seen = set()
        groups = []
        for start in sorted(alive):
            if start in seen:
                continue
            group = set()
            stack = [start]
            while stack:
                index = stack.pop()
                if index in group:
                    continue
                group.add(index)
                stack += [other for other in self.neighbours[index] if other in alive]
                for name in self.pins[index]:
                    stack += by_pin[name]
            seen |= group
            groups.append(group)
        return groups


def contacts(index, elements, alive, graph, vias):
    """Points of a live element where another live element meets it, by
    layer."""
    element = elements[index]
    points = set()
    for other in graph.neighbours[index]:
        if other not in alive:
            continue
        common = element_layers(element, vias) & element_layers(elements[other], vias)
        for point in element_points(elements[other]):
            if element["kind"] != "segment" or on_segment(point, element):
                points.add((point, frozenset(common)))
        if element["kind"] == "segment":
            for point in element_points(element):
                if elements[other]["kind"] == "segment" and on_segment(point, elements[other]):
                    points.add((point, frozenset(common)))
    return points


def trim(element, points):
    """A segment cut back to the span of its contact points, or None."""
    first, second = element["points"]
    if first[0] == second[0]:
        axis = 1
    else:
        axis = 0
    values = sorted({point[axis] for point, _ in points})
    if len(values) < 2:
        return None
    low, high = values[0], values[-1]
    ends = sorted([first, second], key=lambda point: point[axis])
    kept = []
    for end, value in ((ends[0], low), (ends[1], high)):
        if end[axis] == value:
            kept.append(end)
        else:
            moved = list(end)
            moved[axis] = value
            moved[2] = None
            kept.append(tuple(moved))
    return dict(element, points=(kept[0], kept[1]))


def above_top(element, vias):
    return any(int(layer[1:]) > TOP_METAL for layer in element_layers(element, vias))


def prune(elements, keep_pins, drop_pins, vias, widths, dbu):
    """The elements that still join the kept pins: every element on a
    dropped pin goes, then every dangling via, patch or wire end."""
    terminals = dict(keep_pins)
    terminals.update(drop_pins)
    elements = list(elements)
    graph = NetGraph(elements, terminals, vias, widths, dbu)
    alive = {index for index in range(len(elements)) if not (graph.pins[index] & set(drop_pins))}
    # A via up to the held layers keeps what it lands on, or its pad alone
    # would break the minimum area
    protected = {index for index in range(len(elements)) if above_top(elements[index], vias)}
    protected |= {other for index in list(protected) for other in graph.neighbours[index]}
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            element = elements[index]
            if index in protected:
                continue
            on_kept = bool(graph.pins[index] & set(keep_pins))
            points = contacts(index, elements, alive, graph, vias)
            if element["kind"] == "via":
                layers = set()
                for _, common in points:
                    layers |= common
                if on_kept:
                    layers.add(min(element_layers(element, vias), key=lambda metal: int(metal[1:])))
                if layers != element_layers(element, vias):
                    alive.discard(index)
                    changed = True
            elif element["kind"] == "patch":
                if not points and not on_kept:
                    alive.discard(index)
                    changed = True
            elif not on_kept:
                trimmed = trim(element, points)
                if trimmed is None:
                    alive.discard(index)
                    changed = True
                elif trimmed["points"] != element["points"]:
                    elements[index] = trimmed
                    changed = True
    return [elements[index] for index in sorted(alive)], graph, alive


def joined(elements, pins, vias, widths, dbu):
    """Pins that the wiring does not join to the rest, or None when all are
    joined."""
    if len(pins) < 2:
        return []
    graph = NetGraph(elements, pins, vias, widths, dbu)
    groups = graph.components(set(range(len(elements))))
    reached = [set().union(*(graph.pins[index] for index in group)) for group in groups]
    reached = [names for names in reached if names]
    if len(reached) == 1 and reached[0] == set(pins):
        return []
    biggest = max(reached, key=len) if reached else set()
    return sorted(set(pins) - biggest) or ["(several pieces)"]


# Stages

def load(args):
    text = Path(args.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    plan = json.loads(Path(args.plan).read_text())
    cell_pins, sizes = read_cell_pins(args.lef)
    vias = via_layers(args.tech_lef, text)
    widths = hw.layer_widths(args.tech_lef)
    placed = components(text)
    return text, dbu, plan, cell_pins, sizes, vias, widths, placed


def terminal_rects(connections, placed, cell_pins, sizes, dbu):
    rects = {}
    for instance, pin in connections:
        if instance == "PIN":
            continue
        name = instance.replace("\\", "")
        rects[f"{name}/{pin}"] = pin_rects(instance, pin, placed, cell_pins, sizes, dbu)
    return rects


def centre(rects):
    layer, x1, y1, x2, y2 = rects[0]
    return ((x1 + x2) / 2, (y1 + y2) / 2)


def blocking(element, rects, vias, widths, dbu):
    """Whether a wire element of another net lies over a pin that gains a
    connection, on M1 or M2, where it would shut the pin's access in."""
    layers = element_layers(element, vias) & {"M1", "M2"}
    if not layers:
        return False
    x1, y1, x2, y2 = element_box(element, widths, dbu)
    if element["kind"] == "via":
        half = round(widths["M2"] * dbu) // 2
        x1, y1, x2, y2 = x1 - half, y1 - half, x2 + half, y2 + half
    for _, a1, b1, a2, b2 in rects:
        if x1 <= a2 and a1 <= x2 and y1 <= b2 and b1 <= y2:
            return True
    return False


def pin_groups(elements, pins, vias, widths, dbu):
    """The pins, grouped by the wires that join them."""
    if not elements:
        return [{name} for name in pins]
    graph = NetGraph(elements, pins, vias, widths, dbu)
    groups = []
    for group in graph.components(set(range(len(elements)))):
        names = set().union(*(graph.pins[index] for index in group))
        if names:
            groups.append(names)
    reached = set().union(*groups) if groups else set()
    groups += [{name} for name in pins if name not in reached]
    return groups


# Wires and vias above the ECO's top routing layer (--top-layer) are never
# cut, so that their masks stay as they are; a branch that ends there is
# left as a stub.
TOP_METAL = 3

FAULT_MARGIN = 60
# Wires of other nets are cut on the fault's layer within this reach, since
# one that runs over both pins of the fault can leave them a single track.
FAULT_MARGIN_OTHER = 150
FAULT_REACH = 2000
# A net is looked at for wires over a moved pin when one of its points
# shares a row or column band this wide with the pin
CLEAR_REACH = 2000


def read_faults(path, dbu):
    """Nets, layer and box of each fault of a routing check report."""
    faults = []
    nets = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*srcs:(.*)", line)
        if match:
            nets = {word[4:].replace("\\", "") for word in match.group(1).split() if word.startswith("net:")}
        match = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
        if match:
            if nets is None:
                raise WireError(f"{path}: a fault box without its nets")
            box = tuple(round(float(value) * dbu) for value in match.groups()[:4])
            faults.append((nets, match.group(5), box))
            nets = None
    return faults


def overlaps(first, second, margin):
    return (first[0] <= second[2] + margin and second[0] - margin <= first[2]
            and first[1] <= second[3] + margin and second[1] - margin <= first[3])


TAP_LENGTH = 100
TAP_LAYERS = ("M3", "M2")


def wire_groups(elements, pins, vias, widths, dbu):
    """Pieces of old wire, each with its elements and the pins it joins."""
    graph = NetGraph(elements, pins, vias, widths, dbu)
    groups = []
    for group in graph.components(set(range(len(elements)))):
        groups.append({"elements": [elements[index] for index in sorted(group)],
                       "pins": set().union(*(graph.pins[index] for index in group))})
    return groups


def tap_point(group, target, widths, dbu):
    """The point of a piece of wire on M3 or M2 nearest to the target, away
    from the segment's ends, with the half sizes of a tap there."""
    best = None
    for element in group["elements"]:
        if element["kind"] != "segment" or element["layer"] not in TAP_LAYERS:
            continue
        (x1, y1, _), (x2, y2, _) = element["points"]
        vertical = x1 == x2
        low, high = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
        if high - low < 2 * TAP_LENGTH:
            continue
        along = target[1] if vertical else target[0]
        along = min(max(round(along), low + TAP_LENGTH), high - TAP_LENGTH)
        point = (x1, along) if vertical else (along, y1)
        cost = abs(point[0] - target[0]) + abs(point[1] - target[1]) + TAP_LAYERS.index(element["layer"])
        half = round(widths[element["layer"]] * dbu) // 2
        size = (half, TAP_LENGTH // 2) if vertical else (TAP_LENGTH // 2, half)
        if best is None or cost < best[0]:
            best = (cost, (element["layer"], point[0], point[1], size[0], size[1]))
    return best[1] if best else None


def prune_stage(args):
    text, dbu, plan, cell_pins, sizes, vias, widths, placed = load(args)
    lost = plan["lost"]
    gained = plan["gained"]
    new_nets = set(plan["new_nets"])
    escaped = {cell.replace("\\", ""): cell for cell in placed}
    masters = block_masters(args.lef)

    def rects_of(item):
        instance, pin = item.rsplit("/", 1)
        return pin_rects(escaped[instance], pin, placed, cell_pins, sizes, dbu)

    # A spare group's tie nets run over the inputs that they tie, on M1
    # and M2. Where a spare pin gains a connection, the tie wires over it
    # are cut as well, since they would shut in its access, and the router
    # joins what is left of the tie net again.
    # With --clear-moved-pins, the same holds for every pin that moves to
    # another net, and the wires of any net over it are cut.
    spare_pins = {item: rects_of(item) for items in gained.values() for item in items
                  if item.startswith(f"{args.spare_prefix}_")
                  or (args.clear_moved_pins and item.rsplit("/", 1)[0] in escaped)}
    reach = [(min(r[1] for r in rects) - CLEAR_REACH, min(r[2] for r in rects) - CLEAR_REACH,
              max(r[3] for r in rects) + CLEAR_REACH, max(r[4] for r in rects) + CLEAR_REACH)
             for rects in spare_pins.values() if rects]
    start, end = hw.sections(text, "NETS")
    blocks = hw.net_blocks(text[start:end])
    blocked = {}
    for block in blocks:
        name = hw.entry_name(block).replace("\\", "")
        if "+ ROUTED" not in block:
            continue
        if name not in lost:
            if not args.clear_moved_pins:
                continue
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", block)]
            if not any(box[0] <= x <= box[2] or box[1] <= y <= box[3] for box in reach for x, y in points):
                continue
            if reaches_block(block, placed, masters):
                continue
        connections, elements, _ = parse_net(block)
        own = {f"{instance.replace(chr(92), '')}/{pin}" for instance, pin in connections}
        for index, element in enumerate(elements):
            for item, rects in spare_pins.items():
                if item not in own and not above_top(element, vias) and blocking(element, rects, vias, widths, dbu):
                    blocked.setdefault(name, set()).add(index)

    # Faults that a check of an earlier round found between new and held
    # wires: the held wires of both nets in each fault's box are cut too, and
    # those of every other net right round it on the same layer, so that the
    # router lays them anew. The router reads held wires as plain shapes,
    # and a line end of one next to a new line end can break the end-of-line
    # rules at a pin that both nets reach on the same track.
    faults = []
    for path in args.fix_drc or []:
        faults += read_faults(path, dbu)
    if faults:
        for block in blocks:
            name = hw.entry_name(block).replace("\\", "")
            if name in set(plan["new_nets"]) or "+ ROUTED" not in block:
                continue
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", block)]
            # A macro's pins lie above the ECO's layers, so its nets are never cut
            if reaches_block(block, placed, masters):
                continue
            if not any(box[0] - FAULT_REACH <= x <= box[2] + FAULT_REACH or box[1] - FAULT_REACH <= y <= box[3]
                       + FAULT_REACH for _, _, box in faults for x, y in points):
                continue
            _, elements, _ = parse_net(block)
            for index, element in enumerate(elements):
                for nets, layer, box in faults:
                    if layer not in element_layers(element, vias) or above_top(element, vias):
                        continue
                    margin = FAULT_MARGIN if name in nets else FAULT_MARGIN_OTHER
                    if overlaps(element_box(element, widths, dbu), box, margin):
                        blocked.setdefault(name, set()).add(index)

    pruned_blocks = []
    held = []
    routed = []
    taps = []
    report = []
    for block in blocks:
        name = hw.entry_name(block).replace("\\", "")
        if name not in lost and name not in gained and name not in blocked:
            pruned_blocks.append(block.rstrip())
            held.append(hw.convert(block, widths, dbu))
            continue
        connections, elements, head = parse_net(block)
        pins = terminal_rects(connections, placed, cell_pins, sizes, dbu)
        if name in new_nets and elements:
            raise WireError(f"new net {name} has wires")
        dropped = {item: rects_of(item) for item in lost.get(name, [])}
        keep = {key: value for key, value in pins.items() if key not in dropped}
        cut = blocked.get(name, set())
        remaining = [element for index, element in enumerate(elements) if index not in cut]
        kept, _, _ = prune(remaining, keep, dropped, vias, widths, dbu)
        if len(kept) != len(elements):
            reasons = []
            if dropped:
                reasons.append(f"{len(dropped)} pins moved off")
            if cut:
                reasons.append(f"{len(cut)} over a pin that gains a connection or at a fault")
            report.append(f"{name}: {len(elements) - len(kept)} of {len(elements)} wire elements cut "
                          f"({', '.join(reasons)})")
        body = head.rstrip().rstrip(";").rstrip()
        pruned_blocks.append(body + wiring_text(kept) + " ;")

        # What the router joins: the new pins and one kept pin of every
        # piece that the old wires still join
        new_pins = gained.get(name, [])
        old_pins = {key: value for key, value in keep.items() if key not in new_pins}
        groups = pin_groups(kept, old_pins, vias, widths, dbu) if old_pins else []
        if not new_pins and len(groups) <= 1:
            held.append(hw.convert(body + wiring_text(kept) + " ;", widths, dbu))
            continue
        if name in new_nets or not kept:
            scratch_pins = sorted(pins)
            report.append(f"{name}: routed whole between {len(scratch_pins)} pins")
        else:
            targets = [centre(pins[key]) for key in (new_pins or list(old_pins))]
            mx = sum(x for x, _ in targets) / len(targets)
            my = sum(y for _, y in targets) / len(targets)
            ends = []
            pieces = [group for group in wire_groups(kept, old_pins, vias, widths, dbu) if group["pins"]]
            reached = set().union(*(group["pins"] for group in pieces)) if pieces else set()
            pieces += [{"elements": [], "pins": {key}} for key in sorted(old_pins) if key not in reached]
            for group in pieces:
                tap = tap_point(group, (mx, my), widths, dbu)
                if tap is None:
                    ends.append(("pin", min(sorted(group["pins"]), key=lambda key: abs(centre(pins[key])[0] - mx)
                                            + abs(centre(pins[key])[1] - my))))
                    continue
                tap_name = f"eco2_tap_{len(taps)}"
                taps.append((tap_name, hw.entry_name(block), tap))
                ends.append(("tap", tap_name))
            pin_ends = [item for kind, item in ends if kind == "pin"]
            tap_ends = [item for kind, item in ends if kind == "tap"]
            scratch_pins = list(new_pins) + pin_ends
            held.append(hw.convert(f"- {hw.entry_name(block)} + USE SIGNAL" + wiring_text(kept) + " ;", widths, dbu))
            joins = f"{len(ends)} pieces of old wire" if len(ends) > 1 else "the old wire"
            report.append(f"{name}: {', '.join(new_pins) or 'no new pin'} joined to {joins} at "
                          f"{', '.join(item for _, item in ends)}")
        pin_text = " ".join(f"( {escaped[item.rsplit('/', 1)[0]]} {item.rsplit('/', 1)[1]} )" for item in scratch_pins)
        if name not in new_nets and kept:
            pin_text += "".join(f" ( PIN {item} )" for item in tap_ends)
        routed.append(f"- {hw.entry_name(block)} {pin_text} + USE SIGNAL ;")

    nets = f"NETS {len(pruned_blocks)} ;\n" + "\n".join(pruned_blocks) + "\n"
    Path(args.pruned).write_text(text[:start] + nets + text[end:])

    special_start, special_end = hw.sections(text, "SPECIALNETS")
    special_blocks = hw.net_blocks(text[special_start:special_end])
    special = f"SPECIALNETS {len(special_blocks) + len(held)} ;\n" + "\n".join(
        [block.rstrip() for block in special_blocks] + held) + "\n"
    scratch_nets = f"NETS {len(routed)} ;\n" + "\n".join(routed) + "\n"
    scratch = text[:special_start] + special + text[special_end:start] + scratch_nets + text[end:]

    # Taps: pins of the scratch DEF alone, on a piece of old wire
    pins_start, pins_end = hw.sections(scratch, "PINS")
    pin_blocks = [block.rstrip() for block in hw.net_blocks(scratch[pins_start:pins_end])]
    for tap_name, net_name, (layer, x, y, half_x, half_y) in taps:
        pin_blocks.append(f"- {tap_name} + NET {net_name} + DIRECTION INPUT + USE SIGNAL\n"
                          f"      + LAYER {layer} ( {-half_x} {-half_y} ) ( {half_x} {half_y} )\n"
                          f"      + PLACED ( {x} {y} ) N ;")
    pins_text = f"PINS {len(pin_blocks)} ;\n" + "\n".join(pin_blocks) + "\n"
    scratch = scratch[:pins_start] + pins_text + scratch[pins_end:]
    Path(args.out).write_text(scratch)
    Path(args.routed_nets).write_text("".join(f"{hw.entry_name(block).replace(chr(92), '')}\n" for block in routed))
    changed = sorted(set(lost) | set(gained) | set(blocked))
    Path(args.changed_nets).write_text("".join(f"{name}\n" for name in changed))
    report.append(f"{len(changed)} nets changed ({len(lost)} lose pins, {len(gained)} gain pins, "
                  f"{len(blocked)} had wires over a pin that gains a connection); {len(routed)} nets to route, "
                  f"{len(held)} nets held")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


def splice_stage(args):
    text, dbu, plan, cell_pins, sizes, vias, widths, placed = load(args)
    routed_text = Path(args.routed).read_text()
    start, end = hw.sections(routed_text, "NETS")
    branches = {}
    for block in hw.net_blocks(routed_text[start:end]):
        name = hw.entry_name(block).replace("\\", "")
        _, elements, _ = parse_net(block)
        if not elements:
            raise WireError(f"{name} was not routed")
        branches[name] = elements
    expected = set(Path(args.routed_nets).read_text().split())
    if set(branches) != expected:
        raise WireError(f"routed nets differ from the list: {sorted(set(branches) ^ expected)[:5]}")
    changed = set(Path(args.changed_nets).read_text().split())
    vias.update(via_layers(args.tech_lef, routed_text))

    start, end = hw.sections(text, "NETS")
    merged = []
    report = []
    for block in hw.net_blocks(text[start:end]):
        name = hw.entry_name(block).replace("\\", "")
        if name not in changed:
            merged.append(block.rstrip())
            continue
        connections, elements, head = parse_net(block)
        elements = elements + branches.get(name, [])
        pins = terminal_rects(connections, placed, cell_pins, sizes, dbu)
        left = joined(elements, pins, vias, widths, dbu)
        if left:
            raise WireError(f"{name}: the wiring leaves {left[:4]} apart")
        report.append(f"{name}: {len(pins)} pins joined, {len(branches.get(name, []))} wire elements added")
        merged.append(head.rstrip().rstrip(";").rstrip() + wiring_text(elements) + " ;")
    nets = f"NETS {len(merged)} ;\n" + "\n".join(merged) + "\n"
    result = text[:start] + nets + text[end:]

    via_start, via_end = hw.sections(routed_text, "VIAS")
    new_vias = hw.net_blocks(routed_text[via_start:via_end])
    via_start, via_end = hw.sections(result, "VIAS")
    old_vias = hw.net_blocks(result[via_start:via_end])
    known = {hw.entry_name(block) for block in old_vias}
    added = [block.rstrip() for block in new_vias if hw.entry_name(block) not in known]
    if added:
        vias_text = f"VIAS {len(old_vias) + len(added)} ;\n" + "\n".join(
            [block.rstrip() for block in old_vias] + added) + "\n"
        result = result[:via_start] + vias_text + result[via_end:]
    Path(args.out).write_text(result)
    report.append(f"{len(branches)} routed nets spliced, {len(added)} vias added; every changed net joins its pins")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("stage", choices=["prune", "splice"])
    parser.add_argument("def_file", help="edited DEF (prune) or pruned DEF (splice)")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pruned", help="prune: the edited DEF with the nets cut back")
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--top-layer", default="M3", help="top layer that the ECO routes on")
    parser.add_argument("--fix-drc", action="append", help="prune: routing check report of an earlier round")
    parser.add_argument("--clear-moved-pins", action="store_true",
                        help="prune: cut the wires of any net over a pin that moves to another net")
    parser.add_argument("--routed-nets", required=True, help="the nets that the router is to route")
    parser.add_argument("--changed-nets", required=True, help="every net whose wiring the ECO changes")
    parser.add_argument("--routed", help="splice: the scratch DEF after routing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    global TOP_METAL
    TOP_METAL = int(args.top_layer.lstrip("M"))
    try:
        if args.stage == "prune":
            if not args.pruned:
                raise WireError("prune needs --pruned")
            prune_stage(args)
        else:
            if not args.routed:
                raise WireError("splice needs --routed")
            splice_stage(args)
    except (WireError, hw.HoldError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"eco2_wires: {error!r}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
