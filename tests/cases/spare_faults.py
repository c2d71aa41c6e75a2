#!/usr/bin/env python3
"""Copy of a final DEF or netlist with one fault in the spare cells."""

import argparse
import re
import sys
from pathlib import Path

# The ring_clk flops join the core_clk leaf of spare_00_dff0.
DOMAIN_FLOP = re.compile(r"\( (spare_ring_\d+_dff\d+) CLK \)")
CORE_FLOP = "( spare_00_dff0 CLK )"
TIEHI_PIN = "( spare_05_tiehi H )"
LOW_INPUT = "( spare_05_nor20 A )"


def nets_section(text):
    match = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.S | re.M)
    if match is None:
        sys.exit("spare_faults: no NETS section")
    return match.start(), match.end()


def cut(text, connection):
    start, end = nets_section(text)
    if text.count(connection, start, end) != 1:
        sys.exit(f"spare_faults: {connection} is not on exactly one net")
    return text[:start] + text[start:end].replace(connection, "", 1) + text[end:]


def domain_def(text):
    start, end = nets_section(text)
    moved = DOMAIN_FLOP.findall(text, start, end)
    if not moved:
        sys.exit("spare_faults: no spare_ring_* flop in the DEF")
    body = DOMAIN_FLOP.sub("", text[start:end])
    if body.count(CORE_FLOP) != 1:
        sys.exit(f"spare_faults: {CORE_FLOP} is not on exactly one net")
    body = body.replace(CORE_FLOP, CORE_FLOP + "".join(f" ( {flop} CLK )" for flop in moved))
    return text[:start] + body + text[end:]


def domain_netlist(text):
    core = re.search(r"spare_00_dff0 \(\.CLK\(([^()\s]+)\)", text)
    if core is None:
        sys.exit("spare_faults: no clock net on spare_00_dff0")
    text, moved = re.subn(r"(spare_ring_\d+_dff\d+ \(\.CLK\()[^()\s]+\)", rf"\g<1>{core.group(1)})", text)
    if moved == 0:
        sys.exit("spare_faults: no spare_ring_* flop in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("domain", "tiehi", "input"),
                        help="domain: the ring_clk spare flops moved onto core_clk; tiehi: the TIEHI of group 05 "
                             "taken off its net; input: spare_05_nor20/A taken off the tie-low net")
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    if args.source.endswith(".v"):
        if args.fault != "domain":
            sys.exit("spare_faults: a netlist takes the domain fault only")
        text = domain_netlist(text)
    elif args.fault == "domain":
        text = domain_def(text)
    else:
        text = cut(text, TIEHI_PIN if args.fault == "tiehi" else LOW_INPUT)
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text(text)
    print(f"spare_faults: {args.fault} fault written to {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
