#!/usr/bin/env python3
"""Threshold-voltage share and hold-buffer share of a routed DEF."""

import argparse
import glob
import os
import re
import sys

# Cells that are no logic: fill, decap, taps, and the macros
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def read_areas(lef_dir):
    areas = {}
    kinds = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    kinds[name] = words[1]
                elif name and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
    return areas, kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--max-hold-pct", type=float, default=8.0)
    parser.add_argument("--hold-prefix", default="hold")
    args = parser.parse_args()

    try:
        areas, kinds = read_areas(args.lef_dir)
        with open(args.def_path) as handle:
            text = handle.read()
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    except (OSError, AttributeError) as error:
        print("Cell check: FAIL the check could not run: %r" % error)
        return 1

    cells = 0
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    flavours = {}
    for statement in components.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master.startswith(PHYSICAL) or kinds.get(master) == "BLOCK":
            continue
        area = areas[master]
        cells += 1
        cell_area += area
        flavour = master.rsplit("_", 1)[-1]
        flavours[flavour] = flavours.get(flavour, 0) + 1
        if name.startswith(args.hold_prefix):
            hold_area += area
            hold_count += 1
    if cells == 0:
        print("Cell check: FAIL no logic cells in %s" % args.def_path)
        return 1

    slvt_pct = 100.0 * flavours.get("SL", 0) / cells
    hold_pct = 100.0 * hold_area / cell_area
    print("Cell check: %d cells, %.1f um2 without fill, taps and macros" % (cells, cell_area))
    print("Cell check: flavours %s" % ", ".join("%s %d" % item for item in sorted(flavours.items())))
    failures = 0
    for label, value, limit in (("SLVT share of cells", slvt_pct, args.max_slvt_pct),
                                ("hold buffers' share of cell area", hold_pct, args.max_hold_pct)):
        passed = value <= limit if label.startswith("SLVT") else value < limit
        print("Cell check: %s %s %.2f%% (limit %.0f%%)" % ("pass" if passed else "FAIL", label, value, limit))
        failures += not passed
    print("Cell check: %d hold buffers, %.1f um2" % (hold_count, hold_area))
    print("Cell check: %s" % ("pass" if failures == 0 else "%d failures" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
