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


def lef_sections(lines):
    """Each PIN's lines, and the obstruction's shapes by layer."""
    sections = {}
    name = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = f"pin {words[1]}"
        elif words[0] == "OBS":
            name = "obstruction"
        elif words[0] == "END" and len(words) > 1 and name and name.endswith(words[1]):
            name = None
            continue
        elif words[0] == "END" and name == "obstruction":
            name = None
            continue
        if name == "obstruction":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                sections.setdefault(f"obstruction on {layer}", []).append(line.strip())
        elif name:
            sections.setdefault(name, []).append(line.strip())
    return sections


def liberty_arcs(path):
    """Each pin's timing tables as values at their index points, keyed by pin, timing group, related pin,
    kind and table."""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        indices = {}
        for number, values in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body):
            indices[number] = [float(value) for value in values.split(",")]
        templates[name] = indices
    arcs = {}
    pin = related = kind = None
    group = 0
    table = template = None
    numbers = []
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match:
            pin = match.group(1)
            related = kind = None
            group = 0
        if stripped.startswith("timing()") or stripped.startswith("timing ()"):
            group += 1
            related = kind = None
        match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?", stripped)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*\"?(\w+)\"?", stripped)
        if match:
            kind = match.group(1)
        match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                         r"\s*\(\s*(\w*)\s*\)", stripped)
        if match:
            table, template = match.groups()
            numbers = []
            continue
        if table is None:
            continue
        if stripped.startswith("values") or numbers:
            body = stripped[6:] if stripped.startswith("values") else stripped
            numbers += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", body)]
            if stripped.endswith(");"):
                indices = templates.get(template, {})
                first = indices.get("1", [0.0])
                second = indices.get("2", [0.0])
                points = {}
                for row, one in enumerate(first):
                    for column, two in enumerate(second):
                        index = row * len(second) + column
                        if index < len(numbers):
                            points[(one, two)] = numbers[index]
                arcs[(pin, related, f"{kind or 'combinational'} {group}", table)] = points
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
        old, new = (lef_sections(lef_body(path)) for path in args.lef)
        for section in sorted(set(old) | set(new)):
            if old.get(section) == new.get(section):
                continue
            before, after = set(old.get(section, [])), set(new.get(section, []))
            print(f"LEF: {section}: {len(after - before)} shapes added and {len(before - after)} taken away")
        same = sum(1 for section in set(old) & set(new) if old[section] == new[section])
        print(f"LEF: {same} of {len(set(old) | set(new))} sections (pins, and the obstruction of each layer) "
              f"are the same in {args.lef[0]} and {args.lef[1]}")

    # Timing models: every arc's tables, value by value
    for old_path, new_path in args.liberty:
        old, new = liberty_arcs(old_path), liberty_arcs(new_path)
        missing = sorted(set(old) ^ set(new), key=str)
        if missing:
            print(f"Liberty: {len(missing)} arcs are in only one of {old_path} and {new_path}, such as {missing[0]}")
        differences = []
        for key in sorted(set(old) & set(new), key=str):
            common = set(old[key]) & set(new[key])
            largest = max((abs(old[key][point] - new[key][point]) for point in common), default=0.0)
            if largest > 0:
                differences.append((largest, key))
        differences.sort(key=lambda item: (item[0], str(item[1])), reverse=True)
        pins = sorted({key[0] for _, key in differences})
        print(f"Liberty: {new_path} against {old_path}: {len(set(old) & set(new))} tables compared at the index "
              f"points that both have, {len(differences)} differ, on {len(pins)} pins")
        for bound in (1.0, 5.0):
            beyond = [key for largest, key in differences if largest > bound]
            print(f"Liberty: {len(beyond)} tables on {len({key[0] for key in beyond})} pins differ by more than "
                  f"{bound:g} in the file's time unit")
        for largest, (pin, related, kind, table) in differences[:args.show]:
            print(f"  {pin} from {related} {kind} {table}: largest change {largest:.4g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
