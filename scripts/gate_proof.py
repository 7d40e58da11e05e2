#!/usr/bin/env python3
"""Register proof of clock-gated RTL"""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Kit cells that the RTL instantiates by hand
KIT_STUBS = """\
(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module BUFx2_ASAP7_75t_R (input A, output Y); endmodule
(* blackbox *) module INVx1_ASAP7_75t_R (input A, output Y); endmodule
(* blackbox *) module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y); endmodule
(* blackbox *) module DFFASRHQNx1_ASAP7_75t_R (input CLK, input D, input RESETN, input SETN, output QN); endmodule
"""
CLOCK_GATE = "ICGx1_ASAP7_75t_R"

# Flip-flop kinds left by dffunmap, and the same kind with a clock enable
ENABLED_KIND = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
FLIP_FLOPS = set(ENABLED_KIND) | set(ENABLED_KIND.values())
OTHER_STATE = re.compile(r"\$(_.*|.*dlatch.*|sr|ff|mem.*|.*dff.*)")
THREADS = 4


def fail(message):
    print(f"gate proof: FAIL, {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"gate proof: {message}", flush=True)


def run_yosys(script, work, name):
    path = os.path.join(work, f"{name}.ys")
    log = os.path.join(work, f"{name}.log")
    with open(path, "w") as stream:
        stream.write(script)
    say(f"yosys {name}.ys, log {log}")
    start = time.monotonic()
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], stdout=subprocess.DEVNULL,
                            stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        errors = [line for line in open(log, errors="replace") if "ERROR" in line] or result.stderr.splitlines()
        print("\n".join(errors[-5:]))
        fail(f"yosys stopped in {name}.ys (exit {result.returncode}), see {log}")
    say(f"{name} took {time.monotonic() - start:.1f} s")
    return log


def sources(directory):
    rtl = sorted(os.path.join(directory, name) for name in os.listdir(directory) if name.endswith(".sv"))
    if not rtl:
        fail(f"no .sv files in {directory}")
    macros = os.path.join(directory, "macro_models")
    models = sorted(os.path.join(macros, name) for name in os.listdir(macros) if name.endswith(".sv")) \
        if os.path.isdir(macros) else []
    if not models:
        fail(f"no macro models in {macros}")
    names = []
    for model in models:
        found = re.findall(r"^\s*module\s+(\w+)", open(model).read(), re.M)
        if not found:
            fail(f"no module in {model}")
        names += found
    return rtl, models, names


def read_design(label, directory, top, work):
    rtl, models, macro_names = sources(os.path.realpath(directory))
    say(f"{label}: {len(rtl)} sources in {directory}, macros {' '.join(macro_names)} as black boxes")
    boxed = " ".join(f"--blackboxed-module {name}" for name in macro_names)
    files = " ".join(rtl + models)

    # Keep every flip-flop, read or not, and no pass that merges or drops them
    script = f"""read_verilog -lib {work}/kit_stubs.v
read_slang --top {top} --threads {THREADS} {boxed} {files}
hierarchy -top {top}
proc
memory_map
setattr -set keep 1 t:$*dff* t:$dlatch* t:$sr t:$ff
flatten
opt_clean
dffunmap
opt_clean
stat
write_json {work}/{label}_read.json
"""
    run_yosys(script, work, f"{label}_read")
    netlist = json.load(open(os.path.join(work, f"{label}_read.json")))
    if top not in netlist["modules"]:
        fail(f"{label}: no module {top} after reading")
    return netlist


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))
        self.next_bit = 1 + max([bit for net in module["netnames"].values() for bit in net["bits"]
                                 if isinstance(bit, int)] + list(self.drivers) + list(self.loads))
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(bit_name(name, net, index))

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def add_cell(self, kind, inputs, name):
        # Add a one-bit $or or $and and return its output bit
        output = self.new_bit()
        self.cells[name] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [inputs[0]], "B": [inputs[1]], "Y": [output]},
        }
        return output


def bit_name(name, net, index):
    if len(net["bits"]) == 1:
        return name
    offset = net.get("offset", 0)
    position = offset + (len(net["bits"]) - 1 - index if net.get("upto") else index)
    return f"{name}[{position}]"


