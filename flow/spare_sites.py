#!/usr/bin/env python3
# ============================================================================
# spare_sites.py
# Spare-cell group centres and cell places
# ============================================================================

import argparse
import csv
import os

import numpy


def read_rows(path):
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if line and not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def read_group(path):
    cells = []
    for row in read_rows(path):
        for index in range(int(row["count"])):
            name = row["kind"] if row["kind"].startswith("tie") else f"{row['kind']}_{index}"
            cells.append((name, row["master"]))
    return cells


# ----------------------------------------------------------------------------
# Group centres
# ----------------------------------------------------------------------------

def candidate_points(rows, macros, clearance, half_width, pitch):
    points = []
    for row in rows:
        y = (row["y0"] + row["y1"]) / 2
        if round((row["y0"] - rows[0]["y0"]) / (row["y1"] - row["y0"])) % 4:
            continue
        for x in numpy.arange(row["x0"] + half_width, row["x1"] - half_width, pitch):
            if any(x0 - clearance <= x <= x1 + clearance and y0 - clearance <= y <= y1 + clearance
                   for x0, y0, x1, y1 in macros):
                continue
            points.append((float(x), y))
    return numpy.array(sorted(set(points)))


def choose_centres(flops, units, candidates, radius, capacity):
    flop_xy = numpy.array([(flop["x"], flop["y"]) for flop in flops])
    uncovered = numpy.ones(len(flops), dtype=bool)
    counts = numpy.zeros(len(candidates), dtype=int)
    for start in range(0, len(candidates), 512):
        block = candidates[start:start + 512]
        distance = numpy.abs(block[:, None, :] - flop_xy[None, :, :]).sum(axis=2)
        counts[start:start + 512] = (distance <= radius).sum(axis=1)

    centres = []

    def take(index, unit, reach=radius):
        distance = numpy.abs(flop_xy - candidates[index]).sum(axis=1)
        reached = numpy.where(uncovered & (distance <= reach))[0]
        reached = reached[numpy.argsort(distance[reached], kind="stable")][:capacity]
        uncovered[reached] = False
        if len(reached):
            lost = numpy.abs(candidates[:, None, :] - flop_xy[reached][None, :, :]).sum(axis=2)
            counts[:] -= (lost <= radius).sum(axis=1)
        centres.append((float(candidates[index][0]), float(candidates[index][1]), unit, len(reached)))

    # One group at each unit's median flip-flop
    for unit in units:
        members = [i for i, flop in enumerate(flops) if flop["unit"] == unit]
        if not members:
            raise SystemExit(f"unit {unit} has no flip-flop")
        median = numpy.median(flop_xy[members], axis=0)
        take(int(numpy.argmin(numpy.abs(candidates - median).sum(axis=1))), unit)

    # Then the place that reaches the most flip-flops still uncovered. A
    # flip-flop that no place reaches, in a corner beside a macro, gets a
    # group at the place nearest to it.
    while uncovered.any():
        best = int(numpy.argmax(numpy.minimum(counts, capacity)))
        if counts[best] > 0:
            take(best, "-")
            continue
        lone = int(numpy.where(uncovered)[0][0])
        distance = numpy.abs(candidates - flop_xy[lone]).sum(axis=1)
        nearest = int(numpy.argmin(distance))
        take(nearest, "-", float(distance[nearest]))
    return centres


# ----------------------------------------------------------------------------
# Cell places
# ----------------------------------------------------------------------------

def split_rows(cells, widths):
    lines = [[], []]
    used = [0.0, 0.0]
    for name, master in sorted(cells, key=lambda cell: -widths[cell[1]]):
        line = 0 if used[0] <= used[1] else 1
        lines[line].append((name, master))
        used[line] += widths[master]
    return lines


def free_span(row, start, width, taken):
    if start < row["x0"] - 1e-6 or start + width > row["x1"] + 1e-6:
        return False
    for x0, x1 in taken.get(row["y0"], []):
        if start < x1 - 1e-6 and x0 < start + width - 1e-6:
            return False
    return True


