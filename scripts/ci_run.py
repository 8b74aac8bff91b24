#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci_run.py   Run the landing checks side by side and gate them
# ----------------------------------------------------------------------------

import argparse
import dataclasses
import functools
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]

BUDGET = 14
TAIL_LINES = 20

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------


@dataclasses.dataclass(frozen=True)
class Step:
    name: str
    command: str
    threads: int
    needs: tuple = ()
    held: bool = True


def function_signoff(level, jobs, threads, groups="lock,design,bench,coverage,mutants", needs=()):
    # Sign-off takes its cores from -j and is never held to a core set. Its
    # serial parts (reading the RTL, building the benches) leave it using
    # far fewer threads than -j on average (3.4 to 4.7 in four runs). It
    # holds a little less than that of the budget, since the steps held to
    # core sets use only about 60% of their cores, and it shares those. The
    # top's mutant runs come last, once most other steps have ended, so they
    # are given more jobs than they hold.
    return Step(f"sign-off function, {level}",
                f"signoff run signoff/mce_{level}.toml -j {jobs} "
                f"--only {groups} --out build/ci/signoff-{level}",
                threads, needs, held=False)


# The steps after the lane's placement run side by side, and each make would
# re-key the lane's synthesis and placement in the same folder. -o takes the
# placed DEF as the placement step left it.
LANE_PLACED = "build/mce_lane/layout/mce_lane_placed.def"
AFTER_PLACEMENT = ("lane to global placement",)

# In starting order, longest first: the two function sign-offs set the run's
# length (about 15 minutes for the top's, of which reading its RTL, building
# the mutant bench and its runs are each about a third), and every other step
# fits beside them. A step starts once every step it needs has passed and its threads fit
# the budget. A step held to a core set gets exactly its thread count of
# cores, which the tools inside it take as their default; a tool that is
# told more threads shares them. Thread counts follow each step's average
# use, measured by this runner (processor time over wall time): the
# simulator and synthesis steps are serial for most of their time.
STEPS = [
    # The gate cases run steps of their own on three cores
    Step("landing gate cases",       "python3 tests/ci/check_ci_gate.py", 3),
    function_signoff("top", 10, 4),
    function_signoff("lane", 6, 3),
    # Revision 2 is checked from the patched copy of the source
    Step("revision 2 source",        "make rev2-source", 1),
    function_signoff("top_rev2", 6, 3, "lock,design,bench", ("revision 2 source",)),
    Step("restricted library",       "make lib", 1),
    Step("lane synthesis",           "make synth-lane", 2, ("restricted library",)),
    Step("top synthesis",            "make synth-top", 2, ("restricted library",)),
    Step("library and audit cases",  "make lib audit-cases floorplan-cases", 1, ("restricted library",)),
    # The layout tool runs its fixed eight threads on four cores
    Step("lane to global placement", "make place-lane", 4, ("lane synthesis",)),
    # Four workers, each mostly waiting on a harness process
    Step("numerics model",           "python3 tests/num/run_num_checks.py", 3),
    Step("engine bench",             "bash tests/tb/run_bench.sh", 3),
    Step("lane bench",               "bash tests/unit/run_lane.sh", 2),
    Step("early sign-off, lane",     f"make -o {LANE_PLACED} early-lane", 3, AFTER_PLACEMENT),
    Step("lane equivalence",         f"make -o {LANE_PLACED} equiv-lane", 2, AFTER_PLACEMENT),
    Step("early sign-off, top",      "make early-top", 2, ("top synthesis",)),
    Step("arithmetic unit benches",  "bash tests/unit/run_unit.sh", 2),
    Step("reference model",          "python3 tests/model/run_model_checks.py", 2),
    Step("top unit benches",         "bash tests/unit/run_top_units.sh", 3),
    Step("top unit benches, revision 2", "bash build/rev2/src/tests/unit/run_top_units.sh", 3,
         ("revision 2 source",)),
    Step("lane unit benches",        "bash tests/unit/run_misc.sh", 3),
    Step("four-state reset check",   "bash tests/xcheck/run_xcheck.sh", 2,
         ("lane synthesis", "top synthesis")),
    Step("scan shift, lane",         "bash tests/scan/run_scan_check.sh lane", 2, AFTER_PLACEMENT),
    Step("lane floorplan targets",   f"make -o {LANE_PLACED} floorplan-check floorplan-spare-case audit", 1,
         AFTER_PLACEMENT),
]


