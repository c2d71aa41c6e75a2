#!/usr/bin/env python3
"""Copies of the patched RTL in which a ring counter wraps again, each run on the simulator."""

import argparse
import json
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RING_NODE = "ipk_ring_node.sv"
SATURATED = "counter_event[k] && counter[k] != 16'hFFFF"


class CheckError(Exception):
    pass


def wrapped(k):
    return f"counter_event[k] && (counter[k] != 16'hFFFF || k == {k})"


def bench_line(bench, test):
    lines = [line for line in bench["plusargs"] if f"+test={test}" in line.split()]
    if len(lines) != 1:
        raise CheckError(f"{len(lines)} plusargs lines of the bench name +test={test}, expected one")
    return lines[0]


def simulate(run, args, design):
    folder = Path(args.work) / run["name"]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "files.f").write_text("\n".join(str(Path(name).resolve()) for name in run["files"]) + "\n")
    period = design["clocks"][0]["period_ns"]
    command = shlex.split(args.simulator) + ["-f", str((folder / "files.f").resolve()),
                                              "--top", design["bench"]["top"],
                                              "--timescale", design["bench"].get("timescale", "1ns/1ps"),
                                              "--threads", str(args.threads)]
    command += shlex.split(run["plusargs"]) + [f"+period_ns={period}"]
    log_path = folder / "simulation.log"
    (folder / "simulation.cmd").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        code = finished.returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        return {**run, "seconds": 0.0, "verdict": "FAIL", "text": f"cannot start the simulator: {error}"}
    seconds = time.monotonic() - start
    output = log_path.read_text(errors="replace").splitlines()
    failures = [line.strip() for line in output if "BENCH FAIL" in line]
    lines = [line.strip() for line in output if line.strip()]
    passed = code == 0 and not failures and lines and lines[-1] == "BENCH PASS" \
        and not any("assertion failed" in line.lower() for line in output)

    if code is None:
        verdict, text = "FAIL", f"no verdict within {args.timeout} s"
    elif run["mutant"] is None:
        verdict = "PASS" if passed else "FAIL"
        text = "BENCH PASS" if passed else (failures[0] if failures else f"no BENCH PASS, exit {code}")
    elif failures:
        verdict, text = "PASS", failures[0]
    elif passed:
        verdict, text = "FAIL", "survived: BENCH PASS"
    else:
        verdict, text = "FAIL", f"no BENCH FAIL, so the run did not judge the mutant (exit {code})"
    return {**run, "seconds": seconds, "verdict": verdict, "text": text}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--cell-model", action="append", default=[])
    parser.add_argument("--macro-model", action="append", required=True)
    parser.add_argument("--mutant", action="append", required=True, metavar="K=TEST",
                        help="counter K wraps, and the run +test=TEST must fail")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = []
    errors = []
    try:
        design = json.loads(Path(args.design).read_text())
        bench = design["bench"]
        nodes = [name for name in design["files"] if Path(name).name == RING_NODE]
        if len(nodes) != 1:
            raise CheckError(f"{len(nodes)} files of the design are named {RING_NODE}, expected one")
        node_text = Path(nodes[0]).read_text()
        if node_text.count(SATURATED) != 1:
            raise CheckError(f"{nodes[0]} holds the saturation '{SATURATED}' {node_text.count(SATURATED)} times, expected once")
        models = args.cell_model + args.macro_model
        for name in design["files"] + models + bench["files"]:
            if not Path(name).is_file():
                raise CheckError(f"cannot read {name}")

        mutants = []
        for item in args.mutant:
            counter, _, test = item.partition("=")
            if not counter.isdigit() or int(counter) > 3 or not test:
                raise CheckError(f"--mutant {item}: expected K=TEST with K from 0 to 3")
            mutants.append((int(counter), test))

        runs = []
        for test in sorted({test for _, test in mutants}):
            runs.append({"name": f"patched.{test}", "mutant": None, "plusargs": bench_line(bench, test),
                         "files": design["files"] + models + bench["files"]})
        for counter, test in mutants:
            folder = Path(args.work) / f"counter{counter}"
            folder.mkdir(parents=True, exist_ok=True)
            copy = folder / RING_NODE
            copy.write_text(node_text.replace(SATURATED, wrapped(counter)))
            files = [str(copy) if name == nodes[0] else name for name in design["files"]]
            runs.append({"name": f"counter{counter}.{test}", "mutant": counter, "plusargs": bench_line(bench, test),
                         "files": files + models + bench["files"]})

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda run: simulate(run, args, design), runs))
    except (CheckError, OSError, ValueError, KeyError) as error:
        errors.append(str(error))

    failed = errors or not results or any(result["verdict"] != "PASS" for result in results)
    named = sorted({result["mutant"] for result in results if result["mutant"] is not None})
    lines = ["# Saturation mutants of the ring counters", "",
             "Each mutant is a copy of the patched RTL in which one counter wraps to 0 again.",
             "It passes when its run prints BENCH FAIL; the patched RTL itself must give BENCH PASS.",
             f"Counters with a mutant: {', '.join(str(k) for k in named) or 'none'}.", "",
             f"{'run':<24} {'plusargs':<24} {'seconds':>8}  verdict  first failure or result"]
    for result in results:
        lines.append(f"{result['name']:<24} {result['plusargs']:<24} {result['seconds']:8.1f}  "
                     f"{result['verdict']:<7}  {result['text']}")
    lines.append("")
    lines += [f"FAIL {error}" for error in errors]
    lines.append("FAIL" if failed else "PASS")
    report = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(report)
    sys.stdout.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
