#!/usr/bin/env bash
# Four-state simulation
set -u

usage="usage: sim.sh LIST TOP SEED [--param NAME=VALUE] [+PLUSARG ...]"
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 3 ]; then
  echo "$usage"
  exit 2
fi
list=$1
top=$2
seed=$3
shift 3
if [ ! -f "$list" ]; then
  echo "sim.sh: no file list $list"
  exit 2
fi

# Translate the options, refusing any that the script does not know
options=()
while [ $# -gt 0 ]; do
  case $1 in
    --param)
      if [ $# -lt 2 ]; then
        echo "sim.sh: --param needs NAME=VALUE"
        exit 2
      fi
      options+=(-G "$2")
      shift 2
      ;;
    --no-delays)
      options+=(-nospecify)
      shift
      ;;
    +*)
      options+=("$1")
      shift
      ;;
    *)
      echo "sim.sh: unknown option $1"
      echo "$usage"
      exit 2
      ;;
  esac
done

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

# Run in four states from an unknown start, which is the simulator's default, so no start option is given.
# Files without a timescale get the top-level testbench's 1ns/1ps.
# shellcheck disable=SC2086
exec $sim_run -f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps --error-exit 1 \
  --threads "$threads" --build-threads "$threads" "${options[@]}"
