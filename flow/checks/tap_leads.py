#!/usr/bin/env python3
# ============================================================================
# tap_leads.py
# SRAM clock tap leads at the tree stage
# ============================================================================

import argparse
import os

from tables import CheckError, run

HEADER = ["macro", "tap", "earliest", "arrival", "lead"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="report folder of the tree stage")
    parser.add_argument("--aim", type=float, required=True, help="lead at the fast corner, in ps")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--macros", type=int, required=True)
    parser.add_argument("--listed-misses", default="",
                        help="comma-separated macros known to miss the aim, each of which must still miss")
    args = parser.parse_args()
    listed = {name.strip() for name in args.listed_misses.split(",") if name.strip()}
    args.report = os.path.join(args.reports, "4_cts_macro_taps.rpt")

    if not os.path.isfile(args.report):
        raise CheckError(f"{args.report} is missing")
    with open(args.report) as handle:
        lines = [line for line in handle.read().splitlines() if line.strip()]
    if not lines or lines[0].split() != HEADER:
        raise CheckError(f"{args.report} does not start with the columns {' '.join(HEADER)}")

    leads = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(HEADER):
            raise CheckError(f"{args.report}:{number} has {len(fields)} fields, not {len(HEADER)}")
        try:
            leads[fields[0]] = float(fields[4])
        except ValueError:
            raise CheckError(f"{args.report}:{number}: lead '{fields[4]}' is not a number")
    if len(leads) != args.macros:
        raise CheckError(f"{args.report} gives {len(leads)} macros, not {args.macros}")

    unknown = sorted(listed - set(leads))
    if unknown:
        raise CheckError(f"listed misses name macros that the report lacks: {', '.join(unknown)}")

    failures = 0
    misses = 0
    for macro, lead in sorted(leads.items()):
        within = abs(lead - args.aim) <= args.tolerance
        if macro in listed:
            verdict = "FAIL" if within else "MISS"
            misses += not within
            note = "listed miss, now within the aim" if within else "listed miss"
        else:
            verdict = "PASS" if within else "FAIL"
            note = ""
        failures += verdict == "FAIL"
        print(f"{verdict} tap lead {macro}: {lead:.1f} ps (aim {args.aim:g} +/- {args.tolerance:g})"
              + (f", {note}" if note else ""))
    print(f"tap leads: {len(leads) - misses} of {len(leads)} within the aim, {misses} listed misses")
    return failures


run(main)
