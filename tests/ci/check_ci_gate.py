#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ci_gate.py   Cases for the landing gate and its step runner
# ----------------------------------------------------------------------------

import pathlib
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import ci_run  # noqa: E402
from ci_run import Step  # noqa: E402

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

# ----------------------------------------------------------------------------
# Step graphs
# ----------------------------------------------------------------------------

GRAPH_CASES = [
    ("project steps", ci_run.STEPS, ci_run.BUDGET, 0),
    ("unknown need", [Step("a", "true", 1, ("b",))], 4, 1),
    ("need listed later", [Step("a", "true", 1, ("b",)), Step("b", "true", 1)], 4, 1),
    ("step named twice", [Step("a", "true", 1), Step("a", "true", 1)], 4, 1),
    ("threads over budget", [Step("a", "true", 6)], 4, 1),
]

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

LISTED = "echo 'failed: seq_uncontended_latency: x'; echo '0 passed, 1 failed'; exit 1"
CORES = "python3 -c 'import os; print(len(os.sched_getaffinity(0)), \"cores\")'"

RUN_STEPS = [
    Step("passes", "echo '1 passed, 0 failed'", 1),
    Step("fails", "echo 'failed: other_check: y'; exit 3", 1),
    Step("after a failure", "touch ran", 1, ("fails",)),
    Step("after that", "touch ran_too", 1, ("after a failure",)),
    Step("listed", LISTED, 1),
    Step("after listed misses", "echo '1 passed, 0 failed'", 1, ("listed",)),
    Step("first wide", "sleep 0.5", 2),
    Step("second wide", "sleep 0.5", 2),
    Step("held", CORES, 2),
    Step("not held", "true", 2, held=False),
]

RUN_EXPECTED = {
    "passes": "pass",
    "fails": "fail",
    "after a failure": "fail",
    "after that": "fail",
    "listed": "listed",
    "after listed misses": "pass",
    "first wide": "pass",
    "second wide": "pass",
    "held": "pass",
    "not held": "pass",
}


def runner_cases(record):
    cores = ci_run.pick_cores(3)
    if cores is None:
        record("runner on three cores", False, "fewer than three cores")
        return
    with tempfile.TemporaryDirectory() as folder:
        root = pathlib.Path(folder)
        results = ci_run.run_graph(RUN_STEPS, 3, root / "logs", KEYS, cores, root=root,
                                   say=lambda line: None)
        by_name = {result.step.name: result for result in results}
        for name, expected in RUN_EXPECTED.items():
            verdict = by_name[name].verdict if name in by_name else "missing"
            record(f"runner verdict, {name}", verdict == expected, f"{verdict}, expected {expected}")

        unrun = not (root / "ran").exists() and not (root / "ran_too").exists()
        record("steps after a failure are not run", unrun, "no marker files" if unrun else "ran")

        first, second = by_name["first wide"], by_name["second wide"]
        apart = first.end <= second.start or second.end <= first.start
        record("two wide steps do not overlap in a budget of three", apart,
               f"{first.start:.1f}-{first.end:.1f} s and {second.start:.1f}-{second.end:.1f} s")

        log = (root / "logs" / ci_run.log_name("held")).read_text().strip()
        record("held step runs on its own cores", log == "2 cores", log)

        peak = max(sum(result.step.threads for result in results
                       if result.start <= moment < result.end)
                   for moment in (result.start for result in results))
        record("threads never over the budget", peak <= 3, f"peak {peak}")

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    outcomes = []

    def record(name, passed, detail):
        outcomes.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")

    for name, code, output, expected in CASES:
        verdict, _ = ci_run.judge(code, output, KEYS)
        record(name, verdict == expected, f"{verdict}, expected {expected}")

    for name, steps, budget, expected in GRAPH_CASES:
        faults = ci_run.check_graph(steps, budget)
        record(f"graph, {name}", len(faults) == expected,
               f"{len(faults)} faults, expected {expected}" + "".join(f"; {fault}" for fault in faults))

    runner_cases(record)

    failures = outcomes.count(False)
    print(f"{len(outcomes) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
