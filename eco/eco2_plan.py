#!/usr/bin/env python3
"""Plan of ECO 2: the counters' holding register gets a counter tag and a
valid bit, built from spare cells on the release 1.4 layout."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402
import eco1_plan as common  # noqa: E402

WIDTH = common.WIDTH
SEED = 21
COUNTER_BASE = 0x210

# The register addresses that the vectors favour, so that the decode of a
# counter address is exercised in about half of them
FAVOURED_ADDRESSES = list(range(0x210, 0x21A)) + [0x200, 0x211, 0x213, 0x215, 0x217]


class PlanError(Exception):
    pass


# Vectors

def register_by_name(model, pattern):
    found = sorted(name for name in model.registers if re.match(pattern, name))
    if len(found) != 1:
        raise PlanError(f"{len(found)} registers match {pattern}: {found[:4]}")
    return found[0]


def address_registers(model):
    registers = {}
    for name in model.registers:
        match = re.match(r"^u_ring\.cfg_addr\[(\d+)\]", name)
        if match:
            registers[int(match.group(1))] = name
    if sorted(registers) != list(range(11)):
        raise PlanError(f"cfg_addr bits found: {sorted(registers)}")
    return registers


def vectors(names, seed, address_bits, extra=None):
    values = nl.random_vectors(names, WIDTH, seed, fixed={"scan_en": 0, "test_mode": 0})
    generator = __import__("random").Random(seed)
    addresses = [generator.choice(FAVOURED_ADDRESSES) if generator.random() < 0.6 else generator.getrandbits(11)
                 for _ in range(WIDTH)]
    for bit, register in address_bits.items():
        word = 0
        for index, address in enumerate(addresses):
            word |= ((address >> bit) & 1) << index
        values[f"reg:{register}"] = word
    for name, value in (extra or {}).items():
        values[name] = value
    return values


def signatures(model, values, nets):
    evaluator = nl.Evaluator(model, WIDTH, values)
    return {net: evaluator.net(net) for net in nets}


# Layout helpers

def spare_groups(model, layout, prefix):
    groups = {}
    for name, instance in model.netlist.instances.items():
        match = re.match(rf"^{prefix}_(\d+)_(\w+)$", name)
        if not match:
            continue
        group = int(match.group(1))
        groups.setdefault(group, {})[match.group(2)] = name
    places = {}
    for group, members in groups.items():
        points = [layout.centre(name) for name in members.values()]
        places[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return groups, places


def placed_components(path):
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    components = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                             section, re.M):
        components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                          match.group(5))
    return components


def centroid(layout, instances):
    points = [layout.centre(name) for name in instances]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release-netlist", required=True)
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--patched-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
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

    # Registers: paired by name, and the three that the patch adds
    added = sorted(set(patched.registers) - set(release.registers))
    gone = sorted(set(release.registers) - set(patched.registers) - spare_names)
    if gone:
        raise PlanError(f"registers of the release missing from the patched netlist: {gone[:5]}")
    tag_registers = [register_by_name(patched, rf"^u_ring\.counter_hold_tag\[{bit}\]") for bit in range(2)]
    valid_register = register_by_name(patched, r"^u_ring\.counter_hold_valid")
    if sorted(added) != sorted(tag_registers + [valid_register]):
        raise PlanError(f"the patched netlist adds {added}, expected the tag and the valid bit")
    report.append(f"registers added by the patch: {', '.join(added)}")

    address = address_registers(release)
    issue = register_by_name(release, r"^u_ring\.issue_stage")
    write = register_by_name(release, r"^u_ring\.command_is_write")
    reset_stage = register_by_name(release, r"^u_core_reset_sync\..*stage2")
    hold = sorted(name for name in release.registers if name.startswith("u_ring.counter_high_hold["))
    if len(hold) != 8:
        raise PlanError(f"{len(hold)} holding register bits found")

    # Changed registers: the patched netlist with the new registers at random
    names = common.variables_of([release, patched])
    values = vectors(names, SEED, address)
    changed = common.differences(release, patched, values, ignore=spare_names | set(added))
    changed_registers = sorted({key.rsplit("/", 1)[0] for key in changed})
    if any(not key.endswith("/D") for key in changed):
        raise PlanError(f"changes other than register data inputs: {changed[:10]}")
    report.append(f"registers whose next state the patch changes: {', '.join(changed_registers)}")
    reply_data = [name for name in changed_registers if name.startswith("u_ring.reply_data[")]
    reply_error = [name for name in changed_registers if name.startswith("u_ring.reply_error")]
    if len(reply_data) != 8 or len(reply_error) != 1 or len(changed_registers) != 9:
        raise PlanError("the patch was expected to change the reply's data and error bits alone")

    # Terms of the release netlist, found by their function
    def state(register):
        return values[f"reg:{register}"]

    full = (1 << WIDTH) - 1
    a = {bit: state(register) for bit, register in address.items()}
    counter_address = full
    for bit in range(3, 11):
        wanted = (0x42 >> (bit - 3)) & 1
        counter_address &= a[bit] if wanted else full ^ a[bit]
    read = full ^ state(write)
    wanted_terms = {
        "load": state(issue) & read & counter_address & (full ^ a[0]),
        "high_read": read & counter_address & a[0],
        "core_reset": full ^ state(reset_stage),
        "address_1": a[1],
        "address_2": a[2],
        "issue": state(issue),
    }
    ring_nets = set()
    frontier = [release.netlist.instances[name].pins["D"][0] for name in release.registers
                if name.startswith("u_ring.") and release.netlist.instances[name].pins.get("D")]
    while frontier:
        net = frontier.pop()
        if net in ring_nets:
            continue
        ring_nets.add(net)
        driver = release.driver.get(net)
        if driver is None or driver[0] in release.registers or driver[0] in release.macros:
            continue
        instance = release.netlist.instances[driver[0]]
        for pin in release.cells[instance.master].inputs:
            frontier += instance.pins.get(pin, [])
    candidates = sorted(net for net in ring_nets if net in release.driver)
    found = signatures(release, values, candidates)
    terms = {}
    for term, wanted in wanted_terms.items():
        for polarity, signature in (("", wanted), ("not_", full ^ wanted)):
            matches = [net for net, value in found.items() if value == signature]
            terms[polarity + term] = matches
    for term in ("load", "not_load", "high_read", "core_reset", "not_address_1", "not_address_2", "issue"):
        if not terms[term]:
            raise PlanError(f"no net of the release carries {term}")

    # Spare groups: the tag flops near the holding register and the address,
    # the valid bit and the compare near the reply registers
    groups, places = spare_groups(release, layout, prefix)
    tag_near = centroid(layout, hold + [address[1], address[2]])
    reply_near = centroid(layout, reply_data + reply_error)
    order = sorted(places, key=lambda group: common.distance(places[group], tag_near))
    tag_group = order[0]
    order = sorted((group for group in places if group != tag_group),
                   key=lambda group: common.distance(places[group], reply_near))
    valid_group = order[0]
    report.append(f"spare group {tag_group:02d} at ({places[tag_group][0]:.1f}, {places[tag_group][1]:.1f}) um "
                  f"takes the tag, {common.distance(places[tag_group], tag_near):.1f} um from the holding register")
    report.append(f"spare group {valid_group:02d} at ({places[valid_group][0]:.1f}, {places[valid_group][1]:.1f}) um "
                  f"takes the valid bit and the compare, "
                  f"{common.distance(places[valid_group], reply_near):.1f} um from the reply registers")

    # Of several nets with one function, the one whose driver is nearest
    def nearest(term, near):
        return min(terms[term], key=lambda net: (common.distance(layout.centre(release.driver[net][0]), near), net))

    spare = {"tag": groups[tag_group], "valid": groups[valid_group]}
    for role, members in spare.items():
        for kind in ("dff0", "dff1", "aoi22", "oai22", "xnor2", "nand20", "nand21", "aoi21", "oai21"):
            if kind not in members:
                raise PlanError(f"spare group of the {role} has no {kind}")
    tag_place = places[tag_group]
    valid_place = places[valid_group]
    load = nearest("load", tag_place)
    not_load = nearest("not_load", tag_place)
    load_valid = nearest("load", valid_place)
    not_load_valid = nearest("not_load", valid_place)
    high_read = nearest("high_read", valid_place)
    core_reset = nearest("core_reset", valid_place)
    not_address = [nearest("not_address_1", tag_place), nearest("not_address_2", valid_place)]
    not_address_tag = [nearest("not_address_1", tag_place), nearest("not_address_2", tag_place)]

    new = {
        "tag_n": ["eco2_hold_tag0_n", "eco2_hold_tag1_n"],
        "tag_d": ["eco2_hold_tag0_d", "eco2_hold_tag1_d"],
        "valid_n": "eco2_hold_valid_n",
        "valid_d": "eco2_hold_valid_d",
        "equal": ["eco2_tag0_equal", "eco2_tag1_equal"],
        "tag_differs": "eco2_tag_differs",
        "keep": "eco2_high_read_good_n",
        "error_n": "eco2_error_term_n",
        "error": "eco2_error",
    }
    uses = {}

    def use(instance, function, pins, output_pin, output):
        uses[instance] = {"function": function, "inputs": pins, "output_pin": output_pin, "output": output}

    # Tag flops: D = load ? address : tag, with the flops' QN as the tag's
    # inverse
    tag_group_cells = spare["tag"]
    use(tag_group_cells["dff0"], "counter tag bit 0", {"D": new["tag_d"][0]}, "QN", new["tag_n"][0])
    use(tag_group_cells["dff1"], "counter tag bit 1", {"D": new["tag_d"][1]}, "QN", new["tag_n"][1])
    use(tag_group_cells["aoi22"], "tag bit 0 load mux",
        {"A1": load, "A2": not_address_tag[0], "B1": not_load, "B2": new["tag_n"][0]}, "Y", new["tag_d"][0])
    use(tag_group_cells["oai22"], "tag bit 1 load mux",
        {"A1": not_load, "A2": not_address_tag[1], "B1": load, "B2": new["tag_n"][1]}, "Y", new["tag_d"][1])
    use(tag_group_cells["xnor2"], "tag bit 0 compare",
        {"A": new["tag_n"][0], "B": not_address[0]}, "Y", new["equal"][0])
    use(tag_group_cells["nand20"], "tag compare", {"A": new["equal"][0], "B": new["equal"][1]}, "Y",
        new["tag_differs"])

    # Valid bit: D = !core_reset && (load || valid), QN its inverse
    valid_group_cells = spare["valid"]
    use(valid_group_cells["dff0"], "holding register valid bit", {"D": new["valid_d"]}, "QN", new["valid_n"])
    use(valid_group_cells["aoi21"], "valid bit set and core reset",
        {"A1": not_load_valid, "A2": new["valid_n"], "B": core_reset}, "Y", new["valid_d"])
    use(valid_group_cells["xnor2"], "tag bit 1 compare",
        {"A": new["tag_n"][1], "B": not_address[1]}, "Y", new["equal"][1])
    use(valid_group_cells["oai21"], "high-byte read answered",
        {"A1": new["valid_n"], "A2": new["tag_differs"], "B": high_read}, "Y", new["keep"])

    # Reply data: each product term of a data bit's D logic that carries
    # the issue stage takes the new condition on a pin that repeats a net of
    # the same term, so no gate is added there
    rewires = []
    for register in reply_data:
        driver_net = release.netlist.instances[register].pins["D"][0]
        driver = release.netlist.instances[release.driver[driver_net][0]]
        options = []
        pins = [pin for pin in release.cells[driver.master].inputs if driver.pins.get(pin)]
        repeated = [pin for pin in pins if sum(driver.pins[other] == driver.pins[pin] for other in pins) > 1]
        for first in repeated:
            options.append([first])
            for second in repeated:
                if second > first:
                    options.append([first, second])
        chosen = None
        for option in options:
            edits = [(driver.name, pin, driver.pins[pin][0], new["keep"]) for pin in option]
            if check_register(args, cells, release, patched, values, register, edits, uses, added, spare, new):
                chosen = edits
                break
        if chosen is None:
            raise PlanError(f"no repeated pin of {driver.name} ({driver.master}) gates {register}")
        rewires += chosen
        report.append(f"{register}: {driver.name} ({driver.master}) pins "
                      f"{', '.join(pin for _, pin, _, _ in chosen)} move to {new['keep']}")

    # Reply error: the OR of the existing error term with the bad high-byte
    # read, on two NAND2 of the valid bit's group
    register = reply_error[0]
    driver_net = release.netlist.instances[register].pins["D"][0]
    driver = release.netlist.instances[release.driver[driver_net][0]]
    pins = [pin for pin in release.cells[driver.master].inputs if driver.pins.get(pin)]
    chosen = None
    for first in pins:
        for second in pins:
            if second <= first:
                continue
            operands = {"A": driver.pins[first][0], "B": driver.pins[second][0]}
            trial_uses = dict(uses)
            trial_uses[valid_group_cells["nand20"]] = {"function": "existing error term, inverted", "inputs": operands,
                                                       "output_pin": "Y", "output": new["error_n"]}
            trial_uses[valid_group_cells["nand21"]] = {"function": "error term or bad high-byte read",
                                                       "inputs": {"A": new["error_n"], "B": new["keep"]},
                                                       "output_pin": "Y", "output": new["error"]}
            edits = [(driver.name, pin, driver.pins[pin][0], new["error"]) for pin in (first, second)]
            if check_register(args, cells, release, patched, values, register, edits, trial_uses, added, spare, new):
                chosen = (edits, trial_uses)
                break
        if chosen:
            break
    if chosen is None:
        raise PlanError(f"no pair of pins of {driver.name} ({driver.master}) takes the error term")
    rewires += chosen[0]
    uses = chosen[1]
    report.append(f"{register}: {driver.name} ({driver.master}) pins "
                  f"{', '.join(pin for _, pin, _, _ in chosen[0])} move to {new['error']}")

    # Whole check on two further sets of vectors
    edited = edited_netlist(args.release_netlist, release, uses, rewires)
    edited_model = nl.Model(edited, cells)
    for seed in (SEED + 1, SEED + 2):
        check_values = vectors(names, seed, address)
        left = compare(edited_model, patched, check_values, added, spare, new, spare_names)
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
    new_nets = sorted({use_of["output"] for use_of in uses.values()})
    existing = set(release.driver) | set(release.loads)
    if set(new_nets) & existing:
        raise PlanError(f"new nets already exist: {sorted(set(new_nets) & existing)}")
    with open(args.plan_tcl, "w") as file:
        file.write("# ECO 2 edits, written by eco/eco2_plan.py\n")
        file.write("set eco_spares {\n" + "".join(f"    {{{name}}}\n" for name in sorted(uses)) + "}\n")
        file.write("set eco_new_nets {\n" + "".join(f"    {{{net}}}\n" for net in new_nets) + "}\n")
        changed_nets = sorted(set(gained) | set(lost))
        file.write("set eco_nets {\n" + "".join(f"    {{{net}}}\n" for net in changed_nets) + "}\n")
        file.write("set eco_connections {\n" + "".join(
            f"    {{{{{instance}}} {pin} {{{net}}}}}\n" for instance, pin, net in connections) + "}\n")
    plan = {"spares": uses, "rewires": rewires, "gained": gained, "lost": lost, "new_nets": new_nets,
            "groups": {"tag": tag_group, "valid": valid_group}}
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
                  f"nets that gain pins: {len(gained)}; nets that lose pins: {len(lost)}; new nets: {len(new_nets)}")
    for term in ("load", "not_load", "high_read", "core_reset", "not_address_1", "not_address_2"):
        report.append(f"{term}: {len(terms[term])} nets, e.g. {', '.join(terms[term][:4])}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


# Checks of an edit

_PARSED = {}


def edited_netlist(path, release, uses, rewires):
    import copy
    if path not in _PARSED:
        _PARSED[path] = nl.Netlist(path)
    edited = copy.copy(_PARSED[path])
    edited.instances = dict(edited.instances)
    touched = set(uses) | {load for load, _, _, _ in rewires}
    for name in touched:
        original = edited.instances[name]
        edited.instances[name] = nl.Instance(original.master, original.name, dict(original.pins))
    for name, use_of in uses.items():
        instance = edited.instances[name]
        for pin, net in use_of["inputs"].items():
            instance.pins[pin] = [net]
        instance.pins[use_of["output_pin"]] = [use_of["output"]]
    for load, pin, old, net in rewires:
        instance = edited.instances[load]
        if instance.pins[pin] != [old]:
            raise PlanError(f"{load}/{pin} is not on {old}")
        instance.pins[pin] = [net]
    return edited


def spare_of(added, spare, new):
    """The spare flop that stands for each register the patch adds."""
    mapping = {}
    for register in added:
        if "counter_hold_tag[0]" in register:
            mapping[register] = spare["tag"]["dff0"]
        elif "counter_hold_tag[1]" in register:
            mapping[register] = spare["tag"]["dff1"]
        else:
            mapping[register] = spare["valid"]["dff0"]
    return mapping


def compare(edited_model, patched, values, added, spare, new, spare_names, only=None):
    mapping = spare_of(added, spare, new)
    values = dict(values)
    for register, flop in mapping.items():
        values[f"reg:{flop}"] = values[f"reg:{register}"]
    left = nl.Evaluator(edited_model, WIDTH, values)
    right = nl.Evaluator(patched, WIDTH, values)
    right_points = dict(common.compare_points(patched))
    for register, flop in mapping.items():
        right_points[f"{flop}/D"] = right_points.pop(f"{register}/D")
    result = []
    for key, net in common.compare_points(edited_model):
        owner = key.split("/")[0]
        if only is not None and owner not in only:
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


def check_register(args, cells, release, patched, values, register, edits, uses, added, spare, new):
    edited = edited_netlist(args.release_netlist, release, uses, edits)
    model = nl.Model(edited, cells)
    spare_names = {name for name in release.netlist.instances if name.startswith(f"{args.spare_prefix}_")}
    return not compare(model, patched, values, added, spare, new, spare_names, only={register})


if __name__ == "__main__":
    try:
        main()
    except (PlanError, ValueError, KeyError) as error:
        print(f"eco2_plan: {error}", file=sys.stderr)
        sys.exit(1)
