#!/usr/bin/env python3
"""Power breakdown tables of a routed layout"""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

FIGURES = [("power_mw", "total"), ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
           ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
           ("combinational_power_mw", "combinational"), ("macro_power_mw", "register-file macros")]
CLASSES = ["clock tree", "clock gates", "registers", "hold buffers on other paths", "hold buffers on scan inputs",
           "port buffers", "scan-enable buffers", "spares", "register-file macros", "fill, tap and decap",
           "other logic"]
POWER_COLUMNS = [("cells", "count"), ("internal mW", "mw"), ("switching mW", "mw"), ("leakage mW", "mw"),
                 ("total mW", "mw")]
FORMATS = {"count": "{:.0f}", "mw": "{:.3f}", "share": "{:.3f}", "percent": "{:.1f}"}

# Pin directions of the ASAP7 cells and the register-file macros, to avoid reading the Liberty files
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
CLOCK_PINS = {"CLK", "rclk", "wclk"}
REGISTER = re.compile(r"(DFF|SDF|ASYNC|DLL|DHL)")
BUFFER = re.compile(r"(BUF|HB)")
BUFFER_OR_INVERTER = re.compile(r"(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"(FILLER|TAP|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+|[^\s(){},]+)?\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def progress(text):
    print(f"power table: {text}", flush=True)


def clean(name):
    return name.strip().lstrip("\\")


def collapse(name):
    return re.sub(r"\[\d+\]", "[]", name)


def literal(name):
    return f"``{name}``"


def module_path(name):
    return literal(collapse(name.rsplit(".", 1)[0])) if "." in name else "(top level)"


class Netlist:
    def __init__(self, path):
        progress(f"reading {path}")
        text = path.read_text()
        self.cells, self.pins, self.driver, self.loads = {}, {}, {}, collections.defaultdict(list)
        self.inputs = set()
        for direction, high, low, names in PORT.findall(text):
            for name in (clean(item) for item in names.split(",")):
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                if direction == "input":
                    self.inputs.update(bits)
                else:
                    for bit in bits:
                        self.loads[bit].append(("", bit))
        for port, net in ASSIGN.findall(text):
            self.loads[clean(net)].append(("", clean(port)))
        for cell, name, body in INSTANCE.findall(text):
            if cell == "module":
                continue
            name = clean(name)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, nets in PIN.findall(body):
                nets = [clean(net) for net in nets.strip("{}").split(",") if net.strip()]
                if len(nets) == 1:
                    self.pins[name][pin] = nets[0]
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))
        if not self.cells:
            raise Failure(f"no instances in {path}")
        progress(f"{len(self.cells)} instances, {len(self.inputs)} input port bits")

    def clock_buffers(self):
        found = set()
        for name, cell in self.cells.items():
            if REGISTER.match(cell) or cell.startswith(("ICG", "fakeregfile")):
                for pin in CLOCK_PINS & self.pins[name].keys():
                    self.trace_back(self.pins[name][pin], found)
        return found

    def feeds_scan_inputs_only(self, name):
        pending, seen, reached = [self.pins[name].get("Y")], set(), False
        while pending:
            net = pending.pop()
            if net in seen or not self.loads.get(net):
                return False
            seen.add(net)
            for load, pin in self.loads[net]:
                cell = self.cells.get(load, "")
                if pin == "SI" and REGISTER.match(cell):
                    reached = True
                elif pin == "A" and BUFFER.match(cell):
                    pending.append(self.pins[load].get("Y"))
                else:
                    return False
        return reached

    def trace_back(self, net, buffers=None):
        # Follow buffers and inverters up to a port or the first other cell
        for _ in range(100):
            driver = self.driver.get(net)
            if driver is None or not BUFFER_OR_INVERTER.match(self.cells[driver]):
                return driver, net
            if buffers is not None:
                buffers.add(driver)
            net = self.pins[driver].get("A")
        raise Failure(f"buffer loop at net {net}")

    def clock_source(self, name):
        driver, net = self.trace_back(self.pins[name].get("CLK"))
        if driver is None:
            return ("port", net) if net in self.inputs else ("other", f"undriven net {literal(net)}")
        cell = self.cells[driver]
        if cell.startswith("ICG"):
            return "gate", driver
        # Name the ports behind a clock multiplexer
        ports = sorted({end for source, end in map(self.trace_back, self.pins[driver].values())
                        if source is None and end in self.inputs})
        where = f"{cell.split('_')[0]} {literal(driver)}"
        return ("mux", f"{' or '.join(ports)} through {where}") if ports else ("other", f"from {where}")


def read_instances(path):
    rows, total = {}, 0.0
    with path.open() as handle:
        if handle.readline().rstrip("\n").split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                                          "leakage_w", "total_w"]:
            raise Failure(f"{path} does not begin with its header line")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], *(float(field) * 1e3 for field in fields[2:]))
                total += rows[fields[0]][4]
            except ValueError:
                raise Failure(f"{path} line {number} is not an instance row: {' '.join(line.split())[:80]}")
    if not rows:
        raise Failure(f"{path} has no instance rows")
    return rows, total


