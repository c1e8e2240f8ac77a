#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# DRC windows checked by several sign-off draws
# ============================================================================

import argparse
import math
import os
import re
import sys

import klayout.db as db

from tables import rst_table

# The sign-off deck runs on windows of about 10 um, the die divided evenly
WINDOW_UM = 10.0

# Cell outlines in the streamed windows, whose extent places each window
OUTLINE_LAYER = (100, 0)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def die_of(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x1 - x0, y1 - y0
    fail(f"{path} has no UNITS or DIEAREA")


# ----------------------------------------------------------------------------
# Wires of listed nets
# ----------------------------------------------------------------------------

WIRE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|^\s*NEW) (\S+) (.*?)\s*;?\s*$")
POINT = re.compile(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)")
PATCH = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def plain(name):
    return name.replace("\\", "")


def net_wires(path, names):
    wires = {}
    units = None
    inside = False
    net = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = plain(match.group(1))
                net = net if net in names else None
                if net is not None:
                    wires.setdefault(net, set())
            if net is None:
                continue
            match = WIRE.search(line)
            if not match:
                continue
            layer, rest = match.groups()
            patch = PATCH.search(rest)
            rest = PATCH.sub("", rest)
            points = []
            last = [None, None]
            for x, y in POINT.findall(rest):
                last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                points.append(tuple(last))
            if not points:
                continue
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            box = [min(xs), min(ys), max(xs), max(ys)]
            if patch:
                dx0, dy0, dx1, dy1 = (int(value) for value in patch.groups())
                box = [points[0][0] + dx0, points[0][1] + dy0, points[0][0] + dx1, points[0][1] + dy1]
            extra = " ".join(POINT.sub("", rest).split())
            wires[net].add((layer, tuple(points), patch.groups() if patch else None, extra, tuple(box)))
    if units is None:
        fail(f"{path} has no UNITS")
    return units, wires


def read_nets(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        names = [line.split("#", 1)[0].split() for line in handle]
    names = list(dict.fromkeys(plain(words[0]) for words in names if words))
    if not names:
        fail(f"{path} lists no net")
    return names


# A wire counts where the layout and its start differ, in either direction
def changed_windows(def_file, start_def, nets_file, grid):
    width, height, columns, rows = grid
    names = read_nets(nets_file)
    units, after = net_wires(def_file, set(names))
    before = {}
    if start_def:
        _, before = net_wires(start_def, set(names))
    targets = {}
    for name in names:
        if name not in after and name not in before:
            fail(f"net {name} of {nets_file} is not in {def_file}" + (f" or {start_def}" if start_def else ""))
        changed = after.get(name, set()) ^ before.get(name, set())
        if not changed:
            fail(f"net {name} of {nets_file} has the same wires as in {start_def}" if start_def
                 else f"net {name} of {nets_file} has no wires")
        for wire in changed:
            x0, y0, x1, y1 = (value / units for value in wire[-1])
            for column in range(int(x0 // width), int(x1 // width) + 1):
                for row in range(int(y0 // height), int(y1 // height) + 1):
                    if 0 <= column < columns and 0 <= row < rows:
                        targets.setdefault((column, row), set()).add(name)
    return names, targets


# ----------------------------------------------------------------------------
# Windows of the sign-off draws
# ----------------------------------------------------------------------------

def checked_windows(folder, grid):
    width, height = grid[:2]
    names = sorted(name for name in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", name))
    if not names:
        fail(f"{folder} holds no window GDS")
    found = set()
    for name in names:
        if not os.path.isfile(os.path.join(folder, name.replace(".gds", ".lyrdb"))):
            fail(f"{folder}/{name} has no report: the deck did not finish there")
        layout = db.Layout()
        layout.read(os.path.join(folder, name))
        layer = layout.find_layer(*OUTLINE_LAYER)
        if layer is None:
            fail(f"{folder}/{name} has no layer {OUTLINE_LAYER}")
        box = db.Region(layout.top_cell().begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
        centre = ((box.left + box.right) / 2, (box.bottom + box.top) / 2)
        found.add((int(centre[0] // width), int(centre[1] // height)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--drc", nargs=2, action="append", metavar=("LABEL", "FOLDER"), required=True,
                        help="a sign-off run's drc folder and its label")
    parser.add_argument("--nets", help="nets whose windows must each have been checked, one a line")
    parser.add_argument("--start-def", help="layout that the nets' wires are compared with")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    if args.start_def and not args.nets:
        parser.error("--start-def needs --nets")

    die_width, die_height = die_of(args.def_file)
    columns = math.ceil(die_width / WINDOW_UM)
    rows = math.ceil(die_height / WINDOW_UM)
    grid = (die_width / columns, die_height / rows)
    total = columns * rows

    union = set()
    table = []
    draws = []
    for label, folder in args.drc:
        if not os.path.isdir(folder):
            fail(f"{folder} is missing")
        found = checked_windows(folder, grid)
        draws.append((label, found))
        added = found - union
        union |= found
        table.append((label, len(found), len(added), len(union), f"{100 * len(union) / total:.1f}"))
        print(f"{label}: {len(found)} windows, {len(added)} new, {len(union)} of {total} in all")

    lines = [
        f".. Generated by flow/checks/drc_windows.py from {', '.join(folder for _, folder in args.drc)}.",
        "",
        f"The die is divided into {columns} x {rows} windows of {grid[0]:.3f} x {grid[1]:.3f} um. The "
        "table gives the windows of each sign-off DRC draw, those that no earlier draw held, and the "
        "union so far.",
        "",
        rst_table(["Draw", "Windows", "New", "Union", "Share (%)"], table),
    ]

    unchecked = []
    if args.nets:
        names, targets = changed_windows(args.def_file, args.start_def, args.nets, grid + (columns, rows))
        changes = "whose wires differ from the start layout's" if args.start_def else "with their wires"
        rows_out = []
        for window in sorted(targets):
            column, row = window
            by = [label for label, found in draws if window in found]
            if not by:
                unchecked.append(window)
            rows_out.append((f"{column},{row}", f"{column * grid[0]:.1f}, {row * grid[1]:.1f}",
                             len(targets[window]), ", ".join(by) or "none"))
        lines += [
            f"The {len(names)} nets of {args.nets}, {changes}, lie in the {len(targets)} windows of the "
            "next table, which gives the draws that checked each.",
            "",
            rst_table(["Window", "Corner (um)", "Nets", "Checked by"], rows_out),
        ]
        for window in unchecked:
            nets = sorted(targets[window])
            print(f"FAIL window {window[0]},{window[1]} was checked by no draw and holds {', '.join(nets[:3])}"
                  + (f" and {len(nets) - 3} nets more" if len(nets) > 3 else ""))
        print(f"{len(targets)} windows hold the listed nets, {len(unchecked)} unchecked")

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{len(union)} of {total} windows checked, {100 * len(union) / total:.1f}% of the die")
    if unchecked:
        sys.exit(1)


if __name__ == "__main__":
    main()
