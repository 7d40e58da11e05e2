#!/usr/bin/env python3
"""Global-route overflow by region, from the router's congestion reports."""

import argparse
import re
import sys

from check_floorplan import keepout_box, read_settings


def read_report(path):
    edges = []
    with open(path) as handle:
        text = handle.read()
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n", 1)[0].strip()
        usage = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not usage or not box:
            raise ValueError("%s: a violation without capacity or box" % path)
        edges.append((kind, int(usage.group(3)), tuple(float(value) for value in box.groups())))
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings with the outline and keep-out")
    parser.add_argument("--north-band", type=float, default=5.0, help="depth of the north edge's band, um")
    parser.add_argument("reports", nargs="+", help="congestion reports, in the order the router wrote them")
    args = parser.parse_args()

    settings = read_settings(args.config)
    die = [float(value) for value in settings["DIE_AREA"].split()]
    width, height = die[2] - die[0], die[3] - die[1]
    halo = keepout_box(die, settings, True)
    regions = [
        ("north edge band", lambda box: box[3] > height - args.north_band),
        ("strip over the keep-out", lambda box: box[2] > halo[0] and box[0] < halo[2] and box[3] > halo[3] - 0.6),
        ("beside the keep-out's halo", lambda box: box[2] > halo[0] - 3 and box[0] < halo[2] + 3
         and box[3] > halo[1] - 3 and box[1] < halo[3] + 3),
        ("elsewhere", lambda box: True),
    ]
    print("Congestion by region: die %.2f x %.2f um, keep-out halo %.2f %.2f %.2f %.2f um, north band %.1f um"
          % ((width, height) + tuple(halo) + (args.north_band,)))
    for path in args.reports:
        edges = read_report(path)
        counts = {name: [0, 0] for name, _ in regions}
        for kind, overflow, box in edges:
            for name, test in regions:
                if test(box):
                    counts[name][0] += 1
                    counts[name][1] += overflow
                    break
        print("%-40s %4d edges, %4d tracks over; %s" % (
            path.rsplit("/", 1)[-1], len(edges), sum(overflow for _, overflow, _ in edges),
            "; ".join("%s %d (%d)" % (name, count, tracks) for name, (count, tracks) in counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
