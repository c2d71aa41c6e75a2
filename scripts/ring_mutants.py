#!/usr/bin/env python3
"""Copies of the ring node RTL, each with one edit to its counter registers, run in the ring node testbench."""

import argparse
import json
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SATURATING = "counter_event[k] && counter[k] != 16'hFFFF"


class MutantError(Exception):
    pass


def default_mutants():
    return [{"name": f"counter{k}",
             "what": f"counter {k} wraps at 0xFFFF",
             "search": SATURATING,
             "replace": f"counter_event[k] && (counter[k] != 16'hFFFF || k == {k})"}
            for k in range(4)]


def read_mutants(path):
    try:
        mutants = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise MutantError(f"cannot read the mutants of {path}: {error}")
    if not isinstance(mutants, list) or not mutants:
        raise MutantError(f"{path} holds no list of mutants")
    for mutant in mutants:
        if not isinstance(mutant, dict) or not all(isinstance(mutant.get(key), str)
                                                   for key in ("name", "what", "search", "replace")):
            raise MutantError(f"{path}: every mutant needs name, what, search and replace")
    return mutants


def make_copy(rtl, folder, mutated, mutant):
    shutil.copytree(rtl, folder / "rtl")
    target = folder / "rtl" / mutated
    if not target.is_file():
        raise MutantError(f"{mutated} is not in {rtl}")
    if mutant is None:
        return
    text = target.read_text()
    found = text.count(mutant["search"])
    if found != 1:
        raise MutantError(f"{mutant['name']}: the edit finds its text {found} times in {mutated}, expected once")
    target.write_text(text.replace(mutant["search"], mutant["replace"]))


# The bench kills a mutant only by its own BENCH FAIL. A run that stops
# without one, or does not finish, gives no result.
def run_bench(folder, command, sources, timeout):
    log_path = folder / "simulation.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            finished = subprocess.run(command + [str(source) for source in sources], cwd=folder,
                                      stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "no result", f"did not finish within {timeout} s", time.monotonic() - start
    seconds = time.monotonic() - start
    lines = log_path.read_text().splitlines()
    failures = [line.strip() for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        return "fails", failures[0], seconds
    if finished.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS":
        return "passes", "BENCH PASS", seconds
    return "no result", f"exit {finished.returncode} without BENCH FAIL", seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder to copy")
    parser.add_argument("--mutated", required=True, help="file of the RTL folder that the edits change")
    parser.add_argument("--rtl-file", action="append", required=True, help="bench source in the RTL folder, in order")
    parser.add_argument("--bench", action="append", required=True, help="testbench source")
    parser.add_argument("--simulator", required=True, help="command that the sources follow")
    parser.add_argument("--mutants", action="append", default=[],
                        help="JSON list of edits (name, what, search, replace), instead of the four counters")
    parser.add_argument("--counters", action="store_true", help="the four counters as well as the edits of --mutants")
    parser.add_argument("--jobs", type=int, default=1, help="copies simulated at once")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    command = shlex.split(args.simulator)
    benches = [Path(name).resolve() for name in args.bench]

    rows = []
    failures = []
    try:
        mutants = default_mutants() if args.counters or not args.mutants else []
        for path in args.mutants:
            mutants += read_mutants(path)
        names = [mutant["name"] for mutant in mutants]
        for name in sorted(set(names)):
            if name == "original" or names.count(name) > 1:
                raise MutantError(f"mutant name {name} is not unique")
        for bench in benches:
            if not bench.is_file():
                raise MutantError(f"cannot read {bench}")
        runs = [("original", "unchanged RTL", None)] + [(m["name"], m["what"], m) for m in mutants]
        for name, what, mutant in runs:
            make_copy(Path(args.rtl), work / name, args.mutated, mutant)

        def simulate(run):
            folder = work / run[0]
            sources = [(folder / "rtl" / source).resolve() for source in args.rtl_file] + benches
            return run_bench(folder, command, sources, args.timeout)

        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            outcomes = list(pool.map(simulate, runs))
        for (name, what, mutant), (outcome, detail, seconds) in zip(runs, outcomes):
            if mutant is None:
                verdict = "ok" if outcome == "passes" else "FAIL"
            else:
                verdict = {"fails": "killed", "passes": "SURVIVED"}.get(outcome, "FAIL")
            rows.append((name, what, verdict, f"{seconds:.1f}", detail))
            if verdict in ("FAIL", "SURVIVED"):
                failures.append(f"{name}: {verdict.lower()}, {detail}")
    except (MutantError, OSError) as error:
        failures.append(str(error))

    widths = [max(len(row[column]) for row in rows + [("Copy", "Edit", "Result", "Seconds", "")])
              for column in range(4)]
    lines = ["# Ring counter mutants", "",
             "The testbench must pass on the unchanged RTL and fail on every mutated copy.", ""]
    for row in [("Copy", "Edit", "Result", "Seconds", "First failure or result")] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[4])
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")
    report = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
