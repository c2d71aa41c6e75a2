#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of a DEF."""

import argparse
import re
import sys
from pathlib import Path

VT_PATTERN = re.compile(r"_ASAP7_75t_(SL|R|L)$")
VT_NAMES = {"SL": "SLVT", "R": "RVT", "L": "LVT"}


class CheckError(Exception):
    pass


def read_lef(paths):
    """Each macro's LEF class, and the names of its output pins."""
    classes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif macro is None:
                continue
            elif len(words) >= 2 and words[0] == "CLASS" and pin is None:
                classes.setdefault(macro, " ".join(words[1:]).rstrip(" ;"))
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin is not None:
                if words[1].rstrip(";") == "OUTPUT":
                    outputs[macro].add(pin)
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    if not classes:
        raise CheckError("no MACRO with a CLASS in the LEF files")
    return classes, outputs


def read_nets(text):
    """Each net's pins as (instance, pin) pairs, ports left out."""
    match = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if match is None:
        raise CheckError("the DEF has no NETS section")
    nets = []
    for statement in match.group(2).split(";"):
        head = statement.split("+", 1)[0]
        pins = [tuple(pair.split()) for pair in re.findall(r"\(\s*([^()]+?)\s*\)", head)]
        pins = [pair for pair in pins if len(pair) == 2 and pair[0] != "PIN"]
        if pins:
            nets.append(pins)
    return nets


# Pins that do not carry a unit's logic: scan stitching joins units in chain
# order, and the clock pins belong to the clock tree.
SKIPPED_PINS = {"SI", "SE", "CLK", "GCLK", "ENA"}
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clkinv_)")


def units_of(names, text, masters, outputs):
    """The RTL unit of every instance. A cell named in a unit (u_lane0. ...)
    is that unit's. Every other cell takes the unit of the nearest named
    cell that it drives, through data pins; the clock tree's buffers are
    their own class, and a cell that drives no named cell is the top's."""
    unit = {}
    for name in names:
        plain = name.replace("\\", "")
        first = plain.split(".")[0]
        if CLOCK_TREE.match(plain):
            unit[name] = "(clock tree)"
        elif first.startswith("u_") and first != plain:
            unit[name] = first
    driver_of = {}
    loads_of = {}
    for index, pins in enumerate(read_nets(text)):
        for inst, pin in pins:
            if pin in outputs.get(masters.get(inst, ""), set()):
                driver_of[index] = inst
            elif pin not in SKIPPED_PINS:
                loads_of.setdefault(index, []).append(inst)
    # Walk backwards from the named cells, one level at a time.
    inputs_of = {}
    for index, loads in loads_of.items():
        if index in driver_of:
            for load in loads:
                inputs_of.setdefault(load, []).append(driver_of[index])
    frontier = [name for name in names if name in unit and unit[name] != "(clock tree)"]
    while frontier:
        following = []
        for name in frontier:
            for driver in inputs_of.get(name, []):
                if driver not in unit:
                    unit[driver] = unit[name]
                    following.append(driver)
        frontier = following
    return {name: unit.get(name, "(top)") for name in names}


