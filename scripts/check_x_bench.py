#!/usr/bin/env python3
"""The project's testbench in four states, from reset, failing on any unknown output."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

UNKNOWN = re.compile(r"unknown", re.IGNORECASE)


class CheckError(Exception):
    pass


def write_report(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def file_list(design_path, root, cell_models, macro_models):
    design = json.loads(Path(design_path).read_text())
    bench = design.get("bench")
    if not bench or not design.get("files") or not bench.get("files") or not bench.get("top"):
        raise CheckError(f"{design_path} names no sources or no bench")
    sources = [root / name for name in design["files"]]
    sources += [Path(name) for name in cell_models + macro_models]
    sources += [root / name for name in bench["files"]]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"cannot read {source}")
    includes = [root / name for name in design.get("inc", []) + bench.get("inc", [])]
    timescale = bench.get("timescale", "1ns/1ps")
    return bench["top"], timescale, includes, [source.resolve() for source in sources]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", help="folder that the description's paths start from, by default its own")
    parser.add_argument("--cell-model", action="append", default=[])
    parser.add_argument("--macro-model", action="append", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / "simulation.log"
    failures = []
    notes = []
    try:
        root = Path(args.root).resolve() if args.root else Path(args.design).resolve().parent
        top, timescale, includes, sources = file_list(args.design, root, args.cell_model, args.macro_model)
        (work / "files.f").write_text("\n".join(str(source) for source in sources) + "\n")
        command = shlex.split(args.simulator) + ["-f", str((work / "files.f").resolve()), "--top", top,
                                                  "--timescale", timescale, "--threads", str(args.threads)]
        command += [f"-I{include}" for include in includes]
        command += shlex.split(args.plusargs)
        with open(log_path, "w") as log:
            try:
                finished = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                          timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"the run did not finish within {args.timeout} s")
        output = log_path.read_text().splitlines()
        for line in output:
            if "BENCH FAIL" in line or UNKNOWN.search(line):
                failures.append(line.strip())
        if finished.returncode != 0:
            failures.append(f"the simulator exited with {finished.returncode}")
        if not any(line.strip() == "BENCH PASS" for line in output):
            failures.append("the testbench did not report BENCH PASS")
        notes = [line.strip() for line in output if line.startswith("FIGURE") or line.strip() == "BENCH PASS"]
    except (CheckError, OSError, ValueError) as error:
        failures.append(str(error))

    lines = ["# Four-state run of the testbench", "",
             f"The testbench runs with {args.plusargs} in four states, so every register and",
             "macro word starts unknown. Its own checks report seg_valid, seg_desc and ring_out_valid",
             "if unknown after reset, and seg_data and ring_out_data if unknown while valid.", ""]
    lines += notes
    if notes:
        lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")
    report = "\n".join(lines) + "\n"
    write_report(args.report, report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
