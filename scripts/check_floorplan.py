#!/usr/bin/env python3
"""Floorplan and scan check of a placed or routed DEF."""

import argparse
import csv
import fractions
import glob
import os
import re
import sys
import tomllib

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGES = {
    "north": ("mreq_", "mrsp_"),
    "south": ("disp_", "st_", "vrf_", "clk", "rst_n"),
    "west": ("ring_", "tck", "trst_n", "tms", "tdi", "tdo", "scan_"),
}
# Pin layers of each edge unless the settings give PIN_EDGE_LAYERS
PIN_LAYERS = {"north": "M5 M7", "south": "M5 M7", "west": "M4 M6"}
ORIENT_FLIPS_X = {"N": False, "FN": True, "S": True, "FS": False}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("  pass  " if passed else "  FAIL  ") + message)
        if not passed:
            self.failures += 1


def read_settings(path, settings=None):
    """Exported settings of a flow settings file, its includes followed.

    Later lines override earlier ones, as in make; '?=' sets only what is
    not set yet. An include must name its file through the settings
    folder's own variable (NAME := $(abspath $(dir $(lastword
    $(MAKEFILE_LIST))))) or plainly; anything else cannot be followed and
    stops the check.
    """
    settings = {} if settings is None else settings
    folders = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s*:=\s*\$\(abspath \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)\s*$", line)
            if match:
                folders[match.group(1)] = os.path.dirname(os.path.abspath(path))
                continue
            match = re.match(r"\s*-?include\s+(\S+)\s*$", line)
            if match:
                target = re.sub(r"\$\((\w+)\)", lambda name: folders.get(name.group(1), name.group(0)), match.group(1))
                if "$" in target:
                    raise ValueError("cannot follow the include %r in %s" % (match.group(1), path))
                read_settings(os.path.normpath(target), settings)
                continue
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*([:?]?)=\s*(.*?)\s*$", line)
            if match:
                name, kind, value = match.groups()
                if kind == "?" and name in settings:
                    continue
                settings[name] = value
    return settings


def read_pitches(lef_dir):
    """Routing pitch of each metal layer from the technology LEF."""
    pitches = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*tech*.lef"))):
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "LAYER":
                    layer = words[1]
                elif layer and words and words[0] == "PITCH" and layer not in pitches:
                    pitches[layer] = float(words[-2] if words[-1] == ";" else words[-1].rstrip(";"))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                    layer = None
    if not pitches:
        raise ValueError("no layer pitch in a technology LEF under %s" % lef_dir)
    return pitches


def aspect_name(aspect):
    ratio = fractions.Fraction(aspect).limit_denominator(10)
    return "%d:%d" % (ratio.numerator, ratio.denominator)


