#!/usr/bin/env python3
"""Design description of the patched copy: the same design with its RTL,
model and testbench read from the copy."""

import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("design", type=pathlib.Path)
parser.add_argument("--source", required=True, help="folder that holds the patched rtl/, model/ and tb/")
parser.add_argument("--extend-run", action="append", default=[], metavar="TEST:PLUSARG",
                    help="a plusarg that the patched bench reads, added to the run of that test")
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()

design = json.loads(args.design.read_text())
copied = ("rtl/", "model/", "tb/")


def moved(path):
    if path.startswith(copied):
        return f"{args.source}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
runs = design["bench"]["plusargs"]
for extension in args.extend_run:
    name, plusarg = extension.split(":", 1)
    hosts = [index for index, run in enumerate(runs) if f"+test={name}" in run.split()]
    if len(hosts) != 1:
        raise SystemExit(f"design_json: {len(hosts)} runs of test {name}")
    runs[hosts[0]] += f" {plusarg}"
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not pathlib.Path(path).is_file():
        raise SystemExit(f"design_json: {path} is missing")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(json.dumps(design, indent=2) + "\n")