def take_gates_as_enables(label, netlist):
    design = Netlist(netlist)
    gates = {name: cell for name, cell in design.cells.items() if cell["type"] == CLOCK_GATE}
    gated = {cell["connections"]["GCLK"][0]: name for name, cell in gates.items()}

    # Find each gate's root clock and chain enable
    open_bits = {}
    chain_enable = {}

    def enable_of(gate, seen=()):
        if gate in chain_enable:
            return chain_enable[gate]
        if gate in seen:
            fail(f"{label}: clock gates {' '.join(seen)} form a loop")
        pins = gates[gate]["connections"]
        opened = design.add_cell("$or", [pins["ENA"][0], pins["SE"][0]], f"$gate_proof${gate}$open")
        open_bits[gate] = opened
        upstream = gated.get(pins["CLK"][0])
        if upstream is None:
            chain_enable[gate] = (pins["CLK"][0], opened, 1)
        else:
            root, above, depth = enable_of(upstream, seen + (gate,))
            both = design.add_cell("$and", [above, opened], f"$gate_proof${gate}$chain")
            chain_enable[gate] = (root, both, depth + 1)
        return chain_enable[gate]

    # Clock each gated flip-flop from the root with the chain's enable
    converted_cells = 0
    converted_bits = 0
    chained = collections.Counter()
    for name, cell in list(design.cells.items()):
        if cell["type"] not in FLIP_FLOPS:
            continue
        gate = gated.get(cell["connections"]["CLK"][0])
        if gate is None:
            continue
        if cell["type"] not in ENABLED_KIND:
            fail(f"{label}: flip-flop {name} ({cell['type']}) behind gate {gate} already has an enable")
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail(f"{label}: flip-flop {name} takes the falling edge of gate {gate}")
        root, enable, depth = enable_of(gate)
        chained[depth] += 1
        cell["type"] = ENABLED_KIND[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = [enable]
        cell["connections"]["CLK"] = [root]
        converted_cells += 1
        converted_bits += len(cell["connections"]["Q"])

    # Stop where a gated clock still reaches anything but a gate
    for bit, gate in gated.items():
        for load, port in design.loads.get(bit, []):
            kind = design.cells[load]["type"] if load in design.cells else "?"
            flop_moved = kind in FLIP_FLOPS and design.cells[load]["connections"]["CLK"] != [bit]
            if not flop_moved and not (kind == CLOCK_GATE and port == "CLK"):
                fail(f"{label}: the clock of gate {gate} reaches {load}.{port} ({kind}), not a flip-flop")
        for port in netlist["ports"].values():
            if bit in port["bits"]:
                fail(f"{label}: the clock of gate {gate} leaves the block")
    unused = sorted(set(gates) - set(open_bits))
    if unused:
        print("\n".join(f"  gate with no flip-flop behind it: {gate}" for gate in unused))

    # Remove the gates and the names of their clocks
    for gate in gates:
        del design.cells[gate]
    for name in [name for name, net in netlist["netnames"].items() if set(net["bits"]) & set(gated)]:
        if not set(netlist["netnames"][name]["bits"]) <= set(gated):
            fail(f"{label}: net {name} holds a gated clock beside other bits")
        del netlist["netnames"][name]
    depths = ", ".join(f"{count} behind {depth} gate{'s' if depth > 1 else ''}"
                       for depth, count in sorted(chained.items()))
    say(f"{label}: {len(gates)} gates taken as enables, {converted_cells} flip-flops ({converted_bits} bits) "
        f"converted ({depths or 'none'})")
    return len(gates) - len(unused), len(gates)


def registers(label, module):
    """Each register bit, by its names, and whether anything reads it."""
    design = Netlist(module)
    bits = {}
    flop_inputs = {}
    for name, cell in design.cells.items():
        if cell["type"] not in FLIP_FLOPS and OTHER_STATE.fullmatch(cell["type"]):
            fail(f"{label}: {name} is a {cell['type']}, which the proof does not take")
        if cell["type"] in FLIP_FLOPS:
            inputs = [bit for port, values in cell["connections"].items() if port != "Q" for bit in values]
            for index, bit in enumerate(cell["connections"]["Q"]):
                names = sorted(design.names.get(bit, []))
                if not names:
                    fail(f"{label}: bit {index} of flip-flop {name} has no name")
                bits[bit] = names
                flop_inputs[bit] = inputs

    # Walk back from the outputs and the black boxes' inputs
    boxes = {name: cell for name, cell in design.cells.items() if not cell["type"].startswith("$")}
    frontier = [bit for port in module["ports"].values() if port["direction"] != "input" for bit in port["bits"]]
    frontier += [bit for cell in boxes.values() for port, values in cell["connections"].items()
                 if cell["port_directions"].get(port) == "input" for bit in values]
    seen = set()
    while frontier:
        bit = frontier.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit in flop_inputs:
            frontier += flop_inputs[bit]
            continue
        driver = design.drivers.get(bit)
        if driver and driver[0] not in boxes:
            cell = design.cells[driver[0]]
            frontier += [value for port, values in cell["connections"].items()
                         if cell["port_directions"].get(port) == "input" for value in values]
    unread = {bit for bit in bits if bit not in seen}
    return bits, unread, boxes


def group_bits(names):
    """Bit names gathered by net, as ('net', '[0:3,7] 5 bits')."""
    groups = collections.defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[name]
    result = []
    for name in sorted(groups):
        indices = sorted(groups[name])
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        text = ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in runs)
        count = f"{len(indices)} bit{'s' if len(indices) > 1 else ''}" if indices else "1 bit"
        result.append((name, f"[{text}] {count}" if indices else count))
    return result


