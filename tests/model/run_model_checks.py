#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_model_checks.py   Closed-form and sequencer cycle-model checks
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests" / "model"))

import closed_form_check  # noqa: E402
import model_runner  # noqa: E402
import seq_cycle_model  # noqa: E402


# The price row q21 of the corrected quadratic drift takes the variance
# draw instead of the price draw
MUTANT_FROM = "yn = fma_unit(sg, zx, hc, 1'b0, 1'b0);"
MUTANT_TO = "yn = fma_unit(sg, zv, hc, 1'b0, 1'b0);"


def check_mutants(report, harness, num_package):
    """Both checks must fail on a known fault."""
    source = (ROOT / "model" / "mce_model_pkg.sv").read_text()
    directory = ROOT / "build" / "model" / "mutant"
    directory.mkdir(parents=True, exist_ok=True)
    mutant = directory / "mce_model_pkg.sv"
    mutant.write_text(source.replace(MUTANT_FROM, MUTANT_TO))
    outcomes = []
    if source.count(MUTANT_FROM) == 1:
        mutant_harness = model_runner.ModelHarness("mutant", mutant, num_package).build()
        closed_form_check.check_prices(mutant_harness,
                                       lambda name, passed: outcomes.append(passed))
    report("closed form check fails on the price-draw mutant",
           bool(outcomes) and not all(outcomes))

    mixes = seq_cycle_model.model_mixes(harness, 50)
    rows = seq_cycle_model.run_table({"model standard": mixes["model standard"]}, [1024], [2],
                                     {"slots": 7})
    print(f"seven slots: {rows[0]['cycles_per_step']:.2f} cycles per step")
    report("cycle model misses the goal with seven slots", rows[0]["cycles_per_step"] > 12.0)


def main():
    parser = argparse.ArgumentParser(description="Run the reference model checks.")
    parser.add_argument("--num-package", help="numerics package to build the model with")
    parser.add_argument("--slots", type=int, default=8, help="sequencer slots of the cycle model")
    args = parser.parse_args()

    outcomes = []

    def report(name, passed):
        outcomes.append((name, passed))

    try:
        harness = model_runner.ModelHarness("harness", num_package=args.num_package).build()
    except RuntimeError as error:
        print(error)
        print("0 passed, 1 failed")
        sys.exit(1)

    print("== Closed form")
    closed_form_check.run(report, harness)
    print("== Sequencer cycle model")
    seq_cycle_model.check(report, harness, {"slots": args.slots})

    print("== Mutants")
    check_mutants(report, harness, args.num_package)

    failed = [name for name, passed in outcomes if not passed]
    for name in failed:
        print(f"failed: {name}")
    print(f"{len(outcomes) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
