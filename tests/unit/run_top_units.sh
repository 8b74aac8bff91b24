#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_top_units.sh   Top unit benches in Verilator and the simulator
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit-top
threads=4

verilator_exe=${VERILATOR_EXE:-verilator}
simulate=${SIMULATE:-$(make -s --no-print-directory -f "$root/tools/tools.mk" \
             -f <(printf 'print-simulate:\n\t@echo $(SIMULATE)\n') print-simulate 2>/dev/null)}
if [ -z "$simulate" ]; then
  echo "run_top_units: no simulator command in tools/tools.mk"
  echo "0 passed, 1 failed"
  exit 1
fi

# ============================================================================
# Benches and their sources
# ============================================================================

declare -A sources
sources[job_seq_tb]="model/mce_table_pkg.sv model/mce_num_pkg.sv
  rtl/mce_clock_gate.sv rtl/mce_job_seq.sv rtl/mce_seed.sv rtl/mce_bcast.sv
  tb/models/ICGx1_ASAP7_75t_R.sv tests/unit/job_seq_tb.sv"
sources[reduce_tb]="rtl/mce_clock_gate.sv rtl/mce_reduce.sv
  tb/models/ICGx1_ASAP7_75t_R.sv tests/unit/reduce_tb.sv"
sources[result_tb]="rtl/mce_result.sv tests/unit/result_tb.sv"
sources[csr_tb]="rtl/mce_sync.sv rtl/mce_csr.sv rtl/mce_csr_cdc.sv rtl/mce_core_regs.sv
  tests/unit/csr_tb.sv"

all_benches="job_seq_tb reduce_tb result_tb csr_tb"

# ============================================================================
# Runs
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
    failed_names="$failed_names $1"
    echo "FAIL  $1"
  fi
}

# Last BENCH line of a log, PASS or FAIL; a log without one is a FAIL
verdict() {
  if [ "$(grep -E '^BENCH (PASS|FAIL)$' "$1" | tail -1)" = "BENCH PASS" ]; then
    echo PASS
  else
    echo FAIL
  fi
}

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

  verilator_verdict=FAIL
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

# With --faults, each patch BENCH-NAME.patch in tests/unit/faults/ is applied
# to a copy of the sources, and its bench must then print BENCH FAIL
mode=normal
if [ "${1:-}" = "--faults" ]; then
  mode=faults
  shift
fi
benches=${*:-$all_benches}

if [ "$mode" = normal ]; then
  for bench in $benches; do
    run_bench "$root" "$bench" "$build/$bench"
    [ "$verilator_verdict" = PASS ] && outcome=yes || outcome=no
    record "$bench verilator" "$outcome"
    [ "$simulator_verdict" = PASS ] && outcome=yes || outcome=no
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
      record "$fault applies" no
      continue
    fi
    run_bench "$copy" "$bench" "$copy/work"
    [ "$verilator_verdict" = FAIL ] && outcome=yes || outcome=no
    record "$fault caught in verilator" "$outcome"
    [ "$simulator_verdict" = FAIL ] && outcome=yes || outcome=no
    record "$fault caught in simulator" "$outcome"
  done
fi

if [ -n "$failed_names" ]; then
  echo "failed:$failed_names"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
