#!/usr/bin/env python3
"""Copy of a register file's Liberty without the power tables of its clock pins."""

import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opening at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces after offset %d" % start)


def strip_clock_power(text):
    """Drop each internal_power group of a pin marked 'clock : true'."""
    pieces = []
    removed = []
    position = 0
    for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        body = text[match.start():end]
        if not re.search(r"\bclock\s*:\s*true\s*;", body):
            continue
        kept = body
        for power in reversed(list(re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", body))):
            power_end = group_end(body, power.start())
            line_start = body.rfind("\n", 0, power.start()) + 1
            kept = kept[:line_start] + kept[power_end:].lstrip(" ").lstrip("\n")
            removed.append(match.group(1))
        pieces.append(text[position:match.start()])
        pieces.append(kept)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.input) as handle:
        text = handle.read()
    stripped, removed = strip_clock_power(text)
    if not removed:
        print("Macro Liberty: FAIL no clock-pin power table in %s" % args.input)
        return 1
    with open(args.output, "w") as handle:
        handle.write(stripped)
    print("Macro Liberty: %s without the power of clock pins %s, as %s"
          % (args.input, " ".join(sorted(set(removed))), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
