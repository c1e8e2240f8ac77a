#!/usr/bin/env python3
# ============================================================================
# clock_tree.py
# Skew, insertion delay and clock gate enables
# ============================================================================

import argparse
import os

from tables import CheckError, number, read_tsv, run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--goal-insertion", type=float, help="insertion goal at --goal-scene, in ps")
    parser.add_argument("--goal-scene", default="slow")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    path = os.path.join(args.data, "clock_pins.tsv")
    rows = read_tsv(path, ["pin", "clock", "kind", "scene", "early", "late"])
    groups = {}
    for row in rows:
        if row["kind"] != "flop":
            continue
        early = number(row, "early", path)
        late = number(row, "late", path)
        if early is None or late is None:
            raise CheckError(f"{path}: {row['pin']} has no clock arrival at {row['scene']}")
        groups.setdefault((row["clock"], row["scene"]), []).append((row["pin"], early, late))
    if not groups:
        raise CheckError(f"{path} holds no flop")
    if args.goal_insertion is not None and args.goal_scene not in {scene for _, scene in groups}:
        raise CheckError(f"{path} has no scene {args.goal_scene} for the insertion goal")

    failures = 0
    for (clock, scene), pins in sorted(groups.items()):
        middle = [(pin, (early + late) / 2) for pin, early, late in pins]
        earliest = min(middle, key=lambda item: item[1])
        latest = max(middle, key=lambda item: item[1])
        skew = latest[1] - earliest[1]
        insertion = max(late for _, _, late in pins)
        verdict = "PASS" if skew <= args.max_skew else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} skew {clock} {scene}: {skew:.1f} ps over {len(pins)} flops "
              f"(limit {args.max_skew:g}; {earliest[0]} {earliest[1]:.1f}, {latest[0]} {latest[1]:.1f})")
        verdict = "PASS" if insertion <= args.max_insertion else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} insertion {clock} {scene}: {insertion:.1f} ps (limit {args.max_insertion:g})")
        if args.goal_insertion is not None and scene == args.goal_scene:
            verdict = "PASS" if insertion <= args.goal_insertion else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} insertion goal {clock} {scene}: {insertion:.1f} ps (goal {args.goal_insertion:g})")

    path = os.path.join(args.data, "clock_gates.tsv")
    gates = read_tsv(path, ["instance", "master", "se_source"])
    wrong = [row["instance"] for row in gates if row["se_source"] != args.scan_enable]
    verdict = "FAIL" if wrong else "PASS"
    failures += bool(wrong)
    print(f"{verdict} clock gates: {len(gates) - len(wrong)} of {len(gates)} have SE from {args.scan_enable}"
          + (f"; not {', '.join(wrong[:5])}" if wrong else ""))
    return failures


run(main)
