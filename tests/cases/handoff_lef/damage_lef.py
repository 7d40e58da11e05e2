#!/usr/bin/env python3
"""Bad abstract: one pin moved, one signal pin on M8, no M3 obstruction."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--moved", default="disp_valid")
    parser.add_argument("--lifted", default="mreq_valid[0]")
    arguments = parser.parse_args()

    with open(arguments.input) as handle:
        text = handle.read()

    # Move one pin 0.2 um east
    def move(match):
        left, bottom, right, top = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{left + 0.2:g} {bottom:g} {right + 0.2:g} {top:g} ;"
    pin = re.compile(rf"(  PIN {re.escape(arguments.moved)}\n(?:.*\n)*?\s+RECT\s+)([-\d. ]+?) ;")
    text, moved = pin.subn(move, text, count=1)

    # Put another pin on M8
    pin = re.compile(rf"(  PIN {re.escape(arguments.lifted)}\n(?:.*\n)*?\s+LAYER )M\d+ ;")
    text, lifted = pin.subn(r"\1M8 ;", text, count=1)

    # Drop the M3 obstruction
    obstruction = re.compile(r"(  OBS\n(?:.*\n)*?)    LAYER M3 ;\n(?:\s+(?:RECT|POLYGON)[^\n]*\n)+")
    text, dropped = obstruction.subn(r"\1", text, count=1)

    if (moved, lifted, dropped) != (1, 1, 1):
        print(f"damage_lef: FAIL could not damage {arguments.input} (moved {moved}, lifted {lifted}, dropped {dropped})")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"damage_lef: wrote {arguments.output} with {arguments.moved} moved, {arguments.lifted} on M8 and no M3 obstruction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
