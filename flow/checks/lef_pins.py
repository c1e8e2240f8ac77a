#!/usr/bin/env python3
# ============================================================================
# lef_pins.py
# Pins, outline and obstructions of two abstracts
# ============================================================================

import argparse
import collections
import os
import re

from tables import CheckError, run

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"^RECT\s+(?:MASK\s+\d+\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;$")

# Statements that carry nothing the comparison needs
HEADER = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|NAMESCASESENSITIVE)\b.*;$")

Pin = collections.namedtuple("Pin", "direction use shapes")


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def corners(match):
    return tuple(round(float(value), 4) for value in match.groups())


def read_lef(path, macro_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()

    outline = {}
    pins = {}
    obstructions = collections.defaultdict(list)
    found = False
    state = "library"
    macro = pin_name = layer = None

    for number, raw in enumerate(lines, start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        words = line.split()
        rect = RECT.match(line)
        ours = macro == macro_name

        if state == "library":
            if HEADER.match(line) or line in ("UNITS", "END UNITS", "END LIBRARY"):
                continue
            if re.match(r"^DATABASE MICRONS \d+ ;$", line):
                continue
            if words[0] == "MACRO" and len(words) == 2:
                if words[1] == macro_name and found:
                    raise CheckError(f"{where}: second macro {macro_name}")
                found = found or words[1] == macro_name
                macro, state = words[1], "macro"
                continue
            raise CheckError(f"{where}: cannot parse '{line}'")

        if state == "macro":
            if line == f"END {macro}":
                macro, state = None, "library"
            elif words[0] in ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY", "SITE") and line.endswith(";"):
                if ours:
                    outline[words[0]] = " ".join(words[1:-1]).strip()
            elif words[0] == "PIN" and len(words) == 2:
                pin_name, state = words[1], "pin"
                pin = {"direction": None, "use": None, "shapes": set()}
            elif line == "OBS":
                layer, state = None, "obs"
            else:
                raise CheckError(f"{where}: cannot parse '{line}'")

        elif state == "pin":
            if line == f"END {pin_name}":
                if pin["direction"] is None or not pin["shapes"]:
                    raise CheckError(f"{where}: pin {pin_name} has no direction or no shape")
                if ours:
                    if pin_name in pins:
                        raise CheckError(f"{where}: pin {pin_name} given twice")
                    pins[pin_name] = Pin(pin["direction"], pin["use"], frozenset(pin["shapes"]))
                state = "macro"
            elif words[0] in ("DIRECTION", "USE") and len(words) == 3 and words[2] == ";":
                pin[words[0].lower()] = words[1]
            elif words[0] == "SHAPE" and len(words) == 3 and words[2] == ";":
                pass
            elif line == "PORT":
                layer, state = None, "port"
            else:
                raise CheckError(f"{where}: cannot parse '{line}'")

        elif state == "port":
            if line == "END":
                state = "pin"
            elif words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif rect and layer:
                pin["shapes"].add((layer, corners(rect)))
            else:
                raise CheckError(f"{where}: cannot parse '{line}'")

        elif state == "obs":
            if line == "END":
                state = "macro"
            elif words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif rect and layer:
                if ours:
                    obstructions[layer].append(corners(rect))
            else:
                raise CheckError(f"{where}: cannot parse '{line}'")

    if state != "library":
        raise CheckError(f"{path} ends inside a {state} block")
    if not found:
        raise CheckError(f"{path} has no macro {macro_name}")
    if "SIZE" not in outline:
        raise CheckError(f"{path}: macro {macro_name} has no SIZE")
    return outline, pins, obstructions


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def shape_text(shapes):
    return "; ".join(f"{layer} {' '.join(f'{value:g}' for value in rect)}" for layer, rect in sorted(shapes))


def pin_text(pin):
    return f"{pin.direction} {pin.use or '-'} {shape_text(pin.shapes)}"


def obstruction_summary(obstructions):
    summary = {}
    for layer, rects in obstructions.items():
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)
        summary[layer] = (len(rects), round(area, 3))
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--limit", type=int, default=20, help="differing pins listed")
    args = parser.parse_args()

    outline_before, pins_before, obs_before = read_lef(args.before, args.macro)
    outline_after, pins_after, obs_after = read_lef(args.after, args.macro)
    failures = 0

    for key in sorted(set(outline_before) | set(outline_after)):
        old, new = outline_before.get(key, "none"), outline_after.get(key, "none")
        if old != new:
            print(f"FAIL outline {key}: {old} against {new}")
            failures += 1
    if not failures:
        print("PASS outline: " + ", ".join(f"{key} {value}" for key, value in sorted(outline_after.items())))

    changed = []
    for name in sorted(set(pins_before) | set(pins_after)):
        old, new = pins_before.get(name), pins_after.get(name)
        if old != new:
            changed.append((name, pin_text(old) if old else "absent", pin_text(new) if new else "absent"))
    for name, old, new in changed[:args.limit]:
        print(f"FAIL pin {name}: {old} against {new}")
    if len(changed) > args.limit:
        print(f"FAIL and {len(changed) - args.limit} pins more")
    signal = sum(pin.use in (None, "SIGNAL") for pin in pins_after.values())
    shapes = sum(len(pin.shapes) for pin in pins_after.values())
    print(f"{'FAIL' if changed else 'PASS'} pins: {len(pins_before)} and {len(pins_after)} pins "
          f"({signal} signal, {shapes} shapes), {len(changed)} differ in name, direction, use, layer or rectangle")
    failures += len(changed)

    summary_before = obstruction_summary(obs_before)
    summary_after = obstruction_summary(obs_after)
    layers = sorted(set(summary_before) | set(summary_after))
    moved = [layer for layer in layers
             if summary_before.get(layer) != summary_after.get(layer)
             or sorted(obs_before.get(layer, [])) != sorted(obs_after.get(layer, []))]
    for layer in moved:
        print(f"FAIL obstruction {layer}: {summary_before.get(layer, 'none')} against "
              f"{summary_after.get(layer, 'none')} (rectangles, um2)")
    print(f"{'FAIL' if moved else 'PASS'} obstructions: {len(layers)} layers, "
          f"{sum(count for count, _ in summary_after.values())} rectangles, {len(moved)} layers differ")
    failures += len(moved)
    return failures


run(main)
