#!/usr/bin/env python3
"""Logical patch of a functional ECO, from the routed netlist and the resynthesized RTL"""

import argparse
import csv
import json
import re
import sys

from eco_netlist import Netlist, Simulator, read_liberty, register_key

WIDTH = 32 * 256


def read_pairs(path):
    pairs = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"eco patch: FAIL cannot read '{line}' in {path}")
            pairs.append(tuple(words))
    return pairs


def read_positions(path):
    """Component positions and the database units of a DEF."""
    positions = {}
    units = 1000
    inside = False
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for statement in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            positions[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return positions, units


def registers(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is not None and cell.kind == "flop":
            found[register_key(name)] = name
    return found


def strong(value, width):
    ones = bin(value).count("1")
    return 16 <= ones <= width - 16


ISOLATION_BUFFER = "BUFx2_ASAP7_75t_R"


def is_inverter(cell):
    return cell is not None and len(cell.inputs) == 1 and len(cell.outputs) == 1 \
        and list(cell.outputs.values())[0].replace(" ", "") in (f"!{cell.inputs[0]}", f"(!{cell.inputs[0]})")


def is_buffer(cell):
    return cell is not None and len(cell.inputs) == 1 and len(cell.outputs) == 1 \
        and list(cell.outputs.values())[0] in (cell.inputs[0], f"({cell.inputs[0]})")


def tcl_word(value):
    """One Tcl word for a string, number, list or dict, braced so that nothing is substituted."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, int):
        return str(value)
    text = str(value)
    if any(character in text for character in "{}\\\n"):
        raise SystemExit(f"eco patch: FAIL cannot write the name {text!r} for the layout script")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the released layout")
    parser.add_argument("--chains", required=True, help="scan chains of the released layout")
    parser.add_argument("--terms", required=True, help="registers whose readers take a new bit's term")
    parser.add_argument("--new-flops", required=True, help="new registers and the register each takes its clock from")
    parser.add_argument("--registers", required=True, help="registers whose next state the RTL change touches")
    parser.add_argument("--spread", type=int, default=8)
    parser.add_argument("--max-registers", type=int, default=64)
    parser.add_argument("--patch", required=True, help="JSON patch to write")
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the libraries and both netlists
    cells = read_liberty(args.liberty)
    print(f"eco patch: {len(cells)} library cells", flush=True)
    base = Netlist(args.base, cells)
    new = Netlist(args.new, cells)
    print(f"eco patch: base {len(base.instances)} instances, new {len(new.instances)}", flush=True)
    positions, units = read_positions(args.def_file)
    base_registers = registers(base)
    new_registers = registers(new)
    seeds = {}
    variables = {}
    base_sim = Simulator(base, WIDTH, seeds, variables)
    new_sim = Simulator(new, WIDTH, seeds, variables)
    report = []
    patch = {"nets": [], "cells": [], "reconnect": [], "remove_cells": [], "remove_nets": []}
    counter = {"cell": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        name = f"eco_net_{counter['net']}"
        patch["nets"].append(name)
        return name

    def new_cell_name():
        counter["cell"] += 1
        return f"eco_cell_{counter['cell']}"

    def connect(instance, pin, net):
        master, pins = base.instances[instance]
        old = pins.get(pin)
        if old is not None and (instance, pin) in base.loads.get(old, []):
            base.loads[old].remove((instance, pin))
        pins[pin] = net
        base.loads.setdefault(net, []).append((instance, pin))

    # Place each new register beside the register it takes its clock from
    added = {}
    for key, sibling in read_pairs(args.new_flops):
        if key not in new_registers or key in base_registers:
            raise SystemExit(f"eco patch: FAIL {key} is not a new register of the patched RTL")
        if sibling not in base_registers:
            raise SystemExit(f"eco patch: FAIL {sibling} is not a register of the released layout")
        sibling_instance = base_registers[sibling]
        master, sibling_pins = base.instances[sibling_instance]
        name = new_registers[key]
        output = [pin for pin in cells[master].outputs][0]
        if output not in new.instances[name][1]:
            raise SystemExit(f"eco patch: FAIL {key} has no {output} pin in the patched netlist")
        net = new_net()
        pins = {"CLK": sibling_pins["CLK"], "SE": sibling_pins["SE"], output: net}
        base.instances[name] = (master, dict(pins))
        base.driver[net] = (name, output)
        for pin in ("CLK", "SE"):
            base.loads.setdefault(pins[pin], []).append((name, pin))
        added[key] = (name, sibling_instance)
        base_registers[key] = name
    unknown = sorted(set(new_registers) - set(base_registers))
    if unknown:
        raise SystemExit(f"eco patch: FAIL new registers without a clock source: {', '.join(unknown)}")
    report.append(f"new registers: {len(added)}")

    # Give the readers of each widened register the new bit's term. Scan
    # inputs, and buffers that lead only to scan inputs, keep the old bit.
    def scan_only(net, seen):
        for instance, pin in base.loads.get(net, []):
            cell = base.cell_of(instance)
            if pin == "SI":
                continue
            if is_buffer(cell) and instance not in seen:
                seen.add(instance)
                output = list(cell.outputs)[0]
                if scan_only(base.instances[instance][1][output], seen):
                    continue
            return False
        return True

    for key, extra_key in read_pairs(args.terms):
        instance = base_registers[key]
        master, pins = base.instances[instance]
        output = list(cells[master].outputs)[0]
        extra = base.instances[base_registers[extra_key]]
        extra_output = extra[1][list(cells[extra[0]].outputs)[0]]
        if output != "QN" or list(cells[extra[0]].outputs)[0] != "QN":
            raise SystemExit(f"eco patch: FAIL {key} and {extra_key} must both drive QN")
        moved = []
        for load in list(base.loads.get(pins[output], [])):
            load_instance, load_pin = load
            cell = base.cell_of(load_instance)
            if load_pin == "SI":
                continue
            if is_buffer(cell) and scan_only(base.instances[load_instance][1][list(cell.outputs)[0]], {load_instance}):
                continue
            moved.append(load)
        # Both registers drive their complements, so the readers' inverted
        # zero term is the AND of the two outputs
        net = new_net()
        gate = new_cell_name()
        base.instances[gate] = ("AND2x2_ASAP7_75t_R", {"A": pins[output], "B": extra_output, "Y": net})
        base.driver[net] = (gate, "Y")
        base.loads.setdefault(pins[output], []).append((gate, "A"))
        base.loads.setdefault(extra_output, []).append((gate, "B"))
        patch["cells"].append({"name": gate, "master": "AND2x2_ASAP7_75t_R",
                               "pins": {"A": pins[output], "B": extra_output, "Y": net}, "near": instance})
        for load_instance, load_pin in moved:
            connect(load_instance, load_pin, net)
            patch["reconnect"].append({"instance": load_instance, "pin": load_pin, "net": net})
        report.append(f"term {extra_key} joins {len(moved)} readers of {key}")

    # Take the listed registers and any other whose next state differs in
    # the random patterns. Rare differences may pass unseen here, which the
    # equivalence check of the result would find.
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    listed = set()
    for pattern in filter(None, patterns):
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = [key for key in new_registers if expression.match(key)]
        if not matches:
            raise SystemExit(f"eco patch: FAIL {pattern} matches no register of the patched netlist")
        listed.update(matches)
    changed = []
    for key, name in sorted(new_registers.items()):
        new_d = new.instances[name][1].get("D")
        base_name = base_registers[key]
        base_d = base.instances[base_name][1].get("D")
        if base_d is None or key in listed or new_sim.value(new_d) != base_sim.value(base_d):
            changed.append(key)
    print(f"eco patch: {len(changed)} registers with a new next state", flush=True)
    report.append(f"registers with a new next state: {len(changed)}, {len(changed) - len(listed)} of them unlisted")
    for key in changed:
        report.append(f"  {key}{' (new)' if key in added else ''}")
    if len(changed) > args.max_registers:
        raise SystemExit(f"eco patch: FAIL {len(changed)} registers changed, more than {args.max_registers}")

    # Check the outputs and the register-file inputs, which the patch must not change
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if new_sim.value(new.resolve(port)) != base_sim.value(base.resolve(port)):
            raise SystemExit(f"eco patch: FAIL output {port} differs, which no register's cone explains")
    for name, (master, pins) in new.instances.items():
        if cells.get(master) is None or master.startswith("fakeregfile"):
            for pin, net in pins.items():
                if pin.split("[")[0].endswith("_in") and name in base.instances:
                    if new_sim.value(net) != base_sim.value(base.instances[name][1][pin]):
                        raise SystemExit(f"eco patch: FAIL register-file pin {name}/{pin} differs")

    # Index the released layout's nets by value and by the registers and
    # inputs that they read. A net of the patched netlist is taken from the
    # layout only where both agree, because random values alone can miss a
    # difference that needs many inputs at once. Of several nets, take a
    # gate's output ahead of an inverter's or a buffer's, and then the one
    # with fewer loads.
    by_value = {}
    for net, (instance, pin) in sorted(base.driver.items()):
        if instance == "":
            continue
        value = base_sim.value(net)
        if not strong(value, WIDTH):
            continue
        cell = base.cell_of(instance) if instance else None
        if cell is not None and cell.kind == "gate":
            continue
        kind = 2 if is_buffer(cell) else 1 if is_inverter(cell) else 0
        rank = (kind, len(base.loads.get(net, [])))
        key = (value, base_sim.support(net))
        if key not in by_value or rank < by_value[key][0]:
            by_value[key] = (rank, net)

    # Give the copied gates a buffered copy of each logic net that they
    # share with the layout, so that the layout's own paths, the issue pick
    # among them, see one new load rather than several
    isolated = {}

    def isolate(net):
        source = base.driver.get(net)
        if source is None or source[0] == "":
            return net
        cell = base.cell_of(source[0])
        if cell is None or cell.kind not in ("logic", "flop") or source[0].startswith("eco_"):
            return net
        if cell.kind == "flop" and register_key(source[0]) in changed:
            return net
        if net not in isolated:
            name = new_cell_name()
            output = new_net()
            patch["cells"].append({"name": name, "master": ISOLATION_BUFFER, "pins": {"A": net, "Y": output},
                                   "near": source[0]})
            base.loads.setdefault(net, []).append((name, "A"))
            base.driver[output] = (name, "Y")
            isolated[net] = output
        return isolated[net]

    # Copy each cone from the patched netlist, down to nets that the layout
    # already has
    mapped = {}
    copied = []

    def copy(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in mapped:
                stack.pop()
                continue
            source = new.driver.get(net)
            value = new_sim.value(net)
            if source and source[0] == "":
                # Read an input through the layout's own port buffer
                key = (value, new_sim.support(net))
                if key not in by_value:
                    raise SystemExit(f"eco patch: FAIL the layout has no buffered copy of input {net}")
                mapped[net] = isolate(by_value[key][1])
                stack.pop()
                continue
            instance, pin = source if source else (None, None)
            cell = new.cell_of(instance) if instance else None
            if cell is not None and cell.kind == "flop":
                key = register_key(instance)
                base_instance = base_registers[key]
                base_pins = base.instances[base_instance][1]
                if pin not in base_pins:
                    raise SystemExit(f"eco patch: FAIL {key} drives {pin} in the patched netlist only")
                mapped[net] = isolate(base_pins[pin])
                stack.pop()
                continue
            key = (value, new_sim.support(net))
            if strong(value, WIDTH) and key in by_value:
                mapped[net] = isolate(by_value[key][1])
                stack.pop()
                continue
            if cell is None or cell.kind != "logic":
                raise SystemExit(f"eco patch: FAIL cannot copy the driver of {net} ({instance})")
            master, pins = new.instances[instance]
            inputs = [pins[name] for name in cell.inputs if name in pins]
            missing = [item for item in inputs if item not in mapped]
            if missing:
                stack += missing
                continue
            name = new_cell_name()
            output = new_net()
            cell_pins = {item: mapped[pins[item]] for item in cell.inputs if item in pins}
            cell_pins[pin] = output
            patch["cells"].append({"name": name, "master": master, "pins": cell_pins, "from": instance})
            copied.append(name)
            base.driver[output] = (name, pin)
            mapped[net] = output
            stack.pop()

    old_d = []
    for key in changed:
        name = new_registers[key]
        copy(new.instances[name][1]["D"])
        target = mapped[new.instances[name][1]["D"]]
        instance = base_registers[key]
        if key in added:
            base.instances[instance][1]["D"] = target
            base.loads.setdefault(target, []).append((instance, "D"))
        else:
            old_d.append(base.instances[instance][1]["D"])
            connect(instance, "D", target)
            patch["reconnect"].append({"instance": instance, "pin": "D", "net": target})
    for item in patch["cells"]:
        if item["name"] in copied:
            for pin, net in item["pins"].items():
                if net != item["pins"].get(list(cells[item["master"]].outputs)[0]):
                    base.loads.setdefault(net, []).append((item["name"], pin))
    report.append(f"cone cells copied: {len(copied)}")
    report.append(f"isolation buffers: {len(isolated)}")
    report.append(f"term gates added: {len(patch['cells']) - len(copied) - len(isolated)}")

    # Sweep the gates that drive nothing now
    swept = []
    stack = list(old_d)
    while stack:
        net = stack.pop()
        if base.loads.get(net):
            continue
        source = base.driver.get(net)
        if source is None or source[0] == "" or source[0].startswith("eco_"):
            continue
        instance, pin = source
        cell = base.cell_of(instance)
        if cell is None or cell.kind != "logic" or instance in swept:
            continue
        outputs = [base.instances[instance][1][item] for item in cell.outputs if item in base.instances[instance][1]]
        if any(base.loads.get(item) for item in outputs):
            continue
        swept.append(instance)
        for item in outputs:
            patch["remove_nets"].append(item)
        for name in cell.inputs:
            input_net = base.instances[instance][1].get(name)
            if input_net is not None:
                base.loads[input_net].remove((instance, name))
                stack.append(input_net)
    patch["remove_cells"] = swept
    patch["reconnect"] = [item for item in patch["reconnect"] if item["instance"] not in swept]
    report.append(f"gates swept: {len(swept)}")

    # Place each new cell at the centre of what it connects to
    location = {}
    for key, (name, sibling) in added.items():
        location[name] = positions[sibling]
    for item in patch["cells"]:
        near = item.get("near")
        if near:
            location[item["name"]] = positions[near]
    for round_number in range(64):
        for item in patch["cells"]:
            if item.get("near"):
                continue
            points = []
            for pin, net in item["pins"].items():
                for instance, _ in base.loads.get(net, []) + ([base.driver[net]] if net in base.driver else []):
                    if instance in positions and instance not in swept:
                        points.append(positions[instance])
                    elif instance in location and instance != item["name"]:
                        points.append(location[instance])
            if points:
                location[item["name"]] = (sum(point[0] for point in points) // len(points),
                                          sum(point[1] for point in points) // len(points))
    for item in patch["cells"]:
        if item["name"] not in location:
            raise SystemExit(f"eco patch: FAIL {item['name']} connects to nothing placed")
        item["location"] = list(location[item["name"]])

    # Stitch each new flop into the nearest chain that keeps the spread
    rows = list(csv.DictReader(open(args.chains)))
    chains = {}
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append(row)
    for chain in chains.values():
        chain.sort(key=lambda row: int(row["position"]))

    def flops(chain):
        return sum(1 for row in chain if row["cell"].startswith("SDF"))

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def place(instance):
        return positions[instance] if instance in positions else location[instance]

    clock_of = {row["instance"]: row["clock"] for row in rows}
    for key, (name, sibling) in added.items():
        master, pins = base.instances[name]
        here = location[name]
        lengths = {number: flops(chain) for number, chain in chains.items()}
        best = None
        for number, chain in sorted(chains.items()):
            trial = dict(lengths)
            trial[number] += 1
            if max(trial.values()) - min(trial.values()) > args.spread:
                continue
            for index in range(len(chain) - 1):
                first, second = chain[index], chain[index + 1]
                if not (first["cell"].startswith("SDF") and second["cell"].startswith("SDF")):
                    continue
                if first["clock"] != clock_of[sibling] or second["clock"] != clock_of[sibling]:
                    continue
                first_place = place(first["instance"])
                second_place = place(second["instance"])
                cost = distance(first_place, here) + distance(here, second_place) - distance(first_place, second_place)
                if best is None or cost < best[0]:
                    best = (cost, number, index)
        if best is None:
            raise SystemExit(f"eco patch: FAIL no chain can take {name}")
        cost, number, index = best
        chain = chains[number]
        following = chain[index + 1]["instance"]
        following_pins = base.instances[following][1]
        output = list(cells[master].outputs)[0]
        pins["SI"] = following_pins["SI"]
        connect(following, "SI", pins[output])
        patch["reconnect"].append({"instance": following, "pin": "SI", "net": pins[output]})
        chain.insert(index + 1, {"chain": str(number), "position": "", "instance": name, "cell": master,
                                 "clock": clock_of[sibling]})
        report.append(f"scan: {name} into chain {number} before {following}, {cost / units:.1f} um more wire")
    for key, (name, sibling) in added.items():
        master, pins = base.instances[name]
        patch["cells"].append({"name": name, "master": master, "pins": dict(pins), "location": list(location[name]),
                               "register": True})
    with open(args.out_chains, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["chain", "position", "instance", "cell", "clock"])
        writer.writeheader()
        for number in sorted(chains):
            for position, row in enumerate(chains[number]):
                writer.writerow({**row, "position": position})
    lengths = sorted(flops(chain) for chain in chains.values())
    report.append(f"chain lengths: {lengths[0]} to {lengths[-1]}")

    # List the endpoints that the patch made or changed, for the hold report
    endpoints = sorted({f"{item['instance']}/{item['pin']}" for item in patch["reconnect"]
                        if item["pin"] in ("D", "SI")} |
                       {f"{item['name']}/{pin}" for item in patch["cells"] if item.get("register")
                        for pin in ("D", "SI")})
    with open(args.patch.replace(".json", "_endpoints.txt"), "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py: data and scan inputs that the patch made or changed\n")
        handle.write("\n".join(endpoints) + "\n")

    # Write the patch and its size
    patch["units"] = units
    json.dump(patch, open(args.patch, "w"), indent=1)
    with open(args.patch.replace(".json", ".tcl"), "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py\n")
        handle.write(f"set eco_patch {tcl_word(patch)}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join("eco patch: " + line for line in report))
    print(f"eco patch: wrote {args.patch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