def preferred(names):
    return max(names, key=lambda name: (name.count("."), -len(name), name))


def pair_registers(golden, candidate):
    golden_bits, golden_unread, golden_boxes = registers("golden", golden)
    candidate_bits, candidate_unread, candidate_boxes = registers("candidate", candidate)
    say(f"golden: {len(golden_bits)} register bits, {len(golden_unread)} unread, {len(golden_boxes)} black boxes")
    say(f"candidate: {len(candidate_bits)} register bits, {len(candidate_unread)} unread, "
        f"{len(candidate_boxes)} black boxes")

    # Pair by any shared name, as equiv_make does
    def index(bits):
        table = {}
        for bit, names in bits.items():
            for name in names:
                table[name] = bit
        return table

    golden_names = index(golden_bits)
    candidate_names = index(candidate_bits)
    paired = []
    lonely = []
    excused = []
    for side, bits, unread, others in [("golden", golden_bits, golden_unread, candidate_names),
                                       ("candidate", candidate_bits, candidate_unread, golden_names)]:
        for bit, names in bits.items():
            shared = [name for name in names if name in others]
            if shared:
                if side == "golden":
                    paired.append(shared)
                continue
            (excused if bit in unread else lonely).append((side, preferred(names)))
    for side, unread, bits in [("golden", golden_unread, golden_bits), ("candidate", candidate_unread, candidate_bits)]:
        for name, indices in group_bits([preferred(bits[bit]) for bit in unread]):
            print(f"  unread: {side} {name} {indices}")
    for side, name in sorted(excused):
        print(f"  unread, no partner: {side} {name}")
    say(f"{len(excused)} unread register bits without a partner, let off")
    for side, name in sorted(lonely):
        print(f"  no partner: {side} {name}")

    # Black boxes pair by instance name and kind
    for name in sorted(set(golden_boxes) | set(candidate_boxes)):
        kinds = [boxes[name]["type"] if name in boxes else "missing" for boxes in (golden_boxes, candidate_boxes)]
        if kinds[0] != kinds[1]:
            lonely.append(("box", name))
            print(f"  black box {name}: golden {kinds[0]}, candidate {kinds[1]}")
    if lonely:
        fail(f"{len(lonely)} registers or black boxes without a partner")
    say(f"{len(paired)} register bits and {len(golden_boxes)} black boxes paired by name")
    return paired


def cut_boxes(label, module):
    # Turn each black box into ports of the block, its outputs into inputs
    # and its inputs into outputs. The SAT model of equiv_induct has no
    # black boxes, and ports of one name pair like any other.
    boxes = [name for name, cell in module["cells"].items() if not cell["type"].startswith("$")]
    for name in boxes:
        cell = module["cells"].pop(name)
        for pin, bits in cell["connections"].items():
            port = f"{name}.{pin}"
            if port in module["ports"] or port in module["netnames"]:
                fail(f"{label}: the pin {port} clashes with a net of that name")
            direction = cell["port_directions"].get(pin)
            if direction not in ("input", "output"):
                fail(f"{label}: pin {port} of {cell['type']} has no known direction")
            module["ports"][port] = {"direction": "output" if direction == "input" else "input", "bits": bits}
    return len(boxes)


def hide_other_names(module):
    # Keep the names of registers and ports, so that equiv_make pairs only
    # those. A combinational net of one name in both would be a point of
    # its own, which the claim does not need.
    flops = {bit for cell in module["cells"].values() if cell["type"] in FLIP_FLOPS
             for bit in cell["connections"]["Q"]}
    hidden = 0
    for name in list(module["netnames"]):
        net = module["netnames"][name]
        if name.startswith("$") or name in module["ports"] or flops & set(net["bits"]):
            continue
        module["netnames"]["$gate_proof$" + name] = module["netnames"].pop(name)
        net["hide_name"] = 1
        hidden += 1
    return hidden


