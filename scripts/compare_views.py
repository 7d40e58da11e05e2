#!/usr/bin/env python3
"""Differences between two releases' abstracts and timing models, pin by pin"""

import argparse
import re
import sys


def lef_body(path):
    """The LEF's lines from its MACRO statement on, without comments."""
    lines = [line.rstrip() for line in open(path) if not line.lstrip().startswith("#")]
    start = next((index for index, line in enumerate(lines) if line.startswith("MACRO")), None)
    if start is None:
        raise SystemExit(f"compare views: FAIL {path} has no MACRO")
    return lines[start:]


def liberty_arcs(path):
    """Each pin's timing tables, as lists of numbers, keyed by pin, related pin, kind and table."""
    arcs = {}
    pin = related = kind = None
    table = None
    text = open(path).read()
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match:
            pin = match.group(1)
            related = kind = None
        match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?", stripped)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*\"?(\w+)\"?", stripped)
        if match:
            kind = match.group(1)
        match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(",
                         stripped)
        if match:
            table = match.group(1)
        if table and stripped.startswith("values"):
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", stripped[6:])]
            key = (pin, related, kind or "combinational", table)
            arcs.setdefault(key, []).extend(numbers)
            if stripped.endswith(");"):
                table = None
        elif table and arcs.get((pin, related, kind or "combinational", table)) is not None and "values" not in stripped:
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", stripped)]
            arcs[(pin, related, kind or "combinational", table)].extend(numbers)
            if stripped.endswith(");"):
                table = None
    if not arcs:
        raise SystemExit(f"compare views: FAIL no timing tables in {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("OLD", "NEW"))
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("OLD", "NEW"), default=[])
    parser.add_argument("--show", type=int, default=10, help="largest differences to list")
    args = parser.parse_args()

    # Abstract: pins, shapes and obstructions
    if args.lef:
        old, new = (lef_body(path) for path in args.lef)
        changed = [line for line in new if line not in set(old)] + [line for line in old if line not in set(new)]
        if old == new:
            print(f"LEF: {args.lef[1]} has the same pins, shapes and obstructions as {args.lef[0]}")
        else:
            print(f"LEF: {len(changed)} lines differ between {args.lef[0]} and {args.lef[1]}")
            for line in changed[:args.show]:
                print(f"  {line.strip()}")

    # Timing models: every arc's tables, value by value
    for old_path, new_path in args.liberty:
        old, new = liberty_arcs(old_path), liberty_arcs(new_path)
        missing = sorted(set(old) ^ set(new))
        if missing:
            print(f"Liberty: {len(missing)} arcs are in only one of {old_path} and {new_path}, such as {missing[0]}")
        differences = []
        for key in sorted(set(old) & set(new)):
            if len(old[key]) != len(new[key]):
                differences.append((float("inf"), key))
                continue
            largest = max((abs(a - b) for a, b in zip(old[key], new[key])), default=0.0)
            if largest > 0:
                differences.append((largest, key))
        differences.sort(reverse=True)
        pins = sorted({key[0] for _, key in differences})
        print(f"Liberty: {new_path} against {old_path}: {len(set(old) & set(new))} arcs, "
              f"{len(differences)} differ, on {len(pins)} pins")
        for largest, (pin, related, kind, table) in differences[:args.show]:
            print(f"  {pin} from {related} {kind} {table}: largest change {largest:.4g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
