#!/usr/bin/env python3
# The ports of one scope of a VCD, over a window of whole clock cycles
#
# Writes a VCD that holds only the top-level ports of the design under the
# given scope, from the window's start (its state there as $dumpvars at
# time 0) to at most the given number of cycles later. Placement that
# prices the power of a test reads such a file of the ports alone.

import argparse
import re
import sys

WINDOW = re.compile(r"FIGURE power_window_(start|end)_ns (\d+)")
TIMESCALE = re.compile(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end")
FEMTOSECONDS = {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6, "ps": 10**3, "fs": 1}
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?([^;]+);")
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(")


def fail(message):
    print(f"vcd ports: FAIL, {message}", flush=True)
    sys.exit(1)


def read_window(log_path):
    found = {}
    with open(log_path, errors="replace") as log:
        for line in log:
            match = WINDOW.search(line)
            if match:
                found[match.group(1)] = int(match.group(2))
    if set(found) != {"start", "end"}:
        fail(f"{log_path} does not print the power window")
    if found["end"] <= found["start"]:
        fail(f"the power window in {log_path} is empty")
    return found["start"], found["end"]


def read_ports(netlist, top):
    # Port declarations of the top module of a structural netlist
    ports = set()
    inside = False
    with open(netlist, errors="replace") as source:
        for line in source:
            match = MODULE.match(line)
            if match:
                inside = match.group(1) == top
                continue
            if inside and line.strip().startswith("endmodule"):
                break
            if inside:
                match = PORT.match(line)
                if match:
                    ports.update(name.strip().lstrip("\\") for name in match.group(3).split(","))
    if not ports:
        fail(f"{netlist} declares no ports of module {top}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="the simulation's dump")
    parser.add_argument("--log", required=True, help="the simulation's log, with the power window")
    parser.add_argument("--scope", required=True, help="the design's scope in the dump, such as tb.dut")
    parser.add_argument("--netlist", required=True, help="a netlist whose top module gives the ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--cycles", type=int, required=True, help="most cycles from the window's start")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    start_ns, end_ns = read_window(args.log)
    end_ns = min(end_ns, start_ns + args.cycles * args.period_ns)
    scope = args.scope.split(".")

    with open(args.vcd, errors="replace") as source:
        # Header: the variables declared directly in the scope whose names
        # are ports
        path, codes, declarations = [], {}, []
        timescale = None
        for line in source:
            text = line.strip()
            if text.startswith("$timescale"):
                while "$end" not in text:
                    text += " " + next(source).strip()
                timescale = TIMESCALE.search(text)
            elif text.startswith("$scope"):
                path.append(text.split()[2])
            elif text.startswith("$upscope"):
                path.pop()
            elif text.startswith("$var") and path == scope:
                fields = text.split()
                if fields[4] in ports:
                    codes[fields[3]] = fields[4]
                    declarations.append(text)
            elif text.startswith("$enddefinitions"):
                break
        else:
            fail(f"{args.vcd} has no $enddefinitions")
        if timescale is None:
            fail(f"{args.vcd} has no timescale that can be read")
        missing = ports - set(codes.values())
        if missing:
            fail(f"{len(missing)} ports are not in scope {args.scope}, such as {sorted(missing)[0]}")
        ticks_per_ns = 10**6 / (int(timescale.group(1)) * FEMTOSECONDS[timescale.group(2)])
        start, end = round(start_ns * ticks_per_ns), round(end_ns * ticks_per_ns)

        # Values: the state at the start, then the changes up to the end
        state, changes, now = {}, [], 0
        for line in source:
            if line.startswith("#"):
                now = int(line[1:])
                if now > end:
                    break
                if now > start:
                    changes.append(f"#{now - start}")
                continue
            text = line.strip()
            if not text or text.startswith("$"):
                continue
            if text[0] in "bBrR":
                value, code = text.split()
            else:
                value, code = text[0], text[1:]
            if code not in codes:
                continue
            if now <= start:
                state[code] = text
            else:
                changes.append(text)
        if now < end:
            fail(f"{args.vcd} stops before the window's end")
        unset = set(codes) - set(state)
        if unset:
            fail(f"{len(unset)} ports have no value at the window's start, such as {codes[sorted(unset)[0]]}")

    with open(args.out, "w") as target:
        target.write(f"$timescale {timescale.group(1)} {timescale.group(2)} $end\n")
        for name in scope:
            target.write(f"$scope module {name} $end\n")
        target.write("\n".join(declarations) + "\n")
        target.write("$upscope $end\n" * len(scope))
        target.write("$enddefinitions $end\n#0\n$dumpvars\n")
        target.write("\n".join(state[code] for code in codes) + "\n$end\n")
        target.write("\n".join(changes) + "\n")
        times = [change for change in changes if change.startswith("#")]
        if not times or times[-1] != f"#{end - start}":
            target.write(f"#{end - start}\n")
    print(f"vcd ports: {len(codes)} ports of {args.scope}, {start_ns} to {end_ns:.0f} ns "
          f"({(end_ns - start_ns) / args.period_ns:.0f} cycles), wrote {args.out}")


if __name__ == "__main__":
    main()
