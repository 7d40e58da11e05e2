#!/usr/bin/env python3
# Scan chain lengths and polarities for the shift simulation

import argparse
import collections
import csv
import pathlib
import re
import sys

SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.S | re.M)


def read_sequential_cells(kit):
    """Map each sequential master (without its threshold suffix) to its kind and polarity."""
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
        cells[name] = (kind, outputs == {"QN"})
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

    # Check the ends and count flops, latches and inversions
    errors = []
    lengths = []
    inverts = []
    latches = 0
    if sorted(rows) != list(range(args.ports)):
        errors.append(f"chains {sorted(rows)} do not match the {args.ports} scan ports")
    for chain in range(args.ports):
        members = sorted(rows.get(chain, []), key=lambda row: int(row["position"]))
        if not members:
            lengths.append(0)
            inverts.append(0)
            continue
        positions = [int(row["position"]) for row in members]
        if positions != list(range(len(members))):
            errors.append(f"chain {chain}: positions are not 0 to {len(members) - 1}")
        if members[0]["instance"] != f"scan_in[{chain}]" or members[-1]["instance"] != f"scan_out[{chain}]":
            errors.append(f"chain {chain}: does not run from scan_in[{chain}] to scan_out[{chain}]")
        flops = 0
        inversions = 0
        for row in members[1:-1]:
            master = cells.get(base_name(row["cell"]))
            if master is None:
                errors.append(f"chain {chain}: {row['instance']} is a {row['cell']}, not a flop or latch of the kit")
                continue
            kind, inverting = master
            if kind == "flop":
                flops += 1
            else:
                latches += 1
            inversions += inverting
        lengths.append(flops)
        inverts.append(inversions % 2)

    if errors:
        for error in errors:
            print(f"scan chains: {error}")
        return 1

    # Write the header
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(
        f"localparam int CHAIN_COUNT = {args.ports};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, inverts))}}};\n"
        f"localparam int LONGEST_CHAIN = {max(lengths)};\n"
    )
    print(f"scan chains: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{latches} lockup latches, {sum(inverts)} chains inverting, header {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
