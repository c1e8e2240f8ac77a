#!/usr/bin/env python3
# ============================================================================
# reset_x.py
# Four-state reset simulation of the RTL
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
OUTPUTS = ["desc_ready", "fetch_req_valid", "rv_valid", "smp_valid", "smp_last", "ring_out_valid"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Faults for the check's own test, each a register of the averager that
# loses its reset. The sample count stays unknown and keeps smp_valid so.
# smp_valid itself loads a known value at the first edge after the release,
# one edge before its port gate opens, so its fault is not seen at the port.
BREAK_FILE = "rtl/averager.v"
BREAKS = {
    "fifo_count": ("fifo_count <= 5'd0;", "fifo_count <= fifo_count;"),
    "smp_valid": ("smp_valid <= 1'b0;", "smp_valid <= smp_valid;"),
}


def broken_copy(work, fault):
    old, new = BREAKS[fault]
    with open(os.path.join(ROOT, BREAK_FILE)) as handle:
        text = handle.read()
    if text.count(old) != 1:
        fail(f"{BREAK_FILE} no longer holds '{old}' once")
    path = os.path.join(work, os.path.basename(BREAK_FILE))
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"{BREAK_FILE} broken: {new}")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command that takes -f and --top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--break-reset", choices=sorted(BREAKS), help="register whose reset is taken out")
    parser.add_argument("--config", default=level.BASE_CONFIG, help="sign-off configuration of the level")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    try:
        _, _, design = level.load(os.path.abspath(args.config))
    except level.LevelError as error:
        fail(str(error))
    models = [path for path in design["bench"]["files"] if path.startswith("rtl/")]
    files = [os.path.join(ROOT, path) for path in models + design["files"]]
    files.append(os.path.join(HERE, "tb_reset_x.sv"))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")

    if args.break_reset:
        files[files.index(os.path.join(ROOT, BREAK_FILE))] = broken_copy(args.work, args.break_reset)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(level.define_options(design) + [level.top_option(design)] + files) + "\n")

    if not shlex.split(args.sim):
        fail("no simulator command is given")
    command = shlex.split(args.sim) + ["-f", file_list, "--top", "tb_reset_x"]
    log = os.path.join(args.work, "reset_x.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=args.work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except FileNotFoundError:
        fail(f"simulator {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {args.timeout} s, see {log}")
    with open(log) as handle:
        output = handle.read()

    failures = 0
    for name in OUTPUTS:
        match = re.search(rf"(PASS|FAIL) {name}: (.*)", output)
        verdict, text = match.groups() if match else ("FAIL", f"no result in {log}")
        failures += verdict == "FAIL"
        print(f"{verdict} {name}: {text}")
    if result.returncode != 0 and not failures:
        fail(f"simulator exited with {result.returncode}, see {log}")
    sys.exit(1 if failures or result.returncode != 0 else 0)


if __name__ == "__main__":
    main()