def read_lef_masters(lef_dir):
    masters = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": []}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "USE":
                    if words[1] != "SIGNAL":
                        pin = None
                elif name and pin and words[0] == "RECT":
                    masters[name]["pins"].append(tuple(float(value) for value in words[1:5]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def points(words):
    """Points of a routed path, with '*' repeating the last coordinate."""
    result = []
    last = [0, 0]
    i = 0
    while i < len(words):
        if words[i] == "(":
            values = []
            for word in words[i + 1:i + 4]:
                if word == ")":
                    break
                values.append(word)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = [x, y]
            result.append((x, y))
            i += len(values) + 2
        else:
            i += 1
    return result


class Design:
    def __init__(self, path, masters):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [value / self.units for value in die]
        self.masters = masters
        self.read_rows(text)
        self.read_components(section(text, "COMPONENTS"))
        self.read_pins(section(text, "PINS"))
        self.read_blockages(section(text, "BLOCKAGES"))
        self.read_vias(section(text, "VIAS"))
        self.special = self.read_routes(section(text, "SPECIALNETS"), special=True)
        self.wires = self.read_routes(section(text, "NETS"), special=False)
        self.nets = self.read_connections(section(text, "NETS"))

    def um(self, value):
        return value / self.units

    def read_rows(self, text):
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            x0 = self.um(int(x))
            self.rows.append((x0, self.um(int(y)), x0 + int(count) * self.um(int(step)), self.um(int(y)) + 0.27))

    def read_components(self, text):
        self.components = {}
        for statement in statements(text):
            words = statement.split()
            if words[0] != "-":
                continue
            name, master = words[1].replace("\\", ""), words[2]
            status = None
            for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                if keyword in words:
                    status = keyword
                    index = words.index(keyword)
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
            if status is None:
                self.components[name] = {"master": master, "status": None}
                continue
            width, height = self.masters[master]["size"]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            x0, y0 = self.um(x), self.um(y)
            self.components[name] = {
                "master": master, "status": status, "orient": orient,
                "box": (x0, y0, x0 + width, y0 + height),
            }

    def read_pins(self, text):
        self.pins = {}
        for statement in statements(text):
            words = statement.split()
            if words[0] != "-":
                continue
            name = words[1]
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            location = None
            for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                if keyword in words:
                    index = words.index(keyword)
                    location = (self.um(int(words[index + 2])), self.um(int(words[index + 3])))
            self.pins[name] = {"layer": layer, "location": location}

    def read_blockages(self, text):
        self.placement_blockages = []
        self.layer_blockages = []
        for statement in statements(text):
            words = statement.split()
            rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            for rect in rects:
                box = tuple(self.um(int(value)) for value in rect)
                if words[1] == "PLACEMENT":
                    self.placement_blockages.append(box)
                elif words[1] == "LAYER":
                    self.layer_blockages.append((words[2], box))

    def read_vias(self, text):
        self.vias = {}
        for statement in statements(text):
            words = statement.split()
            if words[0] != "-":
                continue
            layers = set(re.findall(r"\b(M\d|V\d|Pad)\b", statement))
            self.vias[words[1]] = {layer for layer in layers if layer.startswith("M")}

    def via_layers(self, name):
        if name in self.vias:
            return self.vias[name]
        match = re.match(r"VIA(\d)(\d)", name)
        if match:
            return {"M" + match.group(1), "M" + match.group(2)}
        return set()

    def read_routes(self, text, special):
        """Shapes as (net, layer, box) from ROUTED paths and RECTs."""
        shapes = []
        for statement in statements(text):
            words = statement.split()
            if words[0] != "-":
                continue
            net = words[1]
            for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                width = self.um(int(tokens[1])) if special and len(tokens) > 1 and tokens[1].isdigit() else 0.0

                # Take a router patch, RECT ( dx1 dy1 dx2 dy2 ), relative to the point before it
                if "RECT" in tokens:
                    at = tokens.index("RECT")
                    patch = [int(value) for value in tokens[at + 1:] if value.lstrip("-").isdigit()][:4]
                    origin = points(tokens[:at])
                    if origin and len(patch) == 4:
                        x, y = origin[-1]
                        shapes.append((net, layer, (self.um(x + patch[0]), self.um(y + patch[1]),
                                                    self.um(x + patch[2]), self.um(y + patch[3]))))
                    continue
                path = points(tokens)
                if not path:
                    continue
                half = width / 2
                for (x1, y1), (x2, y2) in zip(path, path[1:]):
                    box = (self.um(min(x1, x2)), self.um(min(y1, y2)), self.um(max(x1, x2)), self.um(max(y1, y2)))
                    if y1 == y2:
                        box = (box[0], box[1] - half, box[2], box[3] + half)
                    else:
                        box = (box[0] - half, box[1], box[2] + half, box[3])
                    shapes.append((net, layer, box))
                last_word = tokens[-1]
                if not last_word.startswith(")") and last_word not in ("*",) and not last_word.lstrip("-").isdigit():
                    x, y = path[-1]
                    for via_layer in self.via_layers(last_word):
                        shapes.append((net, via_layer, (self.um(x), self.um(y), self.um(x), self.um(y))))
            for rect in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                shapes.append((net, rect[0], tuple(self.um(int(value)) for value in rect[1:])))
        return shapes

    def read_connections(self, text):
        nets = {}
        for statement in statements(text):
            words = statement.split()
            if words[0] != "-":
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets[words[1]] = {(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pins}
        return nets


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    # Allow half a database unit, because the box is computed in floating point
    slack = 0.0005
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def keepout_box(die, settings, halo):
    width, height = die[2] - die[0], die[3] - die[1]
    keepout_width, keepout_height = (float(value) for value in settings["KEEPOUT_SIZE"].split())
    x1 = round(width / 3.0 * 1000) / 1000.0
    y2 = height - float(settings["KEEPOUT_NORTH_GAP"])
    grow = float(settings["KEEPOUT_HALO"]) if halo else 0.0
    return (x1 - grow, y2 - keepout_height - grow, x1 + keepout_width + grow, y2 + grow)


def check_outline(design, settings, report, tolerance, routed, routed_growth):
    print("Outline and utilization")
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    aspect = float(settings.get("DIE_ASPECT", "2"))
    report.check(abs(width - aspect * height) < 0.001, "die %.3f x %.3f um is %s with the long edges north and south"
                 % (width, height, aspect_name(aspect)))
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))
    halo = keepout_box(design.die, settings, True)
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = design.masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif master["class"].startswith("CORE") and "SPACER" not in master["class"]:
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - (halo[2] - halo[0]) * (halo[3] - halo[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = 100.0 * float(settings["FLOORPLAN_UTILIZATION"])
    figures = "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" % (
        utilization, cell_area, macro_area, core_area)

    # Hold the die to the fixed outline of the settings
    fixed = [float(value) for value in settings["DIE_AREA"].split()]
    report.check(all(abs(a - b) < 0.001 for a, b in zip(design.die, fixed)),
                 "die %s um is the fixed outline %s" % (" ".join("%.3f" % value for value in design.die), settings["DIE_AREA"]))

    # The outline is sized for the target at placement. The clock trees and
    # hold buffers add cells after that, up to the 8% hold-buffer share and
    # about 2% for the trees, which is 4.5 points of utilization at most.
    if routed:
        report.check(target - tolerance <= utilization <= target + routed_growth,
                     "%s, routed, within %.1f below and %.1f above %.0f%%" % (figures, tolerance, routed_growth, target))
    else:
        report.check(abs(utilization - target) <= tolerance, "%s within %.1f of %.0f%%" % (figures, tolerance, target))


def check_keepout(design, settings, report, routed):
    print("Monitor keep-out")
    box = keepout_box(design.die, settings, False)
    halo = keepout_box(design.die, settings, True)
    print("  keep-out %.3f %.3f %.3f %.3f um, with halo %.3f %.3f %.3f %.3f um" % (box + halo))
    report.check(any(covers(blockage, halo) for blockage in design.placement_blockages),
                 "a placement blockage covers the keep-out and its halo")
    # The flow's last step deletes routing blockages, so a routed layout is
    # held by its wires alone, below
    if routed:
        print("  note  routing blockages are not read on a routed layout")
    else:
        for layer in SIGNAL_LAYERS:
            report.check(any(name == layer and covers(blockage, halo) for name, blockage in design.layer_blockages),
                         "a routing blockage on %s covers the keep-out and its halo" % layer)
    inside = [name for name, component in design.components.items()
              if component["status"] and overlaps(component["box"], halo)]
    report.check(not inside, "no cell in the keep-out or halo%s" % (" (%s)" % ", ".join(inside[:5]) if inside else ""))
    rows = [row for row in design.rows if overlaps(row, halo)]
    report.check(not rows, "no row in the keep-out or halo")
    shapes = [(net, layer) for net, layer, shape in design.special + design.wires
              if layer in SIGNAL_LAYERS and overlaps(shape, halo)]
    report.check(not shapes, "no M1 to M7 shape in the keep-out or halo%s" % (" (%d, first %s)" % (len(shapes), shapes[0]) if shapes else ""))


def check_pins(design, settings, pitches, report):
    print("Pins")
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    halo = keepout_box(design.die, settings, True)
    counts = {edge: 0 for edge in EDGES}
    layers = {edge: set() for edge in EDGES}
    wrong = []
    above_keepout = []
    for name, pin in design.pins.items():
        if pin["location"] is None:
            wrong.append(name + " (unplaced)")
            continue
        x, y = pin["location"]
        distances = {"north": height - y, "south": y, "west": x, "east": width - x}
        edge = min(distances, key=distances.get)
        expected = [side for side, prefixes in EDGES.items()
                    if any(name == prefix or name.startswith(prefix) for prefix in prefixes)]
        if not expected or expected[0] != edge:
            wrong.append("%s on %s" % (name, edge))
            continue
        counts[edge] += 1
        layers[edge].add(pin["layer"])
        if edge == "north" and halo[0] <= x <= halo[2]:
            above_keepout.append(name)
    for edge in EDGES:
        print("  %s: %d pins on %s" % (edge, counts[edge], " ".join(sorted(layers[edge]))))
    report.check(not wrong, "every port on the edge of its interface%s" % (" (%s)" % ", ".join(wrong[:5]) if wrong else ""))
    report.check(not above_keepout, "no pin above the keep-out%s" % (" (%s)" % ", ".join(above_keepout[:5]) if above_keepout else ""))

    # Each edge's pins on its layers, and every pin with its number of tracks
    # to the next pin on its layer along the edge
    allowed = {edge: settings.get("PIN_%s_LAYERS" % edge.upper(), default).split() for edge, default in PIN_LAYERS.items()}
    tracks = int(settings["PIN_TRACKS_PER_PIN"])
    off_layer = []
    crowded = []
    by_layer = {}
    for name, pin in design.pins.items():
        if pin["location"] is None:
            continue
        x, y = pin["location"]
        edge = min({"north": height - y, "south": y, "west": x, "east": width - x}.items(), key=lambda item: item[1])[0]
        if edge not in allowed or pin["layer"] not in allowed[edge]:
            off_layer.append("%s on %s" % (name, pin["layer"]))
        by_layer.setdefault((edge, pin["layer"]), []).append((x if edge in ("north", "south") else y, name))
    for (edge, layer), placed in sorted(by_layer.items()):
        placed.sort()
        step = tracks * pitches[layer]
        for (position, name), (next_position, next_name) in zip(placed, placed[1:]):
            if next_position - position < step - 0.0015:
                crowded.append("%s and %s on %s %.3f um apart, %.1f tracks" % (
                    name, next_name, layer, next_position - position, (next_position - position) / pitches[layer]))
    report.check(not off_layer, "every pin on its edge's layers (%s)%s" % (
        "; ".join("%s %s" % (edge, " ".join(layers)) for edge, layers in allowed.items()),
        " (%d off: %s)" % (len(off_layer), ", ".join(off_layer[:5])) if off_layer else ""))
    report.check(not crowded, "every pin %d tracks or more from the next on its layer%s" % (
        tracks, " (%d closer, first: %s)" % (len(crowded), crowded[0]) if crowded else ""))
    top = settings["MAX_ROUTING_LAYER"]
    high = [name for name, pin in design.pins.items() if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top)]
    report.check(not high, "every pin on %s or below" % top)


def pin_side(master):
    """Edge of a macro's signal pins in its own frame: west or east."""
    width = master["size"][0]
    west = all(rect[0] <= 0.001 for rect in master["pins"])
    east = all(rect[2] >= width - 0.001 for rect in master["pins"])
    return "west" if west else "east" if east else None


def check_macros(design, settings, report):
    print("Macros")
    channel = float(settings["MACRO_PIN_CHANNEL"])
    width = design.die[2] - design.die[0]
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))
    halo = keepout_box(design.die, settings, True)
    macros = {name: component for name, component in design.components.items()
              if design.masters[component["master"]]["class"] == "BLOCK"}
    report.check(len(macros) == 14, "14 macros (%d)" % len(macros))

    # Hold every macro to the masters that the settings allow, if they name any
    if "MACRO_MASTERS" in settings:
        allowed = settings["MACRO_MASTERS"].split()
        off = ["%s is %s" % (name, macro["master"]) for name, macro in sorted(macros.items())
               if macro["master"] not in allowed]
        if not allowed:
            report.check(False, "MACRO_MASTERS names no master")
        else:
            report.check(not off, "every macro is %s (%s)" % (
                " or ".join(allowed), "%d off: %s" % (len(off), ", ".join(off[:5])) if off else len(macros)))

    for name, macro in sorted(macros.items()):
        master = design.masters[macro["master"]]
        box = macro["box"]
        side = pin_side(master)
        if macro["orient"] not in ORIENT_FLIPS_X or side is None:
            report.check(False, "%s in %s keeps its M4 pins on a side edge" % (name, macro["orient"]))
            continue
        if ORIENT_FLIPS_X[macro["orient"]]:
            side = "east" if side == "west" else "west"
        centre = (box[0] + box[2]) / 2
        facing = "east" if centre < width / 2 else "west"
        if side == "east":
            reach = (box[2], box[1], box[2] + channel, box[3])
        else:
            reach = (box[0] - channel, box[1], box[0], box[3])
        obstacles = [other["box"] for other_name, other in macros.items() if other_name != name] + [halo]
        free = min([abs(obstacle[0] - box[2]) if side == "east" else abs(box[0] - obstacle[2])
                    for obstacle in obstacles
                    if obstacle[1] < box[3] and box[1] < obstacle[3]
                    and ((side == "east" and obstacle[0] >= box[2]) or (side == "west" and obstacle[2] <= box[0]))]
                   + [core[2] - box[2] if side == "east" else box[0] - core[0]])
        clear = covers(core, reach) and not any(overlaps(reach, obstacle) for obstacle in obstacles)
        report.check(side == facing and clear and macro["status"] in ("FIXED", "FIRM"),
                     "%-30s %s, pins %s with the middle %s, %.1f um free on the pin side, %s"
                     % (name, macro["orient"], side, facing, free, macro["status"]))


