#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# simulate.sh   Four-state simulator run of a bench file list
# ----------------------------------------------------------------------------
# Arguments: file list, top module, seed, then plusargs
set -euo pipefail
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" --threads 4 "$@"
