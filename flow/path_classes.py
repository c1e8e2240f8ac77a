#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Setup ends of a path table by unit and path class
# ============================================================================

"""Reads the table of flow/path_table.tcl (one row an end: end, start,
slack in ps, logic depth, end clock, start clock) and writes an RST table of
the ends by unit and path class, with the failing ends, the ends within the
near bound, the worst slack and the largest depth of each. A row that cannot
be read, or a table without rows, fails."""

import argparse
import collections
import re
import sys

# Classes, tried in order on (start, end) after the port, crossing and macro
# tests. Each is a register name pattern of the start or the end.
ARRAY = [
    (r"u_interp_l[01]\.", r"\.(h1_part|v1_part|h_data|out_data)\b"),
    (r"u_matcher\.", r"\.g_distance_dy.*\.sum\b"),
]
ADDER_TREE = [
    (r"u_matcher\.", r"\.(g_cost_dy.*\.total|e4_cost|e4_offset|e4_centre|e5_[a-z_]+|rv_data)\b"),
    (r"u_averager\.", r"\.(sum|out_data|clip[a-z_]*)\b"),
]

CLASSES = ["SRAM read", "SRAM write", "array", "adder tree", "port", "crossing", "control"]


class TableError(Exception):
    pass


def unit_of(name):
    if "." not in name.split("/")[0] and "/" not in name:
        return "ports"
    return name.split(".")[0]


def is_port(name):
    return "/" not in name and "." not in name


def path_class(start, end, start_clock, end_clock):
    if start_clock != end_clock:
        return "crossing"
    if is_port(start) or is_port(end):
        return "port"
    if ".u_macro/" in start:
        return "SRAM read"
    if ".u_macro/" in end:
        return "SRAM write"
    for unit, pattern in ARRAY:
        if re.match(unit, end) and re.search(pattern, end):
            return "array"
    for unit, pattern in ADDER_TREE:
        if re.match(unit, end) and re.search(pattern, end):
            return "adder tree"
    return "control"


def register(name):
    name = re.sub(r"\$_[A-Za-z0-9_]+", "", name)
    name = re.sub(r"/[A-Za-z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise TableError(f"{path}:{number} has {len(fields)} fields, not 6")
            end, start, slack, depth, end_clock, start_clock = fields
            try:
                rows.append((end, start, float(slack), int(depth), end_clock, start_clock))
            except ValueError:
                raise TableError(f"{path}:{number} has no number in slack or depth")
    if not rows:
        raise TableError(f"{path} has no ends")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="path table of flow/path_table.tcl")
    parser.add_argument("--near", type=float, default=60.0, help="near bound in ps")
    parser.add_argument("--out", required=True, help="RST table to write")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
    except (OSError, TableError) as error:
        print(f"FAIL {error}")
        return 1

    groups = collections.OrderedDict()
    pairs = collections.defaultdict(lambda: [0, 1e9, 0])
    for end, start, slack, depth, end_clock, start_clock in rows:
        if slack > args.near:
            continue
        unit = unit_of(end) if not is_port(end) else unit_of(start)
        kind = path_class(start, end, start_clock, end_clock)
        group = groups.setdefault((unit, kind), {"failing": 0, "near": 0, "worst": 1e9,
                                                 "depth": 0, "worst_pair": ""})
        group["near"] += 1
        if slack < 0:
            group["failing"] += 1
            group["depth"] = max(group["depth"], depth)
        if slack < group["worst"]:
            group["worst"] = slack
            group["worst_pair"] = f"{register(start)} to {register(end)}"
        pair = pairs[(register(start), register(end))]
        pair[0] += slack < 0
        pair[1] = min(pair[1], slack)
        pair[2] = max(pair[2], depth)

    failing = sum(group["failing"] for group in groups.values())
    lines = []
    header = ["Unit", "Class", "Failing", f"Within {args.near:.0f} ps", "Worst (ps)",
              "Depth", "Worst path"]
    table = [header]
    for (unit, kind), group in sorted(groups.items(), key=lambda item: item[1]["worst"]):
        depth = str(group["depth"]) if group["failing"] else "-"
        table.append([unit, kind, str(group["failing"]), str(group["near"]),
                      f"{group['worst']:.1f}", depth, group["worst_pair"]])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in table[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    lines.append(f"{failing} failing ends, {sum(g['near'] for g in groups.values())} within "
                 f"{args.near:.0f} ps, of the table's {len(rows)} ends.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    print("PATHS failing register pairs, worst first")
    for (start, end), (count, worst, depth) in sorted(pairs.items(), key=lambda item: item[1][1]):
        if count:
            print(f"PATHS {worst:8.1f} {count:5d} depth {depth:3d}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