def read_components(text, path):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if match is None:
        raise CheckError(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unreadable component: {statement.strip()[:80]}")
        placed = any(word in ("PLACED", "FIXED", "COVER") for word in words[3:])
        components.append((words[1], words[2], placed))
    if len(components) != declared:
        raise CheckError(f"{path} declares {declared} components and lists {len(components)}")
    return components


def kind_of(master, lef_class):
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    if lef_class.startswith("ENDCAP"):
        return "endcap"
    if lef_class in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        return "logic"
    raise CheckError(f"{master} has the LEF class {lef_class}, which this check does not know")


def measure(def_path, lef_paths, spare_prefix):
    classes, outputs = read_lef(lef_paths)
    text = Path(def_path).read_text()
    components = read_components(text, def_path)
    units = units_of([name for name, _, _ in components], text,
                     {name: master for name, master, _ in components}, outputs)
    counts = {"macro": 0, "tap": 0, "fill": 0, "decap": 0, "endcap": 0, "logic": 0, "spare": 0}
    vt_counts = {name: 0 for name in VT_NAMES.values()}
    by_unit = {}
    unplaced = []
    for name, master, placed in components:
        if master not in classes:
            raise CheckError(f"{name} is a {master}, which no LEF defines")
        kind = kind_of(master, classes[master])
        if kind == "logic" and name.startswith(spare_prefix):
            kind = "spare"
        if not placed:
            unplaced.append(name)
            continue
        counts[kind] += 1
        if kind != "logic":
            continue
        match = VT_PATTERN.search(master)
        if match is None:
            raise CheckError(f"{name} is a {master}, whose threshold flavour is not in its name")
        vt_counts[VT_NAMES[match.group(1)]] += 1
        unit = by_unit.setdefault(units[name], {flavour: 0 for flavour in VT_NAMES.values()})
        unit[VT_NAMES[match.group(1)]] += 1
    return counts, vt_counts, by_unit, unplaced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"# SLVT share of {args.def_path}", ""]
    failures = []
    try:
        counts, vt_counts, by_unit, unplaced = measure(args.def_path, args.lef, args.spare_prefix)
    except (CheckError, OSError) as error:
        failures.append(str(error))
        counts = None

    if counts is not None:
        logic = counts["logic"]
        lines.append("| Placed instances | Count |")
        lines.append("| --- | ---: |")
        for kind, title in (("logic", "standard cells (counted)"),
                            ("spare", f"spare cells ({args.spare_prefix}*, not counted)"), ("tap", "tap cells"),
                            ("fill", "fill cells"), ("decap", "decap cells"),
                            ("endcap", "end caps"), ("macro", "macros")):
            lines.append(f"| {title} | {counts[kind]} |")
        lines.append("")
        lines.append("The share counts every placed standard cell except the physical-only")
        lines.append("ones (taps, fill, decaps and end caps), which carry no logic, and the")
        lines.append("spare cells, found by name, which carry none until an ECO uses them.")
        lines.append("")
        lines.append("| Flavour | Cells | Share |")
        lines.append("| --- | ---: | ---: |")
        for flavour in ("SLVT", "RVT", "LVT"):
            share = 100.0 * vt_counts[flavour] / logic if logic else 0.0
            lines.append(f"| {flavour} | {vt_counts[flavour]} | {share:.2f}% |")
        lines.append("")
        lines.append("By unit: a cell named in a unit is that unit's, and any other takes the")
        lines.append("unit of the nearest named cell that it drives through data pins. The")
        lines.append("limit applies to the whole block.")
        lines.append("")
        lines.append("| Unit | Cells | SLVT | SLVT share |")
        lines.append("| --- | ---: | ---: | ---: |")
        for unit in sorted(by_unit):
            cells = sum(by_unit[unit].values())
            slvt = by_unit[unit]["SLVT"]
            lines.append(f"| {unit} | {cells} | {slvt} | {100.0 * slvt / cells:.2f}% |")
        if sum(sum(unit.values()) for unit in by_unit.values()) != logic:
            failures.append("the units' cells do not add up to the counted standard cells")
        lines.append("")
        if unplaced:
            failures.append(f"{len(unplaced)} instances are not placed, the first {unplaced[0]}")
        if logic == 0:
            failures.append("no placed standard cell")
        else:
            share = 100.0 * vt_counts["SLVT"] / logic
            verdict = "within" if share <= args.limit_pct else "over"
            lines.append(f"SLVT share {share:.2f}% of {logic} cells, {verdict} the limit of {args.limit_pct:.0f}%")
            if share > args.limit_pct:
                failures.append(f"SLVT share {share:.2f}% is over {args.limit_pct:.0f}%")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("FAIL" if failures else "PASS")
    report = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