def check_chains(design, settings, chain_path, report):
    print("Scan chains")
    chains = {}
    with open(chain_path) as handle:
        for row in csv.DictReader(handle):
            chains.setdefault(int(row["chain"]), []).append(row)
    expected = int(settings["SCAN_CHAINS"])
    report.check(len(chains) == expected, "%d chains (%d)" % (expected, len(chains)))
    lengths = {}
    stitched = set()
    connections = {}
    for net, pins in design.nets.items():
        for pin in pins:
            connections[pin] = net

    # Net and polarity that a net repeats, through the buffers and inverters
    # that the repairs put in or shared
    def source(net):
        inverted = False
        while net is not None:
            drivers = [inst for inst, pin in design.nets.get(net, ())
                       if pin == "Y" and re.match(r"(BUF|HB|INV|CKINV)", design.components.get(inst, {}).get("master", ""))]
            if not drivers:
                break
            inverted ^= "INV" in design.components[drivers[0]]["master"]
            net = connections.get((drivers[0], "A"))
        return net, inverted

    clocks = {row["instance"]: row["clock"] for rows in chains.values() for row in rows if row["cell"].startswith("SDFH")}
    faults = []
    for chain, rows in sorted(chains.items()):
        rows.sort(key=lambda row: int(row["position"]))
        if rows[0]["instance"] != "scan_in[%d]" % chain or rows[-1]["instance"] != "scan_out[%d]" % chain:
            faults.append("chain %d runs from %s to %s" % (chain, rows[0]["instance"], rows[-1]["instance"]))
        elements = rows[1:-1]
        lengths[chain] = sum(1 for row in elements if row["cell"].startswith("SDFH"))
        previous_net = connections.get(("PIN", rows[0]["instance"]))
        previous_clock = None
        for row in elements:
            name = row["instance"]
            stitched.add(name)
            cell = row["cell"]
            data_pin = "SI" if cell.startswith("SDFH") else "D"
            net = connections.get((name, data_pin))
            if previous_net is None or source(net) != source(previous_net):
                faults.append("chain %d: %s/%s is not on the net of the element before it" % (chain, name, data_pin))
            if cell.startswith("SDFH"):
                if previous_clock is not None and row["clock"] != previous_clock:
                    faults.append("chain %d: %s changes clock without a lockup latch" % (chain, name))
                previous_clock = row["clock"]
                previous_net = connections.get((name, "QN"))
            else:
                previous_clock = None
                previous_net = connections.get((name, "Q"))
        last = [row for row in elements if row["cell"].startswith("SDFH")][-1:]
        for row in last:
            data_net, _ = source(connections.get((row["instance"], "D")))
            drivers = [inst for inst, pin in design.nets.get(data_net, ()) if pin in ("Q", "QN")]
            other_clock = any(clocks.get(inst, row["clock"]) != row["clock"] for inst in drivers)
            if other_clock or "first_stage" in row["instance"]:
                faults.append("chain %d ends on the first synchronizer stage %s" % (chain, row["instance"]))
        out_net = connections.get(("PIN", rows[-1]["instance"]))
        if previous_net is None or source(out_net) != source(previous_net):
            faults.append("chain %d does not reach %s" % (chain, rows[-1]["instance"]))
    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}

    # Exempt a spare flop only while its clock is tied off. Once a metal
    # revision puts it on a design clock it must be on a chain like any flop.
    def tied_clock(name):
        net = connections.get((name, "CLK"))
        return any(pin in ("L", "H") and re.match(r"TIE(LO|HI)x1_", design.components.get(inst, {}).get("master", ""))
                   for inst, pin in design.nets.get(net, ()))

    exempt = {name for name in scan_flops - stitched if tied_clock(name)}
    missing = sorted(scan_flops - stitched - exempt)
    report.check(not missing, "every scan flop is on a chain (%d flops, %d spare%s with a tied clock exempt%s)" % (
        len(scan_flops), len(exempt), "" if len(exempt) == 1 else "s",
        ", %d missing: %s" % (len(missing), " ".join(missing[:5])) if missing else ""))
    spread = max(lengths.values()) - min(lengths.values()) if lengths else 0
    limit = int(settings["SCAN_CHAIN_SPREAD"])
    report.check(spread <= limit, "chain lengths %d to %d flops, within %d" % (min(lengths.values()), max(lengths.values()), limit))
    report.check(not faults, "chains follow the placed netlist%s" % (" (%d faults, first: %s)" % (len(faults), faults[0]) if faults else ""))


