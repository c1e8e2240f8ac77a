#!/usr/bin/env python3
# ============================================================================
# views.py
# Hand-off views read back against the netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess

from tables import CheckError, run

HERE = os.path.dirname(os.path.abspath(__file__))
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "I": "input", "O": "output", "B": "inout"}


# ----------------------------------------------------------------------------
# Reference ports
# ----------------------------------------------------------------------------

def netlist_ports(path, design):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(design) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path} has no module {design}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: module {design} has no ports")
    return ports


def compare_ports(found, expected, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    faults = []
    if missing:
        faults.append(f"{len(missing)} missing ({', '.join(missing[:5])})")
    if extra:
        faults.append(f"{len(extra)} not in the netlist ({', '.join(extra[:5])})")
    if turned:
        faults.append(f"{len(turned)} with another direction ({', '.join(turned[:5])})")
    verdict = "FAIL" if faults else "PASS"
    detail = "; ".join(faults) if faults else f"all {len(expected)} ports of the netlist"
    print(f"{verdict} {what}: {detail}")
    return bool(faults)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_back(reader, script, environment, log):
    command = shlex.split(reader) + [os.path.join(HERE, script)]
    result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise CheckError(f"{reader.split()[0]} could not read it, see {log}: {' / '.join(tail)}")
    return [line.split("\t") for line in result.stdout.splitlines() if "\t" in line]


def check_lef(args, expected):
    lef = os.path.join(args.views, f"{args.design}.lef")
    if not os.path.isfile(lef):
        print(f"FAIL LEF: {lef} is missing")
        return 1
    rows = read_back(args.lef_reader, "views_lef.tcl",
                     {"VIEWS_TECH_LEF": args.tech_lef, "VIEWS_LEF": lef, "VIEWS_DESIGN": args.design},
                     os.path.join(args.work, "lef.log"))
    sizes = [row for row in rows if row[0] == "SIZE"]
    pins = [row for row in rows if row[0] == "PIN"]
    signal = {row[1]: row[2] for row in pins if row[3] == "SIGNAL"}
    supply = {row[1]: row[3] for row in pins if row[3] in ("POWER", "GROUND")}
    failures = compare_ports(signal, expected, f"LEF {lef}")
    kinds = sorted(set(supply.values()))
    verdict = "PASS" if kinds == ["GROUND", "POWER"] else "FAIL"
    failures += verdict == "FAIL"
    layers = sorted({layer for row in pins for layer in row[4].split(",") if layer})
    width, height = (float(value) for value in sizes[0][1:3]) if sizes else (0.0, 0.0)
    print(f"{verdict} LEF supply pins: {', '.join(f'{name} {kind}' for name, kind in sorted(supply.items())) or 'none'}"
          f"; outline {width:g} x {height:g} um, pins on {', '.join(layers)}")
    return failures


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def check_liberty(args, corner, expected):
    lib = os.path.join(args.views, f"{args.design}_{corner}.lib")
    if not os.path.isfile(lib):
        print(f"FAIL Liberty {corner}: {lib} is missing")
        return 1
    rows = read_back(args.lib_reader, "views_lib.tcl", {"VIEWS_LIB": lib, "VIEWS_DESIGN": args.design},
                     os.path.join(args.work, f"lib_{corner}.log"))
    ports = {row[1]: row[2] for row in rows if row[0] == "PORT"}
    arcs = [row[1:4] for row in rows if row[0] == "ARC"]
    failures = compare_ports(ports, expected, f"Liberty {corner} ports")

    for clock in args.clocks:
        roles = {role for source, _, role in arcs if source == clock}
        lacking = [role for role in ("setup", "hold", "Reg Clk to Q") if role not in roles]
        verdict = "FAIL" if lacking else "PASS"
        failures += bool(lacking)
        count = sum(source == clock for source, _, _ in arcs)
        print(f"{verdict} Liberty {corner} arcs from {clock}: {count}"
              + (f", none of kind {', '.join(lacking)}" if lacking else ", setup, hold and clock to output"))

    timed = {name for source, sink, _ in arcs for name in (source, sink)}
    untimed = sorted(name for name in expected if name not in timed and name not in args.clocks)
    unexpected = [name for name in untimed if name not in args.untimed]
    verdict = "FAIL" if unexpected else "PASS"
    failures += bool(unexpected)
    print(f"{verdict} Liberty {corner} ports without arcs: {', '.join(untimed) or 'none'}"
          + (f" ({len(unexpected)} not expected)" if unexpected else ""))
    return failures


def liberty_groups(text):
    """Yields the header and body of every group, nested ones included."""
    stack = []
    for match in re.finditer(r"([A-Za-z_]\w*\s*\([^()]*\))\s*\{|\}", text):
        if match.group(0) == "}":
            if stack:
                header, start = stack.pop()
                yield header, text[start:match.start()]
        else:
            stack.append((match.group(1), match.end()))


def table_numbers(body, keyword):
    match = re.search(r"\b" + keyword + r"\s*\(([^)]*)\)", body)
    if not match:
        return None
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", match.group(1))]


def arc_delay(lib, clock, pin):
    """Clock-to-output delay of pin at the first point of the rise table."""
    with open(lib) as handle:
        text = handle.read()
    templates = {}
    pin_body = None
    for header, body in liberty_groups(text):
        name = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)", header)
        if name.group(1) == "lu_table_template":
            templates[name.group(2)] = body
        elif name.group(1) == "pin" and name.group(2) == pin:
            pin_body = body
    if pin_body is None:
        raise CheckError(f"{lib} has no pin {pin}")
    for header, body in liberty_groups(pin_body):
        if not header.startswith("timing"):
            continue
        if not re.search(r"related_pin\s*:\s*\"?" + re.escape(clock) + r"\"?\s*;", body):
            continue
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", body):
            continue
        table = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
        if not table:
            continue
        template, table_body = table.groups()
        values = table_numbers(table_body, "values")
        first_index = [table_numbers(table_body, key) or table_numbers(templates.get(template, ""), key)
                       for key in ("index_1", "index_2")]
        point = tuple(index[0] for index in first_index if index)
        return values[0], point
    raise CheckError(f"{lib}: pin {pin} has no rising_edge arc from {clock}")


