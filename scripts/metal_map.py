#!/usr/bin/env python3
"""Map the cones of a metal revision onto spare cells near their loads."""

import argparse
import json
import math
import re
import sys
import tempfile

from eco_netlist import Netlist, read_liberty

# What each spare cell can stand in for: the function's inputs on its pins,
# and the tie each other input is held at
STAND_INS = {
    "INV": [("INVx1", {"A": "A"}), ("NAND2x1", {"A": "A", "B": "high"}), ("NOR2x1", {"A": "A", "B": "low"}),
            ("AOI21x1", {"A1": "A", "A2": "high", "B": "low"}), ("OAI21x1", {"A1": "A", "A2": "low", "B": "high"})],
    "BUF": [("BUFx2", {"A": "A"}), ("AO22x1", {"A1": "A", "A2": "high", "B1": "low", "B2": "low"})],
    "NAND2": [("NAND2x1", {"A": "A", "B": "B"}), ("AOI21x1", {"A1": "A", "A2": "B", "B": "low"}),
              ("OAI21x1", {"A1": "A", "A2": "low", "B": "B"})],
    "NOR2": [("NOR2x1", {"A": "A", "B": "B"}), ("AOI21x1", {"A1": "A", "A2": "high", "B": "B"}),
             ("OAI21x1", {"A1": "A", "A2": "B", "B": "high"})],
    "AOI21": [("AOI21x1", {"A1": "A1", "A2": "A2", "B": "B"})],
    "OAI21": [("OAI21x1", {"A1": "A1", "A2": "A2", "B": "B"})],
    "AO22": [("AO22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "AND2": [("AO22x1", {"A1": "A", "A2": "B", "B1": "low", "B2": "low"})],
    "OR2": [("AO22x1", {"A1": "A", "A2": "high", "B1": "B", "B2": "high"})],
}
# A stand-in costs as much as this much more distance, in um, and an LVT
# spare on a critical path is worth this much less
STAND_IN_COST = 2.0
LVT_GAIN = 5.0


def function_of(master):
    if master in ("AND2", "OR2"):
        return master
    match = re.match(r"(INV|BUF|NAND2|NOR2|AOI21|OAI21|AO22)x\d+_ASAP7_75t_[RL]$", master)
    if not match:
        raise SystemExit(f"metal map: FAIL the cones hold {master}, which no spare can stand in for")
    return match.group(1)


def read_places(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    places = {}
    masters = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
    for match in pattern.finditer(text, start, end):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
        masters[name] = match.group(2)
    pins = {}
    start = text.index("\nPINS")
    end = text.index("\nEND PINS")
    for match in re.finditer(r"^\s*- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end], re.M | re.S):
        pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places, masters, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the spare base")
    parser.add_argument("--base", required=True, help="routed netlist of the spare base")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cones", required=True, help="port map of the cones")
    parser.add_argument("--mapped", required=True, help="the cones mapped to the spare cells' kinds")
    parser.add_argument("--timing", required=True, help="times at the cones' ports")
    parser.add_argument("--stage-delay", type=float, default=60.0, help="delay of a spare cell and its wire, ps")
    parser.add_argument("--critical", type=float, default=150.0,
                        help="gates whose output is this close to the latest, in ps, take LVT spares first")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--used", required=True, help="list of the spares used, to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    places, masters, ports = read_places(args.def_path)
    base = Netlist(args.base, cells)
    cones = json.load(open(args.cones))
    # Read the mapped cones without their comments, which the netlist reader
    # does not skip
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(args.mapped).read(), flags=re.S)
    with tempfile.NamedTemporaryFile("w", suffix=".v") as handle:
        handle.write(text)
        handle.flush()
        mapped = Netlist(handle.name, cells)
    unknown = sorted({master for master, _ in mapped.instances.values() if master not in cells})
    if unknown:
        raise SystemExit(f"metal map: FAIL the mapped cones hold unknown cells {', '.join(unknown)}")
    print(f"metal map: {len(mapped.instances)} gates to map, {len(cones['outputs'])} registers to feed", flush=True)

    def position(instance):
        if instance == "":
            return None
        return places.get(instance.replace("\\", ""))

    def net_points(net):
        points = []
        driver = base.driver.get(net)
        if driver is not None:
            instance, pin = driver
            points.append(ports.get(pin) if instance == "" else position(instance))
        for instance, _ in base.loads.get(net, []):
            points.append(position(instance))
        return [point for point in points if point is not None]

    # Layout net of each net of the mapped cones
    layout_net = {}
    for port, net in cones["inputs"].items():
        layout_net[port] = net
    counter = 0
    new_nets = []
    for name, (master, pins) in sorted(mapped.instances.items()):
        output = pins["Y"]
        if output not in layout_net:
            counter += 1
            layout_net[output] = f"metal_net_{counter}"
            new_nets.append(layout_net[output])
    for net in [pin for _, (_, pins) in mapped.instances.items() for pin in pins.values()]:
        if net not in layout_net and not net.startswith("1'b"):
            raise SystemExit(f"metal map: FAIL net {net} of the mapped cones has no driver")

    # Registers each net feeds, and the gates that read it
    feeds = {}
    for port, item in cones["outputs"].items():
        net = mapped.resolve(port)
        if net.startswith("1'b"):
            raise SystemExit(f"metal map: FAIL {item['register']} would take a constant")
        feeds.setdefault(net, []).append(item["register"])
    readers = {}
    for name, (master, pins) in mapped.instances.items():
        for pin, net in pins.items():
            if pin != "Y":
                readers.setdefault(net, []).append(name)

    # Take a NAND2 or NOR2 and the inverter after it, in front of a
    # register, as one AND or OR on an AO22 spare, so that the last gate
    # before the register is one stage
    merged = 0
    for name, (master, pins) in sorted(mapped.instances.items()):
        if function_of(master) != "INV" or pins["Y"] not in feeds:
            continue
        source = mapped.driver.get(pins["A"])
        if source is None or source[0] not in mapped.instances or readers.get(pins["A"]) != [name]:
            continue
        first_master, first_pins = mapped.instances[source[0]]
        if function_of(first_master) not in ("NAND2", "NOR2"):
            continue
        kind = "AND2" if function_of(first_master) == "NAND2" else "OR2"
        mapped.instances[source[0]] = (kind, {"A": first_pins["A"], "B": first_pins["B"], "Y": pins["Y"]})
        mapped.driver[pins["Y"]] = (source[0], "Y")
        del mapped.instances[name]
        del readers[pins["A"]]
        new_nets.remove(layout_net.pop(first_pins["Y"]))
        merged += 1

    # Place each gate at the middle of what it connects to
    target = {}
    for round_number in range(32):
        for name, (master, pins) in sorted(mapped.instances.items()):
            points = []
            for pin, net in pins.items():
                if pin != "Y":
                    if net in cones["inputs"]:
                        points += net_points(cones["inputs"][net])
                    elif net in mapped.driver and mapped.driver[net][0] in target:
                        points.append(target[mapped.driver[net][0]])
                else:
                    points += [places[register.replace("\\", "")] for register in feeds.get(net, [])]
                    points += [target[reader] for reader in readers.get(net, []) if reader in target]
            if points:
                target[name] = (sum(point[0] for point in points) / len(points),
                                sum(point[1] for point in points) / len(points))

    # Unused spares by kind
    free = {}
    for name, master in masters.items():
        match = re.match(r"spare_g(\d+)_(\w+)$", name)
        if match and not match.group(2).startswith(("tie", "flop", "icg")):
            kind = master.split("_ASAP7")[0]
            free.setdefault(kind, set()).add(name)
    if not free:
        raise SystemExit("metal map: FAIL the layout holds no spare cells")

    # Arrival of each gate's output from the latest input, at a fixed delay
    # a stage
    arrival = {}
    for line in open(args.timing):
        match = re.match(r"set_input_delay -clock \S+ (-?[\d.]+) \[get_ports (\S+)\]", line)
        if match:
            arrival[match.group(2)] = float(match.group(1))
    missing = sorted(set(cones["inputs"]) - set(arrival))
    if missing:
        raise SystemExit(f"metal map: FAIL no arrival time for {', '.join(missing)}")
    pending = dict(mapped.instances)
    while pending:
        ready = [name for name, (master, pins) in pending.items()
                 if all(net in arrival or net.startswith("1'b") for pin, net in pins.items() if pin != "Y")]
        if not ready:
            raise SystemExit("metal map: FAIL the mapped cones hold a loop")
        for name in ready:
            master, pins = pending.pop(name)
            inputs = [arrival[net] for pin, net in pins.items() if pin != "Y" and net in arrival]
            arrival[pins["Y"]] = max(inputs, default=0.0) + args.stage_delay
    latest = max(arrival[pins["Y"]] for master, pins in mapped.instances.values())

    # Take the nearest free spare for each gate, the latest gates first,
    # so that the paths that set the slack get the nearest spares
    order = sorted(mapped.instances, key=lambda name: (-arrival[mapped.instances[name][1]["Y"]], name))
    connections = []
    distances = []
    stand_ins = 0
    used = []
    report = []
    for name in order:
        master, pins = mapped.instances[name]
        function = function_of(master)
        here = target[name]
        critical = arrival[pins["Y"]] >= latest - args.critical
        best = None
        for rank, (kind, pin_map) in enumerate(STAND_INS[function]):
            for spare in free.get(kind, ()):
                x, y = places[spare]
                cost = math.hypot(x - here[0], y - here[1]) + (STAND_IN_COST if rank else 0.0)
                if critical and masters[spare].endswith("_L"):
                    cost -= LVT_GAIN
                if best is None or (cost, spare) < (best[0], best[1]):
                    best = (cost, spare, kind, pin_map)
        if best is None:
            raise SystemExit(f"metal map: FAIL no spare is left for {name} ({function})")
        cost, spare, kind, pin_map = best
        free[kind].discard(spare)
        group = re.match(r"(spare_g\d+)_", spare).group(1)
        for spare_pin, source in pin_map.items():
            if source in ("low", "high"):
                net = f"{group}_{source}"
            else:
                value = pins[source]
                net = f"{group}_{'high' if value.endswith('1') else 'low'}" if value.startswith("1'b") else layout_net[value]
            connections.append((spare, spare_pin, net))
        connections.append((spare, "Y", layout_net[pins["Y"]]))
        distance = math.hypot(places[spare][0] - here[0], places[spare][1] - here[1])
        used.append(spare)
        stand_ins += kind != STAND_INS[function][0][0]
        distances.append(distance)
        report.append(f"{name} {function} -> {spare} ({kind}), {distance:.1f} um from its place")

    # Move each changed register's data input to its new cone
    for port, item in sorted(cones["outputs"].items()):
        net = mapped.resolve(port)
        connections.append((item["register"], item["pin"], layout_net[net]))

    summary = [f"gates mapped: {len(order)} onto {len(used)} spares, {merged} of them an AND or OR on an AO22",
               f"stand-ins: {stand_ins}",
               f"largest distance from a gate's place: {max(distances):.1f} um",
               f"new nets: {len(new_nets)}, pins moved: {len(connections)}"]
    with open(args.patch, "w") as handle:
        handle.write("# Generated by scripts/metal_map.py\n")
        handle.write("set metal_nets {\n" + "".join(f"  {{{net}}}\n" for net in new_nets) + "}\n")
        handle.write("set metal_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
    with open(args.used, "w") as handle:
        handle.write("# Generated by scripts/metal_map.py: spare cells that the revision uses\n")
        handle.write("\n".join(sorted(used)) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(summary + report) + "\n")
    print("\n".join("metal map: " + line for line in summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
