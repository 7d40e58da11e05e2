#!/usr/bin/env python3
"""Bad timing model: one arc of one pin shifted."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", default="disp_valid")
    parser.add_argument("--timing", default="hold_rising")
    parser.add_argument("--shift", type=float, default=-50.0, help="ps added to every value of the arc")
    arguments = parser.parse_args()

    with open(arguments.input) as handle:
        lines = handle.read().split("\n")

    # Find the pin, then its arc, then shift the values up to the arc's end
    pin = re.compile(rf'\s*pin\("{re.escape(arguments.pin)}"\)')
    start = next((number for number, line in enumerate(lines) if pin.match(line)), None)
    if start is None:
        print(f"damage_liberty: FAIL no pin {arguments.pin} in {arguments.input}")
        return 1
    arc = next((number for number in range(start, len(lines))
                if f"timing_type : {arguments.timing};" in lines[number]), None)
    end = next((number for number in range((arc or start) + 1, len(lines))
                if lines[number].strip() == "timing() {" or re.match(r"\s*pin\(", lines[number])), len(lines))
    if arc is None or arc > end:
        print(f"damage_liberty: FAIL pin {arguments.pin} has no {arguments.timing} arc")
        return 1
    changed = 0
    for number in range(arc, end):
        if "values(" in lines[number] or lines[number].lstrip().startswith('"'):
            lines[number], count = re.subn(r"-?\d+(?:\.\d+)?",
                                           lambda match: f"{float(match.group(0)) + arguments.shift:g}", lines[number])
            changed += count
    if changed == 0:
        print(f"damage_liberty: FAIL no values in the {arguments.timing} arc of {arguments.pin}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"damage_liberty: wrote {arguments.output} with {changed} values of {arguments.pin} {arguments.timing} "
          f"shifted by {arguments.shift:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
