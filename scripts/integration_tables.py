#!/usr/bin/env python3
"""Outline, pin and bump tables for integration, from the routed DEF."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources  # noqa: E402
import handoff_check  # noqa: E402

HEADER = ".. Generated from the routed DEF by scripts/integration_tables.py (make integration-tables). Do not edit."

# Interfaces in the order of the interface description, with the number of
# equal slices that a bus is cut into
INTERFACES = [
    ("Core clock and reset", ["clk", "rst_n"], 1),
    ("Dispatch", ["disp_*"], 1),
    ("Store data", ["st_*"], 1),
    ("Register-file drain", ["vrf_*"], 1),
    ("Memory requests, port {k}", ["mreq_*"], 8),
    ("Memory responses, channel {k}", ["mrsp_valid", "mrsp_tag", "mrsp_data", "mrsp_check"], 4),
    ("Response credits", ["mrsp_credit"], 1),
    ("Register ring", ["ring_*"], 1),
    ("Test access port", ["tck", "trst_n", "tms", "tdi", "tdo"], 1),
    ("Scan", ["scan_*"], 1),
]
SUPPLIES = ["VDD", "VSS"]
EDGES = ["North", "South", "West", "East"]


def micron(value):
    return f"{value / 1000:.3f}"


def edge_of(box, width, height):
    """Die edge that a pin shape touches, in nanometres."""
    if box.top >= height:
        return "North"
    if box.bottom <= 0:
        return "South"
    if box.left <= 0:
        return "West"
    if box.right >= width:
        return "East"
    return None


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(pins, width, height):
    """Rows of the pin table by edge: interface, bits, pins, layers, first and last position."""
    buses = {}
    for name, layers in pins.items():
        if name in SUPPLIES:
            continue
        base, bit = split_name(name)
        buses.setdefault(base, {})[bit] = layers
    rows = {edge: [] for edge in EDGES}
    claimed = set()
    for label, patterns, slices in INTERFACES:
        for base in sorted(buses):
            if not any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                continue
            if base in claimed:
                raise ValueError(f"bus {base} matches two interfaces")
            claimed.add(base)
            bits = sorted(buses[base], key=lambda bit: -1 if bit is None else bit)
            size = len(bits) // slices if len(bits) % slices == 0 else None
            if size is None:
                raise ValueError(f"bus {base} of {len(bits)} bits does not split into {slices}")
            for slice_number in range(slices):
                members = bits[slice_number * size:(slice_number + 1) * size]
                places, layers, edges = [], set(), set()
                for bit in members:
                    for layer, region in buses[base][bit].items():
                        box = region.bbox()
                        edge = edge_of(box, width, height)
                        if edge is None:
                            raise ValueError(f"pin {base}[{bit}] lies off the die edge")
                        edges.add(edge)
                        layers.add(layer)
                        along = box.center().x if edge in ("North", "South") else box.center().y
                        places.append(along)
                if len(edges) != 1:
                    raise ValueError(f"bus {base} spreads over the {' and '.join(sorted(edges))} edges")
                if members[0] is None:
                    signal = f"``{base}``"
                elif len(members) == 1:
                    signal = f"``{base}[{members[0]}]``"
                else:
                    signal = f"``{base}[{members[-1]}:{members[0]}]``"
                first = places[0]
                last = places[-1]
                rows[edges.pop()].append((min(places), label.format(k=slice_number), signal, len(members),
                                          ", ".join(sorted(layers, key=lambda name: int(name[1:]))),
                                          micron(first), micron(last)))
    left = sorted(set(buses) - claimed)
    if left:
        raise ValueError(f"buses in no interface: {' '.join(left)}")
    return rows


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def outline(text, keepouts, halo, pins, scale, origin):
    """Die, core and keep-out, and the supply straps."""
    die = [int(value) for value in re.search(
        r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                        text, re.M):
        rows.append((int(x), int(y), int(x) + int(count) * int(step)))
    if not rows:
        raise ValueError("the DEF has no rows")
    row_height = sorted({y for _, y, _ in rows})[1] - sorted({y for _, y, _ in rows})[0]
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(end for _, _, end in rows), max(y for _, y, _ in rows) + row_height)
    table = [["Die, lower left corner (origin of the DEF and the LEF)", f"({micron((die[0] - origin[0]) * scale)}, {micron((die[1] - origin[1]) * scale)})"],
             ["Die, upper right corner", f"({micron((die[2] - origin[0]) * scale)}, {micron((die[3] - origin[1]) * scale)})"],
             ["Die size", f"{micron((die[2] - die[0]) * scale)} x {micron((die[3] - die[1]) * scale)}"],
             ["Core (cell rows)", f"x {micron((core[0] - origin[0]) * scale)} to {micron((core[2] - origin[0]) * scale)}, "
                                  f"y {micron((core[1] - origin[1]) * scale)} to {micron((core[3] - origin[1]) * scale)}"]]
    sizes = sorted({(layer, region.bbox().width(), region.bbox().height())
                    for name, layers in pins.items() if name not in SUPPLIES for layer, region in layers.items()},
                   key=lambda size: (int(size[0][1:]), size[1:]))
    table.append(["Signal pin shapes, width x height", ", ".join(f"{layer} {micron(width)} x {micron(height)}"
                                                                for layer, width, height in sizes)])
    for box in keepouts:
        table.append(["Keep-out", f"x {box[0] + halo:.3f} to {box[2] - halo:.3f}, "
                                  f"y {box[1] + halo:.3f} to {box[3] - halo:.3f}"])
        table.append([f"Keep-out with its {halo:g} um halo", f"x {box[0]:.3f} to {box[2]:.3f}, "
                                                           f"y {box[1]:.3f} to {box[3]:.3f}"])
    for net in SUPPLIES:
        shapes = []
        for layer, region in pins.get(net, {}).items():
            for polygon in region.each():
                box = polygon.bbox()
                shapes.append((layer, box))
        if not shapes:
            raise ValueError(f"no {net} pin")
        shapes.sort(key=lambda shape: shape[1].left)
        layers = sorted({layer for layer, _ in shapes})
        centres = [box.center().x for _, box in shapes]
        steps = sorted({b - a for a, b in zip(centres, centres[1:])})
        widths = sorted({box.width() for _, box in shapes})
        step_text = f" every {micron(steps[0])} um" if len(steps) == 1 else ""
        table.append([f"``{net}`` pins", f"{len(shapes)} straps on {', '.join(layers)}, "
                      f"{'/'.join(micron(width) for width in widths)} um wide, y {micron(shapes[0][1].bottom)} to "
                      f"{micron(shapes[0][1].top)}, centres x {micron(centres[0])} to {micron(centres[-1])}{step_text}"])
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale
    return list_table("Outline (um)", ["Item", "Value"], table, [45, 55]), width, height


def bump_table(width, height):
    sites = bump_sources.bump_sites(width / 1000, height / 1000)
    columns = sorted({x for x, _, _ in sites})
    rows = []
    for y in sorted({y for _, y, _ in sites}, reverse=True):
        nets = {x: net for x, site_y, net in sites if site_y == y}
        rows.append([f"{y:.2f}"] + [f"``{nets[x]}``" if x in nets else "" for x in columns])
    header = ["y (um)"] + [f"x = {x:.2f}" for x in columns]
    title = (f"Bump sites, {bump_sources.BUMP_SIZE:g} um landings on a {bump_sources.BUMP_PITCH:g} um "
             f"checkerboard")
    return list_table(title, header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--halo", type=float, required=True, help="keep-out halo, um")
    parser.add_argument("--output", required=True, help="folder for outline.rst, pins.rst and bumps.rst")
    arguments = parser.parse_args()

    try:
        with open(arguments.def_file) as handle:
            text = handle.read()
        scale, origin, sections = handoff_check.def_sections(arguments.def_file)
        pins = handoff_check.def_pins(scale, origin, sections["PINS"])
        keepouts = handoff_check.def_keepouts(arguments.def_file)
        outline_text, width, height = outline(text, keepouts, arguments.halo, pins, scale, origin)
        rows = pin_rows(pins, width, height)
        pin_text = []
        for edge in EDGES:
            if not rows[edge]:
                continue
            along = "x" if edge in ("North", "South") else "y"
            table_rows = [list(row[1:]) for row in sorted(rows[edge])]
            pin_text.append(list_table(f"{edge} edge, positions in um along {along}",
                                       ["Interface", "Bits", "Pins", "Layers", "First bit", "Last bit"],
                                       table_rows, [30, 22, 8, 12, 14, 14]))
        files = {"outline.rst": outline_text, "pins.rst": "\n".join(pin_text), "bumps.rst": bump_table(width, height)}
    except (OSError, ValueError, handoff_check.CheckError) as error:
        print(f"Integration tables: FAIL {error}")
        return 1
    os.makedirs(arguments.output, exist_ok=True)
    for name, body in files.items():
        path = os.path.join(arguments.output, name)
        with open(path, "w") as handle:
            handle.write(f"{HEADER}\n\n{body}")
        print(f"Integration tables: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
