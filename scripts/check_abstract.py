#!/usr/bin/env python3
"""Timing model against the routed block."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Port groups by edge and interface
GROUPS = [
    ("dispatch", "south", ["disp_*"]),
    ("store_data", "south", ["st_*"]),
    ("drain", "south", ["vrf_*"]),
    ("crossbar", "north", ["mreq_*", "mrsp_*"]),
    ("ring", "west", ["ring_in_*", "ring_out_*"]),
    ("tap", "west", ["tms", "tdi", "tdo"]),
    ("scan", "west", ["scan_en", "scan_in*", "scan_out*"]),
]

# Clocks and asynchronous resets, which have no budget of their own
UNCOMPARED = ["clk", "ring_clk", "tck", "rst_n", "ring_rst_n", "trst_n"]

FIGURES = ["setup", "hold", "late", "early"]
SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_abstract.tcl")


class CheckError(Exception):
    pass


def report(message):
    print(f"Abstract check: {message}", flush=True)


def glob_match(name, patterns):
    base = name.split("[")[0]
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), base) for pattern in patterns)


def top_ports(netlist, top):
    """Port declarations of the top module, as (direction, range, name)."""
    with open(netlist, errors="replace") as handle:
        text = handle.read()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise CheckError(f"{netlist} has no module {top}")
    declarations = []
    pattern = re.compile(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", re.M)
    for direction, bounds, names in pattern.findall(match.group(1)):
        for name in names.split(","):
            declarations.append((direction, bounds, name.strip().lstrip("\\")))
    if not declarations:
        raise CheckError(f"module {top} in {netlist} declares no port")
    return declarations


def port_bits(declarations):
    """Direction of every port bit."""
    bits = {}
    for direction, bounds, name in declarations:
        if not bounds:
            bits[name] = direction
            continue
        high, low = (int(value) for value in bounds.strip("[]").split(":"))
        for bit in range(min(high, low), max(high, low) + 1):
            bits[f"{name}[{bit}]"] = direction
    return bits


def assign_groups(bits):
    """Group of each port bit, failing on a port that belongs nowhere."""
    groups = {}
    for name in bits:
        if name in UNCOMPARED:
            continue
        owners = [group for group, _, patterns in GROUPS if glob_match(name, patterns)]
        if len(owners) != 1:
            raise CheckError(f"port {name} is in {len(owners)} port groups, not one")
        groups[name] = owners[0]
    return groups


def write_wrapper(declarations, top, path):
    """A top level that holds the model as its only instance."""
    lines = [f"module {top}_abstract_check ("]
    lines.append(",\n".join(f"  {direction} {bounds + ' ' if bounds else ''}{name}"
                            for direction, bounds, name in declarations))
    lines.append(");")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in declarations)
    lines.append(f"  {top} u_block (\n{connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def mode_clocks(source):
    with open(source) as handle:
        clocks = re.findall(r"^\s*create_clock\s.*?-name\s+(\S+)", handle.read(), re.M)
    if not clocks:
        raise CheckError(f"{source} creates no clock")
    return clocks


def comparison_sdc(source, model, clock, clocks):
    """The mode with every port budget at zero and counted from one clock,
    paths between that clock and the others cut, and no uncertainty or
    driving cells. For the model also without the case analysis that it
    holds. It keeps the global derates, which its setup and hold figures
    already hold and which its clock-to-output delays take like any cell's."""
    with open(source) as handle:
        lines = handle.read().splitlines()
    dropped = ["set_driving_cell", "set_clock_uncertainty"]
    if model:
        dropped += ["set_case_analysis"]
    result = []
    budgets = references = 0
    for line in lines:
        command = line.split()[0] if line.split() else ""
        if command in dropped:
            continue
        # Leave out the register files' derates, as the model holds none
        if model and command == "set_timing_derate" and "get_lib_cells" in line:
            continue
        line = re.sub(r"\s-reference_pin\s+\[get_pins\s+(\{[^}]*\}|\S+)\]", "", line)
        if command in ("set", "set_input_delay", "set_output_delay"):
            line, count = re.subn(r"(\s-clock\s+)[^\s\]]+", rf"\g<1>{clock}", line)
            references += count
        if command in ("set_input_delay", "set_output_delay"):
            line, count = re.subn(r"(-(?:max|min)\s+)\S+", r"\g<1>0", line)
            if count != 1:
                raise CheckError(f"{source}: no single -max or -min value in: {line.strip()}")
            budgets += 1
        if "-reference_pin" in line:
            raise CheckError(f"{source}: a reference pin is left in: {line.strip()}")
        result.append(line)
    if budgets == 0 or references == 0:
        raise CheckError(f"{source} sets no port budget against a clock")
    others = [other for other in clocks if other != clock]
    if others:
        result.append("")
        result.append(f"set_false_path -from [get_clocks {clock}] -to [get_clocks {{{' '.join(others)}}}]")
        result.append(f"set_false_path -from [get_clocks {{{' '.join(others)}}}] -to [get_clocks {clock}]")
    return "\n".join(result) + "\n", budgets