def read_activity(path):
    activity, depth = {}, 0
    for number, line in enumerate(path.open(), 1):
        match = ACTIVITY.match(line.rstrip("\n")) if depth == 0 else None
        if match:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
                continue
            except ValueError:
                pass
        # Skip the loop that applies the values, and nothing else
        if depth == 0 and not line.startswith("foreach "):
            raise Failure(f"{path} line {number} is not an activity line: {' '.join(line.split())[:80]}")
        depth += line.count("{") - line.count("}")
    if not activity:
        raise Failure(f"{path} has no activity lines")
    return activity


def class_of(name, cell, clock_buffers, netlist):
    if cell.startswith("fakeregfile"):
        return "register-file macros"
    if PHYSICAL.match(cell):
        return "fill, tap and decap"
    if name.startswith("spare_"):
        return "spares"
    if cell.startswith("ICG"):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if name.startswith(("clkbuf", "clkload")) or name in clock_buffers:
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers on scan inputs" if netlist.feeds_scan_inputs_only(name) else "hold buffers on other paths"
    if name.startswith("scan_enable"):
        return "scan-enable buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    return "other logic"


def unit_of(name, kind):
    if "." not in name:
        return "(top level)" if re.fullmatch(r"_\d+_", name) else f"added in layout: {kind}"
    return literal(collapse(".".join(name.split(".")[:-1][:2])))


def add(totals, key, values):
    row = totals.setdefault(key, [0] * len(values))
    for index, value in enumerate(values):
        row[index] += value


def by_power(totals, column):
    return sorted(totals.items(), key=lambda item: -item[1][column])


def build_tables(folder, netlist_path):
    # Read the sign-off output and the netlist
    for path in (folder / "report.json", folder / "power/instances.tsv", folder / "activity/activity.tcl",
                 netlist_path):
        if not path.is_file():
            raise Failure(f"missing file {path}")
    try:
        figures = json.loads((folder / "report.json").read_text()).get("figures", {})
    except ValueError as error:
        raise Failure(f"{folder / 'report.json'} is not JSON: {error}")
    for key, _ in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"report.json has no figure {key}")
    progress(f"reading {folder / 'power/instances.tsv'}")
    instances, total = read_instances(folder / "power/instances.tsv")
    progress(f"reading {folder / 'activity/activity.tcl'}")
    activity = read_activity(folder / "activity/activity.tcl")
    progress(f"{len(instances)} instances with power, {len(activity)} activity entries")
    netlist = Netlist(netlist_path)

    # Class every instance
    progress("tracing the clock tree and the hold buffers")
    clock_buffers = netlist.clock_buffers()
    classes, absent = {}, collections.Counter()
    for name, (cell, *_) in instances.items():
        classes[name] = class_of(name, cell, clock_buffers, netlist)
        if name not in netlist.cells:
            if classes[name] not in ("register-file macros", "fill, tap and decap"):
                raise Failure(f"instance {name} ({cell}) of instances.tsv is not in the netlist")
            absent[classes[name]] += 1
    for kind, count in absent.items():
        progress(f"{count} instances of {kind} are not in the netlist, ignored there")
    traced = [name for name in clock_buffers if not name.startswith(("clkbuf", "clkload"))]
    progress(f"{len(traced)} buffers and inverters are in the clock tree by tracing alone"
             + "".join(f", {name}" for name in traced[:5]))

    # Sum by class and unit
    by_class, by_unit = {}, {}
    for name, (_, *power) in instances.items():
        add(by_class, (classes[name],), [1, *power])
        add(by_unit, (unit_of(name, classes[name]),), [1, power[3]])
    listed = sum(row[4] for row in by_class.values())
    check = f"The classes add up to {listed:.3f} mW, and instances.tsv totals {total:.3f} mW."
    progress(check)
    if abs(listed - total) > 1e-3 * abs(total):
        raise Failure(f"classes sum to {listed:.3f} mW but instances.tsv totals {total:.3f} mW")
    macros = by_class.get(("register-file macros",), [0] * 5)[4]
    if abs(figures["power_mw"] - total) > 5e-4:
        check += (f" The report's total is {figures['power_mw'] - total:.3f} mW higher, because its macro figure"
                  f" ({figures['macro_power_mw']:.3f} mW) adds {figures['macro_power_mw'] - macros:.3f} mW of stated"
                  f" macro power to the {macros:.3f} mW that the macros' Liberty gives.")

    # Trace each register to its clock gate or port
    progress("tracing register clocks")
    gates, sources, ungated = {}, {}, {}
    for name in (name for name, kind in classes.items() if kind == "clock gates"):
        net = netlist.pins[name].get("ENA")
        entry = activity.get(f"{name}.ENA") or activity.get(net)
        if entry is None:
            raise Failure(f"no activity for the ENA net {net} of clock gate {name}")
        add(gates, (module_path(name),), [1, 0, 0, instances[name][4], entry[1]])
    for name in (name for name, kind in classes.items() if kind == "registers"):
        source, where = netlist.clock_source(name)
        power = instances[name][4]
        if source == "gate":
            add(gates, (module_path(where),), [0, 1, power, 0, 0])
        else:
            add(sources, (where if source == "other" else f"ungated, {where}",), [1, power])
        if source == "port" and where == "clk":
            register = literal(collapse(re.sub(r"\$.*", "", name.rsplit(".", 1)[-1])))
            add(ungated, (module_path(name), register), [1, power])
    for row in gates.values():
        row[4] /= row[0]
    progress(f"{sum(row[1] for row in gates.values())} gated registers behind {len(gates)} gate groups, "
             f"{sum(row[0] for row in sources.values())} ungated")

    # Order the rows and add the totals
    class_rows = [((kind,), by_class[(kind,)]) for kind in CLASSES if (kind,) in by_class]
    standard = [(key, values) for key, values in class_rows if key[0] != "register-file macros"]
    standard_total = sum(values[4] for _, values in standard)
    standard = [(key, values + [100 * values[4] / standard_total]) for key, values in standard]
    return [
        ("Components", ["figure"], [("mW", "mw")], [((label,), [figures[key]]) for key, label in FIGURES], ""),
        ("Cell classes", ["class"], POWER_COLUMNS, class_rows + [(("all instances",), [len(instances), *(
            sum(values[index] for _, values in class_rows) for index in range(1, 5))])], check),
        ("Units", ["unit"], [("cells", "count"), ("total mW", "mw")], by_power(by_unit, 1), ""),
        ("Registers by clock gate", ["gate module path"],
         [("gates", "count"), ("registers", "count"), ("register mW", "mw"), ("gate mW", "mw"), ("enabled", "share")],
         by_power(gates, 2) + [(key, [None, *values, None, None]) for key, values in by_power(sources, 1)], ""),
        ("Ungated registers on clk", ["module path", "register"], [("registers", "count"), ("total mW", "mw")],
         by_power(ungated, 1)[:40], ""),
        ("Standard cells", ["class"], POWER_COLUMNS + [("share %", "percent")], standard + [(("standard cells",), [
            sum(values[index] for _, values in standard) for index in range(6)])], ""),
    ]


