#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_misc.sh   Lane unit benches in Verilator and the simulator
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit-misc
threads=4

# The simulator command comes from the make include of the tool set
verilator_exe=${VERILATOR_EXE:-verilator}
simulate=$(make -s --no-print-directory -f "$root/tools/tools.mk" \
             -f <(printf 'print-simulate:\n\t@echo $(SIMULATE)\n') print-simulate)
if [ -z "$simulate" ]; then
  echo "run_misc: no simulator command in tools/tools.mk"
  echo "0 passed, 1 failed"
  exit 1
fi

# ============================================================================
# Benches and their sources, relative to the source root
# ============================================================================

declare -A sources
sources[rng_icdf_tb]="model/mce_table_pkg.sv model/mce_num_pkg.sv
  rtl/mce_icdf_table.sv rtl/mce_clock_gate.sv rtl/mce_rng.sv rtl/mce_icdf.sv
  tb/models/ICGx1_ASAP7_75t_R.sv tests/unit/rng_icdf_tb.sv"
sources[state_tb]="rtl/mce_sram_bank.sv rtl/mce_state.sv
  tb/models/fakeram_256x64.sv tests/unit/state_tb.sv"
sources[payoff_tb]="model/mce_table_pkg.sv model/mce_num_pkg.sv model/mce_model_pkg.sv
  rtl/mce_payoff.sv tests/unit/payoff_tb.sv"

all_benches="rng_icdf_tb state_tb payoff_tb"

# Units linted with every warning on, and the files each one needs
declare -A lint_sources
lint_sources[mce_sync]="rtl/mce_sync.sv"
lint_sources[mce_clock_gate]="rtl/mce_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv"
lint_sources[mce_sram_bank]="rtl/mce_sram_bank.sv tb/models/fakeram_256x64.sv"
lint_sources[mce_rng]="rtl/mce_rng.sv rtl/mce_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv"
lint_sources[mce_icdf]="rtl/mce_icdf.sv rtl/mce_icdf_table.sv rtl/mce_clock_gate.sv
  tb/models/ICGx1_ASAP7_75t_R.sv"
lint_sources[mce_state]="rtl/mce_state.sv rtl/mce_sram_bank.sv tb/models/fakeram_256x64.sv"
lint_sources[mce_payoff]="rtl/mce_payoff.sv"

all_units="mce_sync mce_clock_gate mce_sram_bank mce_rng mce_icdf mce_state mce_payoff"

# ============================================================================
# One bench in both simulators
# ============================================================================

passed=0
failed=0
failed_names=""

record() {
  local name=$1
  local outcome=$2
  if [ "$outcome" = pass ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "FAIL  $name"
  fi
}

# verdict LOG: PASS or FAIL from the last BENCH line of the log, NONE without
verdict() {
  local line
  line=$(grep -E '^BENCH (PASS|FAIL)$' "$1" | tail -1)
  case "$line" in
    "BENCH PASS") echo PASS ;;
    "BENCH FAIL") echo FAIL ;;
    *)            echo NONE ;;
  esac
}

# run_bench SOURCE_ROOT BENCH WORK_DIR: sets verilator_verdict and simulator_verdict
run_bench() {
  local source_root=$1
  local bench=$2
  local work=$3
  local files=()
  local file
  for file in ${sources[$bench]}; do
    files+=("$source_root/$file")
  done
  mkdir -p "$work"

  verilator_verdict=NONE
  if "$verilator_exe" --binary --timing -j "$threads" --timescale 1ns/1ps \
       -Wno-fatal --top-module "$bench" -Mdir "$work/verilator" \
       "${files[@]}" > "$work/verilator_build.log" 2>&1; then
    "$work/verilator/V$bench" > "$work/verilator_run.log" 2>&1
    verilator_verdict=$(verdict "$work/verilator_run.log")
  else
    echo "      build failed, see $work/verilator_build.log"
  fi

  # shellcheck disable=SC2086
  (cd "$work" && $simulate --timescale 1ns/1ps --top "$bench" "${files[@]}") \
    > "$work/simulator_run.log" 2>&1
  simulator_verdict=$(verdict "$work/simulator_run.log")
}

# ============================================================================
# Main
# ============================================================================

# With --faults each patch in tests/unit/faults/ is applied to a copy under
# build/unit-misc/faults/, and the bench named before its first dash must fail.
mode=normal
if [ "${1:-}" = "--faults" ]; then
  mode=faults
  shift
fi
benches=${*:-$all_benches}

if [ "$mode" = normal ] && [ $# -eq 0 ]; then
  mkdir -p "$build/lint"
  for unit in $all_units; do
    files=()
    for file in ${lint_sources[$unit]}; do
      files+=("$root/$file")
    done
    if "$verilator_exe" --lint-only -Wall --top-module "$unit" "${files[@]}" \
         > "$build/lint/$unit.log" 2>&1 && ! grep -q '%Warning' "$build/lint/$unit.log"; then
      record "$unit lint" pass
    else
      record "$unit lint" fail
    fi
  done
fi

if [ "$mode" = normal ]; then
  for bench in $benches; do
    run_bench "$root" "$bench" "$build/$bench"
    [ "$verilator_verdict" = PASS ] && outcome=pass || outcome=fail
    record "$bench verilator" "$outcome"
    [ "$simulator_verdict" = PASS ] && outcome=pass || outcome=fail
    record "$bench simulator" "$outcome"
  done
else
  for patch_file in "$root"/tests/unit/faults/*.patch; do
    fault=$(basename "$patch_file" .patch)
    bench=${fault%%-*}
    case " $benches " in
      *" $bench "*) ;;
      *) continue ;;
    esac
    copy=$build/faults/$fault
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/rtl" "$root/model" "$root/tb" "$root/tests" "$copy/"
    if ! patch -s -p1 -d "$copy" < "$patch_file"; then
      record "$fault does not apply" fail
      continue
    fi
    run_bench "$copy" "$bench" "$copy/work"
    # A fault counts as caught only where the bench ran and reported BENCH FAIL
    [ "$verilator_verdict" = FAIL ] && outcome=pass || outcome=fail
    record "$fault caught in verilator" "$outcome"
    [ "$simulator_verdict" = FAIL ] && outcome=pass || outcome=fail
    record "$fault caught in simulator" "$outcome"
  done
fi

if [ -n "$failed_names" ]; then
  echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
