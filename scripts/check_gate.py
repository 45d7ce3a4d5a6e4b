#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_gate.py : CI gate on the globally placed database
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

CHECKS = ["check_setup", "macros", "placement", "supply_pins", "grid_VDD", "grid_VSS"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.odb, args.sdc, "scripts/check_gate.tcl"):
        if not os.path.isfile(path):
            print(f"check_gate: FAIL: missing {path}")
            return 1
    os.makedirs(os.path.join(args.build, "gate"), exist_ok=True)
    log_path = os.path.join(args.build, "gate", "gate.log")
    environment = dict(os.environ, GATE_ODB=args.odb, FLOW_SDC=args.sdc, FLOW_BUILD=args.build)
    try:
        run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", "scripts/check_gate.tcl"],
                             env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
    except FileNotFoundError:
        print("check_gate: FAIL: openroad not found")
        return 1
    except subprocess.TimeoutExpired:
        print(f"check_gate: FAIL: openroad ran past {args.timeout} s")
        return 1
    with open(log_path, "w") as handle:
        handle.write(run.stdout)
    lines = run.stdout.splitlines()

    failures = []
    if run.returncode != 0:
        failures.append(f"openroad exited with {run.returncode}: {lines[-1] if lines else ''}")

    # Constraints that match nothing show as warnings while the SDC is read
    inside = False
    sdc_read = False
    for line in lines:
        if line.startswith("constraints: begin"):
            inside = True
        elif line.startswith("constraints: end"):
            inside = False
            sdc_read = True
        elif inside and re.match(r"\[(WARNING|ERROR) STA-\d+\]|Error:|Warning:", line):
            failures.append(f"SDC: {line}")
    if not sdc_read:
        failures.append("the SDC was not read to its end")

    found = {}
    for line in lines:
        match = re.match(r"gate: (\S+) (\d+)\s*(.*)", line)
        if match:
            found[match.group(1)] = (int(match.group(2)), match.group(3))
    for name in CHECKS:
        if name not in found:
            failures.append(f"{name}: no result")
            continue
        count, detail = found[name]
        print(f"{'PASS' if count == 0 else 'FAIL'}  {name:12s} {count:5d}  {detail[:150]}")
        if count:
            failures.append(f"{name}: {count} {detail[:150]}")
    if not any(line.strip() == "gate: done" for line in lines):
        failures.append("the gate did not run to its end")

    for failure in failures:
        print(f"check_gate: {failure}")
    print(f"check_gate: {'FAIL' if failures else 'PASS'} ({log_path})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
