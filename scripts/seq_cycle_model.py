#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# seq_cycle_model.py   Cycle model of the lane sequencer
# ----------------------------------------------------------------------------

import argparse
import heapq
import pathlib
import random
import statistics
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# ============================================================================
# Step program
# ============================================================================

# Row, unit, and the rows it waits for. A row that is the subject of a
# decision stands for both its result and the decision, which are known in
# the same cycle. V and Y are the step's state.
COMMON = [
    ("c1", "F", ["V"]),
    ("c2", "F", ["V"]),
    ("c3", "F", ["V"]),
    ("c4", "F", ["V", "Y"]),
    ("c5", "F", ["c1"]),
    ("c6", "U", ["c2"]),
    ("c7", "F", ["c5", "c6"]),
]

QUADRATIC = [
    ("q1", "F", ["c7"]),
    ("q2", "U", ["q1"]),
    ("q3", "F", ["c7", "q2"]),
    ("q4", "F", ["q3"]),
    ("q5", "U", ["q3"]),
    ("q6", "U", ["q4"]),
    ("q7", "F", ["c1", "q5"]),
    ("q8", "F", ["q6"]),
    ("q9", "F", ["q8"]),
    ("q10", "F", ["q7", "q9"]),
    ("q11", "F", ["q7"]),
    ("q12", "F", ["q10", "c4"]),
    ("q13", "F", ["q10", "c3"]),
    ("q14", "U", ["q13"]),
]

QUADRATIC_CORRECTED = [
    ("q15", "U", ["q11"]),
    ("q16", "U", ["q11"]),
    ("q17", "F", ["q4", "q7", "q11"]),
    ("q18", "F", ["q17", "q15"]),
    ("q19", "F", ["q16", "q12"]),
    ("q20", "F", ["q18", "q19"]),
    ("q21", "F", ["q14", "q20"]),
]

EXPONENTIAL = [
    ("e1", "F", ["c7"]),
    ("e2", "U", ["e1"]),
    ("e3", "U", ["c1", "c7"]),
    ("e4", "U", ["c7"]),
    ("e5", "F", ["e2"]),
    ("e6", "F", ["e2"]),
    ("e7", "F", ["e5", "e3"]),
    ("e8", "F", ["e5", "e4"]),
    ("e9", "U", ["e8"]),
    ("e10", "U", ["e7"]),
    ("e11", "F", ["e9", "e10", "e6"]),
    ("e12", "F", ["e7"]),
    ("e13", "F", ["e11", "c4"]),
    ("e14", "F", ["e11", "c3"]),
    ("e15", "U", ["e14"]),
]

EXPONENTIAL_CORRECTED = [
    ("e16", "U", ["e12"]),
    ("e17", "F", ["e5", "e16"]),
    ("e18", "F", ["e17"]),
    ("e19", "U", ["e18"]),
    ("e20", "F", ["e19", "e13"]),
    ("e21", "F", ["e15", "e20"]),
]

DEGENERATE = [
    ("d1", "F", ["c1", "c7"]),
    ("d2", "F", ["d1", "c4"]),
    ("d3", "F", ["d1", "d2"]),
    ("d4", "F", ["d1", "c3"]),
    ("d5", "U", ["d4"]),
    ("d6", "F", ["d5", "d3"]),
]


def fallback(decision, drift, root):
    return [
        ("f1", "F", [drift, decision]),
        ("f2", "F", ["f1"]),
        ("f3", "F", [root, "f2"]),
    ]


PAYOFF = [
    ("p1", "U", ["yn"]),
    ("p2", "F", ["p1"]),
    ("p3", "F", ["p2"]),
]

# Branch codes of the model's trace: upper case with the martingale
# correction, lower case without it
VARIANTS = {
    "Q": (COMMON + QUADRATIC + QUADRATIC_CORRECTED, "q21"),
    "q": (COMMON + QUADRATIC + fallback("q11", "q12", "q14"), "f3"),
    "E": (COMMON + EXPONENTIAL + EXPONENTIAL_CORRECTED, "e21"),
    "e": (COMMON + EXPONENTIAL + fallback("e12", "e13", "e15"), "f3"),
    "D": (COMMON + DEGENERATE, "d6"),
}


