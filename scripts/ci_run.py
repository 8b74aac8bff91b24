#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci_run.py   Run the landing checks and gate on listed misses
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Steps in order: name, command. A step passes on exit 0, or when every
# failure it names stands in the pending list under a key of its own.
STEPS = [
    ("landing gate cases",        "python3 tests/ci/check_ci_gate.py"),
    ("library and audit cases",   "make lib audit-cases floorplan-cases"),
    ("arithmetic unit benches",   "bash tests/unit/run_unit.sh"),
    ("lane unit benches",         "bash tests/unit/run_misc.sh"),
    ("top unit benches",          "bash tests/unit/run_top_units.sh"),
    ("lane bench",                "bash tests/unit/run_lane.sh"),
    ("engine bench",              "bash tests/tb/run_bench.sh"),
    ("numerics model",            "python3 tests/num/run_num_checks.py"),
    ("reference model",           "python3 tests/model/run_model_checks.py"),
    ("sign-off function, lane",   "signoff run signoff/mce_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-lane"),
    ("sign-off function, top",    "signoff run signoff/mce_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-top"),
    ("lane to global placement",  "make place-lane"),
    ("lane equivalence",          "make equiv-lane"),
    ("lane floorplan targets",    "make floorplan-check audit"),
    ("early sign-off, lane",      "make early-lane"),
    ("early sign-off, top",       "make early-top"),
    ("four-state reset check",    "bash tests/xcheck/run_xcheck.sh"),
    ("scan shift, lane",          "bash tests/scan/run_scan_check.sh lane"),
]

FAILED_LINE = re.compile(r"^failed: ([A-Za-z0-9_]+):")
SUMMARY_LINE = re.compile(r"^(\d+) passed, (\d+) failed")
VERDICT_LINE = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)")


def pending_keys(path):
    """Own-check keys of the pending list: rows whose key has no colon."""
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or line.startswith("#") or ":" in words[0]:
            continue
        keys.add(words[0])
    return keys


def judge(returncode, output, keys):
    """Return (verdict, listed misses) for one step's output."""
    failed = []
    listed = []
    summary = None
    verdict = None
    for line in output.splitlines():
        match = FAILED_LINE.match(line)
        if match:
            (listed if match.group(1) in keys else failed).append(line)
        match = SUMMARY_LINE.match(line.strip())
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
        match = VERDICT_LINE.match(line.strip())
        if match:
            verdict = match.group(1)
    if returncode == 0:
        if verdict in ("FAIL", "ERROR"):
            return "fail", listed
        return "pass", listed
    # A non-zero exit passes only when its summary counts exactly the
    # listed misses and nothing else failed
    if summary and not failed and listed and summary[1] == len(listed):
        return "listed", listed
    return "fail", listed


def main():
    parser = argparse.ArgumentParser(description="Run the landing checks.")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--only", nargs="*", help="names of steps to run (substring match)")
    parser.add_argument("--log-dir", default=str(ROOT / "build" / "ci"))
    args = parser.parse_args()

    keys = pending_keys(pathlib.Path(args.pending))
    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)

    results = []
    for name, command in STEPS:
        if args.only and not any(part in name for part in args.only):
            continue
        log = log_dir / (re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_") + ".log")
        start = time.time()
        print(f"== {name}: {command}", flush=True)
        process = subprocess.run(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True)
        log.write_text(process.stdout)
        verdict, listed = judge(process.returncode, process.stdout, keys)
        seconds = time.time() - start
        tail = process.stdout.strip().splitlines()[-12:]
        for line in tail:
            print(f"   {line}")
        for line in listed:
            print(f"   listed miss: {line}")
        print(f"-- {name}: {verdict} ({seconds:.0f} s, log {log.relative_to(ROOT)})", flush=True)
        results.append((name, verdict))

    failed = [name for name, verdict in results if verdict == "fail"]
    listed = [name for name, verdict in results if verdict == "listed"]
    for name in failed:
        print(f"failed step: {name}")
    for name in listed:
        print(f"step with listed misses only: {name}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
