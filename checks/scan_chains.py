#!/usr/bin/env python3
# Scan chain lengths and polarities for the shift simulation

import argparse
import collections
import csv
import pathlib
import re
import sys

SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
# Flops that the exit load leaves at 0, as an unload of zeros leaves the test hold
HOLD_PREFIX = "u_test_hold."
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.S | re.M)


def read_sequential_cells(kit):
    """Map each sequential master (without its threshold suffix) to its kind, polarity and output."""
    cells = {}
    text = (kit / SEQUENTIAL_MODELS).read_text()
    for name, ports, body in MODULE.findall(text):
        outputs = set(re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M))
        if "altos_latch" in body and "altos_dff" not in body and "GCLK" not in outputs:
            kind = "latch"
        elif "altos_dff" in body:
            kind = "flop"
        else:
            continue
        cells[name] = (kind, outputs == {"QN"}, sorted(outputs)[0])
    return cells


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chains file: chain, position, instance, cell, clock")
    parser.add_argument("--kit", required=True, help="the kit's stdcell model folder")
    parser.add_argument("--ports", type=int, default=24, help="scan_in and scan_out width of the top")
    parser.add_argument("--out", required=True, help="SystemVerilog header to write")
    args = parser.parse_args()

    chains_file = pathlib.Path(args.chains)
    kit = pathlib.Path(args.kit)
    if not chains_file.is_file():
        print(f"scan chains: no chains file {chains_file}")
        return 1
    if not (kit / SEQUENTIAL_MODELS).is_file():
        print(f"scan chains: no sequential models in {kit}")
        return 1
    cells = read_sequential_cells(kit)

    # Read the chains in position order
    rows = collections.defaultdict(list)
    with chains_file.open() as handle:
        reader = csv.DictReader(handle)
        needed = {"chain", "position", "instance", "cell", "clock"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            print(f"scan chains: {chains_file} lacks columns {sorted(needed - set(reader.fieldnames or []))}")
            return 1
        for row in reader:
            rows[int(row["chain"])].append(row)

    # Check the ends and count flops, latches and inversions. Note for each
    # flop the inversions between scan_in and its data input, for the exit load.
    errors = []
    lengths = []
    inverts = []
    loads = []
    holds = []
    latches = 0
    if sorted(rows) != list(range(args.ports)):
        errors.append(f"chains {sorted(rows)} do not match the {args.ports} scan ports")
    for chain in range(args.ports):
        members = sorted(rows.get(chain, []), key=lambda row: int(row["position"]))
        if not members:
            lengths.append(0)
            inverts.append(0)
            loads.append([])
            continue
        positions = [int(row["position"]) for row in members]
        if positions != list(range(len(members))):
            errors.append(f"chain {chain}: positions are not 0 to {len(members) - 1}")
        if members[0]["instance"] != f"scan_in[{chain}]" or members[-1]["instance"] != f"scan_out[{chain}]":
            errors.append(f"chain {chain}: does not run from scan_in[{chain}] to scan_out[{chain}]")
        flops = 0
        inversions = 0
        entering = []
        for row in members[1:-1]:
            master = cells.get(base_name(row["cell"]))
            if master is None:
                errors.append(f"chain {chain}: {row['instance']} is a {row['cell']}, not a flop or latch of the kit")
                continue
            kind, inverting, output = master
            if kind == "flop":
                flops += 1
                value = 0 if row["instance"].startswith(HOLD_PREFIX) else 1
                entering.append(value ^ (inversions % 2))
                if value == 0:
                    holds.append((chain, flops, row["instance"], output, inverting))
            else:
                latches += 1
            inversions += inverting
        lengths.append(flops)
        inverts.append(inversions % 2)
        loads.append(entering)

    if errors:
        for error in errors:
            print(f"scan chains: {error}")
        return 1

    # Give the bit for each shift cycle of the exit load. The flop k places
    # from scan_in takes the bit sent k cycles before the load ends, and the
    # cycles before the chain's first bit send padding ones.
    longest = max(lengths)
    vectors = []
    for entering in loads:
        value = (1 << longest) - 1
        for place, bit in enumerate(entering, start=1):
            if not bit:
                value &= ~(1 << (longest - place))
        vectors.append(f"{longest}'h{value:x}")

    # Check each held flop through its output pin after the exit load
    lines = ["task automatic check_hold_flops(inout int errors);"]
    for chain, place, instance, output, inverting in holds:
        pin = f"dut.\\{instance} .{output}"
        state = f"~{pin}" if inverting else pin
        lines += [
            f"  if ({state} !== 1'b0) begin",
            f'    $display("scan: exit FAILED, {instance} (chain {chain}, flop {place}) holds %b after the exit load, '
            f'expected 0", {state});',
            "    errors++;",
            "  end else begin",
            f'    $display("scan: exit load left {instance} (chain {chain}, flop {place}) at 0");',
            "  end",
        ]
    lines.append("endtask")

    # Write the header
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(
        f"localparam int CHAIN_COUNT = {args.ports};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, inverts))}}};\n"
        f"localparam int LONGEST_CHAIN = {longest};\n"
        f"localparam int HOLD_FLOPS = {len(holds)};\n"
        f"localparam logic [LONGEST_CHAIN-1:0] EXIT_LOAD [CHAIN_COUNT] = '{{{', '.join(vectors)}}};\n"
        + "\n".join(lines) + "\n"
    )
    print(f"scan chains: {len(lengths)} chains of {min(lengths)} to {longest} flops, "
          f"{latches} lockup latches, {sum(inverts)} chains inverting, {len(holds)} test-hold flops, header {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