class Program:
    """One branch path compiled to indices: units, latencies and dependants."""

    def __init__(self, rows, result_row, last, latency):
        if last:
            rows = rows + [(name, unit, [result_row if d == "yn" else d for d in deps])
                           for name, unit, deps in PAYOFF]
            result_row = "p3"
        self.names = [name for name, _, _ in rows]
        index = {name: i for i, name in enumerate(self.names)}
        self.units = [unit for _, unit, _ in rows]
        self.latency = [latency[unit] for unit in self.units]
        self.state_rows = [i for i, (_, _, deps) in enumerate(rows) if "V" in deps or "Y" in deps]
        self.wait_count = [len([d for d in deps if d not in ("V", "Y")]) for _, _, deps in rows]
        self.dependants = [[] for _ in rows]
        for i, (_, _, deps) in enumerate(rows):
            for d in deps:
                if d not in ("V", "Y"):
                    self.dependants[index[d]].append(i)
        self.result = index[result_row]
        self.count = {unit: self.units.count(unit) for unit in ("F", "U")}


# ============================================================================
# Lane sequencer
# ============================================================================

class Settings:
    def __init__(self, fma_pipes=2, slots=8, fma_latency=4, func_latency=6, read_latency=2,
                 banks=4, draw_depth=4, draw_interval=2, draw_latency=4):
        self.fma_pipes = fma_pipes
        self.slots = slots
        # A pick in cycle P executes in P+1 .. P+L and wakes its dependants
        # for a pick in P+L+1, the cycle of its write-back.
        self.latency = {"F": fma_latency + 1, "U": func_latency + 1}
        self.read_latency = read_latency
        self.banks = banks
        self.draw_depth = draw_depth
        self.draw_interval = draw_interval
        self.draw_latency = draw_latency


class Step:
    __slots__ = ("path", "index", "age", "program", "start", "waits", "ready")

    def __init__(self, path, index, age, program, start):
        self.path = path
        self.index = index
        self.age = age
        self.program = program
        self.start = start
        self.waits = list(program.wait_count)
        self.ready = [0] * len(program.units)


def simulate(branches, paths, steps, settings, programs):
    """Runs one job on one lane. branches[s][i] is the code of step s, path i."""
    slot_free = [0] * settings.slots          # cycle from which a slot is free
    slot_step = [None] * settings.slots
    in_flight = [False] * paths
    waiting = {"F": [], "U": []}              # heaps of (ready, age, row, step)
    ready = {"F": [], "U": []}                # heaps of (age, row, step)
    writes = {}                               # cycle -> steps whose result is written
    hold = [[] for _ in range(settings.banks)]
    busy = {"F": 0, "U": 0}
    latencies = []

    order = [(s, i) for s in range(steps) for i in range(paths)]
    next_start = 0
    draws = 0
    draw_clock = settings.draw_latency
    completed = 0
    cycle = 0
    age = 0

    while completed < len(order):
        # Draw queue, one draw per interval while there is room
        if cycle >= draw_clock and draws < settings.draw_depth:
            draws += 1
            draw_clock = cycle + settings.draw_interval

        # Results written this cycle: state writes queue at their bank, the
        # last step of a path passes its payoff and frees the slot
        for step in writes.pop(cycle, []):
            if step.index == steps - 1:
                finish(step, cycle, slot_step, slot_free, in_flight, latencies)
                completed += 1
            else:
                hold[step.path % settings.banks].append(step)

        # One write per bank, ahead of any read
        written = set()
        for bank in range(settings.banks):
            if hold[bank]:
                finish(hold[bank].pop(0), cycle, slot_step, slot_free, in_flight, latencies)
                completed += 1
                written.add(bank)

        # Start the next step in order
        if next_start < len(order) and draws > 0:
            s, i = order[next_start]
            bank_ready = s == 0 or (i % settings.banks) not in written
            slot = next((k for k in range(settings.slots)
                         if slot_step[k] is None and slot_free[k] <= cycle), None)
            if slot is not None and not in_flight[i] and bank_ready:
                code = branches[s][i]
                step = Step(i, s, age, programs[(code, s == steps - 1)], cycle)
                age += 1
                slot_step[slot] = step
                in_flight[i] = True
                draws -= 1
                next_start += 1
                state = cycle + settings.read_latency
                for row in step.program.state_rows:
                    step.ready[row] = max(step.ready[row], state)
                    if step.waits[row] == 0:
                        heapq.heappush(waiting[step.program.units[row]],
                                       (step.ready[row], step.age, row, step))

        # Picks: oldest ready first, FMA_PIPES for the FMA and one for the
        # function unit
        for unit, width in (("F", settings.fma_pipes), ("U", 1)):
            future = waiting[unit]
            while future and future[0][0] <= cycle:
                _, step_age, row, step = heapq.heappop(future)
                heapq.heappush(ready[unit], (step_age, row, step))
            for _ in range(min(width, len(ready[unit]))):
                _, row, step = heapq.heappop(ready[unit])
                issue(step, row, cycle, waiting, writes)
                busy[unit] += 1
        cycle += 1

    return {
        "cycles": cycle,
        "path_steps": len(order),
        "fma_busy": busy["F"] / (cycle * settings.fma_pipes),
        "func_busy": busy["U"] / cycle,
        "latencies": latencies,
    }


