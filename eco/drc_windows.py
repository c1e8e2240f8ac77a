#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# DRC windows that hold an ECO's cells and wires
# ============================================================================

import argparse
import math
import os
import re
import sys

import klayout.db as db

# The sign-off deck runs on windows of about 10 um, the die divided evenly
WINDOW_UM = 10.0

# Layers of the cell outlines in the streamed windows, whose extent gives
# each window's place
OUTLINE_LAYER = (100, 0)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_def(path, nets):
    die = None
    boxes = {name: [] for name in nets}
    units = None
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                net = match.group(1) if match.group(1) in boxes else None
            if net is None:
                continue
            # Each wire or via: its points, with * repeating the last value
            for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", line):
                last = [None, None]
                coordinates = []
                for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                    last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                    coordinates.append(tuple(last))
                xs = [point[0] for point in coordinates]
                ys = [point[1] for point in coordinates]
                boxes[net].append((layer, min(xs), min(ys), max(xs), max(ys)))
    if die is None or units is None:
        fail(f"{path} has no DIEAREA or UNITS")
    return die, units, boxes


def windows_of(box, grid):
    x0, y0, x1, y1 = box
    width, height, columns, rows = grid
    return {(column, row)
            for column in range(int(x0 // width), int(x1 // width) + 1)
            for row in range(int(y0 // height), int(y1 // height) + 1)
            if 0 <= column < columns and 0 <= row < rows}


def checked_windows(folder, grid):
    width, height, columns, rows = grid
    found = set()
    names = sorted(name for name in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", name))
    if not names:
        fail(f"{folder} holds no window GDS")
    for name in names:
        if not os.path.isfile(os.path.join(folder, name.replace(".gds", ".lyrdb"))):
            fail(f"{folder}/{name} has no report: the deck did not finish there")
        layout = db.Layout()
        layout.read(os.path.join(folder, name))
        layer = layout.find_layer(*OUTLINE_LAYER)
        if layer is None:
            fail(f"{folder}/{name} has no layer {OUTLINE_LAYER}")
        box = db.Region(layout.top_cell().begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
        center = ((box.left + box.right) / 2, (box.bottom + box.top) / 2)
        found.add((int(center[0] // width), int(center[1] // height)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO")
    parser.add_argument("--start-def", required=True, help="DEF that the ECO started from")
    parser.add_argument("--cells", required=True, help="cell list of the ECO stage")
    parser.add_argument("--nets", required=True, help="net list of the ECO stage")
    parser.add_argument("--drc", nargs=2, action="append", metavar=("LABEL", "FOLDER"), required=True,
                        help="a sign-off run's drc folder and its label")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        nets = [line.strip() for line in handle if line.strip()]
    die, units, wires = read_def(args.def_file, nets)
    missing = [name for name, found in wires.items() if not found]
    if missing:
        fail(f"{len(missing)} nets have no wires in {args.def_file}: {', '.join(missing[:5])}")

    # Only the wires and vias that the ECO drew or took away count
    _, _, start_wires = read_def(args.start_def, nets)
    changed = {}
    for net in nets:
        before = set(start_wires[net])
        after = set(wires[net])
        changed[net] = sorted(before ^ after)
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    columns = math.ceil(die_width / WINDOW_UM)
    rows = math.ceil(die_height / WINDOW_UM)
    grid = (die_width / columns, die_height / rows, columns, rows)

    # Windows that hold a new cell or a rerouted wire
    targets = {}
    with open(args.cells) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6:
                continue
            for window in windows_of([float(value) for value in words[2:]], grid):
                targets.setdefault(window, set()).add(words[0])
    if not targets:
        fail(f"no cells in {args.cells}")
    for net, boxes in changed.items():
        for box in boxes:
            for window in windows_of([value / units for value in box[1:]], grid):
                targets.setdefault(window, set()).add(net)

    runs = [(label, checked_windows(folder, grid)) for label, folder in args.drc]

    lines = [
        f"The die is divided into {columns} x {rows} windows of {grid[0]:.3f} x {grid[1]:.3f} um. "
        f"The table lists each window that holds a cell or a wire of the ECO and the sign-off DRC runs "
        f"whose draw included it ({', '.join(label for label, _ in runs)}).",
        "",
    ]
    header = ("Window", "Place (um)", "ECO objects", "Checked in")
    rows_out = []
    unchecked = 0
    for window in sorted(targets):
        column, row = window
        place = f"{column * grid[0]:.1f}, {row * grid[1]:.1f}"
        by = [label for label, found in runs if window in found]
        unchecked += not by
        rows_out.append((f"{column},{row}", place, str(len(targets[window])), ", ".join(by) or "none"))
    widths = [max(len(header[index]), *(len(row[index]) for row in rows_out)) for index in range(4)]
    rule = " ".join("=" * width for width in widths)
    lines += [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows_out]
    lines += [rule, ""]
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines))
    for label, found in runs:
        print(f"{label}: {len(found)} windows, {len(found & set(targets))} of the ECO's")
    print(f"{len(targets)} windows hold the ECO's cells or wires, {unchecked} not yet checked")
    sys.exit(1 if unchecked else 0)


if __name__ == "__main__":
    main()
