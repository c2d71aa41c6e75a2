#!/usr/bin/env python3
"""Utilization, pin and M7 reports from the floorplan check's logs."""

import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^check_floorplan: (floorplan|place) stage, die ([\d.]+) x ([\d.]+) um \(aspect ([\d.]+)\), "
                     r"core ([\d.]+) x ([\d.]+) um, utilization ([\d.]+)%$")
TRACKS = re.compile(r"^check_floorplan: M7 bands hold (\d+) of (\d+) core tracks$")
BANDS = re.compile(r"^check_floorplan: M7 band widths (\S+) um for a ninth of ([\d.]+) um, "
                   r"shapes inside (\d+) fixed and (\d+) routed$")
SPARE_UTILIZATION = re.compile(r"^check_floorplan: utilization ([\d.]+)% without the spares \((\S+)\), "
                               r"which are ([\d.]+) um2$")
SPARES = re.compile(r"^check_floorplan: spares (\d+) groups and (\d+) domain sites, (\d+) cells, ([\d.]+) um2, "
                    r"([\d.]+)% of the other cells' area$")
SPARE_TIES = re.compile(r"^check_floorplan: spare inputs (\d+) tied low, (\d+) tied high$")
SPARE_FLOPS = re.compile(r"^check_floorplan: spare flops by clock ((?:\S+ \d+ ?)+)$")
SPARE_REACH = re.compile(r"^check_floorplan: spare reach ([\d.]+) um for (\d+)% of the cells, ([\d.]+) um at most$")
SPARE_USE = re.compile(r"^check_floorplan: spares used (\d+), unused (\d+), (.+)$")
VERDICT = re.compile(r"^check_floorplan: (PASS|FAIL .*|ERROR .*)$")


class CheckError(Exception):
    pass


