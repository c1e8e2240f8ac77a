#!/usr/bin/env python3
# ============================================================================
# bench_units.py
# Bench runs with the unit checks bound in
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CONFIG = os.path.join(ROOT, "signoff", "lovech_bpu.toml")
CHECKS = "tests/unit_checks.sv"
GATE_CHECKS = "tests/gate_checks.sv"
PERIOD = "+period_ns=1"

# Exit codes: a run that fails its checks, and a run that could not be judged
FAILED = 1
BROKEN = 2

# Faults for the checks' own test, each one text replacement in one RTL file
PLANTS = {
    "p0_extra_read": ("rtl/pred_store.v",
                      "{rd_valid &  rd_row[0], rd_valid & ~rd_row[0]}",
                      "{rd_valid, rd_valid & ~rd_row[0]}"),
    "row_gate_open": ("rtl/interp.v",
                      ".enable      (return_valid[1] || h_active),",
                      ".enable      (1'b1),"),
    "range_unchecked": ("rtl/matcher.v",
                        "x_fits <= x_biased <= HIGHEST;",
                        "x_fits <= 1'b1;"),
}


def stop(message):
    print(f"FAIL {message}")
    sys.exit(BROKEN)


def unit_bench():
    with open(CONFIG, "rb") as handle:
        config = tomllib.load(handle)
    for bench in config.get("extra_bench", []):
        if CHECKS in bench["files"]:
            return bench
    stop(f"no extra bench of {os.path.relpath(CONFIG, ROOT)} holds {CHECKS}")


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


def planted_copy(name, work):
    path, old, new = PLANTS[name]
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    if text.count(old) != 1:
        stop(f"{path} no longer holds '{old}' once")
    copy = os.path.join(work, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"{name} planted in {path}: {new}")
    return path, copy


def judge(log, returncode):
    # The bench's verdict, and the summaries that show every check ran
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.IGNORECASE)]
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.MULTILINE)
    banks = re.findall(r"u_bank_check: (\d+) P0 blocks read, (\d+) reads", text)
    gates = re.findall(r"u_gate_check: (\d+) row register edges, (\d+) line buffer edges", text)
    if not verdicts:
        return BROKEN, f"no BENCH line, exit code {returncode}"
    if verdicts[-1] == "FAIL" or errors or returncode != 0:
        return FAILED, errors[0] if errors else f"BENCH {verdicts[-1]}, exit code {returncode}"
    if len(banks) != 2 or len(gates) != 2:
        return BROKEN, f"{len(banks)} P0 bank and {len(gates)} clock gate summaries, expected 2 of each"
    reads = ", ".join(f"{blocks} blocks in {count} reads" for blocks, count in banks)
    edges = ", ".join(f"{row} row and {line} line edges" for row, line in gates)
    return 0, f"P0 banks {reads}; interpolators {edges}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command that takes -f and --top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", choices=sorted(PLANTS))
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    bench = unit_bench()
    files = [os.path.join(ROOT, path) for path in design_files() + bench["files"] + [GATE_CHECKS]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        stop(f"missing sources: {', '.join(missing)}")
    if args.plant:
        path, copy = planted_copy(args.plant, args.work)
        files[files.index(os.path.join(ROOT, path))] = copy

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    command = shlex.split(args.sim)
    if not command:
        stop("no simulator command is given")

    # The bench reads its cases from the project's root
    worst = 0
    for index, plusargs in enumerate(bench["plusargs"]):
        log = os.path.join(args.work, f"run{index}.log")
        words = command + ["-f", file_list, "--top", bench["top"]] + shlex.split(plusargs) + [PERIOD]
        try:
            with open(log, "w") as handle:
                result = subprocess.run(words, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
            status, text = judge(log, result.returncode)
        except FileNotFoundError:
            stop(f"simulator {command[0]} is not installed")
        except subprocess.TimeoutExpired:
            status, text = BROKEN, f"no end within {args.timeout} s"
        print(f"{'PASS' if status == 0 else 'FAIL'} {plusargs}: {text} ({log})")
        worst = max(worst, status)
    sys.exit(worst)


if __name__ == "__main__":
    main()
