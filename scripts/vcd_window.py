#!/usr/bin/env python3
# Power window of a VCD

import argparse
import operator
import re
import sys
import time

WINDOW = re.compile(r"FIGURE power_window_(start|end)_ns (\d+)")
TIMESCALE = re.compile(rb"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end")
FEMTOSECONDS = {b"s": 10**15, b"ms": 10**12, b"us": 10**9, b"ns": 10**6, b"ps": 10**3, b"fs": 1}

# Blocks start at a newline, so every pattern can anchor on one
TIME = re.compile(rb"\n#(\d+)")
VECTOR = re.compile(rb"\n([bBrR]\S*) (\S+)")
NOT_SCALAR = re.compile(rb"\n[^01xzXZ][^\n]*")
BLOCK = 1 << 26
CODE = operator.itemgetter(slice(1, None))


def fail(message):
    print(f"vcd window: FAIL, {message}", flush=True)
    sys.exit(1)


def read_window(log_path):
    found = {}
    with open(log_path, errors="replace") as log:
        for line in log:
            match = WINDOW.search(line)
            if match:
                found[match.group(1)] = int(match.group(2))
    if set(found) != {"start", "end"}:
        fail(f"{log_path} does not print the power window")
    if found["end"] <= found["start"]:
        fail(f"the power window in {log_path} is empty ({found['start']} to {found['end']} ns)")
    return found["start"], found["end"]


def blocks(source):
    rest = b"\n"
    while True:
        block = source.read(BLOCK)
        if not block:
            if rest.strip():
                yield rest
            return
        block = rest + block
        cut = block.rfind(b"\n")
        rest = block[cut:]
        yield block[:cut]


def remember(text, scalars, vectors):
    # Keep the last value of every code. The scalar pass runs in C on whole
    # blocks, because a loop over the lines takes minutes on a large dump.
    found = VECTOR.findall(text)
    if found:
        changes, codes = zip(*found)
        vectors.update(zip(codes, changes))
    lines = NOT_SCALAR.sub(b"", text).split(b"\n")[1:]
    scalars.update(zip(map(CODE, lines), lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="the simulation's dump")
    parser.add_argument("--log", required=True, help="the simulation's log, with the power window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_ns, end_ns = read_window(args.log)
    print(f"vcd window: {start_ns} to {end_ns} ns from {args.log}", flush=True)
    began = time.time()

    with open(args.vcd, "rb") as source, open(args.out, "wb") as target:
        # Copy the header
        header = []
        for line in source:
            header.append(line)
            if line.startswith(b"$enddefinitions"):
                break
        else:
            fail(f"{args.vcd} has no $enddefinitions")
        header = b"".join(header)
        target.write(header)
        match = TIMESCALE.search(header)
        if not match:
            fail(f"{args.vcd} has no timescale that can be read")
        ticks_per_ns = 10**6 // (int(match.group(1)) * FEMTOSECONDS[match.group(2)])
        start, end = start_ns * ticks_per_ns, end_ns * ticks_per_ns
        print(f"vcd window: header of {len(header) >> 20} MB, {ticks_per_ns} ticks a ns", flush=True)

        # Follow each value up to the window's start. Changes at the start
        # itself make the start state, so that they do not count as toggles.
        scalars, vectors = {}, {}
        inside = finished = False
        now = 0
        for number, block in enumerate(blocks(source), start=1):
            if number % 8 == 0:
                print(f"vcd window: {number * BLOCK >> 20} MB read, {time.time() - began:.0f} s", flush=True)
            position = 0
            if not inside:
                cut = len(block)
                for match in TIME.finditer(block):
                    now = int(match.group(1))
                    if now > start:
                        cut = match.start()
                        break
                remember(block[:cut], scalars, vectors)
                if cut == len(block):
                    continue
                target.write(b"#%d\n$dumpvars" % start)
                target.writelines(b"\n" + line for line in scalars.values())
                target.writelines(b"\n" + value + b" " + code for code, value in vectors.items())
                target.write(b"\n$end")
                inside = True
                position = cut
                print(f"vcd window: {len(scalars) + len(vectors)} values at {start_ns} ns, "
                      f"{time.time() - began:.0f} s", flush=True)

            # Copy the window's changes
            for match in TIME.finditer(block, position):
                now = int(match.group(1))
                if now > end:
                    target.write(block[position:match.start()])
                    finished = True
                    break
            else:
                target.write(block[position:])
            if finished:
                break

        # Close at the window's end, so that the reader's span is the window
        if now < end:
            fail(f"{args.vcd} stops at {now / ticks_per_ns:.0f} ns, before the window's end")
        target.write(b"\n#%d\n" % end)
        written = target.tell()

    print(f"vcd window: wrote {args.out}, {written >> 20} MB, in {time.time() - began:.0f} s", flush=True)


if __name__ == "__main__":
    main()
