#!/usr/bin/env python3
"""Before-and-after table of the ECO on the routed layout."""

import argparse
import csv
import sys

COLUMNS = ["stage", "mode", "corner", "setup_wns_ps", "setup_tns_ps", "hold_worst_ps",
           "slew_violations", "cap_violations"]
FIGURES = [("setup_wns_ps", "Setup WNS (ps)"), ("setup_tns_ps", "Setup TNS (ps)"),
           ("hold_worst_ps", "Worst hold (ps)"), ("slew_violations", "Slew violations"),
           ("cap_violations", "Cap violations")]
KINDS = ("resized", "inserted", "removed", "moved")


class TableError(Exception):
    pass


def read_timing(path):
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or list(rows[0].keys()) != COLUMNS:
        raise TableError("%s has no rows under the columns %s" % (path, ",".join(COLUMNS)))
    timing = {}
    order = []
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise TableError("%s: row %d has %s fields" % (path, number, "too many" if None in row else "too few"))
        for name in COLUMNS[3:]:
            if row[name] != "none":
                try:
                    float(row[name])
                except ValueError:
                    raise TableError("%s: row %d: %s is %r" % (path, number, name, row[name]))
        timing[(row["stage"], row["mode"], row["corner"])] = row
        if row["stage"] == "before":
            order.append((row["mode"], row["corner"]))
    after = [(mode, corner) for (stage, mode, corner) in timing if stage == "after"]
    if not order or sorted(order) != sorted(after):
        raise TableError("%s: the stages before and after cover different modes and corners" % path)
    return timing, order


def read_changes(path):
    counts = dict.fromkeys(KINDS, 0)
    hold_buffers = 0
    violations = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if line.startswith("#"):
                if "router violations" in line:
                    violations = line.rsplit(None, 1)[-1]
                    if violations != "none":
                        violations = int(violations)
                continue
            if words[0] not in KINDS:
                raise TableError("%s: unknown change %r" % (path, line.strip()))
            counts[words[0]] += 1
            if words[0] == "inserted" and words[1].startswith("hold"):
                hold_buffers += 1
    if violations is None:
        raise TableError("%s has no router violation count" % path)
    return counts, hold_buffers, violations


def fails(row):
    def value(name):
        return float(row[name]) if row[name] != "none" else 0.0
    return (value("setup_wns_ps") < 0 or value("hold_worst_ps") < 0
            or int(row["slew_violations"]) > 0 or int(row["cap_violations"]) > 0)


def table(timing, scenes):
    header = ["Mode", "Corner"] + [title + " before / after" for _, title in FIGURES]
    body = []
    for mode, corner in scenes:
        before = timing[("before", mode, corner)]
        after = timing[("after", mode, corner)]
        body.append([mode, corner] + ["%s / %s" % (before[name], after[name]) for name, _ in FIGURES])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="timing CSV written by the ECO")
    parser.add_argument("--changes", required=True, help="change list written by the ECO")
    parser.add_argument("--output", help="reStructuredText file for the table")
    args = parser.parse_args()

    try:
        timing, scenes = read_timing(args.timing)
        counts, hold_buffers, violations = read_changes(args.changes)
    except (OSError, TableError, ValueError) as error:
        print("ECO table: FAIL the table could not be made: %s" % error)
        return 1

    lines = table(timing, scenes)
    lines.append("")
    lines.append("The ECO resized %d cells, inserted %d (%d hold buffers), removed %d and moved %d. %s"
                 % (counts["resized"], counts["inserted"], hold_buffers, counts["removed"], counts["moved"],
                    "The database is unchanged." if violations == "none"
                    else "The router ended with %d violations." % violations))
    for stage in ("before", "after"):
        failing = ["%s %s" % scene for scene in scenes if fails(timing[(stage,) + scene])]
        lines.append("%s the ECO, %s." % (stage.capitalize(),
                     "every mode and corner meets setup, hold, slew and capacitance" if not failing
                     else "%s fail" % ", ".join(failing)))
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(".. Generated by scripts/eco_table.py (make flow-final)\n\n")
            handle.write("\n".join(lines) + "\n")
    for line in lines:
        print("ECO table: %s" % line if line else "ECO table:")
    return 0


if __name__ == "__main__":
    sys.exit(main())