def write_report(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def read_log(path):
    result = {"fails": [], "passed": False, "error": None}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("check_floorplan:"):
            continue
        for key, pattern in (("summary", SUMMARY), ("tracks", TRACKS), ("bands", BANDS),
                             ("spare_utilization", SPARE_UTILIZATION), ("spares", SPARES), ("reach", SPARE_REACH),
                             ("spare_use", SPARE_USE), ("spare_ties", SPARE_TIES), ("spare_flops", SPARE_FLOPS)):
            match = pattern.match(line)
            if match:
                result[key] = match.groups()
                break
        else:
            verdict = VERDICT.match(line)
            if verdict is None:
                raise CheckError(f"{path}: unreadable line: {line}")
            word = verdict.group(1)
            if word == "PASS":
                result["passed"] = True
            elif word.startswith("FAIL"):
                result["fails"].append(word[5:])
            else:
                result["error"] = word[6:]
    if result["error"] is None and "summary" not in result:
        result["error"] = "the check printed no summary, so it did not finish"
    return result


def utilization_report(start, final, names):
    lines = ["| Stage | Layout | Core (um) | Utilization |", "| --- | --- | --- | ---: |"]
    for title, log, name in (("floorplan", start, names[0]), ("after routing", final, names[1])):
        if "summary" in log:
            summary = log["summary"]
            lines.append(f"| {title} | {name} | {summary[4]} x {summary[5]} | {summary[6]}% |")
    if "spare_utilization" in final:
        utilization, pattern, area = final["spare_utilization"]
        lines.append(f"| after routing, without the spares ({pattern}, {area} um2) | {names[1]} | | {utilization}% |")
    lines.append("")
    lines.append("Utilization counts standard cells, clock tree and repair buffers included, and macros")
    lines.append("over the core. Taps, fill and decaps are left out. The spare cells, found by name, count")
    lines.append("in the final figure and are also taken out in a row of their own. The floorplan check")
    lines.append("holds the start to 46% +- 2%.")
    lines.append("")
    failures = []
    if "spares" in final and "reach" in final and "spare_ties" in final:
        groups, sites, cells, area, share = final["spares"]
        reach, quantile, reach_max = final["reach"]
        low, high = final["spare_ties"]
        lines.append(f"Spare cells on the final layout: {groups} groups and {sites} sites of flops on the lane and")
        lines.append(f"ring clocks, {cells} cells, {area} um2 ({share}% of the other cells' area); {quantile}% of the")
        lines.append(f"cells lie within {reach} um of a group, and every cell within {reach_max} um. Of the spare")
        lines.append(f"inputs, {low} are tied low and {high} high.")
        lines.append("")
        if int(high) == 0:
            failures.append("final check: no spare input is tied high")
    elif not final["error"]:
        failures.append("final check: no spare figures")
    if "spare_flops" in final:
        words = final["spare_flops"][0].split()
        counts = dict(zip(words[0::2], (int(word) for word in words[1::2])))
        lines.append("| Clock | Spare flops on its tree |")
        lines.append("| --- | ---: |")
        for clock, count in counts.items():
            lines.append(f"| {clock} | {count} |")
            if count == 0 and f"{clock} has no spare flop on its tree" not in final["fails"]:
                failures.append(f"final check: {clock} has no spare flop on its tree")
        lines.append("")
    elif not final["error"]:
        failures.append("final check: no count of spare flops by clock")
    if "spare_use" in final:
        used, unused, source = final["spare_use"]
        lines.append(f"Spare cells used by an ECO: {used}, unused: {unused} ({source}).")
        lines.append("")
    elif not final["error"]:
        failures.append("final check: no count of used spares")
    port_fails = [fail for fail in final["fails"] if fail.startswith("port ")]
    if final["error"]:
        lines.append("Pin sides on the final layout: not checked")
    elif port_fails:
        lines.append(f"Pin sides on the final layout: ports off their edge or layer, {len(port_fails)}")
    else:
        lines.append("Pin sides on the final layout: every port on its edge and layer")
    lines.append("")
    for title, log in (("floorplan", start), ("final", final)):
        if log["error"]:
            failures.append(f"{title} check: {log['error']}")
        failures += [f"{title} check: {fail}" for fail in log["fails"]]
        if not log["error"] and not log["fails"] and not log["passed"]:
            failures.append(f"{title} check: no verdict")
    return lines, failures


def m7_report(final, name):
    lines = []
    failures = []
    if final["error"]:
        failures.append(f"final check: {final['error']}")
    elif "tracks" not in final or "bands" not in final:
        failures.append("the final check printed no M7 figures")
    else:
        widths, core_width, fixed, routed = final["bands"]
        band_tracks, core_tracks = final["tracks"]
        share = 100.0 * int(band_tracks) / int(core_tracks)
        lines.append(f"Reserved M7 bands of {name}:")
        lines.append("")
        lines.append("| Item | Value |")
        lines.append("| --- | --- |")
        lines.append(f"| bands (um) | {widths.replace('/', ', ')} |")
        lines.append(f"| a ninth of the core width (um) | {float(core_width) / 9.0:.3f} |")
        lines.append(f"| M7 tracks in the bands | {band_tracks} of {core_tracks} ({share:.1f}%) |")
        lines.append(f"| supply wires, pins and macro shapes inside | {fixed} |")
        lines.append(f"| routed wires and vias inside | {routed} |")
        lines.append("")
    failures += [f"final check: {fail}" for fail in final["fails"] if "M7" in fail or "bands" in fail]
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", choices=("utilization", "m7"), required=True)
    parser.add_argument("--start-log")
    parser.add_argument("--start-def")
    parser.add_argument("--final-log", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        final = read_log(args.final_log)
        if args.kind == "utilization":
            if not args.start_log or not args.start_def:
                raise CheckError("the utilization report needs the floorplan check's log")
            start = read_log(args.start_log)
            title = "# Utilization and pin sides"
            body, failures = utilization_report(start, final, (args.start_def, args.final_def))
        else:
            title = "# M7 reservation"
            body, failures = m7_report(final, args.final_def)
    except (CheckError, OSError) as error:
        title = f"# {args.kind}"
        body, failures = [], [str(error)]

    lines = [title, ""] + body + [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")
    report = "\n".join(lines) + "\n"
    write_report(args.report, report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
