#!/usr/bin/env python3
"""Reset-to-ready window of a resets bench run at any core period.

The specification's fetch after a core reset takes two clk edges to leave
reset, one to raise the request, up to two ring_clk cycles in the ring,
two edges of the acknowledge synchronizer and one to load the copy. This
check reads the 'phase N: disp_ready high after clk edge E' lines of a
resets run and holds every phase to that window at the run's clk and
ring_clk periods: at least 6 edges and two whole ring_clk cycles, at most
one ring_clk cycle more, less one edge.
"""
import argparse
import math
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--period-ns", type=float, required=True, help="clk period of the run")
    parser.add_argument("--ring-period-ns", type=float, required=True, help="ring_clk period of the run")
    parser.add_argument("--phases", type=int, default=8, help="phases the run must report")
    args = parser.parse_args()

    edges_per_ring = args.ring_period_ns / args.period_ns
    low = 2 + 1 + math.floor(2 * edges_per_ring + 1e-9) + 2 + 1
    high = low + math.ceil(edges_per_ring - 1e-9) - 1
    try:
        text = open(args.log, errors="replace").read()
    except OSError as error:
        sys.exit(f"ready window: FAIL cannot read {args.log}: {error}")
    phases = {int(p): int(e) for p, e in re.findall(r"phase (\d+): disp_ready high after clk edge (\d+)", text)}
    if len(phases) != args.phases:
        sys.exit(f"ready window: FAIL {len(phases)} phases in {args.log}, expected {args.phases}")
    outside = {p: e for p, e in phases.items() if not low <= e <= high}
    edges = ", ".join(f"{phases[p]}" for p in sorted(phases))
    if outside:
        sys.exit(f"ready window: FAIL phases {sorted(outside)} outside {low} to {high} clk edges at "
                 f"{args.period_ns} ns (edges {edges})")
    print(f"ready window: PASS, disp_ready after {min(phases.values())} to {max(phases.values())} clk edges over "
          f"{len(phases)} phases, within {low} to {high} at {args.period_ns} ns and ring_clk {args.ring_period_ns} ns")


if __name__ == "__main__":
    main()