def run_session(name, environment, work, sta, timeout):
    log = os.path.join(work, f"{name}.log")
    command = [sta, "-no_init", "-no_splash", "-exit", SESSION_SCRIPT]
    report(f"{name}: timing session started")
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command, env=dict(os.environ, **environment), stdout=handle,
                                 stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{name}: the timing session did not run to its end: {error}")
    with open(log, errors="replace") as handle:
        errors = [line.strip() for line in handle if re.match(r"\s*Error", line)]
    if run.returncode != 0 or errors or not os.path.isfile(environment["ABSTRACT_OUTPUT"]):
        raise CheckError(f"{name}: the timing session failed ({' | '.join(errors[-3:]) or 'exit ' + str(run.returncode)}), see {log}")
    report(f"{name}: timing session ended")
    return read_session(environment["ABSTRACT_OUTPUT"], name)


def number(text):
    if text in ("INF", "-INF"):
        return math.inf if text == "INF" else -math.inf
    return float(text)


def read_session(path, name):
    """Per-port figures, group details and clock periods of one session."""
    slacks, outputs, details, periods, macros = {}, {}, {}, {}, set()
    with open(path) as handle:
        for row in csv.DictReader(handle):
            kind, port, figure = row["kind"], row["port"], row["figure"]
            if kind == "slack":
                slacks[(port, figure)] = number(row["value_ps"])
            elif kind == "output":
                value = float(row["value_ps"])
                known = outputs.get((port, figure))
                if known is None or (value > known[0] if figure == "late" else value < known[0]):
                    outputs[(port, figure)] = (value, row["clock"])
            elif kind == "group":
                group, _, start = port.partition("/")
                details[(group, figure)] = (start, float(row["value_ps"]) if row["value_ps"] else None,
                                            row["clock"], row["endpoint"])
            elif kind == "clock":
                periods[port] = float(row["value_ps"])
            elif kind == "macro":
                macros.add(port)
            else:
                raise CheckError(f"{path}: unknown row kind {kind}")
    if not slacks or not periods:
        raise CheckError(f"{name}: {path} holds no input or no clock")
    return {"slacks": slacks, "outputs": outputs, "details": details, "periods": periods, "macros": macros}


def port_figures(session, groups, directions, name):
    """Figures of every compared port against the session's clock: setup and
    hold for inputs, the latest and earliest clock-to-output for outputs."""
    figures = {}
    clock, period = next(iter(session["periods"].items()))
    for port, group in groups.items():
        if directions[port] == "input":
            setup, hold = session["slacks"].get((port, "setup")), session["slacks"].get((port, "hold"))
            if setup is None or hold is None:
                raise CheckError(f"{name}: no slack for input {port}")
            # A port held by case analysis reads zero slack both ways
            if (setup == 0 and hold == 0) or (math.isinf(setup) and math.isinf(hold)):
                continue
            if not math.isinf(setup):
                figures[(port, "setup", clock)] = period - setup
            if not math.isinf(hold):
                figures[(port, "hold", clock)] = -hold
        else:
            for figure in ("late", "early"):
                if (port, figure) in session["outputs"]:
                    figures[(port, figure, clock)] = session["outputs"][(port, figure)][0]
    return figures


