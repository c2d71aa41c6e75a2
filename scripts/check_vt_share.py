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


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "CLASS" and macro is not None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    if not classes:
        raise CheckError("no MACRO with a CLASS in the LEF files")
    return classes


def read_components(path):
    text = Path(path).read_text()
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
    classes = read_lef_classes(lef_paths)
    counts = {"macro": 0, "tap": 0, "fill": 0, "decap": 0, "endcap": 0, "logic": 0, "spare": 0}
    vt_counts = {name: 0 for name in VT_NAMES.values()}
    unplaced = []
    for name, master, placed in read_components(def_path):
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
    return counts, vt_counts, unplaced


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
        counts, vt_counts, unplaced = measure(args.def_path, args.lef, args.spare_prefix)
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
