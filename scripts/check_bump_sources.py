#!/usr/bin/env python3
"""Check drop-analysis sources against the bump rule and the M9 straps."""

import argparse
import re
import sys
import tomllib

PITCH = 50.0
HALF_PAD = 8.0


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    wires = {}
    for statement in special.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) [^()]*\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / units / 2
            xs = sorted((int(x1) / units, int(x2) / units))
            ys = sorted((int(y1) / units, int(y2) / units))
            wires.setdefault(words[1], []).append((xs[0] - half, ys[0], xs[1] + half, ys[1]))
    return die, wires


def expected_sites(width, height):
    xs = [width / 2 + sign * (PITCH / 2 + PITCH * i) for i in range(10) for sign in (-1, 1)]
    ys = [height / 2 + sign * (PITCH / 2 + PITCH * j) for j in range(10) for sign in (-1, 1)]
    xs = sorted(x for x in xs if HALF_PAD <= x <= width - HALF_PAD)
    ys = sorted(y for y in ys if HALF_PAD <= y <= height - HALF_PAD)
    return [(x, y) for x in xs for y in ys]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sources", required=True)
    args = parser.parse_args()

    failures = []
    try:
        die, wires = read_def(args.def_path)
        with open(args.sources, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, AttributeError, tomllib.TOMLDecodeError) as error:
        print("Bump check: FAIL the check could not run: %r" % error)
        return 1
    width, height = die[2] - die[0], die[3] - die[1]
    sites = expected_sites(width, height)
    print("Bump check: %d sites on a %.3f x %.3f um die" % (len(sites), width, height))

    # Each source sits on an M9 strap of its net, within one bump of the rule
    rail_of_site = {}
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        if not points:
            failures.append("%s has no sources" % net)
        for layer, x, y in points:
            if layer != "M9":
                failures.append("%s source at %.3f %.3f is on %s" % (net, x, y, layer))
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in wires.get(net, [])):
                failures.append("%s source at %.3f %.3f is on no %s strap" % (net, x, y, net))
            owners = [site for site in sites if abs(site[0] - x) <= HALF_PAD and abs(site[1] - y) <= HALF_PAD]
            if not owners:
                failures.append("%s source at %.3f %.3f is under no bump site" % (net, x, y))
            for site in owners:
                if rail_of_site.setdefault(site, net) != net:
                    failures.append("bump at %.1f %.1f feeds both rails" % site)

    # Every site is fed, the rails alternate, and no rail hangs on one bump
    for site in sites:
        if site not in rail_of_site:
            failures.append("bump at %.1f %.1f has no source" % site)
    for (x1, y1), net1 in rail_of_site.items():
        for (x2, y2), net2 in rail_of_site.items():
            neighbours = abs(abs(x1 - x2) + abs(y1 - y2) - PITCH) < 0.01
            if neighbours and net1 == net2 and (x1, y1) < (x2, y2):
                failures.append("neighbouring bumps at %.1f %.1f and %.1f %.1f are both %s" % (x1, y1, x2, y2, net1))
    counts = {net: sum(1 for value in rail_of_site.values() if value == net) for net in ("VDD", "VSS")}
    print("Bump check: VDD on %d bumps, VSS on %d" % (counts["VDD"], counts["VSS"]))
    if min(counts.values()) < 2 or counts["VDD"] != counts["VSS"]:
        failures.append("rails do not share the bumps evenly (%s)" % counts)

    for failure in failures[:20]:
        print("Bump check: FAIL %s" % failure)
    print("Bump check: %s" % ("pass" if not failures else "%d failures" % len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
