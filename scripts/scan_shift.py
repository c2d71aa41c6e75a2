#!/usr/bin/env python3
"""Scan shift through every chain of a netlist: testbench set-up and verdict."""

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\d+) (\S+) (\S+)$")
FLOP_LINE = re.compile(r"^  (\S+)$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")
CELL_LINE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s+(\S+)")
MODULE_LINE = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)\s*\(([^)]*)\)\s*;")
DECLARATION_LINE = re.compile(r"^\s*(input|output)\s+([^;]+);")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
PERIOD_NS = 4.0


class CheckError(Exception):
    pass


def write_report(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        chain = CHAIN_LINE.match(line)
        flop = FLOP_LINE.match(line)
        if chain:
            current = int(chain.group(1))
            if current in chains:
                raise CheckError(f"{path}:{number}: chain {current} is listed twice")
            chains[current] = {
                "clock": chain.group(2),
                "length": int(chain.group(3)),
                "scan_in": chain.group(4),
                "scan_out": chain.group(5),
                "flops": [],
            }
        elif flop and current is not None:
            chains[current]["flops"].append(flop.group(1))
        else:
            raise CheckError(f"{path}:{number}: unreadable line: {line}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
            raise CheckError(f"chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            raise CheckError(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
    return chains


def read_netlist(path, top, spare_prefix):
    ports = []
    cells = set()
    instances = {}
    spare_flops = []
    in_top = False
    statement = None
    for line in Path(path).read_text().splitlines():
        module = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
        if module:
            in_top = module.group(1) == top
            continue
        if not in_top:
            continue
        if statement is None:
            port = PORT_LINE.match(line)
            if port:
                width = 1 if port.group(2) is None else int(port.group(2)) - int(port.group(3)) + 1
                if port.group(3) not in (None, "0"):
                    raise CheckError(f"port {port.group(4)} does not count from bit 0")
                ports.append((port.group(1), port.group(4), width))
                continue
            cell = CELL_LINE.match(line)
            if not cell:
                continue
            cells.add(cell.group(1))
            if cell.group(2).startswith(spare_prefix) and re.match(r"S?DFF|SDF", cell.group(1)):
                spare_flops.append(cell.group(2))
            statement = [cell.group(1), cell.group(2), ""]
        statement[2] += line
        if ");" in line:
            pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement[2]))
            instances[statement[1]] = (statement[0], pins)
            statement = None
    if not ports:
        raise CheckError(f"{path} has no module {top} with ports")
    return ports, cells, instances, spare_flops


def clock_ports(instances, models, ports):
    """A lookup of the input port behind a net, through buffers and inverters."""
    inputs = {name for direction, name, _ in ports if direction == "input"}
    drivers = {}
    fanin = {}
    for name, (cell, pins) in instances.items():
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        directions = dict(models.get(base, []))
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                drivers[net] = name
            elif directions.get(pin) == "input":
                fanin.setdefault(name, []).append(net)

    def port(net):
        for _ in range(64):
            if net in inputs:
                return net
            driver = drivers.get(net)
            if driver is None or len(fanin.get(driver, [])) != 1:
                return None
            net = fanin[driver][0]
        return None
    return port


def read_models(paths):
    models = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        for index, line in enumerate(lines):
            module = MODULE_LINE.match(line)
            if not module:
                continue
            order = [name.strip() for name in module.group(2).split(",") if name.strip()]
            directions = {}
            for following in lines[index + 1:index + 12]:
                declaration = DECLARATION_LINE.match(following)
                if declaration:
                    for name in declaration.group(2).split(","):
                        directions[name.strip()] = declaration.group(1)
            if set(directions) != set(order):
                raise CheckError(f"{path}: cannot read the ports of {module.group(1)}")
            models[module.group(1)] = [(name, directions[name]) for name in order]
    return models


def flavour_wrappers(cells, models):
    text = ["// Cells of the other threshold flavours, each wrapping the kit's RVT model.",
            "// Generated by scripts/scan_shift.py for one simulation run.", ""]
    for cell in sorted(cells):
        if cell in models:
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if cell.startswith(PHYSICAL_CELLS):
            text.append(f"module {cell};")
            text.append("endmodule")
            text.append("")
            continue
        if base not in models:
            raise CheckError(f"no simulation model for {cell}")
        ports = models[base]
        text.append(f"module {cell} ({', '.join(name for name, _ in ports)});")
        for name, direction in ports:
            text.append(f"  {direction} {name};")
        connections = ", ".join(f".{name}({name})" for name, _ in ports)
        text.append(f"  {base} u_model ({connections});")
        text.append("endmodule")
        text.append("")
    return "\n".join(text)


def patterns_for(chains, cycles):
    patterns = {}
    for index in chains:
        generator = random.Random(0x5CA7 + 7919 * index)
        patterns[index] = [generator.getrandbits(1) for _ in range(cycles)]
    return patterns


def escaped(name):
    return "\\" + name + " "


def testbench(top, ports, chains, patterns, cycles, snapshot, resets, record):
    count = len(chains)
    lines = ["// Scan shift of every chain from scan_in[n] to scan_out[n].",
             "// Generated by scripts/scan_shift.py for one simulation run.",
             "`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             "  reg clock = 1'b0;", f"  reg [{count - 1}:0] scan_in = {count}'d0;", f"  wire [{count - 1}:0] scan_out;", ""]
    connections = []
    clocks = sorted({chain["clock"] for chain in chains.values()})
    port_names = {name for _, name, _ in ports}
    for name in list(clocks) + list(resets) + ["scan_en", "test_mode", "scan_in", "scan_out"]:
        if name not in port_names:
            raise CheckError(f"the netlist has no port {name}")
    for direction, name, width in ports:
        if name in clocks:
            value = "clock"
        elif name in resets or name in ("scan_en", "test_mode"):
            # test_mode bypasses the reset synchronizers, so the reset pins
            # are held released to keep them off the flops during shift.
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "output":
            lines.append(f"  wire [{width - 1}:0] out_{name};")
            value = f"out_{name}"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{PERIOD_NS / 2:g} clock = ~clock;")
    lines.append("")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{count - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("  integer record;")
    lines.append("")
    lines.append("  initial begin")
    for index in range(count):
        bits = patterns[index]
        value = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"    pattern[{index}] = {cycles}'b{value};")
    lines.append(f'    record = $fopen("{record}", "w");')
    lines.append("    if (record == 0) begin")
    lines.append('      $display("scan_shift: cannot write the record");')
    lines.append("      $finish;")
    lines.append("    end")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (chain = 0; chain < {count}; chain = chain + 1) begin")
    lines.append("        scan_in[chain] = pattern[chain][cycle];")
    lines.append("      end")
    lines.append("      @(posedge clock);")
    lines.append("      #1;")
    lines.append('      $fdisplay(record, "out %0d %b", cycle + 1, scan_out);')
    lines.append(f"      if (cycle + 1 == {snapshot}) begin")
    for index, chain in sorted(chains.items()):
        flops = ", ".join(f"dut.{escaped(flop)}.QN" for flop in chain["flops"])
        lines.append(f'        $fdisplay(record, "chain {index} %b", {{{flops}}});')
    lines.append("      end")
    lines.append("      @(negedge clock);")
    lines.append("    end")
    lines.append('    $fdisplay(record, "end");')
    lines.append("    $fclose(record);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prepare(args):
    chains = read_chains(args.chains)
    ports, cells, instances, spare_flops = read_netlist(args.netlist, args.top, args.spare_prefix)
    chained = {flop for chain in chains.values() for flop in chain["flops"]}
    listed = sorted(chained.intersection(spare_flops))
    if listed:
        raise CheckError(f"spare flop {listed[0]} is in a chain")
    models = read_models(args.cell_model)

    # Spare flops by the clock port that reaches them. Every chain's clock
    # needs some, so that a fix in its domain finds a register on its tree.
    port = clock_ports(instances, models, ports)
    spare_clocks = {clock: 0 for clock in dict.fromkeys(chain["clock"] for chain in chains.values())}
    for flop in spare_flops:
        net = instances[flop][1].get("CLK")
        clock = port(net) if net else None
        if clock in spare_clocks:
            spare_clocks[clock] += 1
    widths = {name: width for _, name, width in ports}
    if sorted(chains) != list(range(widths.get("scan_in", 0))) or widths.get("scan_out") != widths.get("scan_in"):
        raise CheckError(f"the chain list has chains {sorted(chains)} for {widths.get('scan_in', 0)} scan inputs")
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + 8
    snapshot = longest
    patterns = patterns_for(chains, cycles)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    record = work / "record.txt"
    if record.exists():
        record.unlink()
    (work / "cell_flavours.v").write_text(flavour_wrappers(cells, models))
    (work / "scan_shift_tb.v").write_text(
        testbench(args.top, ports, chains, patterns, cycles, snapshot, args.reset, record.resolve()))
    files = [str(Path(path).resolve()) for path in args.cell_model + args.macro_model]
    files += [str((work / "cell_flavours.v").resolve()), str(Path(args.netlist).resolve()),
              str((work / "scan_shift_tb.v").resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan_shift: {len(chains)} chains, longest {longest}, {cycles} shift cycles at {PERIOD_NS:g} ns")
    return {"chains": chains, "patterns": patterns, "cycles": cycles, "snapshot": snapshot,
            "spare_flops": spare_flops, "spare_clocks": spare_clocks}


def simulate(args):
    work = Path(args.work)
    command = shlex.split(args.simulator) + ["-f", str((work / "files.f").resolve()), "--top", "scan_shift_tb",
                                              "--timescale", "1ns/1ps", "--threads", str(args.threads)]
    with open(work / "simulation.log", "w") as log:
        try:
            finished = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation did not finish within {args.timeout} s")
    if finished.returncode != 0:
        raise CheckError(f"the simulator exited with {finished.returncode}, see {work / 'simulation.log'}")


def read_record(path, cycles, count):
    outputs = {}
    states = {}
    finished = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words == ["end"]:
            finished = True
        elif len(words) == 3 and words[0] == "out" and len(words[2]) == count:
            outputs[int(words[1])] = words[2][::-1]
        elif len(words) == 3 and words[0] == "chain":
            states[int(words[1])] = words[2]
        else:
            raise CheckError(f"{path}:{number}: unreadable line: {line[:80]}")
    if not finished or len(outputs) != cycles:
        raise CheckError(f"the simulation stopped after {len(outputs)} of {cycles} cycles")
    return outputs, states


def expected_out(bits, length, cycle):
    # Each SDFH stage passes QN on, so the bit arriving at scan_out after
    # `length` stages is inverted when the length is odd.
    return bits[cycle - length] ^ (length & 1)


def behaves_as(observed, bits, cycles):
    for length in range(1, cycles):
        for inversion in (0, 1):
            if all(observed[cycle] == str(bits[cycle - length] ^ inversion)
                   for cycle in range(length, cycles + 1)):
                return length, inversion
    return None


def judge(args, plan):
    cycles = plan["cycles"]
    snapshot = plan["snapshot"]
    outputs, states = read_record(Path(args.work, "record.txt"), cycles, len(plan["chains"]))
    rows = []
    failures = []
    for index, chain in sorted(plan["chains"].items()):
        bits = plan["patterns"][index]
        length = chain["length"]
        observed = {cycle: outputs[cycle][index] for cycle in range(1, cycles + 1)}
        wrong = [cycle for cycle in range(length, cycles + 1) if observed[cycle] != str(expected_out(bits, length, cycle))]
        state = states.get(index)
        if state is None or len(state) != length:
            raise CheckError(f"the record holds no state of chain {index}")
        misplaced = [position for position in range(1, length + 1)
                     if state[position - 1] != str(bits[snapshot - position] ^ (position & 1))]
        verdict = "pass"
        if wrong:
            match = behaves_as(observed, bits, cycles)
            if "x" in "".join(observed[cycle] for cycle in wrong).lower():
                failures.append(f"chain {index}: scan_out[{index}] is unknown from cycle {wrong[0]}")
            elif match:
                polarity = "inverting" if match[1] else "non-inverting"
                failures.append(f"chain {index}: scan_out[{index}] follows scan_in[{index}] after {match[0]} cycles, "
                                f"{polarity}; the list has {length} flops, "
                                f"{'inverting' if length & 1 else 'non-inverting'}")
            else:
                failures.append(f"chain {index}: scan_out[{index}] differs from the shifted pattern "
                                f"in {len(wrong)} cycles, from cycle {wrong[0]}")
            verdict = "FAIL"
        if misplaced:
            position = misplaced[0]
            failures.append(f"chain {index}: flop {position} of {length} ({chain['flops'][position - 1]}) does not "
                            f"hold the bit shifted in {position} cycles earlier ({len(misplaced)} flops differ)")
            verdict = "FAIL"
        rows.append((index, chain["clock"], length, "inverting" if length & 1 else "non-inverting",
                     cycles - length + 1, length - len(misplaced), verdict))

    lines = [f"# Scan shift of {args.netlist}", "",
             f"Every chain shifts a pattern of its own for {cycles} cycles at {PERIOD_NS:g} ns with scan_en and",
             f"test_mode at 1. scan_out is compared in every cycle once the chain is full, and the",
             f"state of every listed flop after cycle {snapshot}.", "",
             "| Chain | Clock | Flops | Scan path | Cycles compared | Flops in order | Result |",
             "| ---: | --- | ---: | --- | ---: | ---: | --- |"]
    for row in rows:
        lines.append("| {} | {} | {} | {} | {} | {} | {} |".format(*row))
    lines.append("")
    lines.append(f"{len(plan['spare_flops'])} spare flops ({args.spare_prefix}*, found by name) are in no chain and")
    lines.append("are not shifted. Their clocks, traced from the clock pin to a port:")
    lines.append("")
    lines.append("| Clock | Spare flops |")
    lines.append("| --- | ---: |")
    for clock, count in plan["spare_clocks"].items():
        lines.append(f"| {clock} | {count} |")
        if count == 0:
            failures.append(f"{clock} has no spare flop on its tree")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("FAIL" if failures else "PASS")
    report = "\n".join(lines) + "\n"
    write_report(args.report, report)
    sys.stdout.write(report)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", required=True)
    parser.add_argument("--cell-model", action="append", required=True)
    parser.add_argument("--macro-model", action="append", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()
    try:
        plan = prepare(args)
        simulate(args)
        return judge(args, plan)
    except (CheckError, OSError, ValueError, KeyError) as error:
        message = f"scan_shift: ERROR {error}"
        print(message)
        write_report(args.report, f"# Scan shift of {args.netlist}\n\n{message}\nFAIL\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
