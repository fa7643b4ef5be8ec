#!/usr/bin/env bash
set -euo pipefail
top=$1
list=$2
work=$3
shift 3
mkdir -p "$work"
exec poppy sim --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" -nospecify --seed 1 \
    --top "$top" --cache "$work/cache" -f "$list" "$@"
