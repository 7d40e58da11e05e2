#!/usr/bin/env python3
"""Hand-off view checks."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]


class CheckError(Exception):
    pass


def report(name, message):
    print(f"Hand-off check {name}: {message}", flush=True)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path} is missing or empty")
    with open(path, errors="replace") as handle:
        return handle.read()


def expand(name, bounds):
    if bounds is None:
        return [name]
    first, last = int(bounds[0]), int(bounds[1])
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def netlist_ports(path):
    """Top module name and its port bits with directions."""
    text = read_text(path)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
        modules[match.group(1)] = match.group(2)
    if not modules:
        raise CheckError(f"{path} has no module")
    tops = [name for name in modules
            if not any(re.search(rf"^\s*\\?{re.escape(name)}\s", body, re.M)
                       for other, body in modules.items() if other != name)]
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top modules: {' '.join(tops)}")
    top = tops[0]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(modules[top]):
        bounds = (high, low) if high else None
        for name in names.split(","):
            for bit in expand(name.strip().lstrip("\\"), bounds):
                ports[bit] = direction
    if not ports:
        raise CheckError(f"{path} declares no port in module {top}")
    return top, ports


def compare_ports(name, expected, found, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(port for port in set(expected) & set(found) if expected[port] != found[port])
    problems = []
    if missing:
        problems.append(f"{len(missing)} ports missing from the {what} (first {' '.join(missing[:5])})")
    if extra:
        problems.append(f"{len(extra)} ports in the {what} that the netlist lacks (first {' '.join(extra[:5])})")
    if turned:
        problems.append(f"{len(turned)} ports with another direction in the {what} (first {' '.join(turned[:5])})")
    if problems:
        raise CheckError("; ".join(problems))
    report(name, f"all {len(expected)} ports of the netlist are in the {what}")


def def_keepouts(path):
    """Hard placement blockages of a DEF, in microns."""
    units = None
    boxes = []
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside and "PLACEMENT" in line and "SOFT" not in line and "PARTIAL" not in line:
                numbers = [int(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                boxes.append(tuple(value / units for value in numbers[:4]))
    if not boxes:
        raise CheckError(f"{path} has no placement blockage for the keep-out")
    return boxes


def lef_shapes(body):
    """Rectangles and polygons of a LEF PORT or OBS body, as regions by layer."""
    regions = {}
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            continue
        numbers = [round(float(value) * 1000) for value in words[1:] if re.match(r"-?[\d.]+$", value)]
        if words[0] == "RECT" and len(numbers) == 4:
            shape = db.Region(db.Box(*numbers))
        elif words[0] == "POLYGON" and len(numbers) >= 6:
            points = [db.Point(numbers[at], numbers[at + 1]) for at in range(0, len(numbers) - 1, 2)]
            shape = db.Region(db.Polygon(points))
        else:
            raise CheckError(f"unread LEF statement: {' '.join(words)[:80]}")
        regions.setdefault(layer, db.Region()).insert(shape)
    return regions


def lef_macro(path, cell):
    """Pins with their use, direction and shapes, and obstruction regions by
    layer, in database units."""
    text = read_text(path)
    match = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no macro {cell}")
    body = match.group(1)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        ports = "".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin.group(2), re.M | re.S))
        pins[pin.group(1)] = {"use": use.group(1).lower() if use else "signal",
                              "direction": direction.group(1).lower() if direction else "none",
                              "shapes": lef_shapes(ports)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    regions = lef_shapes(obstruction.group(1)) if obstruction else {}
    return pins, regions


def def_sections(path):
    """Units, die origin, and the text of the PINS, SPECIALNETS and NETS sections of a DEF."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    sections = {}
    for name in ("PINS", "SPECIALNETS", "NETS"):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not found:
            raise CheckError(f"{path} has no {name} section")
        sections[name] = found.group(1)
    scale = 1000 / int(units.group(1))
    return scale, (int(die.group(1)), int(die.group(2))), sections


def orient(x, y, orientation):
    """A pin shape's point turned as the DEF orientation says."""
    turns = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
             "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
    if orientation not in turns:
        raise CheckError(f"unknown pin orientation {orientation}")
    return turns[orientation]


