#!/usr/bin/env python3
# ============================================================================
# power_up.py
# Four-state power-up reset simulation of the RTL
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BENCH = os.path.join(HERE, "tb_power_up.sv")
TOP = "tb_power_up"
OUTPUTS = ["core_ctrl_refine", "ring_status_err", "ring_blocks"]

# Both resets held together for the required time and released in either
# order, then the two orders that break the requirement, in which one domain
# is reset and released while the other's clock is stopped
ORDERS = ["core-first", "ring-first", "ring-early", "core-early"]

# Exit codes: a run that fails its checks, and a run that could not be judged
FAILED = 1
BROKEN = 2


def stop(message):
    print(f"FAIL {message}")
    sys.exit(BROKEN)


def judge(log, returncode):
    with open(log) as handle:
        text = handle.read()

    results = {}
    for name in OUTPUTS:
        match = re.search(rf"\b(PASS|FAIL) {name}: (.*)", text)
        if match:
            results[name] = match.groups()
    missing = [name for name in OUTPUTS if name not in results]
    if missing:
        return BROKEN, [f"FAIL no result for {', '.join(missing)} in {log}, exit code {returncode}"]

    lines = [f"{verdict} {name}: {detail}" for name, (verdict, detail) in results.items()]
    arrival = re.search(r"^CTRL write in the core .*$", text, re.MULTILINE)
    if arrival:
        lines.append(arrival.group(0))

    # Errors other than the bench's own verdicts, such as a unit's assertion
    others = [line for line in text.splitlines()
              if re.search(r"\b(error|fatal)\b", line, re.IGNORECASE) and not re.search(r"\bFAIL \w+:", line)]
    if any(verdict == "FAIL" for verdict, _ in results.values()) or others:
        return FAILED, lines + [f"FAIL {line.strip()}" for line in others[:5]]
    if returncode != 0:
        return BROKEN, lines + [f"FAIL simulator exited with {returncode}, see {log}"]
    return 0, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command that takes -f and --top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--order", required=True, choices=ORDERS)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    models = [path for path in design["bench"]["files"] if path.startswith("rtl/")]
    files = [os.path.join(ROOT, path) for path in models + design["files"]] + [BENCH]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        stop(f"missing sources: {', '.join(missing)}")

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    if not shlex.split(args.sim):
        stop("no simulator command is given")
    command = shlex.split(args.sim) + ["-f", file_list, "--top", TOP, f"+order={args.order}"]
    log = os.path.join(args.work, f"power_up_{args.order}.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=args.work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except FileNotFoundError:
        stop(f"simulator {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        stop(f"simulation did not end within {args.timeout} s, see {log}")

    status, lines = judge(log, result.returncode)
    print(f"order {args.order}")
    for line in lines:
        print(line)
    sys.exit(status)


if __name__ == "__main__":
    main()
