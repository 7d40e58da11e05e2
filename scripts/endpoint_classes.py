#!/usr/bin/env python3
"""Sort the failing endpoints of a timing run into the grade's path classes.

Reads the tables that scripts/report_endpoints.tcl writes (one per mode,
check and corner) and writes a reStructuredText page: for each class and
scene the count and worst slack, the groups of start and end units, and
every endpoint with its worst slack and the scenes where it fails.
"""
import argparse
import collections
import csv
import re
import sys

# Class, test on (start, end), and the fix planned for it. The first class
# that matches takes the endpoint.
CLASSES = [
    ("south inputs",
     lambda s, e: re.match(r"(st_mask|st_valid|st_data|vrf_ready|disp_)", s) is not None,
     "south inputs into the store data queue and drain: register files "
     "and their input logic placed at the south edge, faster cells, the "
     "port registers clocked no earlier than the mean"),
    ("credit return",
     lambda s, e: s.startswith("mreq_credit"),
     "credit return into the counters: counters placed nearer the north "
     "pins, faster cells"),
    ("head latency",
     lambda s, e: ("u_resp_xbar" in s or "u_ldq" in s)
     and ("u_ldq_rf" in e or "u_ldq." in e or "u_resp_xbar" in e),
     "write buffer to load data queue: faster cells, write buffers placed "
     "nearer the load data queue's register files"),
    ("carry chains",
     lambda s, e: any(u in e for u in ("u_agu.", "u_range_check.", "u_range_table.", "u_dispatch_queue.")),
     "address generator and range check carry chains: synthesis at the "
     "grade's period, LVT and SLVT, sizing"),
    ("issue pick loop",
     lambda s, e: "u_issue." in s or "u_address_buffer." in s,
     "issue pick loop into the bank queues, memory request and store "
     "queue: fresh synthesis with five-bit timers in place of the ECO's "
     "copied cones, faster cells"),
]
# The derivative's classes: the paths that its outline lengthens, then the
# hold classes that the ECO on the routed layout repairs
DERIVATIVE_CLASSES = [
    ("head latency",
     lambda s, e: ("u_resp_xbar" in s or "u_ldq" in s or s.startswith("mrsp_"))
     and ("u_ldq_rf" in e or "u_ldq." in e),
     "response channels south to the load data queue, about 15 um longer "
     "than in the 800 MHz part: faster cells and sizing in the ECO", ("setup",)),
    ("store data north",
     lambda s, e: ("u_sdq" in s or s.startswith("st_")) and ("u_mem_req" in e or "u_bank_queue" in e),
     "store data north to the request ports, about 15 um longer: faster "
     "cells and sizing in the ECO", ("setup",)),
    ("scan shift",
     lambda s, e: e.endswith("/SI"),
     "flop to flop along a chain, with no logic between: hold buffers in the "
     "ECO on the routed layout, where the clock trees are built"),
    ("input ports",
     lambda s, e: "/" not in s and "." not in s,
     "input ports with a minimum delay of 0 into registers and register "
     "files: hold buffers in the ECO once the tree's latency is known"),
    ("register-file wrappers",
     lambda s, e: re.match(r"g_(bank|sdq|ldq)\[", s) is not None and re.match(r"g_(bank|sdq|ldq)\[", e) is not None,
     "the wrappers' own BIST and bypass registers around each register "
     "file: hold buffers in the ECO"),
    ("register to register",
     lambda s, e: True,
     "short paths between registers of one clock: hold buffers in the ECO"),
]
# The one-register-file derivative's classes: the paths that its taller bank
# queues and wider die lengthen, then the same hold classes
RF64_CLASSES = [
    ("bank-queue read",
     lambda s, e: re.match(r"g_bank\[", s) is not None and re.match(r"g_bank\[", e) is None,
     "bank-queue read data out of a macro 28 um tall in place of 16.8 um, "
     "to the issue logic: faster cells and sizing in the ECO", ("setup",)),
    ("store-order check",
     lambda s, e: "u_issue." in e and ("u_sdq" in s or "u_address_buffer." in s),
     "the issue pick's store-order check across a die about 12 um wider: "
     "faster cells and sizing in the ECO", ("setup",)),
    ("head latency", DERIVATIVE_CLASSES[0][1],
     "response channels south to the load data queue, whose register files "
     "lie about 12 um farther east: faster cells and sizing in the ECO", ("setup",)),
    ("store data north", DERIVATIVE_CLASSES[1][1],
     "store data north to the request ports, past bank queues 11 um taller: "
     "faster cells and sizing in the ECO", ("setup",)),
] + DERIVATIVE_CLASSES[2:]
PLANS = {"grade": CLASSES, "derivative": DERIVATIVE_CLASSES, "rf64": RF64_CLASSES}
TARGETS = {"grade": "grade-endpoints", "derivative": "derivative-placed-timing", "rf64": "rf64-placed-timing"}
OTHER = ("other", None, "no class of the plan: read the path")