def place_line(rows_at, y_index, centre_x, width, taken, site_width, reach):
    for step in range(reach):
        for sign in (1, -1):
            offset = sign * step * site_width
            for row in rows_at[y_index]:
                sites = round((centre_x - width / 2 + offset - row["x0"]) / site_width)
                start = row["x0"] + sites * site_width
                if free_span(row, start, width, taken):
                    return row, start
    return None


def place_group(number, centre, lines, widths, rows_at, levels, taken, site_width):
    level = min(range(len(levels) - 1), key=lambda i: abs(levels[i + 1] - centre[1]))
    for shift in (0, 2, -2, 4, -4, 6, -6):
        first = level + shift
        if first < 0 or first + 1 >= len(levels):
            continue
        spans = []
        for line, y_index in zip(lines, (first, first + 1)):
            width = sum(widths[master] for _, master in line)
            found = place_line(rows_at, levels[y_index], centre[0], width, taken, site_width, 200)
            if found is None:
                break
            spans.append((line, found))
        if len(spans) < 2:
            continue
        places = []
        for line, (row, start) in spans:
            taken.setdefault(row["y0"], []).append((start, start + sum(widths[m] for _, m in line)))
            x = start
            for name, master in line:
                places.append((f"spare_g{number:02d}_{name}", master, round(x, 4), row["y0"], row["orient"],
                               round(x + widths[master] / 2, 3), round((row["y0"] + row["y1"]) / 2, 3)))
                x += widths[master]
        return places
    raise SystemExit(f"group {number} at {centre[0]:.1f}, {centre[1]:.1f} finds no free rows")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", help="folder of the stage's flops, rows, macros, blocked and masters tables")
    parser.add_argument("--group", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--capacity", type=int, required=True)
    parser.add_argument("--macro-clearance", type=float, required=True)
    args = parser.parse_args()

    def table(name):
        return read_rows(os.path.join(args.data, name))

    flops = table("flops.tsv")
    for flop in flops:
        flop["x"], flop["y"] = float(flop["x"]), float(flop["y"])
    rows = table("rows.tsv")
    for row in rows:
        for key in ("x0", "y0", "x1", "y1", "site_width"):
            row[key] = float(row[key])
    rows.sort(key=lambda row: (row["y0"], row["x0"]))
    macros = [tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")) for row in table("macros.tsv")]
    widths = {row["master"]: float(row["width"]) for row in table("masters.tsv")}
    site_width = rows[0]["site_width"]

    cells = read_group(args.group)
    lines = split_rows(cells, widths)
    half_width = max(sum(widths[master] for _, master in line) for line in lines) / 2 + site_width

    # Fixed cells and row ends taken by the taps
    taken = {}
    for row in table("blocked.tsv"):
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        for other in rows:
            if other["y0"] >= y0 - 1e-6 and other["y1"] <= y1 + 1e-6:
                taken.setdefault(other["y0"], []).append((x0, x1))

    candidates = candidate_points(rows, macros, args.macro_clearance, half_width, 4 * (rows[0]["y1"] - rows[0]["y0"]))
    centres = choose_centres(flops, args.units.split(","), candidates, args.radius, args.capacity)

    levels = sorted({row["y0"] for row in rows})
    rows_at = {}
    for row in rows:
        rows_at.setdefault(row["y0"], []).append(row)

    with open(os.path.join(args.data, "groups.tsv"), "w") as handle:
        handle.write("group\tx\ty\tseed\treached\n")
        for number, (x, y, unit, reached) in enumerate(centres):
            handle.write(f"spare_g{number:02d}\t{x:.3f}\t{y:.3f}\t{unit}\t{reached}\n")
    with open(os.path.join(args.data, "places.tsv"), "w") as handle:
        handle.write("instance\tmaster\tx\ty\torient\tcentre_x\tcentre_y\n")
        for number, centre in enumerate(centres):
            for place in place_group(number, centre, lines, widths, rows_at, levels, taken, site_width):
                handle.write("\t".join(str(value) for value in place) + "\n")
    print(f"{len(centres)} groups of {len(cells)} cells for {len(flops)} flip-flops")


main()
