#!/usr/bin/env python3
"""Spare cell plan for a routed layout."""

import argparse
import glob
import math

import numpy
import os
import re
import sys

LOGIC_CELLS = [
    ("ao22_r", "AO22x1_ASAP7_75t_R", "low"),
    ("aoi21_r", "AOI21x1_ASAP7_75t_R", "low"),
    ("oai21_r", "OAI21x1_ASAP7_75t_R", "low"),
    ("nand2_r", "NAND2x1_ASAP7_75t_R", "low"),
    ("nor2_r", "NOR2x1_ASAP7_75t_R", "low"),
    ("nand2_l", "NAND2x1_ASAP7_75t_L", "high"),
    ("buf_r", "BUFx2_ASAP7_75t_R", "low"),
    ("buf_l", "BUFx2_ASAP7_75t_L", "high"),
    ("inv_r", "INVx1_ASAP7_75t_R", "low"),
    ("inv_l", "INVx1_ASAP7_75t_L", "high"),
    ("tielo", "TIELOx1_ASAP7_75t_R", None),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", None),
]
SEQUENTIAL_CELLS = [
    ("flop0", "SDFHx1_ASAP7_75t_R", "low"),
    ("flop1", "SDFHx1_ASAP7_75t_R", "low"),
    ("icg", "ICGx1_ASAP7_75t_R", "low"),
]
FILL_MASTERS = re.compile(r"(FILLER|DECAP)")