def unit(name):
    """Instance path of a pin or port, to two levels, with indices folded."""
    if "." not in name and "/" not in name:
        return "port " + re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    parts = name.split("/")[0].split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def classify(start, end, check):
    for entry in CLASSES:
        name, test = entry[0], entry[1]
        if len(entry) > 3 and check not in entry[3]:
            continue
        if test(start, end):
            return name
    return OTHER[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", choices=sorted(PLANS), default="grade", help="path classes and fixes of this plan")
    parser.add_argument("--title", required=True)
    parser.add_argument("--bound", type=float, default=0.0, help="slack bound of the tables, ps")
    parser.add_argument("--output", required=True)
    parser.add_argument("--list-below", type=float, default=None,
                        help="list only the endpoints under this slack, ps (default: every one)")
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()
    global CLASSES
    CLASSES = PLANS[args.plan]

    scenes = []
    worst = {}          # (class, scene) -> (count, worst slack)
    groups = collections.defaultdict(list)
    endpoints = {}      # end -> [class, worst slack, start of worst, scenes]
    for table in args.tables:
        try:
            handle = open(table, newline="")
        except OSError as error:
            sys.exit(f"endpoint_classes: FAIL cannot read {table}: {error}")
        with handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["label", "check", "start", "end", "slack_ps"]:
                sys.exit(f"endpoint_classes: FAIL {table} has columns {reader.fieldnames}")
            scene = None
            for number, row in enumerate(reader, start=2):
                try:
                    slack = float(row["slack_ps"])
                except (TypeError, ValueError):
                    sys.exit(f"endpoint_classes: FAIL {table} line {number} has no slack")
                scene = f"{row['label']} {row['check']}"
                name = classify(row["start"], row["end"], row["check"])
                count, low = worst.get((name, scene), (0, slack))
                worst[(name, scene)] = (count + 1, min(low, slack))
                groups[(name, row["check"], unit(row["start"]), unit(row["end"]))].append(slack)
                entry = endpoints.setdefault(row["end"], [name, slack, row["start"], []])
                if slack < entry[1]:
                    entry[1:3] = [slack, row["start"]]
                entry[3].append(scene)
            if scene is None:
                # An empty table is a scene with nothing failing: name it
                # from the file, which make names MODE-CHECK-CORNER.csv
                parts = table.rsplit("/", 1)[-1].rsplit(".", 1)[0].split("-")
                if len(parts) != 3:
                    sys.exit(f"endpoint_classes: FAIL {table} is empty and its name gives no scene")
                scene = f"{parts[0]}/{parts[2]} {parts[1]}"
            scenes.append(scene)

    names = [c[0] for c in CLASSES] + [OTHER[0]]
    fixes = {c[0]: c[2] for c in CLASSES}
    fixes[OTHER[0]] = OTHER[2]
    lines = [args.title, "=" * len(args.title), "",
             f"Generated by scripts/endpoint_classes.py from {len(args.tables)} endpoint tables "
             f"(make {TARGETS[args.plan]}): every endpoint under {args.bound:+g} ps. Slack in ps; an endpoint "
             "counts once per scene.", ""]
    lines += ["Classes and scenes", "------------------", ""]
    header = ["class"] + scenes
    table = [header]
    for name in names:
        row = [name]
        for scene in scenes:
            count, low = worst.get((name, scene), (0, None))
            row.append(f"{count} / {low:.1f}" if count else "0")
        table.append(row)
    lines += rst_table(table)
    lines += ["", f"Each cell gives the endpoints under {args.bound:+g} ps and the worst slack.", ""]
    lines += ["Planned fixes", "-------------", ""]
    for name in names:
        lines.append(f"- {name}: {fixes[name]}.")
    lines += ["", "Groups by start and end unit", "----------------------------", ""]
    table = [["class", "check", "start", "end", "endpoint-scenes", "worst"]]
    for (name, check, start, end), slacks in sorted(groups.items(),
                                                    key=lambda kv: (names.index(kv[0][0]), kv[0][1], min(kv[1]))):
        table.append([name, check, start, end, str(len(slacks)), f"{min(slacks):.1f}"])
    lines += rst_table(table)
    listed = sorted(((end, entry) for end, entry in endpoints.items()
                     if args.list_below is None or entry[1] < args.list_below),
                    key=lambda kv: (names.index(kv[1][0]), kv[1][1]))
    if args.list_below is None:
        lines += ["", "Every endpoint", "--------------", "",
                  "Worst slack over the scenes, the start of that path, and the scenes where it fails.", "", "::", ""]
    else:
        title = f"Endpoints under {args.list_below:+g} ps"
        lines += ["", title, "-" * len(title), "",
                  f"{len(listed)} of the {len(endpoints)} endpoints. Worst slack over the scenes, the start of that "
                  "path, and the scenes where it is under the bound.", "", "::", ""]
    width = max([16] + [len(name) for name in names])
    for end, (name, slack, start, where) in listed:
        lines.append(f"   {name:{width}s} {slack:7.1f}  {end}  from {start}  [{', '.join(where)}]")
    lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    total = len(endpoints)
    print(f"endpoint_classes: {total} endpoints in {len(scenes)} scenes, written to {args.output}")


def rst_table(rows):
    widths = [max(len(r[i]) for r in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        out.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


if __name__ == "__main__":
    main()