def proof_points(module):
    """The names on each $equiv cell's output, and whether it is proven."""
    design = Netlist(module)
    points = []
    for name, cell in module["cells"].items():
        if cell["type"] == "$equiv":
            pins = cell["connections"]
            points.append((design.names.get(pins["Y"][0]) or [name], pins["A"] == pins["B"]))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden-dir", required=True, help="RTL without the new gates")
    parser.add_argument("--candidate-dir", required=True, help="RTL with the new gates")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="vmu")
    args = parser.parse_args()
    start = time.monotonic()
    for directory in (args.golden_dir, args.candidate_dir):
        if not os.path.isdir(directory):
            fail(f"no folder {directory}")
    if shutil.which("yosys") is None:
        fail("no yosys on PATH")

    # Start from an empty work folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(os.path.join(work, "kit_stubs.v"), "w") as stream:
        stream.write(KIT_STUBS)

    # Read both designs
    netlists = {}
    for label, directory in [("golden", args.golden_dir), ("candidate", args.candidate_dir)]:
        netlists[label] = read_design(label, directory, args.top, work)

    # Take the clock gates as enables
    gate_counts = {}
    for label, netlist in netlists.items():
        gate_counts[label] = take_gates_as_enables(label, netlist["modules"][args.top])
    golden = netlists["golden"]["modules"][args.top]
    candidate = netlists["candidate"]["modules"][args.top]

    # Pair the registers
    paired = pair_registers(golden, candidate)

    # Write the two designs as one netlist without black boxes
    for label, module in [("golden", golden), ("candidate", candidate)]:
        say(f"{label}: {cut_boxes(label, module)} black boxes cut at their pins, "
            f"{hide_other_names(module)} combinational nets left unpaired")
        module.get("attributes", {}).pop("top", None)
    merged = os.path.join(work, "pair.json")
    with open(merged, "w") as stream:
        json.dump({"creator": "gate_proof.py", "modules": {"gold": golden, "gate": candidate}}, stream)

    # Prove each pair under the assumption that all pairs hold. An x reads
    # as 0 in both designs, as the SAT model without undef bits takes it.
    script = f"""read_json {merged}
setundef -zero
async2sync
dffunmap
equiv_make gold gate equiv
hierarchy -top equiv
equiv_status
equiv_simple -seq 1
equiv_status
equiv_induct -seq 1
equiv_status
write_json {work}/proof.json
"""
    log = run_yosys(script, work, "proof")
    statuses = re.findall(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) "
                          r"are unproven", open(log).read())
    if len(statuses) != 3:
        fail(f"no summary of equiv_status in {log}")
    if len({total for total, _, _ in statuses}) != 1:
        fail(f"the count of points changed during the proof: {', '.join(total for total, _, _ in statuses)}")
    total, proven, unproven = (int(value) for value in statuses[-1])
    say(f"{total} points, equiv_simple left {statuses[1][2]}, equiv_induct left {unproven}")
    points = proof_points(json.load(open(os.path.join(work, "proof.json")))["modules"]["equiv"])
    if len(points) != total or total == 0:
        fail(f"{len(points)} points in proof.json against {total} in the log")
    covered = {name for names, _ in points for name in names}
    missing = [preferred(names) for names in paired if not covered & set(names)]
    if missing:
        fail(f"{len(missing)} paired registers have no point in the proof, first {missing[0]}")
    open_points = sorted(preferred(names) for names, done in points if not done)
    if len(open_points) != unproven:
        fail(f"{len(open_points)} unproven points in proof.json against {unproven} in the log")
    for name, indices in group_bits(open_points):
        print(f"  unproven: {name} {indices}")
    elapsed = time.monotonic() - start
    taken = gate_counts["candidate"][0]
    say(f"the candidate takes {taken - gate_counts['golden'][0]} gates more than the golden as enables")
    if unproven:
        fail(f"{unproven} of {total} points unproven, first {open_points[0]} ({elapsed:.0f} s)")
    say(f"{total} points proven in {elapsed:.0f} s")
    print(f"gate proof: PASS, {len(paired)} registers paired, {taken} gates taken as enables", flush=True)


if __name__ == "__main__":
    main()
