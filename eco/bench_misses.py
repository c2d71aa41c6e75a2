#!/usr/bin/env python3
"""Tests that must fail on a source without the mend they were written for.
Each run must end in a testbench failure or a failed assertion; a pass, a
time-out or a run that cannot start fails the check."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_x_bench import CheckError, file_list  # noqa: E402

# A failed immediate or concurrent assertion, or the testbench's own verdict
FAILED = re.compile(r"^BENCH FAIL|assert\w*\b.*\bfail|\bfailed\b.*\bassert", re.IGNORECASE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--cell-model", action="append", default=[])
    parser.add_argument("--macro-model", action="append", required=True)
    parser.add_argument("--runs-from", required=True, help="design description whose bench runs are taken")
    parser.add_argument("--run", action="append", required=True, metavar="TEST", help="the run of this test")
    parser.add_argument("--period-ns", action="append", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = ["# New tests on the unmended source", "",
             f"Source: {args.root}. Each run must fail.", ""]
    wrong = []
    try:
        top, timescale, includes, sources = file_list(args.design, Path(args.root), args.cell_model, args.macro_model)
    except CheckError as error:
        wrong.append(str(error))
        sources = []
    (work / "files.f").write_text("\n".join(str(source) for source in sources) + "\n")
    runs = json.loads(Path(args.runs_from).read_text())["bench"]["plusargs"]
    chosen = []
    for name in args.run:
        found = [run for run in runs if f"+test={name}" in run.split()]
        if len(found) != 1:
            wrong.append(f"{len(found)} runs of test {name} in {args.runs_from}")
        chosen += found
    for run in chosen if sources else []:
        for period in args.period_ns:
            name = run.split()[0].split("=", 1)[1]
            log_path = work / f"{name}_{period}.log"
            command = shlex.split(args.simulator) + ["-f", str((work / "files.f").resolve()), "--top", top,
                                                      "--timescale", timescale, "--threads", "1"]
            command += [f"-I{include}" for include in includes]
            command += shlex.split(run) + [f"+period_ns={period}"]
            with open(log_path, "w") as log:
                try:
                    finished = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                              timeout=args.timeout)
                    status = finished.returncode
                except subprocess.TimeoutExpired:
                    status = None
            output = log_path.read_text().splitlines()
            first = next((line.strip() for line in output if FAILED.search(line)), None)
            label = f"{run} at {period} ns"
            # A failed assertion is reported and the run goes on, so such a
            # run may still end with BENCH PASS; its exit status tells
            if status is None:
                wrong.append(f"{label}: no end within {args.timeout} s")
            elif first is None:
                passed = status == 0 and any(line.strip() == "BENCH PASS" for line in output)
                wrong.append(f"{label}: passed" if passed else f"{label}: ended (exit {status}) with no failure line")
            elif status == 0 and not any(line.startswith("BENCH FAIL") for line in output):
                wrong.append(f"{label}: a failure line but exit 0: {first}")
            else:
                lines.append(f"miss as expected: {label}, exit {status}: {first}")
    lines.append("")
    lines += [f"FAIL {text}" for text in wrong]
    lines.append("FAIL" if wrong else "PASS")
    report = "\n".join(lines) + "\n"
    Path(args.report).write_text(report)
    sys.stdout.write(report)
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