def def_pins(scale, origin, section):
    """Pin shapes by name and layer, from the die's lower left corner, in nanometres."""
    pins = {}
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        ports = [[]]
        placements = [None]
        at = 2
        while at < len(words):
            keyword = words[at + 1] if words[at] == "+" and at + 1 < len(words) else None
            if keyword == "PORT":
                if ports[-1] or placements[-1]:
                    ports.append([])
                    placements.append(None)
                at += 2
            elif keyword == "LAYER":
                numbers = [int(value) for value in words[at + 3:at + 13] if re.match(r"-?\d+$", value)][:4]
                ports[-1].append((words[at + 2], numbers))
                at += 3
            elif keyword in ("FIXED", "PLACED", "COVER"):
                placements[-1] = (int(words[at + 3]), int(words[at + 4]), words[at + 6])
                at += 7
            elif keyword in ("POLYGON", "VIA"):
                raise CheckError(f"pin {name}: {keyword} shapes are not read by this check")
            else:
                at += 1
        shapes = pins.setdefault(name, {})
        for port, placement in zip(ports, placements):
            if not port:
                continue
            if placement is None:
                raise CheckError(f"pin {name} has a port without a location")
            x, y, orientation = placement
            for layer, (x1, y1, x2, y2) in port:
                corners = [orient(x1, y1, orientation), orient(x2, y2, orientation)]
                xs = [round((x + dx - origin[0]) * scale) for dx, _ in corners]
                ys = [round((y + dy - origin[1]) * scale) for _, dy in corners]
                box = db.Box(min(xs), min(ys), max(xs), max(ys))
                shapes.setdefault(layer, db.Region()).insert(box)
    if not pins:
        raise CheckError("the DEF has no pins")
    return pins


def def_special_shapes(scale, origin, section, layers):
    """Special-net stripes on the given layers, by layer, in nanometres."""
    regions = {}
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    for layer, width, x1, y1, x2, y2 in pattern.findall(section):
        if layer not in layers:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2, half = int(x1), int(y1), int(x2), int(y2), int(width) // 2
        if y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        elif x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            raise CheckError(f"a diagonal special wire on {layer}")
        box = db.Box(*[round((value - origin[index % 2]) * scale) for index, value in enumerate(box)])
        regions.setdefault(layer, db.Region()).insert(box)
    return regions


def region_text(region):
    box = region.bbox()
    return f"({box.left / 1000:.3f}, {box.bottom / 1000:.3f}) to ({box.right / 1000:.3f}, {box.top / 1000:.3f}) um"


def check_lef(arguments):
    top, ports = netlist_ports(arguments.netlist)
    pins, regions = lef_macro(arguments.lef, top)
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("power", "ground")}
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("power", "ground"))
    problems = []

    # Signal pins against the netlist
    try:
        compare_ports("lef", ports, signals, "LEF")
    except CheckError as error:
        problems.append(str(error))

    # Pin names, layers and shapes against the DEF
    scale, origin, sections = def_sections(arguments.def_file)
    placed = def_pins(scale, origin, sections["PINS"])
    for name in sorted(set(placed) ^ set(pins)):
        problems.append(f"pin {name} is only in the {'DEF' if name in placed else 'LEF'}")
    moved = []
    for name in sorted(set(placed) & set(pins)):
        lef_layers, def_layers = pins[name]["shapes"], placed[name]
        for layer in sorted(set(lef_layers) | set(def_layers)):
            difference = lef_layers.get(layer, db.Region()) ^ def_layers.get(layer, db.Region())
            if not difference.is_empty():
                moved.append(f"{name} on {layer} at {region_text(difference)}")
    if moved:
        problems.append(f"{len(moved)} pin shapes differ from the DEF in layer or place (first {'; '.join(moved[:3])})")
    else:
        report("lef", f"all {len(placed)} pins match the DEF in name, layer and place")

    # Keep-out and halo closed on M1 to M7
    for box in def_keepouts(arguments.def_file):
        area = db.Region(db.Box(*[round(value * 1000) for value in box]))
        label = " ".join(f"{value:.3f}" for value in box)
        open_layers = [layer for layer in SIGNAL_LAYERS if not (area - regions.get(layer, db.Region())).is_empty()]
        if open_layers:
            problems.append(f"{' '.join(open_layers)} {'leave' if len(open_layers) > 1 else 'leaves'} part of the keep-out and halo at {label} um unobstructed")
        else:
            report("lef", f"M1 to M7 obstruct the keep-out and halo at {label} um")

    # M8 and M9 for the supply alone
    on_top = [f"{name} on {layer}" for name in signals for layer in pins[name]["shapes"] if layer in SUPPLY_LAYERS]
    if on_top:
        problems.append(f"{len(on_top)} signal pins on M8 or M9 (first {', '.join(on_top[:3])})")
    routed = sorted(set(re.findall(r"(?:ROUTED|NEW)\s+(M8|M9)\s", sections["NETS"])))
    if routed:
        problems.append(f"the DEF routes signal nets on {' and '.join(routed)}")
    if not supplies:
        problems.append("the LEF has no supply pin")
    straps = def_special_shapes(scale, origin, sections["SPECIALNETS"], SUPPLY_LAYERS)
    for layer in SUPPLY_LAYERS:
        if layer not in straps:
            problems.append(f"the DEF has no supply stripe on {layer}")
            continue
        covered = regions.get(layer, db.Region()).dup()
        for name in supplies:
            covered += pins[name]["shapes"].get(layer, db.Region())
        uncovered = straps[layer] - covered
        if not uncovered.is_empty():
            problems.append(f"supply stripes on {layer} at {region_text(uncovered)} are neither pin nor obstruction in the LEF")
    if not on_top and not routed and supplies:
        report("lef", f"M8 and M9 carry only the supply: pins {' and '.join(supplies)}, and obstructions over its stripes")

    if problems:
        for problem in problems[:-1]:
            report("lef", f"FAIL {problem}")
        raise CheckError(problems[-1])


