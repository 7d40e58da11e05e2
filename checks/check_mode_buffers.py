#!/usr/bin/env python3
# Mode buffer source check

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SINGLE_INPUT = re.compile(r"^(BUF|INV|HB|CKINV)")
FLOP = re.compile(r"^DFF")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: clean(net) for pin, net in PIN.findall(body) if net}
        cells[clean(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = clean(name)
    return cells, drivers


def trace(cells, drivers, net, limit=8):
    # Walk back through single-input cells to the flop that drives the net
    path = []
    for _ in range(limit):
        name = drivers.get(net)
        if name is None:
            return path, "driven by no cell (net %s)" % net
        master, pins = cells[name]
        path.append("%s (%s)" % (name, master))
        if FLOP.match(master):
            return path, None
        if not SINGLE_INPUT.match(master):
            return path, "driven through %s, which has more than one input" % master
        net = pins.get("A")
    return path, "no flop within %d cells" % limit


def source_net(cells, drivers, net, limit=16):
    # Walk back through clock buffers and inverters to the undriven net
    for _ in range(limit):
        name = drivers.get(net)
        if name is None:
            return net
        master, pins = cells[name]
        if not SINGLE_INPUT.match(master):
            return net
        net = pins.get("A")
    return net


def main():
    parser = argparse.ArgumentParser(description="Each test mode buffer is driven by a flop alone")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--buffers", nargs="+", default=["u_tap.u_scan_mode_buffer", "u_tap.u_bist_mode_buffer"])
    parser.add_argument("--clock", default="tck")
    args = parser.parse_args()

    print("modes: reading %s" % args.netlist)
    cells, drivers = read_netlist(args.netlist)
    failures = 0
    for buffer in args.buffers:
        if buffer not in cells:
            print("modes: FAIL %s is not in the netlist" % buffer)
            failures += 1
            continue
        path, problem = trace(cells, drivers, cells[buffer][1].get("A"))
        if problem is None:
            flop_pins = cells[path[-1].split(" ")[0]][1]
            clock_net = source_net(cells, drivers, flop_pins.get("CLK"))
            if clock_net != args.clock:
                problem = "its flop is clocked from %s, not %s" % (clock_net, args.clock)
        if problem:
            print("modes: FAIL %s %s" % (buffer, problem))
            failures += 1
        else:
            print("modes: pass %s from %s" % (buffer, " <- ".join(path)))
    print("modes: %s" % ("PASS" if failures == 0 else "FAIL, %d failures" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
