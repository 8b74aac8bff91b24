#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_unit.sh   Benches of the FMA and function unit, both simulators
# ----------------------------------------------------------------------------
#
# Usage: tests/unit/run_unit.sh [--faults] [fma_tb] [func_tb]
#
# Every bench must print BENCH PASS in Verilator and in the simulator. With
# --faults each tests/unit/faults/<bench>-*.patch is applied to a copy under
# build/unit-fp/faults/ and the bench must print BENCH FAIL there instead.
# UNIT_VECTORS and UNIT_SEED set the random vectors of each bench.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit-fp
threads=4
vectors=${UNIT_VECTORS:-200000}
seed=${UNIT_SEED:-1}
cores=$(python3 -c 'import os, sys; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:int(sys.argv[1])])))' "$threads")

verilator_exe=${VERILATOR_EXE:-verilator}
simulate=$(make -s --no-print-directory -f "$root/tools/tools.mk" \
             -f <(printf 'print-simulate:\n\t@echo $(SIMULATE)\n') print-simulate)
if [ -z "$simulate" ]; then
  echo "run_unit: tools/tools.mk gives no simulator command"
  echo "0 passed, 1 failed"
  exit 1
fi

# ============================================================================
# Sources of each bench, from the source root
# ============================================================================

declare -A sources
sources[fma_tb]="model/mce_table_pkg.sv model/mce_num_pkg.sv
  rtl/mce_fma.sv tests/unit/fma_tb.sv"
sources[func_tb]="model/mce_table_pkg.sv model/mce_num_pkg.sv
  rtl/mce_func_table.sv rtl/mce_func.sv tests/unit/func_tb.sv"

# ============================================================================
# Results
# ============================================================================

passed=0
failed=0
failed_names=""

record() {
  if [ "$2" = yes ]; then
    passed=$((passed + 1))
    echo "PASS  $1"
  else
    failed=$((failed + 1))
    failed_names="$failed_names [$1]"
    echo "FAIL  $1"
  fi
}

# Last BENCH line of a log, or NONE when the bench never got that far
verdict() {
  local line
  line=$(grep -E '^BENCH (PASS|FAIL)$' "$1" 2>/dev/null | tail -1)
  case "$line" in
    "BENCH PASS") echo PASS ;;
    "BENCH FAIL") echo FAIL ;;
    *)            echo NONE ;;
  esac
}

# ============================================================================
# One bench in both simulators
# ============================================================================

# run_bench SOURCE_ROOT BENCH WORK: sets verilator_verdict and simulator_verdict
run_bench() {
  local source_root=$1
  local bench=$2
  local work=$3
  local files=()
  local file

  for file in ${sources[$bench]}; do
    files+=("$source_root/$file")
  done
  rm -rf "$work"
  mkdir -p "$work"

  verilator_verdict=NONE
  if "$verilator_exe" --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal \
       --top-module "$bench" -Mdir "$work/verilator" "${files[@]}" \
       > "$work/verilator_build.log" 2>&1; then
    "$work/verilator/V$bench" +verilator+quiet "+vectors=$vectors" "+seed=$seed" \
      > "$work/verilator_run.log" 2>&1
    verilator_verdict=$(verdict "$work/verilator_run.log")
  else
    echo "      Verilator build failed, see $work/verilator_build.log"
  fi

  # The simulator is held to the first four cores that this run may use, as
  # every tool run of the team
  # shellcheck disable=SC2086
  (cd "$work" && taskset -c "$cores" $simulate --timescale 1ns/1ps \
     --top "$bench" "${files[@]}" "+vectors=$vectors" "+seed=$seed") \
    > "$work/simulator_run.log" 2>&1
  simulator_verdict=$(verdict "$work/simulator_run.log")
}

# ============================================================================
# Main
# ============================================================================

mode=benches
if [ "${1:-}" = "--faults" ]; then
  mode=faults
  shift
fi
benches=${*:-fma_tb func_tb}

for bench in $benches; do
  if [ -z "${sources[$bench]:-}" ]; then
    echo "run_unit: no bench named $bench"
    exit 2
  fi
done

if [ "$mode" = benches ]; then
  for bench in $benches; do
    run_bench "$root" "$bench" "$build/$bench"
    record "$bench verilator" "$([ "$verilator_verdict" = PASS ] && echo yes || echo no)"
    record "$bench simulator" "$([ "$simulator_verdict" = PASS ] && echo yes || echo no)"
  done
else
  for bench in $benches; do
    for patch_file in "$root"/tests/unit/faults/"$bench"-*.patch; do
      [ -e "$patch_file" ] || continue
      fault=$(basename "$patch_file" .patch)
      copy=$build/faults/$fault
      rm -rf "$copy"
      mkdir -p "$copy/tests"
      cp -r "$root/rtl" "$root/model" "$copy/"
      cp -r "$root/tests/unit" "$copy/tests/"
      if ! patch -s -p1 -d "$copy" < "$patch_file"; then
        record "$fault applies" no
        continue
      fi

      # A fault is caught when the bench runs to its end and reports failure
      run_bench "$copy" "$bench" "$copy/work"
      record "$fault caught in verilator" "$([ "$verilator_verdict" = FAIL ] && echo yes || echo no)"
      record "$fault caught in simulator" "$([ "$simulator_verdict" = FAIL ] && echo yes || echo no)"
    done
  done
fi

if [ -n "$failed_names" ]; then
  echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
