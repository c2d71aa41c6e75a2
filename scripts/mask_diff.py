#!/usr/bin/env python3
"""Layers in which two GDS files differ, by the kit's layer names; fails when
a layer outside those that may change differs."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_names(files):
    """GDS layer and datatype to name, from the kit's layer map (.lyt) and
    layer properties (.lyp); the map names a layer first."""
    names = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
            name, layer, datatype = match.groups()
            names.setdefault((int(layer), int(datatype)), name)
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*</name>", text):
            layer, datatype, name, purpose = match.groups()
            names.setdefault((int(layer), int(datatype)), name if purpose == "drawing" else f"{name} {purpose}")
    if not names:
        raise ValueError(f"no layer names in {', '.join(files)}")
    return names


def shapes(layout, index):
    region = db.Region()
    if index is not None:
        region = db.Region(layout.top_cell().begin_shapes_rec(index))
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", nargs="+", required=True, help="the kit's KLayout layer map and properties")
    parser.add_argument("--may-change", nargs="+", required=True, help="layers that the change may touch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"# Layers of {args.after} against {args.before}", ""]
    failed = False
    try:
        names = layer_names(args.layers)
        before = db.Layout()
        before.read(args.before)
        after = db.Layout()
        after.read(args.after)
        indexes = {}
        for which, layout in ((0, before), (1, after)):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                indexes.setdefault((info.layer, info.datatype), [None, None])[which] = index
        unknown = sorted(key for key in indexes if key not in names)
        if unknown:
            raise ValueError(f"layers with no name in the kit's properties: {unknown}")
        changed = set()
        lines.append("| Layer | GDS | Shapes after | Area that differs (um2) |")
        lines.append("|---|---|---|---|")
        for key in sorted(indexes, key=lambda key: (key[0], key[1])):
            old, new = indexes[key]
            first = shapes(before, old)
            second = shapes(after, new)
            difference = (first ^ second).area() * before.dbu * before.dbu
            if difference > 0:
                changed.add(names[key])
            lines.append(f"| {names[key]} | {key[0]}/{key[1]} | {second.count()} | {difference:.4f} |")
        lines.append("")
        lines.append("Changed: " + (", ".join(sorted(changed)) or "none"))
        for layer in args.may_change:
            if layer not in names.values():
                lines.append(f"FAIL {layer} is not a layer of the kit")
                failed = True
        for layer in sorted(changed - set(args.may_change)):
            lines.append(f"FAIL {layer} differs, but only {', '.join(args.may_change)} may change")
            failed = True
        held = sorted(set(names.values()) - set(args.may_change))
        lines.append(f"Held: every other layer of the kit ({len(held)} layers and purposes)")
    except (OSError, RuntimeError, ValueError) as error:
        lines.append(f"FAIL {error}")
        failed = True
    lines.append("")
    lines.append("FAIL" if failed else "PASS")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
