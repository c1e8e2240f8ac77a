#!/usr/bin/env python3
# ============================================================================
# spares.py
# Spare-cell groups, tie nets and reach on a layout
# ============================================================================

import argparse
import os
import re
import statistics

from tables import CheckError, number, read_tsv, rst_table, run

PHYSICAL_ONLY = {"macro", "core_spacer", "core_welltap", "core_antennacell", "endcap"}
TIE_LEVELS = {"tiehi": "high", "tielo": "low"}
PIN_COLUMNS = ["instance", "master", "x", "y", "pin", "direction", "net", "driver", "driver_master",
               "loads", "spare_loads", "ports"]


def examples(items, limit=3):
    text = ", ".join(items[:limit])
    if len(items) > limit:
        text += f" and {len(items) - limit} more"
    return text


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def unit_of(instance):
    return instance.split(".", 1)[0]


def read_group(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        lines = [(line_number, line) for line_number, line in enumerate(handle.read().splitlines(), start=1)
                 if line.strip() and not line.startswith("#")]
    if not lines:
        raise CheckError(f"{path} is empty")
    header = lines[0][1].split("\t")
    missing = [name for name in ["kind", "master", "count", "high_pins"] if name not in header]
    if missing:
        raise CheckError(f"{path} lacks columns {', '.join(missing)}")

    kinds = {}
    for line_number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"{path}:{line_number} has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        if row["kind"] in kinds:
            raise CheckError(f"{path}:{line_number}: kind {row['kind']} is listed twice")
        try:
            count = int(row["count"])
        except ValueError:
            raise CheckError(f"{path}:{line_number}: count '{row['count']}' is not a whole number")
        if count < 1 or (row["kind"] in TIE_LEVELS and count != 1):
            raise CheckError(f"{path}:{line_number}: count {count} of {row['kind']} is not possible")
        high = set() if row["high_pins"] == "-" else set(row["high_pins"].split(","))
        kinds[row["kind"]] = {"master": row["master"], "count": count, "high": high}
    missing = [kind for kind in TIE_LEVELS if kind not in kinds]
    if missing:
        raise CheckError(f"{path} lacks the tie kinds {', '.join(missing)}")
    return kinds


def group_names(kinds):
    names = {}
    for kind, entry in kinds.items():
        if kind in TIE_LEVELS:
            names[kind] = entry["master"]
        else:
            for index in range(entry["count"]):
                names[f"{kind}_{index}"] = entry["master"]
    return names


# Chain lines are 'id domain length polarity {flop} ...', with Tcl braces
def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    chains = []
    with open(path) as handle:
        for line_number, line in enumerate(handle.read().splitlines(), start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 4)
            if len(fields) < 4:
                raise CheckError(f"{path}:{line_number} has {len(fields)} fields, not 4 or more")
            try:
                length = int(fields[2])
            except ValueError:
                raise CheckError(f"{path}:{line_number}: length '{fields[2]}' is not a whole number")
            words = re.findall(r"\{([^{}]*)\}|(\S+)", fields[4] if len(fields) == 5 else "")
            flops = [(braced or bare).replace("\\", "") for braced, bare in words]
            if len(flops) != length:
                raise CheckError(f"{path}:{line_number} lists {len(flops)} flops, not {length}")
            chains.append((fields[0], flops))
    if not chains:
        raise CheckError(f"{path} holds no chain")
    return chains


# Fix list lines are 'cell group kind function', tab separated
def read_used(path, cells, prefix):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    listed = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle.read().splitlines(), start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not all(field.strip() for field in fields):
                raise CheckError(f"{path}:{line_number} is not a cell, group, kind and function")
            name, group, kind, function = fields
            cell = cells.get(name)
            if cell is None:
                raise CheckError(f"{path}:{line_number}: {name} is not a spare cell of the layout")
            if cell["kind"] in TIE_LEVELS:
                raise CheckError(f"{path}:{line_number}: {name} is a tie cell")
            if (group, kind) != (f"{prefix}g{cell['group']}", cell["kind"]):
                raise CheckError(f"{path}:{line_number}: {name} is kind {cell['kind']} in {prefix}g{cell['group']}, "
                                 f"not {kind} in {group}")
            if name in listed:
                raise CheckError(f"{path}:{line_number}: {name} is listed twice")
            listed[name] = function
    if not listed:
        raise CheckError(f"{path} lists no spare")
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--group", required=True, help="cells of one group (flow/spare_group.tsv)")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--max-distance", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--max-share", type=float, required=True, help="% of logic cell area")
    parser.add_argument("--units", required=True, help="comma-separated unit instances")
    parser.add_argument("--table", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--cells", help="cell table, if not DATA/cells.tsv")
    parser.add_argument("--places", help="planned places of the spare cells (instance, centre_x, centre_y)")
    parser.add_argument("--used", help="spares that a fix uses (cell, group, kind, function)")
    args = parser.parse_args()
    prefix = args.prefix

    kinds = read_group(args.group)
    expected = group_names(kinds)
    chains = read_chains(args.chains)
    units = [unit for unit in args.units.split(",") if unit]
    if not units:
        raise CheckError("--units names no unit")

    # Spare pins
    path = os.path.join(args.data, "spare_pins.tsv")
    pattern = re.compile(rf"{re.escape(prefix)}g(\d{{2,}})_(tiehi|tielo|(.+)_(\d+))")
    cells = {}
    nets = {}
    for row in read_tsv(path, PIN_COLUMNS):
        name = row["instance"]
        match = pattern.fullmatch(name)
        if not match:
            raise CheckError(f"{path}: {name} is not named as a member of a spare group")
        if row["direction"] not in ("input", "output"):
            raise CheckError(f"{path}: {name}/{row['pin']} has direction '{row['direction']}'")
        x, y = number(row, "x", path), number(row, "y", path)
        if x is None or y is None:
            raise CheckError(f"{path}: {name} has no place")
        cell = cells.setdefault(name, {
            "group": match.group(1),
            "kind": match.group(3) or match.group(2),
            "member": match.group(2),
            "master": row["master"],
            "place": (x, y),
            "input": {},
            "output": {},
        })
        if (cell["master"], cell["place"]) != (row["master"], (x, y)):
            raise CheckError(f"{path}: {name} has two masters or places")
        cell[row["direction"]][row["pin"]] = row["net"]

        if row["net"] == "-":
            continue
        counts = tuple(number(row, column, path) for column in ("loads", "spare_loads", "ports"))
        if None in counts:
            raise CheckError(f"{path}: net {row['net']} has no load or port count")
        facts = (row["driver"], row["driver_master"]) + counts
        if nets.setdefault(row["net"], facts) != facts:
            raise CheckError(f"{path}: net {row['net']} is given two drivers or load counts")

    groups = {}
    for name, cell in cells.items():
        groups.setdefault(cell["group"], []).append(name)
    if not groups:
        raise CheckError(f"{path} holds no spare cell")
    order = sorted(groups, key=int)
    listed = read_used(args.used, cells, prefix) if args.used else {}

    # Logic cells and flops
    cells_path = args.cells or os.path.join(args.data, "cells.tsv")
    logic = [row for row in read_tsv(cells_path, ["instance", "master", "area", "physical"])
             if row["physical"] not in PHYSICAL_ONLY]
    for row in logic:
        if number(row, "area", cells_path) is None:
            raise CheckError(f"{cells_path}: {row['instance']} has no area")
    if not logic:
        raise CheckError(f"{cells_path} holds no logic cell")
    logic_names = {row["instance"] for row in logic}
    unlisted = [name for name in sorted(cells) if name not in logic_names]
    if unlisted:
        raise CheckError(f"{cells_path} lacks the spare cells {examples(unlisted)}")

    flops_path = os.path.join(args.data, "flops.tsv")
    flops = []
    for row in read_tsv(flops_path, ["instance", "master", "x", "y"]):
        x, y = number(row, "x", flops_path), number(row, "y", flops_path)
        if x is None or y is None:
            raise CheckError(f"{flops_path}: {row['instance']} has no place")
        if not row["instance"].startswith(prefix):
            flops.append((row["instance"], (x, y)))
    if not flops:
        raise CheckError(f"{flops_path} holds no logic flop")

    failures = 0

    def verdict(passed):
        nonlocal failures
        failures += not passed
        return "PASS" if passed else "FAIL"

    def tie_of(cell, pin):
        tie = "tiehi" if pin in kinds.get(cell["kind"], {}).get("high", set()) else "tielo"
        return (f"{prefix}g{cell['group']}_{TIE_LEVELS[tie]}", f"{prefix}g{cell['group']}_{tie}",
                kinds[tie]["master"])

    def tied(cell, pin, net):
        return net != "-" and (net,) + nets[net][:2] == tie_of(cell, pin)

    def loaded(net):
        return net != "-" and nets[net][2] + nets[net][4] > 0

    # Spares in use
    spares = [name for name in sorted(cells) if cells[name]["kind"] not in TIE_LEVELS]
    used = {name for name in spares
            if any(not tied(cells[name], pin, net) for pin, net in cells[name]["input"].items())
            or any(loaded(net) for net in cells[name]["output"].values())}

    # Without a fix list the reach is taken on every whole group, as for the base layout
    used_groups = sorted({cells[name]["group"] for name in used | set(listed)}, key=int) if args.used else []

    # Groups and kinds
    whole = {}
    strays = []
    shortfalls = []
    by_kind = {kind: 0 for kind in kinds}
    for group in order:
        present = {}
        for name in groups[group]:
            cell = cells[name]
            present[cell["member"]] = cell["master"]
            by_kind[cell["kind"]] = by_kind.get(cell["kind"], 0) + 1
            if expected.get(cell["member"]) != cell["master"]:
                strays.append(f"{name} ({cell['master']})")
        absent = [member for member in expected if member not in present]
        if absent:
            shortfalls.append(f"{prefix}g{group} lacks {examples(absent, 2)}")
        whole[group] = not absent and all(expected.get(member) == master for member, master in present.items())
    complete = {group: whole[group] and group not in used_groups for group in order}

    # A gap in the group numbers is a group lost whole
    width = len(order[0])
    lost = [f"{prefix}g{index:0{width}d}" for index in range(int(order[-1])) if f"{index:0{width}d}" not in groups]
    whole_count = sum(whole.values())
    complete_count = sum(complete.values())
    passed = not strays and not lost and whole_count == len(groups)
    if args.used:
        line = (f"spare groups: {len(groups)} groups, {whole_count} with all their cells, {len(used_groups)} used, "
                f"{complete_count} left complete, cells by kind ")
    else:
        line = f"spare groups: {len(groups)} groups, {complete_count} complete, cells by kind "
    line += ", ".join(f"{kind} {count}" for kind, count in by_kind.items())
    if shortfalls:
        line += f", incomplete {examples(shortfalls)}"
    if strays:
        line += f", not in {args.group}: {examples(strays)}"
    if lost:
        line += f", groups missing {examples(lost)}"
    print(f"{verdict(passed)} {line}")

    # Tie connections and open outputs of the unused spares
    unused = [name for name in spares if name not in listed]
    described = "unused spares" if args.used else "spares"
    wrong = []
    input_count = 0
    wrong_count = 0
    for name in unused:
        cell = cells[name]
        high = kinds.get(cell["kind"], {}).get("high", set())
        for pin in sorted(high - set(cell["input"])):
            wrong.append(f"{name}/{pin} missing")
        for pin, net in sorted(cell["input"].items()):
            input_count += 1
            if not tied(cell, pin, net):
                wrong_count += 1
                wrong.append(f"{name}/{pin} on {net}")
    print(f"{verdict(not wrong)} spare inputs: {input_count - wrong_count} of {input_count} pins of "
          f"{len(unused)} {described} on their own group's tie nets" + (f", not {examples(wrong)}" if wrong else ""))

    driving = []
    output_count = 0
    for name in unused:
        for pin, net in sorted(cells[name]["output"].items()):
            output_count += 1
            if net != "-":
                driving.append(f"{name}/{pin} on {net}")
    print(f"{verdict(not driving)} spare outputs: {output_count - len(driving)} of {output_count} pins"
          + (" of unused spares" if args.used else "") + " open"
          + (f", connected {examples(driving)}" if driving else ""))

    # Spares of the fix
    if args.used:
        problems = [f"{name} used but not listed" for name in sorted(used - set(listed))]
        problems += [f"{name} listed but tied and open" for name in sorted(set(listed) - used)]
        for name in sorted(used & set(listed)):
            cell = cells[name]
            problems += [f"{name}/{pin} floating" for pin, net in sorted(cell["input"].items())
                         if net == "-" or nets[net][0] == "-"]
            if not any(loaded(net) for net in cell["output"].values()):
                problems.append(f"{name} with no load")
            # A joined register with its clock still on the tie net passes every other test
            if "CLK" in cell["input"] and tied(cell, "CLK", cell["input"]["CLK"]):
                problems.append(f"{name}/CLK still tied")
        used_kinds = {}
        for name in listed:
            used_kinds[cells[name]["kind"]] = used_kinds.get(cells[name]["kind"], 0) + 1
        line = (f"used spares: {len(set(listed) & used)} of {len(listed)} listed in use, listed by kind "
                + ", ".join(f"{kind} {used_kinds[kind]}" for kind in kinds if kind in used_kinds)
                + f", {len(used_groups)} groups used ({examples([f'{prefix}g{group}' for group in used_groups], 6)})")
        print(f"{verdict(not problems)} {line}" + (f", not so {examples(problems)}" if problems else ""))

    # Tie net loads
    foreign = []
    tie_count = 0
    for group in order:
        for tie, level in TIE_LEVELS.items():
            net = f"{prefix}g{group}_{level}"
            tie_cell = cells.get(f"{prefix}g{group}_{tie}")
            if tie_cell and list(tie_cell["output"].values()) != [net]:
                foreign.append(f"{prefix}g{group}_{tie} drives {examples(list(tie_cell['output'].values()))}")
            if net not in nets:
                continue
            tie_count += 1
            _, _, loads, spare_loads, ports = nets[net]
            own = sum(1 for name in groups[group] for pin_net in cells[name]["input"].values() if pin_net == net)
            if loads != spare_loads or own != loads or ports:
                foreign.append(f"{net} ({loads:g} loads, {own} of its group, {ports:g} ports)")
    print(f"{verdict(not foreign)} tie nets: {tie_count} nets, loads only of their own group's spares"
          + (f", not so {examples(foreign)}" if foreign else ""))

    # Planned places
    if args.places:
        moved = []
        planned = read_tsv(args.places, ["instance", "centre_x", "centre_y"])
        for row in planned:
            place = (number(row, "centre_x", args.places), number(row, "centre_y", args.places))
            if None in place:
                raise CheckError(f"{args.places}: {row['instance']} has no place")
            cell = cells.get(row["instance"])
            if cell is None:
                moved.append(f"{row['instance']} missing")
            elif manhattan(cell["place"], place) > 0.002:
                moved.append(f"{row['instance']} at {cell['place'][0]:.3f}, {cell['place'][1]:.3f}")
        unplanned = sorted(set(cells) - {row["instance"] for row in planned})
        moved += [f"{name} not planned" for name in unplanned]
        print(f"{verdict(not moved)} spare places: {len(planned) - len(moved)} of {len(planned)} cells "
              f"at their planned places" + (f", not {examples(moved)}" if moved else ""))

    # Scan chains
    scan_used = [name for name in sorted(listed) if "SI" in cells[name]["input"]]
    chained = [f"{flop} in chain {chain}" for chain, flops in chains for flop in flops
               if flop.startswith(prefix) and flop not in scan_used]
    flop_total = sum(len(flops) for _, flops in chains)
    if args.used:
        on_chain = {flop for _, flops in chains for flop in flops}
        chained += [f"{name} on no chain" for name in scan_used if name not in on_chain]
        print(f"{verdict(not chained)} scan chains: {len(chains)} chains, {flop_total} flops, "
              f"{sum(name in on_chain for name in scan_used)} of {len(scan_used)} used scan spares on them"
              + (f", not so {examples(chained)}" if chained else ""))
    else:
        print(f"{verdict(not chained)} scan chains: {len(chains)} chains, {flop_total} flops, "
              f"{len(chained)} spares" + (f", {examples(chained)}" if chained else ""))

    # Area share
    logic_area = sum(float(row["area"]) for row in logic)
    spare_rows = [row for row in logic if row["instance"].startswith(prefix)]
    spare_area = sum(float(row["area"]) for row in spare_rows)
    share = 100 * spare_area / logic_area
    print(f"{verdict(share <= args.max_share)} spare share: {spare_area:.1f} of {logic_area:.1f} um2, "
          f"{share:.2f}% of logic cell area (limit {args.max_share:g}%)")

    # A group's centre is the centre of the bounding box of its cells' centres
    centres = {}
    for group in order:
        places = [cells[name]["place"] for name in groups[group]]
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        centres[group] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    reachable = [centres[group] for group in order if complete[group]]

    def nearest(place):
        return min((manhattan(place, centre) for centre in reachable), default=float("inf"))

    distances = [(nearest(place), name) for name, place in flops]
    farthest, farthest_name = max(distances)
    beyond = sum(1 for distance, _ in distances if distance > args.max_distance)
    line = (f"spare reach: {len(flops)} logic flops, farthest {farthest_name} at {farthest:.1f} um "
            f"from a complete group (limit {args.max_distance:g} um)")
    if beyond:
        line += f", {beyond} flops beyond"
    print(f"{verdict(not beyond)} {line}")

    # Complete groups in reach of each flop, for the record
    counts = sorted(sum(1 for centre in reachable if manhattan(place, centre) <= args.max_distance)
                    for _, place in flops)
    line = (f"spare groups within {args.max_distance:g} um of a flop: {statistics.mean(counts):.1f} on average, "
            f"{counts[len(counts) // 10]} or more for 90% of flops, {counts[0]} at least")
    if args.used:
        line += f", 3 or more for {100 * sum(count >= 3 for count in counts) / len(counts):.1f}% of flops"
    print(line)

    missed = []
    for unit in units:
        places = [place for name, place in flops if unit_of(name) == unit]
        if not places:
            missed.append(f"{unit} (no flop)")
            continue
        median = (statistics.median(x for x, _ in places), statistics.median(y for _, y in places))
        distance = nearest(median)
        if distance > args.max_distance:
            missed.append(f"{unit} ({distance:.1f} um)")
    print(f"{verdict(not missed)} unit groups: {len(units) - len(missed)} of {len(units)} units have a "
          f"complete group within {args.max_distance:g} um of their median flop"
          + (f", not {examples(missed)}" if missed else ""))

    # Table
    table = []
    for group in order:
        centre = centres[group]
        near = [name for name, place in flops if manhattan(place, centre) <= args.max_distance]
        closest = min(flops, key=lambda flop: manhattan(flop[1], centre))[0]
        row = [f"{prefix}g{group}", f"{centre[0]:.1f}", f"{centre[1]:.1f}", len(groups[group]),
               "yes" if complete[group] else "no", unit_of(closest), len(near)]
        if args.used:
            row.insert(4, sum(1 for name in groups[group] if name in used or name in listed))
        table.append(row)
    covered = sum(1 for distance, _ in distances if distance <= args.max_distance)
    row = ["all", "", "", len(cells), f"{complete_count} of {len(groups)}", "", covered]
    if args.used:
        row.insert(4, len(used | set(listed)))
    table.append(row)
    headings = ["Group", "x (um)", "y (um)", "Cells", "Complete", "Nearest unit",
                f"Flops within {args.max_distance:g} um"]
    if args.used:
        headings.insert(4, "Used")
    with open(args.table, "w") as handle:
        handle.write(f".. Generated by flow/checks/spares.py from {args.data}.\n\n")
        handle.write(f"Every spare-cell group is listed below with the logic flip-flops within "
                     f"{args.max_distance:g} um of its centre, and the last row counts each flip-flop "
                     f"once against the complete groups.")
        if args.used:
            handle.write(f" The spares that {args.used} lists are counted as used, and a group with a used "
                         f"spare is no longer complete.")
        handle.write("\n\n")
        handle.write(rst_table(headings, table))

    print(f"spares: {len(cells)} cells in {len(groups)} groups, {spare_area:.2f} um2, "
          f"{share:.2f}% of logic cell area")
    return failures


run(main)
