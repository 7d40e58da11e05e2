#!/usr/bin/env python3
# Cell models for simulation

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# The kit models the regular threshold only. The other thresholds share
# its function, so their models are copies under the other suffixes.
THRESHOLDS = ["R", "L", "SL"]

# Flop and latch outputs change 10 ps after the clock. Without it a flop
# whose clock comes through more buffers of the tree than its neighbour's,
# all of zero delay, can take the neighbour's new value in the same step.
CLOCK_TO_OUTPUT = "#0.01"

PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b[^\n]*\n", re.S | re.M)
MODULE_NAME = re.compile(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", re.M)
STORAGE_OUTPUT = re.compile(r"^(\s*)buf\s*\((QN?)\s*,\s*(int_fwire_IQN?)\s*\)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's stdcell model folder")
    parser.add_argument("--out", required=True, help="folder for the copies and the file list")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Check the kit's files
    missing = [name for name in KIT_FILES if not (kit / name).is_file()]
    if missing:
        print(f"cell models: missing in {kit}: {', '.join(missing)}")
        return 1

    # Delay the storage cells' outputs
    texts = {}
    delayed = 0
    for name in KIT_FILES:
        text, count = STORAGE_OUTPUT.subn(rf"\1buf {CLOCK_TO_OUTPUT} (\2, \3);", (kit / name).read_text())
        texts[name] = text
        delayed += count
    if delayed == 0:
        print(f"cell models: no flop or latch output found in {kit}")
        return 1

    # Write one copy a threshold, with the shared primitives in the first
    listed = []
    modules = 0
    for threshold in THRESHOLDS:
        copy = out / f"cells_{threshold}.v"
        with copy.open("w") as handle:
            for name in KIT_FILES:
                text = texts[name]
                if threshold != THRESHOLDS[0]:
                    text = PRIMITIVE.sub("", text)
                    text, count = MODULE_NAME.subn(rf"\1_ASAP7_75t_{threshold}", text)
                    modules += count
                handle.write(text)
        listed.append(f"-v {copy}")

    (out / "cells.f").write_text("\n".join(listed) + "\n")
    print(f"cell models: {len(KIT_FILES)} kit files, {delayed} flop and latch outputs delayed, "
          f"{modules} modules renamed for other thresholds, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