def check_corner_order(args):
    clock, pin = args.arc
    delays = {}
    for corner in args.corners:
        lib = os.path.join(args.views, f"{args.design}_{corner}.lib")
        if not os.path.isfile(lib):
            print(f"FAIL {clock} to {pin}: {lib} is missing")
            return 1
        delays[corner] = arc_delay(lib, clock, pin)
    points = {point for _, point in delays.values()}
    listed = ", ".join(f"{corner} {delay:.1f} ps" for corner, (delay, _) in delays.items())
    if len(points) != 1:
        print(f"FAIL {clock} to {pin}: tables start at different points {sorted(points)}")
        return 1
    values = [delay for delay, _ in delays.values()]
    ordered = all(slow > fast for slow, fast in zip(values, values[1:]))
    print(f"{'PASS' if ordered else 'FAIL'} {clock} to {pin}, slow to fast: {listed}"
          + ("" if ordered else " (not each faster than the one before)"))
    return 0 if ordered else 1


# ----------------------------------------------------------------------------
# Parasitics and files
# ----------------------------------------------------------------------------

def check_spef(args, corner, expected):
    path = os.path.join(args.views, f"{args.design}_{corner}.spef")
    if not os.path.isfile(path):
        print(f"FAIL SPEF {corner}: {path} is missing")
        return 1
    ports = {}
    design = None
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
            elif section == "ports" and line.strip():
                fields = line.split()
                ports[fields[0]] = DIRECTIONS.get(fields[1], fields[1])
            elif section == "ports":
                section = None
    if design != args.design or nets == 0:
        print(f"FAIL SPEF {corner}: design {design}, {nets} nets")
        return 1
    return compare_ports(ports, expected, f"SPEF {corner} ports ({nets} nets)")


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A hand-off SDC holds its values. These words tie one to the project's
# helper or to a switch of its flow.
BOUND_WORDS = r"^\s*source\b|\bfree_test_ports\b|\bclock_tree_built\b|\bat_mean_arrival\b|" \
              r"\bmean_clock_arrival\b|-reference_pin\b"


def check_sdc(args):
    failures = 0
    for suffix in (suffix for suffix in args.files if suffix.endswith(".sdc")):
        path = os.path.join(args.views, f"{args.design}{suffix}")
        if not os.path.isfile(path):
            print(f"FAIL SDC {suffix}: {path} is missing")
            failures += 1
            continue
        with open(path) as handle:
            lines = [line for line in handle.read().splitlines() if not line.lstrip().startswith("#")]
        bound = [line.strip() for line in lines if re.search(BOUND_WORDS, line)]
        needed = [word for word in ("create_clock", "set_propagated_clock", "set_input_delay", "set_output_delay")
                  if not any(line.startswith(word) for line in lines)]
        verdict = "FAIL" if bound or needed else "PASS"
        failures += verdict == "FAIL"
        print(f"{verdict} SDC {suffix}: "
              + (f"not standing alone: {bound[0]}" if bound else "")
              + ("; " if bound and needed else "")
              + (f"no {', '.join(needed)}" if needed else "")
              + ("" if verdict == "FAIL" else f"{len(lines)} lines, no helper or flow switch"))
    return failures


def check_files(args):
    names = [f"{args.design}{suffix}" for suffix in args.files]
    missing = [name for name in names if not os.path.isfile(os.path.join(args.views, name))
               or os.path.getsize(os.path.join(args.views, name)) == 0]
    print(f"{'FAIL' if missing else 'PASS'} views present: "
          + (f"missing or empty {', '.join(missing)}" if missing else f"{len(names)} files"))
    return bool(missing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef-reader", required=True)
    parser.add_argument("--lib-reader", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--spef-corners", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--untimed", nargs="*", default=[])
    parser.add_argument("--arc", nargs=2, metavar=("CLOCK", "PIN"), required=True)
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    expected = netlist_ports(os.path.join(args.views, f"{args.design}.v"), args.design)
    failures = check_files(args)
    failures += check_lef(args, expected)
    for corner in args.corners:
        failures += check_liberty(args, corner, expected)
    failures += check_corner_order(args)
    for corner in args.spef_corners:
        failures += check_spef(args, corner, expected)
    failures += check_sdc(args)
    return failures


run(main)
