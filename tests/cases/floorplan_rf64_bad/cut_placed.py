#!/usr/bin/env python3
# Bad floorplans cut from the derivative's placed DEF

import argparse
import os
import re
import sys
import textwrap

HEADER = ("Cut by tests/cases/floorplan_rf64_bad/cut_placed.py from the one-register-file derivative's "
          "placed DEF (make rf64-place): its die, bottom and top rows, macros and keep-out blockages, with %s.")


def cut(text):
    """Header to the die, outer rows, macros and blockages of a placed DEF."""
    lines = text.splitlines()
    die_line = next(index for index, line in enumerate(lines) if line.startswith("DIEAREA"))
    header = lines[:die_line + 1]

    # Keep the bottom and top rows, which span the core
    rows = [line for line in lines if line.startswith("ROW ")]
    heights = sorted({int(line.split()[4]) for line in rows})
    outer = [line for line in rows if int(line.split()[4]) in (heights[0], heights[-1])]
    row_step = heights[1] - heights[0]

    macros = [line for line in lines if re.match(r"\s*- \S+ fakeregfile_\w+ \+ FIXED", line)]
    if len(macros) != 14:
        raise ValueError("expected 14 placed macros, found %d" % len(macros))
    blockages = re.search(r"^BLOCKAGES \d+ ;\n.*?^END BLOCKAGES$", text, re.S | re.M)
    if not blockages:
        raise ValueError("no BLOCKAGES section")
    body = (outer + ["COMPONENTS %d ;" % len(macros)] + macros + ["END COMPONENTS"]
            + blockages.group(0).splitlines() + ["END DESIGN"])
    return header, body, row_step


def write(path, description, header, body):
    with open(path, "w") as handle:
        handle.write(textwrap.fill(HEADER % description, width=76, initial_indent="# ", subsequent_indent="# ",
                                  break_on_hyphens=False) + "\n")
        handle.write("\n".join(header + body) + "\n")
    print("wrote %s (%d bytes): %s" % (path, os.path.getsize(path), description))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flowrf64/vmu_placed.def")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--bank", type=int, default=3)
    args = parser.parse_args()

    print("reading %s" % args.def_path)
    with open(args.def_path) as handle:
        header, body, row_step = cut(handle.read())

    # Make the die one row taller, so that it is no longer 2:1
    die = header[-1]
    match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;$", die)
    if not match:
        raise ValueError("cannot read %r" % die)
    x1, y1, x2, y2 = (int(value) for value in match.groups())
    tall = "DIEAREA ( %d %d ) ( %d %d ) ;" % (x1, y1, x2, y2 + row_step)
    write(os.path.join(args.out, "tall_die.def"),
          "the die one row taller (%.3f x %.3f um)" % ((x2 - x1) / 1000, (y2 + row_step - y1) / 1000),
          header[:-1] + [tall], body)

    # Put the 32 x 46 register file in one bank queue's place
    name = r"g_bank\[%d\].u_bank_rf.u_macro" % args.bank
    swapped = [line.replace(" fakeregfile_64x64 ", " fakeregfile_32x46 ") if line.split()[1] == name else line
               for line in body]
    if swapped == body:
        raise ValueError("no macro %s" % name)
    write(os.path.join(args.out, "bank_32x46.def"),
          "%s a fakeregfile_32x46 at the same origin" % name.replace("\\", ""), header, swapped)
    return 0


if __name__ == "__main__":
    sys.exit(main())
