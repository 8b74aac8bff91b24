#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_shapes.sh   Whole-job rates of the long-job bench over job shapes
# ----------------------------------------------------------------------------
# Runs tests/long/run_long.sh once for each job shape below, one after the
# other (they share build/long), and writes a table of the rates to
# build/long-shapes/shapes.txt. Each shape runs four jobs back to back with
# the standard set's step of 0.02 years, after the bench's one short job;
# the 50-step shape runs the bench's own two jobs. It fails when any run
# fails or a figure is missing.

set -u
cd "$(dirname "$0")/../.."

out=build/long-shapes
mkdir -p "$out"
table=$out/shapes.txt

# paths steps jobs
shapes=(
  "8192 50 2"
  "8192 1 4"
  "8192 2 4"
  "8192 3 4"
  "8192 4 4"
  "8192 5 4"
  "8192 6 4"
  "8192 8 4"
  "1024 4 4"
  "4096 1 4"
  "4096 2 4"
  "4096 4 4"
  "4096 8 4"
)

failed=0
printf '%-6s %-6s %-5s %-10s %-10s %-12s %-8s %s\n' paths steps jobs whole steady job_cycles quad "cycles of each job" > "$table"
for shape in "${shapes[@]}"; do
  read -r paths steps jobs <<< "$shape"
  name=${paths}x${steps}
  if ! bash tests/long/run_long.sh +paths="$paths" +steps="$steps" +jobs="$jobs" +seed=1 +dt=0.02 \
       > "$out/$name.txt" 2>&1; then
    echo "FAIL  shape $name (see $out/$name.txt)"
    failed=1
  fi
  cp build/long/logs/long.log "$out/$name.log"
  whole=$(sed -n 's/^  FIGURE job_path_steps_per_kcycle \([0-9.]*\)$/\1/p' "$out/$name.txt")
  steady=$(sed -n 's/^  FIGURE steady_path_steps_per_kcycle \([0-9.]*\)$/\1/p' "$out/$name.txt")
  cycles=$(sed -n 's/^  FIGURE job_cycles \([0-9]*\)$/\1/p' "$out/$name.txt")
  # Quadratic share of the long jobs' steps, from their result headers
  quad=$(awk '/^result [0-9]+ at cycle/ && $2 > 1 {
                for (i = 1; i <= NF; i++) {
                  if ($i == "quad") q += $(i + 1);
                  if ($i == "exp") e += $(i + 1);
                }
              }
              END { if (q + e > 0) printf "%.1f%%", 100 * q / (q + e) }' "$out/$name.log")
  each=$(sed -n 's/^job [0-9]*: \([0-9]*\) cycles$/\1/p' "$out/$name.log" | paste -sd' ')
  if [ -z "$whole" ] || [ -z "$steady" ] || [ -z "$cycles" ] || [ -z "$quad" ] || [ -z "$each" ]; then
    echo "FAIL  shape $name: figure missing"
    failed=1
  fi
  printf '%-6s %-6s %-5s %-10s %-10s %-12s %-8s %s\n' "$paths" "$steps" "$jobs" \
    "${whole:-?}" "${steady:-?}" "${cycles:-?}" "${quad:-?}" "${each:-?}" >> "$table"
done

# Jobs of 4,096 and 8,192 paths with the same step count split each job's
# cycles into a cost for each path of a lane and a fixed cost for the job
awk 'NR > 1 && ($1 == 4096 || $1 == 8192) && $6 ~ /^[0-9]+$/ { mean[$1 " " $2] = $6 / $3 }
     END {
       print ""
       printf "%-6s %-22s %s\n", "steps", "cycles per lane path", "fixed cycles per job"
       for (steps = 1; steps <= 50; steps++) {
         if (!((4096 " " steps) in mean) || !((8192 " " steps) in mean)) continue
         slope = (mean[8192 " " steps] - mean[4096 " " steps]) / 512
         printf "%-6d %-22.2f %.0f\n", steps, slope, mean[8192 " " steps] - 1024 * slope
       }
     }' "$table" > "$out/fit.txt"
cat "$table" "$out/fit.txt"
if [ "$failed" -ne 0 ]; then
  echo "FAIL  long-job shapes"
  exit 1
fi
echo "PASS  long-job shapes"