def check_graph(steps, budget):
    """Faults of a step list: names, needs, order and threads."""
    faults = []
    seen = set()
    for step in steps:
        if step.name in seen:
            faults.append(f"{step.name}: named twice")
        for need in step.needs:
            if need not in {other.name for other in steps}:
                faults.append(f"{step.name}: needs no step named '{need}'")
            elif need not in seen:
                faults.append(f"{step.name}: needs '{need}', which comes later")
        if not 1 <= step.threads <= budget:
            faults.append(f"{step.name}: {step.threads} threads, budget {budget}")
        seen.add(step.name)
    return faults

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------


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

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------


@dataclasses.dataclass
class Result:
    step: Step
    verdict: str
    listed: list
    start: float
    end: float
    log: pathlib.Path
    cpu: float = 0.0


@dataclasses.dataclass
class Running:
    step: Step
    process: subprocess.Popen
    handle: object
    log: pathlib.Path
    start: float
    held: tuple


def log_name(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_") + ".log"


def clock(seconds):
    return f"{int(seconds) // 60:02d}:{int(seconds) % 60:02d}"


def step_environment():
    # A -j given to the make that started this run must not reach the flow's
    # make through MAKEFLAGS and change its thread count
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS"):
        environment.pop(name, None)
    return environment


def run_graph(steps, budget, log_dir, keys, cores, root=ROOT, say=print):
    """Run the steps side by side within the budget; return their results."""
    log_dir.mkdir(parents=True, exist_ok=True)
    environment = step_environment()
    names = {step.name for step in steps}
    waiting = list(steps)
    running = []
    results = {}
    free = list(cores)
    origin = time.monotonic()

    def finish(step, verdict, listed, start, log, cpu=0.0):
        result = Result(step, verdict, listed, start - origin, time.monotonic() - origin, log, cpu)
        results[step.name] = result
        say(f"-- {clock(result.end)} {step.name}: {verdict} "
            f"({result.end - result.start:.0f} s, log {os.path.relpath(log, root)})")
        if verdict == "fail":
            for line in log.read_text(errors="replace").strip().splitlines()[-TAIL_LINES:]:
                say(f"   {line}")
        for line in listed:
            say(f"   listed miss: {line}")

    def launch(step):
        held = tuple(free[:step.threads]) if step.held else ()
        del free[:len(held)]
        log = log_dir / log_name(step.name)
        handle = open(log, "w")
        setup = functools.partial(os.sched_setaffinity, 0, held) if held else None
        process = subprocess.Popen(step.command, shell=True, cwd=root, env=environment,
                                   stdout=handle, stderr=subprocess.STDOUT,
                                   preexec_fn=setup, start_new_session=True)
        running.append(Running(step, process, handle, log, time.monotonic(), held))
        where = f"cores {','.join(map(str, held))}" if held else f"-j {step.threads}"
        plural = "s" if step.threads > 1 else ""
        say(f"== {clock(time.monotonic() - origin)} {step.name} "
            f"({step.threads} thread{plural}, {where}): {step.command}")

    try:
        while waiting or running:

            # A step whose input failed fails unrun
            for step in list(waiting):
                broken = [need for need in step.needs
                          if need in results and results[need].verdict == "fail"]
                if broken:
                    waiting.remove(step)
                    log = log_dir / log_name(step.name)
                    log.write_text(f"not run: needs {', '.join(broken)}, which failed\n")
                    finish(step, "fail", [], time.monotonic(), log)

            # Start in list order. A step that is ready, or waits only on
            # steps already started, holds its threads against the steps
            # below it, so that a wide step is not passed over for good.
            available = budget - sum(entry.step.threads for entry in running)
            started = {entry.step.name for entry in running} | set(results)
            for step in list(waiting):
                outstanding = [need for need in step.needs if need in names and need not in results]
                if not outstanding and step.threads <= available:
                    waiting.remove(step)
                    launch(step)
                    started.add(step.name)
                    available -= step.threads
                elif all(need in started for need in outstanding):
                    available -= step.threads

            time.sleep(0.2)
            for entry in list(running):
                ended, cpu = reap(entry.process)
                if not ended:
                    continue
                running.remove(entry)
                entry.handle.close()
                free = sorted(free + list(entry.held), key=list(cores).index)
                verdict, listed = judge(entry.process.returncode,
                                        entry.log.read_text(errors="replace"), keys)
                finish(entry.step, verdict, listed, entry.start, entry.log, cpu)
    finally:
        # Stop the steps still running, each by its own process group
        for entry in running:
            if entry.process.poll() is None:
                os.killpg(entry.process.pid, signal.SIGTERM)
                entry.process.wait()
            entry.handle.close()

    return [results[step.name] for step in steps]


def reap(process):
    """(ended, CPU seconds of the step and the children it waited for)."""
    pid, status, usage = os.wait4(process.pid, os.WNOHANG)
    if pid == 0:
        return False, 0.0
    process.returncode = os.waitstatus_to_exitcode(status)
    return True, usage.ru_utime + usage.ru_stime


def pick_cores(budget):
    # Held steps take the highest-numbered cores; hand runs of the
    # simulator benches take the first ones
    cores = sorted(os.sched_getaffinity(0))
    return cores[-budget:] if budget <= len(cores) else None

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Run the landing checks.")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--only", nargs="*",
                        help="names of steps to run (substring match); steps they need but "
                             "that are left out are taken as done")
    parser.add_argument("--log-dir", default=str(ROOT / "build" / "ci"))
    parser.add_argument("--threads", type=int, default=BUDGET, help="thread budget of all steps")
    parser.add_argument("--list", action="store_true", help="print the steps and stop")
    args = parser.parse_args()
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(128 + number))

    faults = check_graph(STEPS, args.threads)
    cores = pick_cores(args.threads)
    if cores is None:
        faults.append(f"budget of {args.threads} threads, but {len(os.sched_getaffinity(0))} cores")
    for fault in faults:
        print(f"ci_run: {fault}")
    if faults:
        sys.exit(1)

    if args.list:
        for step in STEPS:
            needs = ", ".join(step.needs) or "-"
            print(f"{step.name:28s} {step.threads:2d} {'held' if step.held else '-j':4s}  needs {needs}")
        return

    steps = [step for step in STEPS
             if not args.only or any(part in step.name for part in args.only)]
    keys = pending_keys(pathlib.Path(args.pending))
    print(f"{len(steps)} steps, budget {args.threads} threads, held steps on cores "
          f"{','.join(map(str, cores))}", flush=True)

    def say(line):
        print(line, flush=True)

    start = time.monotonic()
    results = run_graph(steps, args.threads, pathlib.Path(args.log_dir), keys, cores, say=say)
    wall = time.monotonic() - start

    print()
    # cpu is the step's processor time over all its threads; "used" is cpu
    # over the wall time, against the threads that the step held
    print(f"{'step':28s} {'verdict':8s} {'start':>6s} {'end':>6s} {'seconds':>8s} {'threads':>8s} "
          f"{'cpu':>7s} {'used':>5s}")
    for result in sorted(results, key=lambda result: result.start):
        seconds = result.end - result.start
        print(f"{result.step.name:28s} {result.verdict:8s} {clock(result.start):>6s} "
              f"{clock(result.end):>6s} {seconds:8.0f} {result.step.threads:8d} "
              f"{result.cpu:7.0f} {result.cpu / max(seconds, 1):5.1f}")
    cpu = sum(result.cpu for result in results)
    print(f"total {clock(wall)} ({wall:.0f} s), cpu {cpu:.0f} s, {cpu / max(wall, 1):.1f} threads on average")
    print()

    failed = [result.step.name for result in results if result.verdict == "fail"]
    listed = [result.step.name for result in results if result.verdict == "listed"]
    for name in failed:
        print(f"failed step: {name}")
    for name in listed:
        print(f"step with listed misses only: {name}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
