#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ci_summary.py : count the statuses of the CI steps
# ------------------------------------------------------------------------------
"""Reads NAME.status files written by the CI steps and prints the closing line."""

import pathlib
import sys

EXPECTED = ["function", "reset-xcheck", "reset-xcheck-bad", "synth", "global-place", "scan-check", "floorplan-bad",
            "views-bad", "wire-ends", "mutant-proofs"]


def main(folder):
    root = pathlib.Path(folder)
    passed = 0
    failed = 0
    for name in EXPECTED:
        path = root / f"{name}.status"
        if not path.is_file():
            print(f"ci: {name}: no status, the step did not run")
            failed += 1
            continue
        text = path.read_text().strip()
        if not text.isdigit():
            print(f"ci: {name}: unreadable status {text!r}")
            failed += 1
            continue
        if int(text) == 0:
            print(f"ci: {name}: pass")
            passed += 1
        else:
            print(f"ci: {name}: FAIL (status {text}), see {root / (name + '.log')}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: ci_summary.py CI_DIR")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
