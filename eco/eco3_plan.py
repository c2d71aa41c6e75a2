#!/usr/bin/env python3
"""Plan of ECO 3: a drain flag for each lane, so that the search ignores
the markers of a lane that overflowed until its buffer has emptied, built
from spare cells on the release 1.5 layout."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402
import eco1_plan as common  # noqa: E402
from eco2_plan import centroid, edited_netlist, placed_components, spare_groups  # noqa: E402

WIDTH = common.WIDTH
SEED = 31
LANES = 4

# Cells of a lane's drain: the flag, its next state, the raw marker for the
# gate and the gate that gives the masked marker's inverse
KINDS = (("dff0", "dff1"), ("oai21", "oai22"), ("inv0", "inv1"), ("nand20", "nand21"), ("nor20", "nor21"),
         ("aoi21", "aoi22"))
SCAN_PINS = ("SI", "SE")


# Registers of release 1.5 that stand in spare flops, by their use in its
# spares table
EARLIER_FLOPS = {
    r"^u_ring\.counter_hold_tag\[0\]": "counter tag bit 0",
    r"^u_ring\.counter_hold_tag\[1\]": "counter tag bit 1",
    r"^u_ring\.counter_hold_valid": "holding register valid bit",
}


class PlanError(Exception):
    pass


def register_by_name(model, pattern):
    found = sorted(name for name in model.registers if re.match(pattern, name))
    if len(found) != 1:
        raise PlanError(f"{len(found)} registers match {pattern}: {found[:4]}")
    return found[0]


def inverted_output(model, register):
    """The register's output net that carries the inverse of its state."""
    instance = model.netlist.instances[register]
    for pin in model.cell(register).outputs:
        if instance.pins.get(pin) and model.register_output(register, pin) < 0:
            return instance.pins[pin][0]
    raise PlanError(f"{register} has no inverted output")


def free_spares(model, prefix, used):
    """Spares whose every input is still on its group's tie nets."""
    free = set()
    for name, instance in model.netlist.instances.items():
        match = re.match(rf"^{prefix}_(\d+)_\w+$", name)
        if not match or name in used:
            continue
        ties = {f"{prefix}_{match.group(1)}_low", f"{prefix}_{match.group(1)}_high"}
        cell = model.cells.get(instance.master)
        if cell is None:
            continue
        inputs = [instance.pins.get(pin, [None])[0] for pin in cell.inputs if pin not in cell.clock_pins]
        if all(net in ties for net in inputs):
            free.add(name)
    return free


def differences(release, patched, values, mapping, ignore):
    """Compare points of the release whose function differs in the patched
    netlist, with release 1.5's spare flops standing for its registers."""
    values = dict(values)
    for register, flop in mapping.items():
        values[f"reg:{flop}"] = values[f"reg:{register}"]
    left = nl.Evaluator(release, WIDTH, values)
    right = nl.Evaluator(patched, WIDTH, values)
    right_points = dict(common.compare_points(patched))
    for register, flop in mapping.items():
        right_points[f"{flop}/D"] = right_points.pop(f"{register}/D")
    result = []
    for key, net in common.compare_points(release):
        owner = key.split("/")[0]
        if (owner in ignore and owner not in mapping.values()) or key.startswith("port:scan_out"):
            continue
        if key not in right_points:
            raise PlanError(f"{key} is not in the patched netlist")
        if left.net(net) != right.net(right_points[key]):
            result.append(key)
    return result


def repeater(model, name):
    """+1 for a buffer, -1 for an inverter, else 0."""
    if name in model.registers or name in model.macros:
        return 0
    cell = model.cell(name)
    if cell is None or cell.clock_gate or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return 0
    output = next(iter(cell.outputs))
    function = model.functions.get((cell.name, output))
    pin = cell.inputs[0]
    low = eval(function, {"ALL": 1, "v": {pin: 0}}) & 1
    high = eval(function, {"ALL": 1, "v": {pin: 1}}) & 1
    return {(0, 1): 1, (1, 0): -1}.get((low, high), 0)


