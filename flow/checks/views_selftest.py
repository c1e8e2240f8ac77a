#!/usr/bin/env python3
# ============================================================================
# views_selftest.py
# Views check against broken copies of the views
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def without_lib_pin(text, pin):
    pattern = re.compile(r"^(\s*)pin\(\"" + re.escape(pin) + r"\"\)\s*\{\n.*?^\1\}\n", re.M | re.S)
    return pattern.subn("", text, count=1)


def without_lef_pin(text, pin):
    pattern = re.compile(r"^\s*PIN " + re.escape(pin) + r"\n.*?^\s*END " + re.escape(pin) + r"\n", re.M | re.S)
    return pattern.subn("", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--pin", required=True, help="output pin to remove")
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--work", required=True)
    args, check_args = parser.parse_known_args()

    lib_slow = f"{args.design}_{args.slow}.lib"
    lib_fast = f"{args.design}_{args.fast}.lib"
    lef = f"{args.design}.lef"

    def read(name):
        with open(os.path.join(args.views, name)) as handle:
            return handle.read()

    # Each case: name, {file: new text}, and whether the check must pass
    cases = [("good views", {}, True)]
    text, count = without_lib_pin(read(lib_fast), args.pin)
    cases.append((f"{args.pin} removed from the {args.fast} Liberty", {lib_fast: text if count else None}, False))
    text, count = without_lef_pin(read(lef), args.pin)
    cases.append((f"{args.pin} removed from the LEF", {lef: text if count else None}, False))
    cases.append((f"{args.slow} and {args.fast} Liberty swapped",
                  {lib_slow: read(lib_fast), lib_fast: read(lib_slow)}, False))
    sdc = f"{args.design}_func_{args.slow}.sdc"
    cases.append(("constraints that source the sign-off helper",
                  {sdc: "source /opt/signoff/sdc.tcl\n" + read(sdc)}, False))

    results = []
    for name, changes, should_pass in cases:
        if None in changes.values():
            print(f"FAIL {name}: the pin was not found to remove")
            results.append(False)
            continue
        folder = os.path.join(args.work, re.sub(r"\W+", "_", name))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for file_name in os.listdir(args.views):
            target = os.path.join(folder, file_name)
            if file_name in changes:
                with open(target, "w") as handle:
                    handle.write(changes[file_name])
            else:
                os.symlink(os.path.abspath(os.path.join(args.views, file_name)), target)
        command = [sys.executable, os.path.join(HERE, "views.py"), folder, "--design", args.design,
                   "--work", os.path.join(folder, "check")] + check_args
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout.strip().splitlines()
        failed_lines = [line for line in output if line.startswith("FAIL")]
        passed = result.returncode == 0
        ok = passed == should_pass and (passed or bool(failed_lines))
        shown = failed_lines[:1] or output[-1:]
        print(f"{'PASS' if ok else 'FAIL'} {name}: the check {'passes' if passed else 'fails'}"
              f" ({shown[0] if shown else 'no output'})")
        results.append(ok)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


sys.exit(main())
