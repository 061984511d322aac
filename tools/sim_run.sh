#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 FILE_LIST TOP SEED [+PLUSARG ...]" >&2
  exit 2
fi
list=$1
top=$2
seed=$3
shift 3

# four states, every register from X, cell timing off
exec "${SIM_EXE:-poppy}" sim -f "$list" --top "$top" --seed "$seed" -nospecify \
  --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "$@"
