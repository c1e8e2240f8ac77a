#!/usr/bin/env python3
# ============================================================================
# hold_paths.py
# Hold buffers by repaired path, unit and margin
# ============================================================================

import argparse
import os

from tables import CheckError, number, read_pairs, read_tsv, rst_table, run

KINDS = ["macro to flop", "flop to macro", "scan shift", "port", "flop to flop"]
PHYSICAL_ONLY = {"macro", "core_spacer", "core_welltap", "core_antennacell", "endcap"}
SCENES = {"slow": "SS", "fast": "FF"}
MARGINS = [0.0, 5.0, 10.0, 15.0]


def path_kind(row, scan_in, scan_out):
    if row["end_kind"] == "macro":
        return "flop to macro"
    if row["start_kind"] == "macro":
        return "macro to flop"
    if row["end_port"] == "SI" or row["start"].startswith(scan_in) or row["end"].startswith(scan_out):
        return "scan shift"
    if "port" in (row["start_kind"], row["end_kind"]):
        return "port"
    return "flop to flop"


def unit_of(row):
    pin = row["end"] if row["end_kind"] != "port" else row["start"]
    if row["end_kind"] == "port" and row["start_kind"] == "port":
        return "ports"
    instance = pin.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else "top"


def buffers_on_path(row, path):
    found = []
    for item in row["path_buffers"].split(","):
        name, _, delay = item.rpartition(":")
        try:
            found.append((name, float(delay)))
        except ValueError:
            raise CheckError(f"{path}: {row['instance']} lists '{item}' on its path")
    if row["instance"] not in {name for name, _ in found}:
        raise CheckError(f"{path}: {row['instance']} is not on its own worst path at {row['scene']}")
    return found


