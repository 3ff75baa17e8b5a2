#!/usr/bin/env bash
# Reset check simulation
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
list=$1
top=$2
seed=$3
shift 3

# Cap the threads at four
threads=${THREADS:-4}
if [ "$threads" -gt 4 ]; then
  threads=4
fi

# Take the simulator command from the make include
sim_run=$(make --no-print-directory -s -C "$root" -f tools/tools.mk --eval 'sim_run: ; @echo $(SIM_RUN)' sim_run)
if [ -z "$sim_run" ]; then
  echo "no simulator command in tools/tools.mk"
  exit 1
fi

# Run in four states with the simulator's unknown start, so no start option is given
# shellcheck disable=SC2086
exec $sim_run -f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" "$@"
