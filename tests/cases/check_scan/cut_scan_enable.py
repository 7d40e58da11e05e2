#!/usr/bin/env python3
# Netlist with one scan flop cut off its scan enable

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--position", type=int, default=200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the flop at the chosen place
    with open(args.chains) as handle:
        rows = [row for row in csv.DictReader(handle)
                if int(row["chain"]) == args.chain and int(row["position"]) == args.position]
    if not rows:
        print(f"cut scan enable: no element at chain {args.chain} position {args.position}")
        return 1
    name = rows[0]["instance"]

    # Tie its SE pin low, so that it captures D while the others shift
    text = open(args.netlist).read()
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name) + r"\s"
    match = re.search(r"\b\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
    if not match or ".SE(" not in match.group(1):
        print(f"cut scan enable: {name} with an SE pin not found in {args.netlist}")
        return 1
    cut = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(0), count=1)
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + cut + text[match.end():])
    print(f"cut scan enable: {name} (chain {args.chain}, position {args.position}) has SE tied low in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