def marker_tree(model, root):
    """Loads of a register output and of the buffers and inverters behind
    it: leaves as (instance, pin, net, inverted), and the repeaters top down
    as (instance, pin, net, inverted, nets below)."""
    inverted = {root: True}
    leaves = []
    inner = []
    order = [root]
    below = {}
    for net in order:
        for name, pin, _ in sorted(model.loads.get(net, [])):
            kind = repeater(model, name)
            if kind:
                output_pin = next(iter(model.cell(name).outputs))
                output = model.netlist.instances[name].pins[output_pin][0]
                inverted[output] = inverted[net] ^ (kind < 0)
                inner.append((name, pin, net, inverted[net], output))
                order.append(output)
            else:
                leaves.append((name, pin, net, inverted[net]))
    for _, _, _, _, output in reversed(inner):
        nets = {output}
        for _, _, child_net, _, child_output in inner:
            if child_net == output:
                nets |= below[child_output]
        below[output] = nets
    return leaves, [(name, pin, net, polarity, below[output]) for name, pin, net, polarity, output in inner]


def fanout_points(model, net, points_of):
    """Compare points reached from a net through logic alone."""
    seen = set()
    found = set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance_name, pin, _ in model.loads.get(current, []):
            key = f"{instance_name}/{pin}"
            if key in points_of:
                found.add(key)
                continue
            if instance_name in model.registers or instance_name in model.macros:
                continue
            cell = model.cell(instance_name)
            if cell is None or cell.clock_gate:
                continue
            for output in cell.outputs:
                frontier += model.netlist.instances[instance_name].pins.get(output, [])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release-netlist", required=True)
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--patched-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--earlier-spares", required=True, help="spares table of the release's own ECO")
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--plan-tcl", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []
    cells = nl.read_liberty(args.liberty)
    release = nl.Model(nl.Netlist(args.release_netlist), cells)
    patched = nl.Model(nl.Netlist(args.patched_netlist), cells)
    layout = common.Layout(args.release_def, args.lef)
    layout.components = placed_components(args.release_def)
    prefix = args.spare_prefix
    spare_names = {name for name in release.netlist.instances if name.startswith(f"{prefix}_")}
    with open(args.earlier_spares, newline="") as file:
        earlier_rows = list(csv.DictReader(file))
    earlier = {row["instance"] for row in earlier_rows}
    if not earlier or not earlier <= spare_names:
        raise PlanError(f"the earlier spares table names {len(earlier)} cells, not all of them spares")
    free = free_spares(release, prefix, earlier)
    report.append(f"spares: {len(spare_names)}, used by release 1.5: {len(earlier)}, free: {len(free)}")

    # Registers: paired by name, and the drain flags that the patch adds
    added = sorted(set(patched.registers) - set(release.registers))
    mapping = {}
    for pattern, use in EARLIER_FLOPS.items():
        register = register_by_name(patched, pattern)
        flops = [row["instance"] for row in earlier_rows if row["use"] == use]
        if len(flops) != 1:
            raise PlanError(f"{len(flops)} spares of release 1.5 serve as {use}")
        mapping[register] = flops[0]
        added.remove(register)
    gone = sorted(set(release.registers) - set(patched.registers) - spare_names)
    if gone:
        raise PlanError(f"registers of the release missing from the patched netlist: {gone[:5]}")
    drain = [register_by_name(patched, rf"^u_deskew\.draining\[{lane}\]") for lane in range(LANES)]
    if sorted(added) != sorted(drain):
        raise PlanError(f"the patched netlist adds {added}, expected the four drain flags")
    report.append(f"registers added by the patch: {', '.join(added)}")

    lanes = []
    for lane in range(LANES):
        marker = register_by_name(release, rf"^u_lane{lane}\.head_marker\$")
        valid = register_by_name(release, rf"^u_lane{lane}\.head_valid\$")
        overflow = register_by_name(release, rf"^u_lane{lane}\.overflow\$")
        lanes.append({
            "marker": marker,
            "marker_n": inverted_output(release, marker),
            "valid_n": inverted_output(release, valid),
            "overflow_n": inverted_output(release, overflow),
            "near": centroid(layout, [marker, valid, overflow]),
        })

    # Changed registers: the patched netlist with the drain flags at random
    names = common.variables_of([release, patched])
    values = nl.random_vectors(names, WIDTH, SEED, fixed={"scan_en": 0, "test_mode": 0})
    changed = differences(release, patched, values, mapping, spare_names | set(added))
    changed_registers = sorted({key.rsplit("/", 1)[0] for key in changed})
    report.append(f"compare points whose function the patch changes: {len(changed)} "
                  f"({len(changed_registers)} registers and macros), e.g. {', '.join(changed_registers[:6])}")

    # Spares: two lanes to a group, the pairing and groups that keep the
    # cells nearest to the lanes' head registers
    groups, places = spare_groups(release, layout, prefix)
    whole = {group: members for group, members in groups.items()
             if all(members.get(kind) in free for pair in KINDS for kind in pair)}
    best = None
    for pairing in (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2))):
        taken = set()
        choice = []
        cost = 0.0
        for pair in pairing:
            near = ((lanes[pair[0]]["near"][0] + lanes[pair[1]]["near"][0]) / 2,
                    (lanes[pair[0]]["near"][1] + lanes[pair[1]]["near"][1]) / 2)
            group = min((group for group in whole if group not in taken),
                        key=lambda group: (common.distance(places[group], near), group))
            taken.add(group)
            choice.append((pair, group))
            cost += sum(common.distance(places[group], lanes[lane]["near"]) for lane in pair)
        if best is None or cost < best[0]:
            best = (cost, choice)
    assignment = {}
    for pair, group in best[1]:
        for slot, lane in enumerate(pair):
            assignment[lane] = (group, slot)
            report.append(f"lane {lane}: spare group {group:02d} at ({places[group][0]:.1f}, {places[group][1]:.1f}) um, "
                          f"{common.distance(places[group], lanes[lane]['near']):.1f} um from its head registers")

    # Cells of each lane
    uses = {}
    new_nets = {}
    for lane in range(LANES):
        group, slot = assignment[lane]
        members = groups[group]
        flop, next_state, inverter, gate, positive, flag = (members[pair[slot]] for pair in KINDS)
        info = lanes[lane]
        nets = {
            "drain_d": f"eco3_drain{lane}_d",
            "drain_n": f"eco3_drain{lane}_n",
            "marker": f"eco3_head_marker{lane}",
            "masked_n": f"eco3_marker{lane}_n",
            "masked": f"eco3_marker{lane}",
            "drain": f"eco3_drain{lane}",
        }
        new_nets[lane] = nets
        uses[flop] = {"function": f"lane {lane} drain flag", "inputs": {"D": nets["drain_d"]},
                      "output_pin": "QN", "output": nets["drain_n"]}
        # OAI22 with B2 left on the low tie acts as an OAI21
        uses[next_state] = {"function": f"lane {lane} drain set on overflow, held while a head is there",
                            "inputs": {"A1": nets["drain_n"], "A2": info["valid_n"],
                                       "B1" if next_state.endswith("oai22") else "B": info["overflow_n"]},
                            "output_pin": "Y", "output": nets["drain_d"]}
        uses[inverter] = {"function": f"lane {lane} head marker", "inputs": {"A": info["marker_n"]},
                          "output_pin": "Y", "output": nets["marker"]}
        uses[gate] = {"function": f"lane {lane} head marker unless draining, inverted",
                      "inputs": {"A": nets["marker"], "B": nets["drain_n"]},
                      "output_pin": "Y", "output": nets["masked_n"]}
        # The masked marker itself is one gate from the register, with the
        # drain flag made by an AOI21 (A2 high, B low) or an AOI22 (A2 high,
        # B1 taken to the group's low tie) as an inverter
        uses[positive] = {"function": f"lane {lane} head marker unless draining",
                          "inputs": {"A": info["marker_n"], "B": nets["drain"]},
                          "output_pin": "Y", "output": nets["masked"]}
        flag_inputs = {"A1": nets["drain_n"]}
        if flag.endswith("aoi22"):
            flag_inputs["B1"] = f"{prefix}_{group:02d}_low"
        uses[flag] = {"function": f"lane {lane} drain flag, inverted once more", "inputs": flag_inputs,
                      "output_pin": "Y", "output": nets["drain"]}
    for lane in range(LANES):
        group, slot = assignment[lane]
        mapping[drain[lane]] = groups[group][KINDS[0][slot]]

    # Loads of each head marker that the deskew reads: found by trial on
    # random vectors. The marker reaches its loads through the register's
    # inverted output and a tree of buffers and inverters; every other load
    # in that tree starts on the masked net of its polarity, and the trial
    # puts back those that must keep the raw marker.
    points_of = dict(common.compare_points(patched))
    candidates = []
    inner = {}
    for lane in range(LANES):
        tree_leaves, tree_inner = marker_tree(release, lanes[lane]["marker_n"])
        inner[lane] = tree_inner
        for name, pin, net, inverted in tree_leaves:
            if pin in SCAN_PINS or name in uses:
                continue
            candidates.append((lane, name, pin, net, inverted))

    def masked(lane, inverted):
        return new_nets[lane]["masked_n"] if inverted else new_nets[lane]["masked"]

    rewires = [(name, pin, net, masked(lane, inverted)) for lane, name, pin, net, inverted in candidates]
    edited = edited_netlist(args.release_netlist, release, uses, rewires)
    edited_model = nl.Model(edited, cells)
    watched = set()
    for lane in range(LANES):
        for net in (new_nets[lane]["masked_n"], new_nets[lane]["masked"], lanes[lane]["marker_n"]):
            watched |= fanout_points(edited_model, net, points_of)
    report.append(f"{len(candidates)} loads of the head markers, {len(watched)} compare points behind them")

    def mismatches(check_values, only):
        trial = dict(check_values)
        for register, flop in mapping.items():
            trial[f"reg:{flop}"] = check_values[f"reg:{register}"]
        left = nl.Evaluator(edited_model, WIDTH, trial)
        right = nl.Evaluator(patched, WIDTH, trial)
        right_points = dict(points_of)
        for register, flop in mapping.items():
            right_points[f"{flop}/D"] = right_points.pop(f"{register}/D")
        result = []
        for key, net in common.compare_points(edited_model):
            owner = key.split("/")[0]
            if only is not None and key not in only:
                continue
            if owner in spare_names and owner not in mapping.values():
                continue
            if key.startswith("port:scan_out"):
                continue
            if key not in right_points:
                raise PlanError(f"{key} is not in the patched netlist")
            if left.net(net) != right.net(right_points[key]):
                result.append(key)
        return result

    only = watched | {f"{flop}/D" for flop in mapping.values()}
    moved = {candidate: True for candidate in candidates}

    def set_pin(candidate, to_masked):
        lane, name, pin, net, inverted = candidate
        edited.instances[name].pins[pin] = [masked(lane, inverted) if to_masked else net]
        moved[candidate] = to_masked

    # A gate that reads several markers (an AND of all four, say) changes
    # as a whole, so the trial flips the pins of one gate together, and
    # single pins after that
    units = {}
    for candidate in candidates:
        units.setdefault(candidate[1], []).append(candidate)
    units = [units[name] for name in sorted(units)] + [[candidate] for candidate in candidates]

    def flip(unit):
        for candidate in unit:
            set_pin(candidate, not moved[candidate])

    left = mismatches(values, only)
    while left:
        trials = []
        for unit in units:
            flip(unit)
            trials.append((len(mismatches(values, only)), len(unit), str(unit), unit))
            flip(unit)
        count, _, _, unit = min(trials, key=lambda trial: trial[:3])
        if count >= len(left):
            raise PlanError(f"no change of one gate's marker pins reduces the {len(left)} differences: {left[:8]}")
        flip(unit)
        left = mismatches(values, only)

    # Where every load behind a buffer or inverter of the tree moves, its
    # input moves instead, unless that input takes the marker itself: the
    # masked marker is one gate later than its inverse
    rewires = []
    for lane in range(LANES):
        lane_candidates = [candidate for candidate in candidates if candidate[0] == lane]
        covered = set()
        for name, pin, net, inverted, below in inner[lane]:
            if net in covered:
                covered |= below
                continue
            under = [candidate for candidate in lane_candidates if candidate[3] in below]
            if inverted and under and all(moved[candidate] for candidate in under):
                rewires.append((name, pin, net, masked(lane, inverted)))
                covered |= below
        for candidate in lane_candidates:
            if moved[candidate] and candidate[3] not in covered:
                rewires.append((candidate[1], candidate[2], candidate[3], masked(lane, candidate[4])))
        kept = [f"{candidate[1]}/{candidate[2]}" for candidate in lane_candidates if not moved[candidate]]
        lane_moved = [f"{name}/{pin}" for name, pin, _, new in rewires if new in (masked(lane, True), masked(lane, False))]
        report.append(f"lane {lane}: the raw marker stays at {', '.join(kept) or 'no logic load'}; "
                      f"{len(lane_moved)} pins move to the masked marker: {', '.join(lane_moved)}")

    # A lane whose moved loads all take the masked marker's inverse needs no
    # gate for the marker itself
    while True:
        used_nets = {new for _, _, _, new in rewires} | {net for use_of in uses.values()
                                                          for net in use_of["inputs"].values()}
        unused = [name for name, use_of in uses.items() if use_of["output"] not in used_nets]
        if not unused:
            break
        for name in unused:
            report.append(f"{name} is not needed: {uses[name]['output']} has no load")
            del uses[name]

    # Whole check on two further sets of vectors
    final = nl.Model(edited_netlist(args.release_netlist, release, uses, rewires), cells)
    edited_model = final
    for seed in (SEED + 1, SEED + 2):
        check_values = nl.random_vectors(names, WIDTH, seed, fixed={"scan_en": 0, "test_mode": 0})
        left = mismatches(check_values, None)
        if left:
            raise PlanError(f"the planned netlist still differs at {left[:10]}")
    report.append(f"planned netlist equals the patched one at every register, macro input and output "
                  f"on {2 * WIDTH} random vectors")

    # Changed nets
    connections = []
    gained = {}
    lost = {}
    for instance, use_of in sorted(uses.items()):
        cell = release.netlist.instances[instance]
        for pin, net in sorted(use_of["inputs"].items()):
            old = cell.pins.get(pin, [None])[0]
            connections.append((instance, pin, net))
            if old:
                lost.setdefault(old, []).append(f"{instance}/{pin}")
            gained.setdefault(net, []).append(f"{instance}/{pin}")
        connections.append((instance, use_of["output_pin"], use_of["output"]))
        gained.setdefault(use_of["output"], []).append(f"{instance}/{use_of['output_pin']}")
    for instance, pin, old, net in rewires:
        connections.append((instance, pin, net))
        lost.setdefault(old, []).append(f"{instance}/{pin}")
        gained.setdefault(net, []).append(f"{instance}/{pin}")
    created = sorted({use_of["output"] for use_of in uses.values()})
    existing = set(release.driver) | set(release.loads)
    if set(created) & existing:
        raise PlanError(f"new nets already exist: {sorted(set(created) & existing)}")
    with open(args.plan_tcl, "w") as file:
        file.write("# ECO 3 edits, written by eco/eco3_plan.py\n")
        file.write("set eco_spares {\n" + "".join(f"    {{{name}}}\n" for name in sorted(uses)) + "}\n")
        file.write("set eco_new_nets {\n" + "".join(f"    {{{net}}}\n" for net in created) + "}\n")
        changed_nets = sorted(set(gained) | set(lost))
        file.write("set eco_nets {\n" + "".join(f"    {{{net}}}\n" for net in changed_nets) + "}\n")
        file.write("set eco_connections {\n" + "".join(
            f"    {{{{{instance}}} {pin} {{{net}}}}}\n" for instance, pin, net in connections) + "}\n")
    plan = {"spares": uses, "rewires": rewires, "gained": gained, "lost": lost, "new_nets": created,
            "groups": {f"lane{lane}": assignment[lane][0] for lane in range(LANES)}}
    Path(args.plan).write_text(json.dumps(plan, indent=1, sort_keys=True) + "\n")

    with open(args.spares, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["instance", "master", "use", "pins"])
        for name in sorted(uses):
            use_of = uses[name]
            instance = release.netlist.instances[name]
            pins = dict(use_of["inputs"])
            pins[use_of["output_pin"]] = use_of["output"]
            for pin in release.cells[instance.master].inputs:
                if pin not in pins:
                    pins[pin] = instance.pins.get(pin, [""])[0]
            writer.writerow([name, instance.master, use_of["function"],
                             " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))])
    report.append(f"spares used: {len(uses)}; existing pins moved: {len(rewires)}; "
                  f"nets that gain pins: {len(gained)}; nets that lose pins: {len(lost)}; new nets: {len(created)}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except (PlanError, ValueError, KeyError) as error:
        print(f"eco3_plan: {error}", file=sys.stderr)
        sys.exit(1)
