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


def lef_macro(path, cell):
    """Signal pins with directions, and obstruction regions by layer, in database units."""
    text = read_text(path)
    match = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no macro {cell}")
    body = match.group(1)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = direction.group(1).lower() if direction else "none"
    regions = {}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        layer = None
        for statement in obstruction.group(1).split(";"):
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
                continue
            regions.setdefault(layer, db.Region()).insert(shape)
    return pins, regions


def check_lef(arguments):
    top, ports = netlist_ports(arguments.netlist)
    pins, regions = lef_macro(arguments.lef, top)
    compare_ports("lef", ports, pins, "LEF")
    for box in def_keepouts(arguments.def_file):
        area = db.Region(db.Box(*[round(value * 1000) for value in box]))
        label = " ".join(f"{value:.3f}" for value in box)
        for layer in SIGNAL_LAYERS:
            uncovered = area - regions.get(layer, db.Region())
            if not uncovered.is_empty():
                raise CheckError(f"{layer} leaves {uncovered.area() / 1e6:.3f} um2 of the keep-out at {label} unobstructed")
        report("lef", f"M1 to M7 obstruct the keep-out at {label} um")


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