def compare(new, old, new_title, old_title):
    # Put the reference layout first, then the new one and the change
    heading, keys, columns, new_rows, note = new
    compared = [(f"{header} {title}", kind) for header, kind in columns for title in (old_title, new_title, "change")]
    new_rows, old_rows = dict(new_rows), dict(old[3])
    empty = [None] * len(columns)
    rows = []
    for key in list(new_rows) + [key for key in old_rows if key not in new_rows]:
        values = []
        for before, after in zip(old_rows.get(key, empty), new_rows.get(key, empty)):
            change = None if before is None and after is None else (after or 0) - (before or 0)
            values += [before, after, change]
        rows.append((key, values))
    return heading, keys, compared, rows, note and f"{new_title}: {note} {old_title}: {old[4]}"


def rst_table(keys, columns, rows):
    lines = [keys + [header for header, _ in columns]]
    for key, values in rows:
        lines.append(list(key) + ["" if value is None else FORMATS[kind].format(value)
                                  for value, (_, kind) in zip(values, columns)])
    widths = [max(len(line[index]) for line in lines) for index in range(len(lines[0]))]
    rule = "  ".join("=" * width for width in widths)

    def join(line):
        return "  ".join(cell.ljust(width) if index < len(keys) else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(line, widths))).rstrip()
    return [rule, join(lines[0]), rule] + [join(line) for line in lines[1:]] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a routed layout, from the sign-off output")
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    for option in ("--output", "--csv", "--against", "--against-netlist"):
        parser.add_argument(option, type=pathlib.Path)
    parser.add_argument("--title")
    parser.add_argument("--against-title")
    args = parser.parse_args()
    if bool(args.against) != bool(args.against_netlist):
        parser.error("--against and --against-netlist go together")

    title = args.title or args.signoff.name
    try:
        tables = build_tables(args.signoff, args.netlist)
        if args.against:
            against_title = args.against_title or args.against.name
            progress(f"reading the reference layout {against_title}")
            tables = [compare(new, old, title, against_title)
                      for new, old in zip(tables, build_tables(args.against, args.against_netlist))]
            title = f"{title} against {against_title}"
    except (Failure, OSError, ValueError) as failure:
        print(f"power table: FAIL {failure}")
        return 1

    # Write the document and the figures
    lines = [title, "=" * len(title)]
    for heading, keys, columns, rows, note in tables:
        lines += ["", heading, "-" * len(heading), ""] + rst_table(keys, columns, rows) + (["", note] if note else [])
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text("\n".join(lines) + "\n")
        progress(f"tables written to {args.output}")
    else:
        print("\n".join(lines))
    if args.csv:
        with args.csv.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "row", "column", "value"])
            for heading, keys, columns, rows, _ in tables:
                for key, values in rows:
                    writer.writerows([heading, " ".join(key).replace("``", ""), header, value]
                                     for value, (header, _) in zip(values, columns))
        progress(f"figures written to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