def issue(step, row, cycle, waiting, writes):
    program = step.program
    done = cycle + program.latency[row]
    if row == program.result:
        writes.setdefault(done, []).append(step)
    for dependant in program.dependants[row]:
        step.ready[dependant] = max(step.ready[dependant], done)
        step.waits[dependant] -= 1
        if step.waits[dependant] == 0:
            heapq.heappush(waiting[program.units[dependant]],
                           (step.ready[dependant], step.age, dependant, step))


def finish(step, cycle, slot_step, slot_free, in_flight, latencies):
    slot = slot_step.index(step)
    slot_step[slot] = None
    slot_free[slot] = cycle + 1
    in_flight[step.path] = False
    latencies.append(cycle - step.start)


def compile_programs(settings):
    return {(code, last): Program(rows, result, last, settings.latency)
            for code, (rows, result) in VARIANTS.items() for last in (False, True)}


# ============================================================================
# Branch mixes
# ============================================================================

def forced_mix(kind, paths, steps, seed=1):
    generator = random.Random(seed)
    if kind == "all Q":
        return ["Q" * paths for _ in range(steps)]
    if kind == "all E":
        return ["E" * paths for _ in range(steps)]
    return ["".join(generator.choice("QE") for _ in range(paths)) for _ in range(steps)]


def model_harness(num_package=None):
    sys.path.insert(0, str(ROOT / "tests" / "model"))
    import model_runner
    return model_runner.ModelHarness("harness", num_package=num_package).build()


def model_trace(harness, parameters, paths, steps):
    """Branch codes of lane 0 of a one-lane job run through the reference model."""
    import host_coefficients
    beats = host_coefficients.job_descriptor(0, paths, steps, 0x5EED0001, 0, 1.0, 1.0,
                                             parameters["r"], parameters["T"],
                                             parameters["v0"], parameters["kappa"],
                                             parameters["theta"], parameters["xi"],
                                             parameters["rho"])
    return harness.trace(beats, 0x01, 0, name="cycle_trace")


def mix_summary(branches):
    text = "".join(branches)
    return {code: text.count(code) / len(text) for code in "QqEeD" if text.count(code)}


# ============================================================================
# Report
# ============================================================================

REALISTIC = {"kappa": 2.0, "theta": 0.04, "xi": 0.5, "rho": -0.7, "r": 0.03, "T": 1.0,
             "v0": 0.04}
HIGH_PSI = {"kappa": 1.0, "theta": 0.01, "xi": 1.0, "rho": -0.5, "r": 0.02, "T": 1.0,
            "v0": 0.01}


def run_table(mixes, path_counts, pipe_counts, settings_options):
    rows = []
    for pipes in pipe_counts:
        settings = Settings(fma_pipes=pipes, **settings_options)
        programs = compile_programs(settings)
        for mix_name, (branches, steps_for) in mixes.items():
            for paths in path_counts:
                steps = min(steps_for(paths), len(branches))
                trimmed = [line[:paths] for line in branches[:steps]]
                result = simulate(trimmed, paths, steps, settings, programs)
                latencies = sorted(result["latencies"])
                rows.append({
                    "pipes": pipes,
                    "mix": mix_name,
                    "paths": paths,
                    "steps": steps,
                    "cycles_per_step": result["cycles"] / result["path_steps"],
                    "fma_busy": result["fma_busy"],
                    "func_busy": result["func_busy"],
                    "latency_min": latencies[0],
                    "latency_median": statistics.median(latencies),
                    "latency_p90": latencies[int(0.9 * (len(latencies) - 1))],
                    "latency_max": latencies[-1],
                })
    return rows


