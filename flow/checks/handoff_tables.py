#!/usr/bin/env python3
# ============================================================================
# handoff_tables.py
# Pin, supply and scan chain tables for integration
# ============================================================================

import argparse
import collections
import re

from tables import CheckError, rst_table, run

# Ports that belong to one interface share a prefix
INTERFACES = ["desc_", "rv_", "fetch_req_", "fetch_ret_", "smp_", "ring_in_", "ring_out_", "scan_in", "scan_out"]

# Pins of one interface further apart than this along an edge form groups of their own (um)
GROUP_GAP = 5.0


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise CheckError(f"{path} lacks its units, die area or pins")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not head:
            raise CheckError(f"{path}: pin entry not understood: {entry[:80]}")
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not shapes:
            raise CheckError(f"{path}: pin {head.group(1)} has no place or shape")
        origin = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        pins.append({
            "name": head.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "origin": origin,
            "shapes": [(layer, origin[0] + int(x0) / scale, origin[1] + int(y0) / scale,
                        origin[0] + int(x1) / scale, origin[1] + int(y1) / scale)
                       for layer, x0, y0, x1, y1 in shapes],
        })
    if len(pins) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} pins and holds {len(pins)}")
    return die, pins


def edge_of(pin, die):
    x, y = pin["origin"]
    x0, y0, x1, y1 = die
    sides = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    side = min(sides, key=sides.get)
    if sides[side] > 0.1:
        raise CheckError(f"pin {pin['name']} at ({x:.3f}, {y:.3f}) is not on the die edge")
    return side, (y if side in ("west", "east") else x)


def interface_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for prefix in INTERFACES:
        if base.startswith(prefix):
            return prefix.rstrip("_") + ("_*" if prefix.endswith("_") else "")
    return base


def pin_rows(die, pins):
    groups = collections.defaultdict(list)
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        side, position = edge_of(pin, die)
        layers = ",".join(sorted({shape[0] for shape in pin["shapes"]}))
        groups[(interface_of(pin["name"]), side, layers)].append((position, pin["name"]))
    rows = []
    for (interface, side, layers), members in groups.items():
        members.sort()
        clusters = [[members[0]]]
        for member in members[1:]:
            if member[0] - clusters[-1][-1][0] <= GROUP_GAP:
                clusters[-1].append(member)
            else:
                clusters.append([member])
        # An interface spread along the edge in many places is given once
        spread = ""
        if len(clusters) > 3:
            spread = f", in {len(clusters)} places"
            clusters = [members]
        for cluster in clusters:
            names = sorted({re.sub(r"\[\d+\]$", "", name) for _, name in cluster})
            label = ", ".join(names) if len(names) <= 3 else interface
            span = (f"{cluster[0][0]:.3f}" if len(cluster) == 1
                    else f"{cluster[0][0]:.3f} to {cluster[-1][0]:.3f}{spread}")
            rows.append((side, cluster[0][0], [label, side, layers, len(cluster), span]))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    return [row for _, _, row in sorted(rows, key=lambda item: (order[item[0]], item[1]))]


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = collections.defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer[layer].append((x0, y0, x1, y1))
        for layer, shapes in sorted(by_layer.items()):
            shapes.sort()
            lefts = [round(shape[0], 3) for shape in shapes]
            steps = collections.Counter(round(b - a, 3) for a, b in zip(lefts, lefts[1:]))
            pitch = steps.most_common(1)[0][0] if steps else None
            run_start, run_length, best = 0, 1, (0, 1)
            for index in range(1, len(lefts)):
                run_length = run_length + 1 if round(lefts[index] - lefts[index - 1], 3) == pitch else 1
                if run_length == 1:
                    run_start = index
                if run_length > best[1]:
                    best = (run_start, run_length)
            start, count = best
            strap = shapes[start:start + count]
            width = round(strap[0][2] - strap[0][0], 3)
            rows.append([pin["name"], layer, f"{count} straps, {width:g} um wide, at x = "
                         f"{lefts[start]:.3f} + {pitch:g}k", f"{strap[0][1]:.3f} to {strap[0][3]:.3f}"])
            for shape in shapes[:start] + shapes[start + count:]:
                rows.append([pin["name"], layer, f"1 shape, {shape[2] - shape[0]:g} um wide, at x = "
                             f"{shape[0]:.3f}", f"{shape[1]:.3f} to {shape[3]:.3f}"])
    if not rows:
        raise CheckError("no supply pin found")
    return rows


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def chain_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = re.match(r"(\d+) (\S+) (\d+) (\S+) (.*)$", line.strip())
            if not fields:
                raise CheckError(f"{path}:{number} is not a chain")
            flops = re.findall(r"\{([^}]*)\}|(\S+)", fields.group(5))
            flops = [(braced or bare).replace("\\", "") for braced, bare in flops]
            if len(flops) != int(fields.group(3)):
                raise CheckError(f"{path}:{number} lists {len(flops)} flops for length {fields.group(3)}")
            rows.append([fields.group(1), fields.group(2), fields.group(3), fields.group(4),
                         flops[0], flops[-1]])
    if not rows:
        raise CheckError(f"{path} holds no chain")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    pin_table = pin_rows(die, pins)
    supply_table = supply_rows(pins)
    chain_table = chain_rows(args.chains)
    with open(args.table, "w") as handle:
        handle.write(f".. Generated by flow/checks/handoff_tables.py from {args.def_file} and "
                     f"{args.chains}.\n\n")
        handle.write(f"These tables were made by flow/checks/handoff_tables.py from the pins of "
                     f"{args.def_file} and the chain list {args.chains}. Positions are in um from the "
                     f"die's lower-left corner, whose size is {die[2] - die[0]:.3f} x "
                     f"{die[3] - die[1]:.3f} um.\n\n")
        handle.write("The signal pins are given below by interface, with their edge, layer and span "
                     "along the edge (y on the west and east edges, x on the north and south edges).\n\n")
        handle.write(rst_table(["Ports", "Edge", "Layer", "Pins", "Span (um)"], pin_table))
        handle.write("\nThe supply pins are given below, with x as the left edge of each shape.\n\n")
        handle.write(rst_table(["Net", "Layer", "Shapes", "Extent in y (um)"], supply_table))
        handle.write("\nThe scan chains are given below with the flip-flop at each end. Chain i runs "
                     "from scan_in[i] to scan_out[i].\n\n")
        handle.write(rst_table(["Chain", "Clock", "Length", "Polarity", "First flip-flop",
                                "Last flip-flop"], chain_table))
    signal = sum(pin["use"] == "SIGNAL" for pin in pins)
    print(f"PASS pins: {signal} signal pins on the die edge in {len(pin_table)} groups, "
          f"{len(supply_table)} supply rows, {len(chain_table)} scan chains")
    return 0


run(main)
