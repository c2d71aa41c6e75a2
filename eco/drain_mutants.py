#!/usr/bin/env python3
"""Copies of the patched source, each with one edit of the drain logic, on
which the run that holds the stall check must fail."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--source", required=True, help="patched copy with rtl/, model/ and tb/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("misses", nargs=argparse.REMAINDER, help="-- then the arguments of bench_misses.py")
    args = parser.parse_args()

    table = json.loads(Path(args.mutants).read_text())
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    lines = ["# Drain mutants", ""]
    survivors = []
    for mutant in table["mutants"]:
        root = work / mutant["name"]
        shutil.copytree(args.source, root / "source")
        path = root / "source" / table["file"]
        text = path.read_text()
        if text.count(mutant["from"]) != 1:
            survivors.append(f"{mutant['name']}: the text to change occurs {text.count(mutant['from'])} times")
            continue
        path.write_text(text.replace(mutant["from"], mutant["to"]))
        extra = [word for word in args.misses if word != "--"]
        command = [sys.executable, str(Path(__file__).resolve().parent / "bench_misses.py"), "--root",
                   str(root / "source"), "--run", table["run"], "--work", str(root / "runs"),
                   "--report", str(root / "misses.rpt")] + extra
        finished = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        report = (root / "misses.rpt").read_text() if (root / "misses.rpt").exists() else ""
        if finished.returncode == 0:
            caught = [line for line in report.splitlines() if line.startswith("miss as expected")]
            lines.append(f"caught {mutant['name']}: {caught[0][:160] if caught else ''}")
        else:
            survivors.append(f"{mutant['name']}: " + "; ".join(line[5:] for line in report.splitlines()
                                                             if line.startswith("FAIL ")))
    lines.append("")
    lines += [f"FAIL survivor {text}" for text in survivors]
    lines.append("FAIL" if survivors else "PASS")
    report = "\n".join(lines) + "\n"
    Path(args.report).write_text(report)
    sys.stdout.write(report)
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