def check_liberty(arguments):
    top, ports = netlist_ports(arguments.netlist)
    read_text(arguments.liberty)
    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "ports.txt")
        environment = dict(os.environ, HANDOFF_LIBERTY=os.path.abspath(arguments.liberty),
                           HANDOFF_CELL=top, HANDOFF_PORTS=listing)
        command = [arguments.sta, "-no_init", "-no_splash", "-exit", arguments.ports_script]
        try:
            run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"OpenSTA did not run: {error}")
        output = run.stdout + run.stderr
        errors = [line for line in output.splitlines() if re.search(r"\bError\b|FAIL", line)]
        if run.returncode != 0 or errors or not os.path.isfile(listing):
            raise CheckError(f"OpenSTA could not read {arguments.liberty}: {' | '.join(errors[-3:]) or output[-300:]}")
        with open(listing) as handle:
            found = dict(line.split() for line in handle if line.strip())
    report("liberty", f"{arguments.liberty} reads in OpenSTA")
    compare_ports("liberty", ports, found, "Liberty cell")


def spef_design(path):
    """Design name and port bits with directions of a SPEF file."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path} is missing or empty")
    design = None
    names = {}
    ports = {}
    section = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = directions.get(words[1], words[1])
    if design is None:
        raise CheckError(f"{path} has no *DESIGN line")
    return design, ports


def check_design(arguments):
    top, ports = netlist_ports(arguments.netlist)
    design, spef_ports = spef_design(arguments.spef)
    if design != top:
        raise CheckError(f"the netlist's top module is {top} and the SPEF's design is {design}")
    report("design", f"netlist and SPEF both name the design {top}")
    compare_ports("design", ports, spef_ports, "SPEF")


def check_sdc(arguments):
    for path in arguments.sdc:
        lines = read_text(path).splitlines()
        if "generated by" not in lines[0]:
            raise CheckError(f"{path} does not say in its first line that it is generated")
        for number, line in enumerate(lines, 1):
            if re.match(r"\s*source\s", line) or re.search(r"mean_(clock_)?arrival", line):
                raise CheckError(f"{path}:{number} still needs another file: {line.strip()}")
        report("sdc", f"{path} stands alone")


def check_views(arguments):
    missing = [path for path in arguments.views if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        raise CheckError(f"{len(missing)} views missing: {' '.join(missing)}")
    report("views", f"all {len(arguments.views)} views are present")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="check", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--netlist", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--sta", default="sta")
    liberty.add_argument("--ports-script", default=os.path.join(os.path.dirname(__file__), "handoff_liberty_ports.tcl"))
    design = commands.add_parser("design")
    design.add_argument("--netlist", required=True)
    design.add_argument("--spef", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("sdc", nargs="+")
    views = commands.add_parser("views")
    views.add_argument("views", nargs="+")
    arguments = parser.parse_args()
    checks = {"lef": check_lef, "liberty": check_liberty, "design": check_design,
              "sdc": check_sdc, "views": check_views}
    try:
        checks[arguments.check](arguments)
    except CheckError as error:
        report(arguments.check, f"FAIL {error}")
        return 1
    report(arguments.check, "PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