def read_sizes(lef_dir, units):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words and words[0] == "SIZE":
                sizes[name] = (round(float(words[1]) * units), round(float(words[3]) * units))
                name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append({"x": int(x), "y": int(y), "orient": orient, "end": int(x) + int(count) * int(step),
                     "step": int(step)})
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    components = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in pattern.finditer(text, start, end):
        name, master, _, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    count = len(re.findall(r"^\s*- ", text[start:end], re.M))
    if count != len(components):
        raise SystemExit(f"spare plan: FAIL {count - len(components)} components without a place")
    blockages = [tuple(int(value) for value in rect) for rect in
                 re.findall(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    core = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, rows, components, blockages, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF to take the spares")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--groups", type=int, nargs=2, default=[10, 10], help="columns and rows of the grid")
    parser.add_argument("--sequential-every", type=int, default=4)
    parser.add_argument("--channel", type=float, default=5.0, help="hold-buffer channel on a macro's pin side, um")
    parser.add_argument("--halo", type=float, default=1.0, help="halo of the macros and the keep-out, um")
    parser.add_argument("--core-margin", type=float, default=1.08)
    parser.add_argument("--clearance", type=float, default=1.0,
                        help="room that a group's point keeps from a barred region and the core's edge, um")
    parser.add_argument("--output", required=True, help="Tcl plan to write")
    args = parser.parse_args()

    units, rows, components, blockages, die = read_def(args.def_path)
    sizes = read_sizes(args.lef_dir, units)
    print(f"spare plan: {len(components)} components, {len(rows)} rows", flush=True)

    # Regions the spares stay out of: the keep-out with its halo (the
    # placement blockage holds both), and each register file with its halo
    # and the hold-buffer channel on its pin side
    halo = round(args.halo * units)
    channel = round(args.channel * units)
    barred = list(blockages)
    for name, master, x, y, orient in components:
        if master.startswith("fakeregfile"):
            width, height = sizes[master]
            west = x - halo - (channel if orient in ("N", "FS") else 0)
            east = x + width + halo + (channel if orient in ("FN", "S") else 0)
            barred.append((west, y - halo, east, y + height + halo))

    # Free stretches of each row: sites under fill only, outside the barred regions
    by_row = {row["y"]: [] for row in rows}
    fill_at = {row["y"]: [] for row in rows}
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if FILL_MASTERS.match(master):
            if y in fill_at:
                fill_at[y].append((x, x + width, name))
            continue
        for row_y in by_row:
            if y < row_y + 270 and row_y < y + height:
                by_row[row_y].append((x, x + width))
    free = []
    for row in rows:
        taken = sorted(by_row[row["y"]] + [(box[0], box[2]) for box in barred
                                           if box[1] < row["y"] + 270 and row["y"] < box[3]])
        position = row["x"]
        for left, right in taken + [(row["end"], row["end"])]:
            if left > position:
                free.append([row["y"], position, min(left, row["end"]), row["orient"], row["step"]])
            position = max(position, right)
            if position >= row["end"]:
                break
    print(f"spare plan: {len(free)} free stretches", flush=True)

    # Grid points: rows of groups, every other row shifted by half a pitch
    x0 = die[0] + round(args.core_margin * units)
    y0 = die[1] + round(args.core_margin * units)
    x1 = die[2] - round(args.core_margin * units)
    y1 = die[3] - round(args.core_margin * units)
    columns, grid_rows = args.groups
    pitch_x = (x1 - x0) / columns
    pitch_y = (y1 - y0) / grid_rows
    points = []
    for j in range(grid_rows):
        for i in range(columns):
            shift = 0.25 if j % 2 == 0 else 0.75
            points.append((round(x0 + (i + shift) * pitch_x), round(y0 + (j + 0.5) * pitch_y)))

    # Move a point that falls in a barred region, or too close to one for
    # a compact group, to the clear place nearest to the cells that it
    # serves, those to which it is the nearest point of the grid
    clearance = round(args.clearance * units)

    def clear(x, y):
        return all(not (box[0] - clearance < x < box[2] + clearance and box[1] - clearance < y < box[3] + clearance)
                   for box in barred) and x0 + clearance < x < x1 - clearance and y0 + clearance < y < y1 - clearance

    logic = numpy.array([(x + sizes[master][0] / 2, y + sizes[master][1] / 2)
                         for name, master, x, y, orient in components
                         if not FILL_MASTERS.match(master) and not master.startswith(("TAPCELL", "fakeregfile"))])
    grid = numpy.array(points)
    nearest = numpy.argmin(((logic[:, None, :] - grid[None, :, :]) ** 2).sum(axis=2), axis=1)
    step = round(0.54 * units)
    reach = round(30 * units) // step
    for index, (px, py) in enumerate(points):
        if clear(px, py):
            continue
        served = logic[nearest == index]
        candidates = numpy.array([(px + dx * step, py + dy * step) for dx in range(-reach, reach + 1)
                                  for dy in range(-reach, reach + 1) if clear(px + dx * step, py + dy * step)])

        # A point that serves no cell goes to the nearest clear place
        if len(served) == 0:
            nearest_clear = int(numpy.argmin(numpy.hypot(candidates[:, 0] - px, candidates[:, 1] - py)))
            points[index] = tuple(int(value) for value in candidates[nearest_clear])
            print(f"spare plan: group {index} moved from ({px / units:.1f}, {py / units:.1f}) "
                  f"to ({points[index][0] / units:.1f}, {points[index][1] / units:.1f}) um, serving no cell", flush=True)
            continue
        others = numpy.array([point for other, point in enumerate(points) if other != index])
        elsewhere = numpy.sqrt(((served[:, None, :] - others[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        here = numpy.sqrt(((served[None, :, :] - candidates[:, None, :]) ** 2).sum(axis=2))
        worst = numpy.minimum(here, elsewhere[None, :]).max(axis=1)
        shift = numpy.hypot(candidates[:, 0] - px, candidates[:, 1] - py)
        best = int(numpy.lexsort((shift, numpy.round(worst / step)))[0])
        points[index] = tuple(int(value) for value in candidates[best])
        print(f"spare plan: group {index} moved from ({px / units:.1f}, {py / units:.1f}) "
              f"to ({points[index][0] / units:.1f}, {points[index][1] / units:.1f}) um, "
              f"its {len(served)} cells within {worst[best] / units:.1f} um of a group", flush=True)

    grid = numpy.array(points)
    farthest = numpy.sqrt(((logic[:, None, :] - grid[None, :, :]) ** 2).sum(axis=2)).min(axis=1).max()
    print(f"spare plan: every standard cell within {farthest / units:.1f} um of a group's point", flush=True)

    # Put each cell of a group into the free stretch nearest the group's
    # point, one site clear of its neighbours so that their pins keep access
    cells = []
    for group, (px, py) in enumerate(points):
        members = list(LOGIC_CELLS)
        if group % args.sequential_every == 0:
            members = SEQUENTIAL_CELLS + members
        members.sort(key=lambda member: -sizes[member[1]][0])
        for suffix, master, tie in members:
            width = sizes[master][0]
            best = None
            for stretch in free:
                row_y, left, right, orient, step = stretch
                if right - left < width + 2 * step:
                    continue
                lowest = x0 + -(-(left + step - x0) // step) * step
                highest = x0 + ((right - step - width - x0) // step) * step
                if highest < lowest:
                    continue
                x = min(max(px - width // 2, lowest), highest)
                x = x0 + ((x - x0) // step) * step
                distance = math.hypot(x + width / 2 - px, row_y + 135 - py)
                if best is None or distance < best[0]:
                    best = (distance, stretch, x)
            if best is None:
                raise SystemExit(f"spare plan: FAIL no room for {master} of group {group}")
            distance, stretch, x = best
            row_y, left, right, orient, step = stretch
            free.remove(stretch)
            if x - left > 0:
                free.append([row_y, left, x, orient, step])
            if right - (x + width) > 0:
                free.append([row_y, x + width, right, orient, step])
            cells.append({"name": f"spare_g{group:02d}_{suffix}", "master": master, "x": x, "y": row_y,
                          "orient": orient, "tie": tie, "group": group, "width": width})

    # Fill cells that the spares cover
    covered = []
    for cell in cells:
        for left, right, name in fill_at[cell["y"]]:
            if left < cell["x"] + cell["width"] and cell["x"] < right:
                covered.append(name)
    covered = sorted(set(covered))

    # Spread of each group about its point
    spreads = []
    for group, (px, py) in enumerate(points):
        members = [cell for cell in cells if cell["group"] == group]
        spreads.append(max(math.hypot(cell["x"] + cell["width"] / 2 - px, cell["y"] + 135 - py)
                           for cell in members) / units)
    area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in cells) / units / units
    print(f"spare plan: {len(cells)} cells in {len(points)} groups, {area:.1f} um2, "
          f"{len(covered)} fill cells to take out", flush=True)
    print(f"spare plan: grid pitch {pitch_x / units:.2f} by {pitch_y / units:.2f} um, "
          f"cells up to {max(spreads):.2f} um from their group's point", flush=True)

    with open(args.output, "w") as handle:
        handle.write("# Generated by scripts/spare_plan.py\n")
        handle.write("set spare_fill {\n")
        for name in covered:
            handle.write(f"  {{{name}}}\n")
        handle.write("}\nset spare_cells {\n")
        for cell in cells:
            handle.write(f"  {{{cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']} "
                         f"{cell['tie'] or '-'}}}\n")
        handle.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