def check_details(session, figures, name):
    """The full path of each group's worst input must give the figure that its
    slack gave, or the slack is not what this check takes it for."""
    for (group, figure), (start, value, clock, _) in session["details"].items():
        if value is None:
            continue
        from_slack = figures.get((start, figure, clock))
        if from_slack is None or abs(from_slack - value) > 0.5:
            raise CheckError(f"{name}: {group} {figure} from the path of {start} is {value:.1f} ps, "
                             f"from its slack {from_slack}")


def estimate_note(keys, worst, estimates):
    """Mark figures that rest on the register files' typical-only views."""
    ports = {key[0] for key in keys} & estimates
    if not ports:
        return ""
    if worst[0] in ports:
        return f"estimate, {len(ports)} of its ports reach a register file"
    return f"{len(ports)} of its ports reach a register file"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the mode that the models were written in")
    parser.add_argument("--top", default="vmu")
    parser.add_argument("--model", action="append", required=True, metavar="CORNER=LIBERTY")
    parser.add_argument("--libraries", action="append", required=True, metavar="CORNER=FILES",
                        help="the cell and register-file Liberty of a corner, separated by spaces")
    parser.add_argument("--macros", default="fakeregfile_*")
    parser.add_argument("--optimistic", type=float, default=10.0, help="largest optimistic error, ps")
    parser.add_argument("--pessimistic", type=float, default=20.0, help="largest pessimistic error, ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        models = dict(item.split("=", 1) for item in arguments.model)
        libraries = dict(item.split("=", 1) for item in arguments.libraries)
        for corner, files in libraries.items():
            if not files.split():
                raise CheckError(f"no cell libraries for the {corner} corner")
        if set(models) != set(libraries):
            raise CheckError(f"corners of the models ({' '.join(models)}) and libraries ({' '.join(libraries)}) differ")
        for path in [arguments.netlist, arguments.spef, arguments.sdc, *models.values()]:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"{path} is missing or empty")
        os.makedirs(arguments.work, exist_ok=True)

        # Group the ports and write the model's top level
        declarations = top_ports(arguments.netlist, arguments.top)
        directions = port_bits(declarations)
        groups = assign_groups(directions)
        wrapper = os.path.join(arguments.work, "model_top.v")
        write_wrapper(declarations, arguments.top, wrapper)
        group_file = os.path.join(arguments.work, "groups.txt")
        with open(group_file, "w") as handle:
            for group, _, patterns in GROUPS:
                handle.write(f"{group} {' '.join(patterns)}\n")
        report(f"{len(groups)} ports in {len(GROUPS)} groups, {len(directions) - len(groups)} clocks and resets left out")

        # Write the comparison constraints, one set for each clock
        clocks = mode_clocks(arguments.sdc)
        sdcs = {}
        for clock in clocks:
            for kind, model in (("flat", False), ("model", True)):
                text, budgets = comparison_sdc(arguments.sdc, model, clock, clocks)
                sdcs[(kind, clock)] = os.path.join(arguments.work, f"{kind}_{clock}.sdc")
                with open(sdcs[(kind, clock)], "w") as handle:
                    handle.write(text)
        report(f"{arguments.sdc}: {budgets} port budgets set to zero, against each of {' '.join(clocks)}")

        # Time the block and the model at each corner against each clock
        sessions = {}
        for corner in sorted(models):
            for clock in clocks:
                sessions[(corner, "flat", clock)] = {
                    "ABSTRACT_LIBERTY": libraries[corner], "ABSTRACT_NETLIST": os.path.abspath(arguments.netlist),
                    "ABSTRACT_TOP": arguments.top, "ABSTRACT_SPEF": os.path.abspath(arguments.spef),
                    "ABSTRACT_SDC": os.path.abspath(sdcs[("flat", clock)])}
                sessions[(corner, "model", clock)] = {
                    "ABSTRACT_LIBERTY": os.path.abspath(models[corner]), "ABSTRACT_NETLIST": os.path.abspath(wrapper),
                    "ABSTRACT_TOP": f"{arguments.top}_abstract_check", "ABSTRACT_SPEF": "",
                    "ABSTRACT_SDC": os.path.abspath(sdcs[("model", clock)])}
        for (corner, kind, clock), environment in sessions.items():
            environment.update({"ABSTRACT_CLOCK": clock, "ABSTRACT_MACROS": arguments.macros,
                                "ABSTRACT_GROUPS": os.path.abspath(group_file),
                                "ABSTRACT_OUTPUT": os.path.abspath(os.path.join(arguments.work,
                                                                                f"{corner}_{kind}_{clock}.csv"))})
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {key: pool.submit(run_session, "_".join(key), environment, arguments.work,
                                        arguments.sta, arguments.timeout)
                       for key, environment in sessions.items()}
            results = {key: future.result() for key, future in futures.items()}

        # Compare every port and clock, and each group's worst
        failures = 0
        rows = []
        for corner in sorted(models):
            flat_figures, model_figures = {}, {}
            estimates = results[(corner, "flat", clocks[0])]["macros"]
            for clock in clocks:
                flat, model = results[(corner, "flat", clock)], results[(corner, "model", clock)]
                flat_figures.update(port_figures(flat, groups, directions, f"{corner} block, {clock}"))
                model_figures.update(port_figures(model, groups, directions, f"{corner} model, {clock}"))
                check_details(flat, flat_figures, f"{corner} block, {clock}")
                check_details(model, model_figures, f"{corner} model, {clock}")
            for key in sorted(set(flat_figures) ^ set(model_figures)):
                side = "block" if key in flat_figures else "model"
                report(f"FAIL {corner}: {key[0]} has a {key[1]} figure against {key[2]} only in the {side}")
                failures += 1
            # An optimistic error is a model that asks less of the top than
            # the block needs: a smaller setup, hold or latest output, or a
            # larger earliest output
            def optimism(key):
                error = flat_figures[key] - model_figures[key]
                return -error if key[1] == "early" else error

            for key in sorted(flat_figures.keys() & model_figures.keys()):
                if optimism(key) > arguments.optimistic or -optimism(key) > arguments.pessimistic:
                    report(f"{corner}: {key[0]} {key[1]} against {key[2]} is {flat_figures[key]:.1f} ps "
                           f"in the block and {model_figures[key]:.1f} ps in the model")
            for group, edge, _ in GROUPS:
                for figure in FIGURES:
                    keys = [key for key in flat_figures if key[1] == figure and groups[key[0]] == group
                            and key in model_figures]
                    if not keys:
                        continue
                    pick = min if figure == "early" else max
                    flat_key = pick(keys, key=lambda key: flat_figures[key])
                    model_key = pick(keys, key=lambda key: model_figures[key])
                    optimistic = max(keys, key=optimism)
                    pessimistic = min(keys, key=optimism)
                    verdict = "ok"
                    if optimism(optimistic) > arguments.optimistic or -optimism(pessimistic) > arguments.pessimistic:
                        verdict = "FAIL"
                        failures += 1
                    rows.append([corner, edge, group, figure, flat_key[2], f"{flat_figures[flat_key]:.1f}",
                                 f"{model_figures[model_key]:.1f}", flat_key[0],
                                 f"{max(optimism(optimistic), 0):.1f} {optimistic[0]}",
                                 f"{max(-optimism(pessimistic), 0):.1f} {pessimistic[0]}",
                                 estimate_note(keys, flat_key, estimates), verdict])

        # Print the table
        header = ["corner", "edge", "group", "figure", "clock", "block", "model", "worst port",
                  "optimistic", "pessimistic", "note", "verdict"]
        widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
        for row in rows:
            print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
        with open(os.path.join(arguments.work, "table.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)
        bounds = f"{arguments.optimistic:g} ps optimistic and {arguments.pessimistic:g} ps pessimistic"
        report(f"figures in ps; the errors are the largest over the group's ports, whose bounds are {bounds}; "
               "'estimate' marks a group whose worst port reaches a register file")
        if failures:
            report(f"FAIL {failures} group figures have a port beyond {bounds}")
            return 1
        report(f"PASS {len(rows)} group figures, every port within {bounds}")
        return 0
    except CheckError as error:
        report(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