def check_layers(design, settings, limits, report):
    print("Layers")
    routing = limits.get("routing", {})
    report.check(settings.get("MAX_ROUTING_LAYER") == routing.get("top_layer"),
                 "signal routing ends at %s (target %s)" % (settings.get("MAX_ROUTING_LAYER"), routing.get("top_layer")))
    supply_layers = {layer for _, layer, _ in design.special if layer in LAYER_ORDER}
    top_supply = max(supply_layers, key=LAYER_ORDER.index) if supply_layers else None
    report.check(top_supply == routing.get("top_supply_layer"),
                 "supply grid ends at %s (target %s)" % (top_supply, routing.get("top_supply_layer")))
    # The via stacks leave pads and fill patches on M7 well under a micron long
    stubs = [box for _, layer, box in design.special if layer == "M7" and max(box[2] - box[0], box[3] - box[1]) > 1.0]
    report.check(not stubs, "M7 holds only the grid's via stacks, no straps%s" % (" (%d straps)" % len(stubs) if stubs else ""))
    die_area = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
    for layer in ("M8", "M9"):
        for net in ("VDD", "VSS"):
            area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, shape_layer, box in design.special
                       if name == net and shape_layer == layer)
            report.check(area / die_area >= 0.15, "%s gives %.0f%% of its area to %s (at least 15%%)" % (layer, 100 * area / die_area, net))
    top = settings.get("MAX_ROUTING_LAYER")
    high = [net for net, layer, _ in design.wires if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)]
    report.check(not high, "no signal wire above %s" % top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", default="signoff/vmu.limits.toml")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--utilization-tolerance", type=float, default=1.5)
    parser.add_argument("--routed", action="store_true", help="a routed layout, with its clock trees and hold buffers")
    parser.add_argument("--routed-growth", type=float, default=4.5, help="points of utilization that a routed layout may add")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.config)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        print("Reading %s" % args.def_path)
        design = Design(args.def_path, read_lef_masters(args.lef_dir))
        check_outline(design, settings, report, args.utilization_tolerance, args.routed, args.routed_growth)
        check_keepout(design, settings, report, args.routed)
        check_pins(design, settings, read_pitches(args.lef_dir), report)
        check_macros(design, settings, report)
        check_chains(design, settings, args.chains, report)
        check_layers(design, settings, limits, report)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print("  FAIL  the check could not run: %r" % error)
        report.failures += 1
    print("Floorplan check: %s" % ("pass" if report.failures == 0 else "%d failures" % report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
