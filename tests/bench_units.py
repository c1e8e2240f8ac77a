#!/usr/bin/env python3
# ============================================================================
# bench_units.py
# Bench runs with the unit checks bound in
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import level

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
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
    "row_early": ("rtl/interp.v",
                  "row_arrived <= (rows_avail > row_address);",
                  "row_arrived <= (rows_avail >= row_address);"),
    # Not caught at the top, where list 0 starts at row 0 with no row
    # written and list 1 only once its whole window is written. The
    # interpolator's own reset case catches it.
    # The row address of release 1.0, with no reset
    "row_unreset": ("rtl/interp.v",
                    "if (!rst_n)\n            row_address <= RESET_ROW;\n        else if (start)",
                    "if (start)"),
    "reset_row_low": ("rtl/interp.v",
                      "RESET_ROW   = 5'd31;",
                      "RESET_ROW   = 5'd0;"),
    # Each line buffer entry and sample buffer entry gate held open and
    # held closed
    "line_entry_open": ("rtl/interp.v",
                        ".enable      (h_valid && line_pointer == entry),",
                        ".enable      (1'b1),"),
    "line_entry_closed": ("rtl/interp.v",
                          ".enable      (h_valid && line_pointer == entry),",
                          ".enable      (1'b0),"),
    "sample_entry_open": ("rtl/averager.v",
                          ".enable      (beat_valid && write_pointer == entry),",
                          ".enable      (1'b1),"),
    "sample_entry_closed": ("rtl/averager.v",
                            ".enable      (beat_valid && write_pointer == entry),",
                            ".enable      (1'b0),"),
}


def stop(message):
    print(f"FAIL {message}")
    sys.exit(BROKEN)


def unit_bench(config, config_path):
    for bench in config.get("extra_bench", []):
        if CHECKS in bench["files"]:
            return bench
    stop(f"no extra bench of {os.path.relpath(config_path, ROOT)} holds {CHECKS}")


def plain_bench(design_path, design):
    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        stop(f"{design_path} has no bench runs")
    return bench


def planted_copy(name, root, work):
    path, old, new = PLANTS[name]
    with open(os.path.join(root, path)) as handle:
        text = handle.read()
    if text.count(old) != 1:
        stop(f"{path} no longer holds '{old}' once")
    copy = os.path.join(work, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"{name} planted in {path}: {new}")
    return path, copy


def judge(log, returncode, plain):
    # The bench's verdict, and the summaries that show every check ran
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.IGNORECASE)]
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.MULTILINE)
    banks = re.findall(r"u_bank_check: (\d+) P0 blocks read, (\d+) reads", text)
    gates = re.findall(r"u_gate_check: (\d+) row register edges, (\d+) line buffer edges, "
                       r"(\d+) line entry edges", text)
    buffers = re.findall(r"u_gate_check: (\d+) sample buffer entry edges", text)
    arrivals = re.findall(r"u_arrival_check: (\d+) rows issued", text)
    if not verdicts:
        return BROKEN, f"no BENCH line, exit code {returncode}"
    if verdicts[-1] == "FAIL" or errors or returncode != 0:
        return FAILED, errors[0] if errors else f"BENCH {verdicts[-1]}, exit code {returncode}"
    if plain:
        return 0, "BENCH PASS"
    if len(banks) != 2 or len(gates) != 2 or len(arrivals) != 2 or len(buffers) != 1:
        return BROKEN, (f"{len(banks)} P0 bank, {len(gates)} interpolator gate, {len(buffers)} sample buffer "
                        f"gate and {len(arrivals)} row arrival summaries, expected 2, 2, 1 and 2")
    reads = ", ".join(f"{blocks} blocks in {count} reads" for blocks, count in banks)
    edges = ", ".join(f"{row} row, {line} line and {entry} entry edges" for row, line, entry in gates)
    issues = " and ".join(arrivals)
    return 0, (f"P0 banks {reads}; interpolators {edges}; sample buffer {buffers[0]} entry edges; "
               f"{issues} rows issued after arrival")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command that takes -f and --top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", choices=sorted(PLANTS))
    parser.add_argument("--plain", action="store_true", help="the design file's bench, with no checks bound")
    parser.add_argument("--config", default=level.BASE_CONFIG, help="sign-off configuration of the level")
    parser.add_argument("--rtl-from", help="project folder whose RTL files replace this project's")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    try:
        config, design_path, design = level.load(os.path.abspath(args.config))
    except level.LevelError as error:
        stop(str(error))
    bench = plain_bench(design_path, design) if args.plain else unit_bench(config, args.config)
    rtl_root = os.path.abspath(args.rtl_from) if args.rtl_from else ROOT
    checks = [] if args.plain else [GATE_CHECKS]
    files = ([os.path.join(rtl_root, path) for path in design["files"]]
             + [os.path.join(ROOT, path) for path in bench["files"] + checks])
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        stop(f"missing sources: {', '.join(missing)}")
    if args.rtl_from:
        print(f"RTL taken from {rtl_root}")
    if args.plant:
        path, copy = planted_copy(args.plant, rtl_root, args.work)
        files[files.index(os.path.join(rtl_root, path))] = copy

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(level.define_options(design) + files) + "\n")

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
            status, text = judge(log, result.returncode, args.plain)
        except FileNotFoundError:
            stop(f"simulator {command[0]} is not installed")
        except subprocess.TimeoutExpired:
            status, text = BROKEN, f"no end within {args.timeout} s"
        print(f"{'PASS' if status == 0 else 'FAIL'} {plusargs}: {text} ({log})")
        worst = max(worst, status)
    sys.exit(worst)


if __name__ == "__main__":
    main()