def print_table(rows):
    print(f"{'pipes':>5}  {'mix':<14} {'paths':>5} {'steps':>5}  {'cyc/step':>8}  "
          f"{'FMA busy':>8}  {'U busy':>6}  {'lat min':>7} {'median':>6} {'p90':>5} {'max':>5}")
    for row in rows:
        print(f"{row['pipes']:>5}  {row['mix']:<14} {row['paths']:>5} {row['steps']:>5}  "
              f"{row['cycles_per_step']:>8.2f}  {row['fma_busy']:>8.2f}  {row['func_busy']:>6.2f}  "
              f"{row['latency_min']:>7} {row['latency_median']:>6.0f} {row['latency_p90']:>5} "
              f"{row['latency_max']:>5}")


def model_mixes(harness, trace_steps):
    mixes = {}
    for name, parameters in (("model standard", REALISTIC), ("model high psi", HIGH_PSI)):
        branches = model_trace(harness, parameters, 1024, trace_steps)
        mixes[name] = (branches, lambda paths: trace_steps)
    return mixes


def forced_mixes():
    mixes = {}
    for kind in ("all Q", "all E", "50/50"):
        branches = forced_mix(kind, 1024, 64)
        mixes[kind] = (branches, lambda paths: 16 if paths > 64 else 64)
    return mixes


# ============================================================================
# Checks
# ============================================================================

# Operation counts of the Magdalena-MCE Specification, section 3.4: F and U
# of an ordinary step, then of the last step
OPERATION_COUNTS = {"Q": (21, 7, 23, 8), "q": (19, 5, 21, 6), "E": (19, 9, 21, 10),
                    "e": (18, 7, 20, 8), "D": (11, 2, 13, 3)}


# Cycles from state read to write-back of a step without contention,
# Magdalena-MCE Specification, section 3.6
LATENCY_LIMIT = 96


def check(report, harness, settings_options=None, goal=12.0, trace_steps=50):
    """Program counts, uncontended latency and the rate goal at two FMA pipes."""
    settings = Settings(fma_pipes=2, **(settings_options or {}))
    programs = compile_programs(settings)
    for code, expected in OPERATION_COUNTS.items():
        counts = (programs[(code, False)].count["F"], programs[(code, False)].count["U"],
                  programs[(code, True)].count["F"], programs[(code, True)].count["U"])
        if counts != expected:
            print(f"branch {code}: operation counts {counts}, table gives {expected}")
        report(f"operation counts of branch {code}", counts == expected)

    for code in "QqEeD":
        result = simulate([code, code], 1, 2, settings, programs)
        latency = result["latencies"][0]
        print(f"branch {code}: {latency} cycles from state read to write-back, uncontended")
        report(f"seq_uncontended_latency: branch {code} within {LATENCY_LIMIT} cycles",
               latency <= LATENCY_LIMIT)

    rows = run_table(model_mixes(harness, trace_steps), [8, 16, 1024], [2],
                     settings_options or {})
    print_table(rows)
    for row in rows:
        print(f"loaded latency, {row['mix']} on {row['paths']} paths: median {row['latency_median']:.0f}, "
              f"max {row['latency_max']} cycles")
    for row in rows:
        report(f"{row['mix']} on {row['paths']} paths at {goal} cycles per step",
               row["cycles_per_step"] <= goal)


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the lane sequencer.")
    parser.add_argument("--pipes", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--paths", type=int, nargs="+", default=[8, 16, 1024])
    parser.add_argument("--trace-steps", type=int, default=50,
                        help="steps of the model runs that give the branch mix")
    parser.add_argument("--slots", type=int, default=8)
    parser.add_argument("--read-latency", type=int, default=2)
    parser.add_argument("--num-package", help="numerics package to build the model with")
    parser.add_argument("--goal", type=float, default=12.0,
                        help="cycles per step that the model mixes must meet at 2 pipes")
    parser.add_argument("--check", action="store_true",
                        help="exit 1 unless the goal is met at 2 pipes with the model mixes")
    args = parser.parse_args()

    mixes = model_mixes(model_harness(args.num_package), args.trace_steps)
    mixes.update(forced_mixes())
    for name, (branches, _) in mixes.items():
        shares = ", ".join(f"{code} {share:.3f}" for code, share in mix_summary(branches).items())
        print(f"mix {name}: {shares}")

    rows = run_table(mixes, args.paths, args.pipes,
                     {"slots": args.slots, "read_latency": args.read_latency})
    print_table(rows)

    failures = [row for row in rows if row["pipes"] == 2 and row["mix"].startswith("model")
                and row["cycles_per_step"] > args.goal]
    for row in failures:
        print(f"goal missed: {row['mix']} at {row['paths']} paths takes "
              f"{row['cycles_per_step']:.2f} cycles per step")
    if args.check and failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
