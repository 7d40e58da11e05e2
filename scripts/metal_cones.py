#!/usr/bin/env python3
"""Changed cones of a metal revision, as a module for mapping onto spare cells."""

import argparse
import json
import re
import sys

from eco_netlist import Netlist, Simulator, read_liberty, register_key

WIDTH = 8192


def strong(value, width):
    ones = bin(value).count("1")
    return 0 < ones < width


def verilog_expression(function, pins):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pins[match.group(1)], text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed netlist of the spare base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the revision's RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="registers whose next state the revision changes")
    parser.add_argument("--max-registers", type=int, default=40)
    parser.add_argument("--exhaustive-inputs", type=int, default=20,
                        help="most inputs of a net that the cone may stop at")
    parser.add_argument("--verilog", required=True, help="module of the cones to write")
    parser.add_argument("--json", required=True, help="the module's ports and their layout nets")
    parser.add_argument("--ports", required=True, help="the same as Tcl lists, for timing")
    args = parser.parse_args()

    # Read the libraries and both netlists
    cells = read_liberty(args.liberty)
    base = Netlist(args.base, cells)
    new = Netlist(args.new, cells)
    print(f"metal cones: base {len(base.instances)} instances, new {len(new.instances)}", flush=True)

    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is not None and cell.kind == "flop":
                found[register_key(name.replace("\\", ""))] = name
        return found

    base_registers = registers(base)
    new_registers = registers(new)
    seeds = {}
    variables = {}
    base_sim = Simulator(base, WIDTH, seeds, variables)
    new_sim = Simulator(new, WIDTH, seeds, variables)

    # A metal revision makes no register, so both netlists hold the same
    # ones, spares aside
    missing = sorted(set(new_registers) - set(base_registers))
    if missing:
        raise SystemExit(f"metal cones: FAIL registers of the revision that the layout lacks: {', '.join(missing[:5])}")

    # Take the listed registers and any other whose next state differs in
    # the random patterns
    listed = set()
    for line in open(args.registers):
        pattern = line.split("#")[0].strip()
        if not pattern:
            continue
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = [key for key in new_registers if expression.match(key)]
        if not matches:
            raise SystemExit(f"metal cones: FAIL {pattern} matches no register of the revision")
        listed.update(matches)
    changed = []
    for key, name in sorted(new_registers.items()):
        new_d = new.instances[name][1].get("D")
        base_d = base.instances[base_registers[key]][1].get("D")
        if key in listed or new_sim.value(new_d) != base_sim.value(base_d):
            changed.append(key)
    unlisted = sorted(set(changed) - listed)
    print(f"metal cones: {len(changed)} registers with a new next state, {len(unlisted)} of them unlisted", flush=True)
    for key in unlisted:
        print(f"metal cones: unlisted {key}")
    if unlisted or len(changed) > args.max_registers:
        raise SystemExit("metal cones: FAIL the change reaches registers that the list does not name")

    # Outputs must not change other than through the changed registers
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if new_sim.value(new.resolve(port)) != base_sim.value(base.resolve(port)):
            raise SystemExit(f"metal cones: FAIL output {port} differs, which no register's cone explains")

    # Index the layout's logic nets by value and by the registers and inputs
    # that they read; a cone stops at a net that agrees in both
    by_value = {}
    for net, (instance, pin) in sorted(base.driver.items()):
        if instance == "" or instance.startswith("spare_"):
            continue
        cell = base.cell_of(instance)
        if cell is None or cell.kind == "gate":
            continue
        value = base_sim.value(net)
        if not strong(value, WIDTH):
            continue
        kind = 2 if cell.name.startswith(("BUF", "HB")) else 1 if cell.name.startswith("INV") else 0
        rank = (kind, len(base.loads.get(net, [])))
        key = (value, base_sim.support(net))
        if key not in by_value or rank < by_value[key][0]:
            by_value[key] = (rank, net)

    # Random values can miss a difference that needs many inputs at once,
    # such as a register address that decodes to zero. A cone therefore
    # stops at a layout net only where every value of the inputs that the
    # two nets read gives the same result.
    keys = {bit: key for key, bit in variables.items()}

    def proven(new_net, base_net, support):
        bits = [bit for bit in range(support.bit_length()) if support >> bit & 1]
        if len(bits) > args.exhaustive_inputs:
            return False
        width = 1 << len(bits)
        patterns = {}
        for index, bit in enumerate(bits):
            length = 1 << index
            value = ((1 << length) - 1) << length
            period = 2 * length
            while period < width:
                value |= value << period
                period *= 2
            patterns[keys[bit]] = value & ((1 << width) - 1)
        first = Simulator(new, width, dict(patterns), variables)
        second = Simulator(base, width, dict(patterns), variables)
        return first.value(new_net) == second.value(base_net)

    # Copy each changed register's cone down to nets that the layout has
    inputs = {}
    mapped = {}
    gates = []

    def boundary(net):
        if net not in inputs:
            inputs[net] = f"layout_{len(inputs)}"
        return inputs[net]

    def copy(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in mapped:
                stack.pop()
                continue
            if net.startswith("1'b"):
                mapped[net] = net
                stack.pop()
                continue
            source = new.driver.get(net)
            instance, pin = source if source else (None, None)
            cell = new.cell_of(instance) if instance else None
            if cell is not None and cell.kind == "flop":
                base_pins = base.instances[base_registers[register_key(instance.replace("\\", ""))]][1]
                mapped[net] = boundary(base_pins[pin])
                stack.pop()
                continue
            value = new_sim.value(net)
            key = (value, new_sim.support(net))
            if strong(value, WIDTH) and key in by_value and proven(net, by_value[key][1], key[1]):
                mapped[net] = boundary(by_value[key][1])
                stack.pop()
                continue
            if instance == "" or cell is None or cell.kind != "logic":
                raise SystemExit(f"metal cones: FAIL the layout has no net for {net} ({instance})")
            master, pins = new.instances[instance]
            needed = [pins[name] for name in cell.inputs if name in pins and pins[name] not in mapped]
            if needed:
                stack += needed
                continue
            wire = f"cone_{len(gates)}"
            names = {name: mapped[pins[name]] for name in cell.inputs if name in pins}
            gates.append((wire, verilog_expression(cell.outputs[pin], names), instance))
            mapped[net] = wire
            stack.pop()

    outputs = {}
    for key in changed:
        name = new_registers[key]
        copy(new.instances[name][1]["D"])
        outputs[f"next_{len(outputs)}"] = {"register": base_registers[key], "pin": "D",
                                           "net": mapped[new.instances[name][1]["D"]]}
    print(f"metal cones: {len(gates)} gates copied from the revision's netlist, {len(inputs)} layout nets read",
          flush=True)

    # Write the module and its port map
    with open(args.verilog, "w") as handle:
        handle.write("// Generated by scripts/metal_cones.py\n")
        ports = list(inputs.values()) + list(outputs)
        handle.write(f"module metal_cones ({', '.join(ports)});\n")
        for port in inputs.values():
            handle.write(f"  input {port};\n")
        for port in outputs:
            handle.write(f"  output {port};\n")
        for wire, _, _ in gates:
            handle.write(f"  wire {wire};\n")
        for wire, expression, _ in gates:
            handle.write(f"  assign {wire} = {expression};\n")
        for port, item in outputs.items():
            handle.write(f"  assign {port} = {item['net']};\n")
        handle.write("endmodule\n")
    with open(args.json, "w") as handle:
        json.dump({"inputs": {port: net for net, port in inputs.items()},
                   "outputs": {port: {"register": item["register"], "pin": item["pin"]}
                               for port, item in outputs.items()},
                   "registers": changed}, handle, indent=1)
    with open(args.ports, "w") as handle:
        handle.write("# Generated by scripts/metal_cones.py\n")
        handle.write("set cone_inputs {\n")
        for net, port in inputs.items():
            handle.write(f"  {{{port} {{{net}}}}}\n")
        handle.write("}\nset cone_outputs {\n")
        for port, item in outputs.items():
            handle.write(f"  {{{port} {{{item['register']}}} {item['pin']}}}\n")
        handle.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
