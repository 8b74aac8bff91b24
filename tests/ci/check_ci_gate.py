#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ci_gate.py   Cases for the landing gate's verdicts
# ----------------------------------------------------------------------------

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import ci_run  # noqa: E402

KEYS = {"seq_uncontended_latency"}

CASES = [
    ("clean pass", 0, "3 passed, 0 failed\n", "pass"),
    ("listed miss only", 1,
     "failed: seq_uncontended_latency: branch Q within 80 cycles\n27 passed, 1 failed\n", "listed"),
    ("unlisted failure", 1, "failed: other_check: broken\n27 passed, 1 failed\n", "fail"),
    ("listed and unlisted", 1,
     "failed: seq_uncontended_latency: x\nfailed: other_check: y\n26 passed, 2 failed\n", "fail"),
    ("failure without a name", 1,
     "failed: seq_uncontended_latency: x\n26 passed, 2 failed\n", "fail"),
    ("crash without summary", 1, "Traceback (most recent call last)\n", "fail"),
    ("sign-off fail with exit 0", 0, "SIGNOFF FAIL mce_lane (not signed off)\n", "fail"),
    ("sign-off partial", 0, "SIGNOFF PARTIAL mce_lane (not signed off)\n", "pass"),
]


def main():
    failures = 0
    for name, code, output, expected in CASES:
        verdict, _ = ci_run.judge(code, output, KEYS)
        passed = verdict == expected
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {verdict}, expected {expected}")
    print(f"{len(CASES) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
