#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power of a sign-off run by kind of cell and unit
# ============================================================================

import argparse
import collections
import csv
import sys

KINDS = [
    "clock tree buffers",
    "clock gates",
    "flip-flops",
    "hold buffers",
    "setup repair buffers",
    "port buffers",
    "spare cells",
    "logic",
    "macros",
]


def kind_of(instance, cell):
    leaf = instance.replace("\\", "").split(".")[-1]
    if cell.startswith("fake"):
        return "macros"
    if leaf.startswith("spare_"):
        return "spare cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flip-flops"
    if leaf.startswith(("clkbuf", "clk_pin_buf", "macro_clk")):
        return "clock tree buffers"
    if leaf.startswith("hold"):
        return "hold buffers"
    if leaf.startswith(("rebuffer", "split", "load_slew", "max_cap", "max_length", "wire")):
        return "setup repair buffers"
    if leaf.startswith(("input", "output")):
        return "port buffers"
    return "logic"


def unit_of(instance):
    name = instance.replace("\\", "")
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    return "(top)"


def read_instances(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            sys.exit(f"{path}: header {reader.fieldnames} lacks {sorted(expected)}")
        for line, row in enumerate(reader, start=2):
            try:
                power = {key: float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
            except (TypeError, ValueError):
                sys.exit(f"{path}:{line}: unparsed row {row}")
            cell = row["cell"]
            if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            rows.append((row["instance"], cell, power))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def table(title, header, body):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power by kind of cell and unit from power/instances.tsv")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--label", default="", help="run name for the table titles")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for instance, cell, power in rows:
        kind = kind_of(instance, cell)
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += power["internal_w"] + power["switching_w"]
        entry[2] += power["leakage_w"]
        entry[3] += power["total_w"]
        if kind != "macros":
            by_unit[unit_of(instance)][kind] += power["total_w"]

    label = f" ({arguments.label})" if arguments.label else ""
    body = []
    logic_total = 0.0
    for kind in KINDS:
        count, dynamic, leakage, total = by_kind[kind]
        if kind != "macros":
            logic_total += total
        body.append([kind, count, f"{dynamic * 1e3:.3f}", f"{leakage * 1e3:.3f}", f"{total * 1e3:.3f}"])
    body.append(["logic total", sum(by_kind[kind][0] for kind in KINDS if kind != "macros"), "", "", f"{logic_total * 1e3:.3f}"])
    print(table(f"Power by kind of cell{label}, mW", ["kind", "cells", "dynamic", "leakage", "total"], body))

    columns = ["flip-flops", "clock gates", "clock tree buffers", "hold buffers", "setup repair buffers", "logic"]
    body = []
    for unit in sorted(by_unit):
        values = by_unit[unit]
        rest = sum(values.values()) - sum(values[column] for column in columns)
        body.append([unit] + [f"{values[column] * 1e3:.3f}" for column in columns]
                    + [f"{rest * 1e3:.3f}", f"{sum(values.values()) * 1e3:.3f}"])
    print(table(f"Logic power by unit{label}, mW", ["unit", "flops", "gates", "clock", "hold", "repair", "logic", "ports", "total"], body))


if __name__ == "__main__":
    main()
