#!/usr/bin/env python3
# ============================================================================
# power_up.py
# Power-up and domain reset simulation of the RTL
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
BENCH = os.path.join(HERE, "tb_power_up.sv")
TOP = "tb_power_up"
OUTPUTS = ["core_ctrl_refine", "core_ctrl_seen", "ring_status_err", "ring_blocks"]

ORDERS = [
    # Both resets held together with both clocks running
    "core-first", "ring-first", "together", "core-clock-first", "ring-clock-first", "clocks-before-resets",
    # One domain reset and released while the other clock is stopped
    "ring-early", "core-early",
    # Each domain reset alone in mid-transfer, the other clock running or
    # stopped over the reset
    "core-alone", "ring-alone", "core-alone-ring-stopped", "ring-alone-core-stopped",
    # The stopped clock restarted just after the other side reloads its
    # holding register
    "ring-stopped-reload", "core-stopped-reload",
]

# Faults for the check's own test, each a set of text replacements in
# config_sync.v: receivers armed from reset, as in release 2.1, and
# receivers that never arm
CONFIG_SYNC = "rtl/config_sync.v"
PLANTS = {
    "armed_set": [("ctrl_armed       <= 1'b0;", "ctrl_armed       <= 1'b1;"),
                  ("status_armed    <= 1'b0;", "status_armed    <= 1'b1;")],
    "arm_never": [("ctrl_armed <= 1'b1;", "ctrl_armed <= 1'b0;"),
                  ("status_armed <= 1'b1;", "status_armed <= 1'b0;")],
}

# Exit codes: a run that fails its checks, and a run that could not be judged
FAILED = 1
BROKEN = 2


def stop(message):
    print(f"FAIL {message}")
    sys.exit(BROKEN)


def planted_copy(name, work):
    with open(os.path.join(ROOT, CONFIG_SYNC)) as handle:
        text = handle.read()
    for old, new in PLANTS[name]:
        if text.count(old) != 1:
            stop(f"{CONFIG_SYNC} no longer holds '{old}' once")
        text = text.replace(old, new)
    copy = os.path.join(work, os.path.basename(CONFIG_SYNC))
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"{name} planted in {CONFIG_SYNC}: " + ", ".join(new for _, new in PLANTS[name]))
    return copy


def judge(log, returncode):
    with open(log) as handle:
        text = handle.read()

    results = {}
    for name in OUTPUTS:
        match = re.search(rf"\b(PASS|FAIL) {name}: (.*)", text)
        if match:
            results[name] = match.groups()
    missing = [name for name in OUTPUTS if name not in results]
    summary = re.search(r"^SUMMARY core resets (\d+), ring resets (\d+), core captures (\d+), "
                        r"ring captures (\d+), first-cycle CTRL writes (\d+)$", text, re.MULTILINE)
    if missing or not summary:
        absent = ", ".join(missing + ([] if summary else ["SUMMARY"]))
        return BROKEN, [f"FAIL no result for {absent} in {log}, exit code {returncode}"]

    lines = [f"{verdict} {name}: {detail}" for name, (verdict, detail) in results.items()]
    lines.append(summary.group(0))
    core_resets, ring_resets, core_captures, ring_captures, writes = (int(value) for value in summary.groups())

    # A run whose receivers never captured, or that made no write in the
    # first ring cycle, has not exercised the crossings
    idle = []
    if core_captures == 0:
        idle.append("FAIL no capture by the core receiver")
    if ring_captures == 0:
        idle.append("FAIL no capture by the ring receiver")
    if writes == 0:
        idle.append("FAIL no CTRL write in the first ring cycle after a reset")

    # The bench's own faults leave the run unjudged
    faults = [line.strip() for line in text.splitlines() if re.search(r"\btestbench:", line)]
    if faults:
        return BROKEN, lines + [f"FAIL {line}" for line in faults[:5]]

    # Errors other than the bench's own verdicts, such as a unit's assertion
    others = [line for line in text.splitlines()
              if re.search(r"\b(error|fatal)\b", line, re.IGNORECASE) and not re.search(r"\bFAIL \w+:", line)]
    if any(verdict == "FAIL" for verdict, _ in results.values()) or others or idle:
        return FAILED, lines + idle + [f"FAIL {line.strip()}" for line in others[:5]]
    if returncode != 0:
        return BROKEN, lines + [f"FAIL simulator exited with {returncode}, see {log}"]
    return 0, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command that takes -f and --top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--order", required=True, choices=ORDERS)
    parser.add_argument("--plant", choices=sorted(PLANTS))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--config", default=level.BASE_CONFIG, help="sign-off configuration of the level")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    try:
        _, _, design = level.load(os.path.abspath(args.config))
    except level.LevelError as error:
        stop(str(error))
    models = [path for path in design["bench"]["files"] if path.startswith("rtl/")]
    files = [os.path.join(ROOT, path) for path in models + design["files"]] + [BENCH]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        stop(f"missing sources: {', '.join(missing)}")
    if args.plant:
        files[files.index(os.path.join(ROOT, CONFIG_SYNC))] = planted_copy(args.plant, args.work)

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(level.define_options(design) + [level.top_option(design)] + files) + "\n")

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