def kept_at(slack, on_path, margin):
    """Names of the fewest buffers, longest first, that keep the path's slack at the margin."""
    bare = slack - sum(delay for _, delay in on_path)
    kept = set()
    total = 0.0
    for name, delay in sorted(on_path, key=lambda item: (-item[1], item[0])):
        if bare + total >= margin:
            break
        kept.add(name)
        total += delay
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--table", required=True)
    parser.add_argument("--hold-prefix", default="hold")
    parser.add_argument("--flow-margin", type=float, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spare-prefix", help="spare cells, left out of the area")
    args = parser.parse_args()

    source = read_pairs(os.path.join(args.data, "source.tsv"),
                        ["stage", "database", "constraints", "parasitics", "corners"])
    cells_path = os.path.join(args.data, "cells.tsv")
    cells = read_tsv(cells_path, ["instance", "master", "area", "physical"])
    logic = [row for row in cells if row["physical"] not in PHYSICAL_ONLY
             and not (args.spare_prefix and row["instance"].startswith(args.spare_prefix))]
    if not logic:
        raise CheckError(f"{cells_path} holds no logic cell")
    areas = {}
    for row in logic:
        area = number(row, "area", cells_path)
        if area is None:
            raise CheckError(f"{cells_path}: {row['instance']} has no area")
        areas[row["instance"]] = area
    total_area = sum(areas.values())
    hold_cells = {row["instance"] for row in logic if row["instance"].startswith(args.hold_prefix)}

    path = os.path.join(args.data, "hold_buffers.tsv")
    rows = read_tsv(path, ["instance", "master", "scene", "slack", "delay", "start", "start_kind",
                           "start_port", "end", "end_kind", "end_port", "path_buffers"])
    by_buffer = {}
    for row in rows:
        by_buffer.setdefault(row["instance"], {})[row["scene"]] = row

    failures = 0
    missing = sorted(hold_cells - set(by_buffer))
    extra = sorted(set(by_buffer) - hold_cells)
    verdict = "FAIL" if missing or extra else "PASS"
    failures += verdict == "FAIL"
    print(f"{verdict} hold buffers traced: {len(by_buffer)} of {len(hold_cells)}"
          + (f"; untraced {', '.join(missing[:5])}" if missing else "")
          + (f"; not in the cell list {', '.join(extra[:5])}" if extra else ""))

    # Each buffer counts for the path of its worst corner
    kinds = {}
    units = {}
    needed = {margin: set() for margin in MARGINS}
    unclassified = []
    for name, scenes in sorted(by_buffer.items()):
        timed = {scene: row for scene, row in scenes.items() if row["slack"] != "-"}
        if set(timed) != set(SCENES):
            unclassified.append(name)
            continue
        worst = min(timed.values(), key=lambda row: number(row, "slack", path))
        kinds[name] = path_kind(worst, args.scan_in, args.scan_out)
        units[name] = unit_of(worst)
        for row in timed.values():
            on_path = buffers_on_path(row, path)
            for margin in MARGINS:
                if name in kept_at(number(row, "slack", path), on_path, margin):
                    needed[margin].add(name)
    verdict = "FAIL" if unclassified else "PASS"
    failures += verdict == "FAIL"
    print(f"{verdict} hold buffers classified: {len(kinds)} of {len(by_buffer)}"
          + (f"; no hold path at each corner through {', '.join(unclassified[:5])}" if unclassified else ""))

    slack_path = os.path.join(args.data, "slack.tsv")
    worst_hold = {}
    for row in read_tsv(slack_path, ["scene", "check", "worst"]):
        if row["check"] == "hold":
            worst_hold[row["scene"]] = number(row, "worst", slack_path)
    if set(worst_hold) != set(SCENES) or None in worst_hold.values():
        raise CheckError(f"{slack_path} lacks the worst hold slack of a corner")

    def area_of(names):
        return sum(areas.get(name, 0.0) for name in names)

    def share(names):
        return f"{100 * area_of(names) / total_area:.2f}"

    all_names = sorted(kinds)
    kind_rows = []
    for kind in KINDS:
        names = [name for name in all_names if kinds[name] == kind]
        kind_rows.append([kind, len(names), f"{area_of(names):.2f}", share(names)])
    kind_rows.append(["all hold buffers", len(all_names), f"{area_of(all_names):.2f}", share(all_names)])

    unit_rows = []
    for unit in sorted(set(units.values())):
        names = [name for name in all_names if units[name] == unit]
        counts = [sum(kinds[name] == kind for name in names) for kind in KINDS]
        unit_rows.append([unit] + [count or "" for count in counts] + [len(names), f"{area_of(names):.2f}"])
    unit_rows.append(["all units"] + [sum(kinds[name] == kind for name in all_names) for kind in KINDS]
                     + [len(all_names), f"{area_of(all_names):.2f}"])

    margin_rows = []
    for margin in MARGINS:
        names = needed[margin]
        label = f"{margin:g}" + (" (flow)" if margin == args.flow_margin else "")
        margin_rows.append([label] + [sum(kinds[name] == kind for name in names) for kind in KINDS]
                           + [len(names), f"{area_of(names):.2f}", share(names)])
    margin_rows.append(["present"] + [sum(kinds[name] == kind for name in all_names) for kind in KINDS]
                       + [len(all_names), f"{area_of(all_names):.2f}", share(all_names)])

    # Port buffers by port group, with the minimum port delay that would make
    # them redundant: the path's slack without its hold buffers, negated
    port_groups = {}
    for name in all_names:
        if kinds[name] != "port":
            continue
        for row in by_buffer[name].values():
            if row["slack"] == "-":
                continue
            inward = row["start_kind"] == "port"
            port = row["start"] if inward else row["end"]
            group = port.split("[", 1)[0]
            bare = number(row, "slack", path) - sum(delay for _, delay in buffers_on_path(row, path))
            entry = port_groups.setdefault((group, "input" if inward else "output"),
                                           {"buffers": set(), "need": {}})
            entry["buffers"].add(name)
            scene = SCENES[row["scene"]]
            entry["need"][scene] = max(entry["need"].get(scene, float("-inf")), -bare)
    port_rows = []
    for (group, direction), entry in sorted(port_groups.items()):
        needs = [entry["need"].get(scene) for scene in ("SS", "FF")]
        port_rows.append([f"``{group}``", direction, len(entry["buffers"]), f"{area_of(entry['buffers']):.2f}"]
                         + [f"{need:.1f}" if need is not None else "-" for need in needs])

    with open(args.table, "w") as handle:
        handle.write(f".. Generated by flow/checks/hold_paths.py from {args.data}.\n\n")
        handle.write(
            f"These tables were made by flow/checks/collect.tcl and flow/checks/hold_paths.py from "
            f"{source['database']} with {source['parasitics']} parasitics and the flow's constraints "
            f"({source['constraints']}), at the SS and FF corners. Each hold buffer (an instance named "
            f"{args.hold_prefix}<N>) is counted for the worst hold path through it, at the corner where "
            "that path is worse, and each share is of the area of all logic cells, macros, taps, fill "
            f"and spare cells excluded ({total_area:.2f} um2). Paths into and out of the SRAMs rest on the abstract SRAM "
            "models, so those figures are estimates.\n\n")
        handle.write("The hold buffers by the kind of path that they repair are given below.\n\n")
        handle.write(rst_table(["Path", "Buffers", "Area (um2)", "Share (%)"], kind_rows))
        handle.write("\nThe hold buffers by unit are given below. A buffer belongs to the unit of its "
                     "path's end point, or of its start point where the path ends at a port.\n\n")
        handle.write(rst_table(["Unit"] + [kind.capitalize() for kind in KINDS] + ["All", "Area (um2)"],
                               unit_rows))
        handle.write(
            "\nThe table below estimates how many of the buffers each hold margin needs. For every "
            "buffer and corner, the slack of its worst path is taken without all the hold buffers on "
            "that path, and the path keeps the fewest of them, longest delay first, that bring it back "
            "to the margin. A buffer is needed if some corner's path keeps it. Paths that share "
            "buffers are taken one at a time, and a removed buffer's effect on loads and slews is "
            "left out.\n\n")
        handle.write(rst_table(["Margin (ps)"] + [kind.capitalize() for kind in KINDS]
                               + ["All", "Area (um2)", "Share (%)"], margin_rows))
        handle.write(
            "\nThe port buffers by port group are given below. The constraints take a minimum delay "
            "of 0 ps at every port, counted from the mean clock arrival at the block's flip-flops. "
            "For each group the table gives the largest hold slack that a path through the group's "
            "buffers would lack without them, which is the minimum port delay above that assumption "
            "at which the group would need no hold buffer.\n\n")
        handle.write(rst_table(["Port group", "Direction", "Buffers", "Area (um2)", "Lack at SS (ps)",
                                "Lack at FF (ps)"], port_rows))
        handle.write(f"\nThe worst hold slack is {worst_hold['slow']:.1f} ps at SS and "
                     f"{worst_hold['fast']:.1f} ps at FF.\n")

    for kind, count, area, percent in kind_rows:
        print(f"hold buffers, {kind}: {count}, {area} um2, {percent}%")
    for row in margin_rows:
        label, count, area, percent = row[0], *row[-3:]
        print(f"hold margin {label}: {count} buffers, {area} um2, {percent}%")
    for row in port_rows:
        print(f"port hold buffers, {row[0].strip('`')} ({row[1]}): {row[2]}, lack {row[4]} ps at SS, "
              f"{row[5]} ps at FF")
    print(f"worst hold slack: SS {worst_hold['slow']:.1f} ps, FF {worst_hold['fast']:.1f} ps")
    return failures


run(main)
