#!/usr/bin/env python3
"""Drop-analysis sources at the bump landings on the M9 straps."""

import argparse
import re
import sys

BUMP_PITCH = 50.0
BUMP_SIZE = 16.0
POINT_STEP = 2.0
LAYER = "M9"


def read_die_and_straps(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {}
    for statement in special.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)" % LAYER, statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps.setdefault(net, []).append(
                (int(x1) / units, int(width) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    return die, straps


def bump_sites(width, height):
    """Bump centres and rails: a 50 um checkerboard around the die centre."""
    def offsets(length):
        values = []
        step = 0
        while BUMP_PITCH / 2 + step * BUMP_PITCH + BUMP_SIZE / 2 <= length / 2:
            offset = BUMP_PITCH / 2 + step * BUMP_PITCH
            values += [length / 2 - offset, length / 2 + offset]
            step += 1
        return sorted(values)

    sites = []
    for column, x in enumerate(offsets(width)):
        for row, y in enumerate(offsets(height)):
            sites.append((x, y, "VDD" if (column + row) % 2 == 0 else "VSS"))
    return sites


def landings(site, straps):
    x, y, net = site
    half = BUMP_SIZE / 2
    points = []
    for strap_x, strap_width, low, high in straps.get(net, []):
        left = max(strap_x - strap_width / 2, x - half)
        right = min(strap_x + strap_width / 2, x + half)
        if right - left < strap_width / 4:
            continue
        steps = int(BUMP_SIZE / POINT_STEP)
        for step in range(steps):
            point_y = y - half + POINT_STEP * (step + 0.5)
            if low <= point_y <= high:
                points.append(((left + right) / 2, point_y))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, straps = read_die_and_straps(args.def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    sources = {"VDD": [], "VSS": []}
    print("Bumps on a %.3f x %.3f um die" % (width, height))
    for site in bump_sites(width, height):
        points = landings(site, straps)
        print("  %s bump at %6.1f %5.1f um lands on %d points" % (site[2], site[0], site[1], len(points)))
        if not points:
            print("  no %s strap under the bump at %.1f %.1f um" % (site[2], site[0], site[1]))
            return 1
        sources[site[2]] += points

    with open(args.output, "w") as handle:
        handle.write("# Bump landings on the %s straps, %g um squares at a %g um pitch\n" % (LAYER, BUMP_SIZE, BUMP_PITCH))
        handle.write("[power]\n")
        for net, points in sources.items():
            handle.write("sources.%s = [\n" % net)
            for x, y in points:
                handle.write('  ["%s", %.3f, %.3f],\n' % (LAYER, x, y))
            handle.write("]\n")
    print("Wrote %d VDD and %d VSS sources to %s" % (len(sources["VDD"]), len(sources["VSS"]), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
