#!/usr/bin/env python3
# ============================================================================
# interp_reset.py
# Interpolator case right after a reset
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

sys.path.insert(0, os.path.dirname(HERE))
import level  # noqa: E402
RTL = ["rtl/clock_gate.v", "rtl/interp.v"]
BENCH = os.path.join(HERE, "tb_interp_reset.sv")
TOP = "tb_interp_reset"

# Exit codes: a run that fails its checks, and a run that could not be judged
FAILED = 1
BROKEN = 2

# A row address that resets below the block's offset lets the first row
# issue on the compare of the reset value. A block slot without a reset stays
# unknown, and a read reserve without one is unknown for one cycle only.
PLANTS = {
    "reset_row_low": ("rtl/interp.v", "RESET_ROW   = 5'd31;", "RESET_ROW   = 5'd0;"),
    "blk_slot_unreset": ("rtl/interp.v", "blk_slot         <= {SLOT_BITS{1'b0}};", "blk_slot         <= blk_slot;"),
    "out_reserve_unreset": ("rtl/interp.v", "out_reserve <= 1'b0;", "out_reserve <= issue && row_has_output;"),
}
CASES = ["all", "rows_arriving", "window_full"]
LAST_OFFSET = 4

# Verilator builds the bench first. Its $error stops the run unless the
# limit is raised, and the summary line would then be lost.
VERILATOR_BUILD = ["--binary", "--timing", "--timescale", "1ns/1ps", "-j", "0"]
VERILATOR_RUN = ["+verilator+error+limit+1000"]


def stop(message):
    print(f"FAIL {message}")
    sys.exit(BROKEN)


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


def judge(log, returncode):
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.IGNORECASE)]
    verdicts = re.findall(r"^RESET CASE (PASS|FAIL)$", text, re.MULTILINE)
    summary = re.search(r"^interp reset: .*$", text, re.MULTILINE)
    if not verdicts:
        return BROKEN, f"no RESET CASE line, exit code {returncode}"
    if verdicts[-1] == "FAIL" or errors or returncode != 0:
        first = errors[0] if errors else f"RESET CASE {verdicts[-1]}, exit code {returncode}"
        return FAILED, f"{first}\n  {summary.group(0)}" if summary else first
    if not summary:
        return BROKEN, "no summary of the reads"
    return 0, summary.group(0)


def simulate(command, file_list, plusargs, work, log, timeout):
    with open(log, "w") as handle:
        if os.path.basename(command[0]) != "verilator":
            return subprocess.run(command + ["-f", file_list, "--top", TOP] + plusargs, cwd=work,
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        build = os.path.join(work, "obj")
        result = subprocess.run(command + VERILATOR_BUILD + ["-Mdir", build, "-f", file_list, "--top", TOP],
                                cwd=work, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        if result.returncode != 0:
            return result.returncode
        handle.flush()
        return subprocess.run([os.path.join(build, f"V{TOP}")] + VERILATOR_RUN + plusargs, cwd=work,
                              stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True,
                        help="simulator command that takes -f and --top, or verilator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", choices=sorted(PLANTS))
    parser.add_argument("--rtl-from", help="project folder whose RTL files replace this project's")
    parser.add_argument("--offset", type=int, choices=range(LAST_OFFSET + 1),
                        help="one row offset instead of 0, 3 and 4")
    parser.add_argument("--case", choices=CASES, default="all")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--config", default=level.BASE_CONFIG,
                        help="sign-off configuration of the level, whose defines set the slot count")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    try:
        _, _, design = level.load(os.path.abspath(args.config))
    except level.LevelError as error:
        stop(str(error))
    rtl_root = os.path.abspath(args.rtl_from) if args.rtl_from else ROOT
    files = [os.path.join(rtl_root, path) for path in RTL] + [BENCH]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        stop(f"missing sources: {', '.join(missing)}")
    if args.plant:
        path, copy = planted_copy(args.plant, rtl_root, args.work)
        files[files.index(os.path.join(rtl_root, path))] = copy

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(level.define_options(design) + files) + "\n")

    command = shlex.split(args.sim)
    if not command:
        stop("no simulator command is given")
    plusargs = [f"+case={args.case}"]
    if args.offset is not None:
        plusargs.append(f"+offset={args.offset}")
    log = os.path.join(args.work, "interp_reset.log")
    try:
        returncode = simulate(command, file_list, plusargs, args.work, log, args.timeout)
        status, text = judge(log, returncode)
    except FileNotFoundError:
        stop(f"simulator {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        status, text = BROKEN, f"no end within {args.timeout} s"
    print(f"{'PASS' if status == 0 else 'FAIL'} interp reset case: {text} ({log})")
    sys.exit(status)


if __name__ == "__main__":
    main()
