#!/usr/bin/env python3
"""Scratch DEF for routing an ECO's nets alone.

Every net that the ECO leaves as it was moves to SPECIALNETS, its wires and
vias written as fixed shapes of the same geometry, so the router sees them
as obstacles and cannot move them. The changed nets stay in NETS, unrouted.
With --splice the routed nets of such a scratch DEF go back into the full
DEF in place of their unrouted entries."""

import argparse
import re
import sys
from pathlib import Path


class HoldError(Exception):
    pass


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*WIDTH ([\d.]+) ;", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
        if re.match(r"\s*END (\S+)", line):
            layer = None
    return widths


def sections(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"END {name}", start)
    return start + 1, end


def net_blocks(section):
    """Net entries of a NETS section body, each from '- ' to its ';'."""
    body = section.split("\n", 1)[1]
    return ["- " + block for block in re.split(r"\n\s*- ", "\n" + body)[1:]]


def entry_name(block):
    return block.split(None, 2)[1]


def convert(block, widths, dbu):
    """A routed regular net as a special net with the same shapes."""
    head, _, wiring = block.partition("+ ROUTED")
    if not wiring:
        return head.rstrip().rstrip(";").rstrip() + " ;"
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head.rstrip())
    wiring = "ROUTED" + wiring
    wiring = wiring.rstrip().rstrip(";")
    shapes = []
    for element in re.split(r"\b(?:ROUTED|NEW)\b", wiring)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", element)
        layer = tokens[0]
        width = round(widths[layer] * dbu)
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
                extension = int(values[2]) if len(values) > 2 else width // 2
                point = (x, y, extension)
                if last is not None:
                    shapes.append(("rect", layer, segment(last, point, width)))
                last = point
            elif token == "RECT":
                values = []
                position += 2
                while tokens[position] != ")":
                    values.append(int(tokens[position]))
                    position += 1
                position += 1
                dx1, dy1, dx2, dy2 = values
                shapes.append(("rect", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                raise HoldError(f"{entry_name(block)}: {token} is not handled")
            elif token == "TAPER":
                position += 1
            elif token == "VIRTUAL":
                raise HoldError(f"{entry_name(block)}: virtual wiring is not handled")
            else:
                shapes.append(("via", token, (layer, width, last[0], last[1])))
                position += 1
    lines = [head]
    for kind, what, geometry in shapes:
        if kind == "rect":
            x1, y1, x2, y2 = geometry
            lines.append(f"      + RECT {what} ( {x1} {y1} ) ( {x2} {y2} )")
        else:
            layer, width, x, y = geometry
            lines.append(f"      + ROUTED {layer} {width} ( {x} {y} ) {what}")
    return "\n".join(lines) + " ;"


def segment(start, end, width):
    half = width // 2
    x1, y1, e1 = start
    x2, y2, e2 = end
    if y1 == y2:
        if x1 > x2:
            x1, x2, e1, e2 = x2, x1, e2, e1
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, y2, e1, e2 = y2, y1, e2, e1
        return (x1 - half, y1 - e1, x1 + half, y2 + e2)
    raise HoldError(f"diagonal segment from {start} to {end}")


def hold(args):
    text = Path(args.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(args.tech_lef)
    changed = set(Path(args.nets).read_text().split())
    start, end = sections(text, "NETS")
    blocks = net_blocks(text[start:end])
    routed = []
    held = []
    for block in blocks:
        if entry_name(block).replace("\\", "") in changed:
            if "+ ROUTED" in block:
                raise HoldError(f"{entry_name(block)} is to be routed but still has wires")
            routed.append(block)
        else:
            held.append(convert(block, widths, dbu))
    found = {entry_name(block).replace("\\", "") for block in routed}
    if found != changed:
        raise HoldError(f"nets not in the DEF: {sorted(changed - found)[:10]}")
    special_start, special_end = sections(text, "SPECIALNETS")
    special_blocks = net_blocks(text[special_start:special_end])
    special = f"SPECIALNETS {len(special_blocks) + len(held)} ;\n" + "\n".join(
        [block.rstrip() for block in special_blocks] + held) + "\n"
    nets = f"NETS {len(routed)} ;\n" + "\n".join(block.rstrip() for block in routed) + "\n"
    result = text[:special_start] + special + text[special_end:start] + nets + text[end:]
    Path(args.out).write_text(result)
    print(f"hold_wires: {len(held)} nets held as fixed shapes, {len(routed)} nets to route")


def splice(args):
    text = Path(args.def_file).read_text()
    routed_text = Path(args.routed).read_text()
    changed = set(Path(args.nets).read_text().split())
    start, end = sections(routed_text, "NETS")
    routed = {entry_name(block).replace("\\", ""): block.rstrip() for block in net_blocks(routed_text[start:end])}
    if set(routed) != changed:
        raise HoldError(f"the routed DEF holds other nets: {sorted(set(routed) ^ changed)[:10]}")
    for name, block in routed.items():
        if "+ ROUTED" not in block:
            raise HoldError(f"{name} was not routed")
    start, end = sections(text, "NETS")
    blocks = net_blocks(text[start:end])
    merged = []
    for block in blocks:
        name = entry_name(block).replace("\\", "")
        merged.append(routed.pop(name) if name in changed else block.rstrip())
    if routed:
        raise HoldError(f"nets missing from the full DEF: {sorted(routed)[:10]}")
    nets = f"NETS {len(merged)} ;\n" + "\n".join(merged) + "\n"
    result = text[:start] + nets + text[end:]

    # vias that the router defined
    via_start, via_end = sections(routed_text, "VIAS")
    new_vias = net_blocks(routed_text[via_start:via_end])
    via_start, via_end = sections(result, "VIAS")
    old_vias = net_blocks(result[via_start:via_end])
    known = {entry_name(block) for block in old_vias}
    added = [block.rstrip() for block in new_vias if entry_name(block) not in known]
    if added:
        vias = f"VIAS {len(old_vias) + len(added)} ;\n" + "\n".join(
            [block.rstrip() for block in old_vias] + added) + "\n"
        result = result[:via_start] + vias + result[via_end:]
    Path(args.out).write_text(result)
    print(f"hold_wires: {len(changed)} routed nets spliced, {len(added)} vias added")


def picture(args):
    """The DEF with the wires of every unchanged net dropped, for a picture
    of the changed nets alone."""
    text = Path(args.def_file).read_text()
    changed = set(Path(args.nets).read_text().split())
    start, end = sections(text, "NETS")
    blocks = net_blocks(text[start:end])
    kept = []
    for block in blocks:
        if entry_name(block).replace("\\", "") in changed:
            kept.append(block.rstrip())
        else:
            kept.append(block.split("+ ROUTED")[0].rstrip().rstrip(";").rstrip() + " ;")
    nets = f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n"
    Path(args.out).write_text(text[:start] + nets + text[end:])
    print(f"hold_wires: the wires of {len(changed)} changed nets kept for a picture")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--tech-lef")
    parser.add_argument("--routed", help="scratch DEF after routing: splice its nets back")
    parser.add_argument("--picture", action="store_true", help="drop the wires of the unchanged nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.picture:
            picture(args)
        elif args.routed:
            splice(args)
        else:
            if not args.tech_lef:
                raise HoldError("--tech-lef is needed")
            hold(args)
    except (HoldError, ValueError, KeyError, IndexError) as error:
        print(f"hold_wires: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
