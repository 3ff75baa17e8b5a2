#!/usr/bin/env bash
# Read side, register port and status unit tests
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit/back}
THREADS=${THREADS:-4}
mkdir -p "$BUILD"
cd "$ROOT"

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# Build one harness, printing the compiler's errors on failure
build() {
  local name=$1
  shift
  echo "building $name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$THREADS" \
    --Mdir "$BUILD/obj_$name" -o "V$name" "$@" >"$BUILD/build_$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    tail -20 "$BUILD/build_$name.log"
  fi
  return $status
}

# Run one harness and pass it only on its own PASS line
run_synth() {
  local name=$1
  local binary=$2
  shift 2
  echo "running $name"
  "$binary" "$@" >"$BUILD/$name.log" 2>&1
  grep -E '^(FAIL|RATE|first residual)' "$BUILD/$name.log" | head -12
  grep -q '^PASS tb_synth' "$BUILD/$name.log"
  record $? "$name"
}

GATE="rtl/cre_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv"
SYNTH="rtl/cre_synth.sv rtl/cre_synth_lane.sv rtl/cre_stream_fifo.sv $GATE"

# Generate the expected streams from the model
echo "generating vectors"
vectors_ok=0
python3 tests/unit/back/gen_synth_vectors.py --lanes 2 --tiles 12 --seed 11 --out "$BUILD/vectors_2" || vectors_ok=1
python3 tests/unit/back/gen_synth_vectors.py --lanes 1 --tiles 6 --seed 12 --out "$BUILD/vectors_1" || vectors_ok=1
record $vectors_ok "vectors from the model"

# Read side at two lanes and at one
if build synth_2 --top-module tb_synth -GLANES=2 tests/unit/back/tb_synth.sv $SYNTH; then
  run_synth "synth 2 lanes, full rate" "$BUILD/obj_synth_2/Vsynth_2" +dir="$BUILD/vectors_2" +tiles=12
  for seed in 1 2 3; do
    run_synth "synth 2 lanes, back-pressure and slot gaps, seed $seed" "$BUILD/obj_synth_2/Vsynth_2" \
      +dir="$BUILD/vectors_2" +tiles=12 +stall=1 +gaps=1 +seed=$seed
  done
  run_synth "synth 2 lanes, back-pressure only" "$BUILD/obj_synth_2/Vsynth_2" +dir="$BUILD/vectors_2" +tiles=12 +stall=1 +seed=7
  for cycle in 900 2600 4321; do
    run_synth "synth 2 lanes, reset at cycle $cycle under back-pressure" "$BUILD/obj_synth_2/Vsynth_2" \
      +dir="$BUILD/vectors_2" +tiles=12 +stall=1 +seed=$cycle +reset_cycle=$cycle
  done
else
  record 1 "build synth 2 lanes"
fi

if build synth_1 --top-module tb_synth -GLANES=1 tests/unit/back/tb_synth.sv $SYNTH; then
  run_synth "synth 1 lane, full rate" "$BUILD/obj_synth_1/Vsynth_1" +dir="$BUILD/vectors_1" +tiles=6
  run_synth "synth 1 lane, back-pressure and slot gaps" "$BUILD/obj_synth_1/Vsynth_1" \
    +dir="$BUILD/vectors_1" +tiles=6 +stall=1 +gaps=1 +seed=5
  run_synth "synth 1 lane, reset at cycle 1500" "$BUILD/obj_synth_1/Vsynth_1" \
    +dir="$BUILD/vectors_1" +tiles=6 +reset_cycle=1500
else
  record 1 "build synth 1 lane"
fi

# Stream FIFO alone, at the record and residual depths and two odd ones
for depth in 8 32 1 5; do
  if build fifo_$depth --top-module tb_fifo -GDEPTH=$depth tests/unit/back/tb_fifo.sv rtl/cre_stream_fifo.sv; then
    echo "running fifo depth $depth"
    "$BUILD/obj_fifo_$depth/Vfifo_$depth" +seed=$depth >"$BUILD/fifo_$depth.log" 2>&1
    grep -E '^(FAIL|[0-9]+ beats)' "$BUILD/fifo_$depth.log"
    grep -q '^PASS tb_fifo' "$BUILD/fifo_$depth.log"
    record $? "fifo depth $depth, random fill and drain"
  else
    record 1 "build fifo depth $depth"
  fi
done

# Register port and status
if build regs --top-module tb_regs tests/unit/back/tb_regs.sv rtl/cre_regs.sv rtl/cre_status.sv; then
  echo "running regs"
  "$BUILD/obj_regs/Vregs" >"$BUILD/regs.log" 2>&1
  grep -E '^(PASS|FAIL|  )' "$BUILD/regs.log"
  regs_passed=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1/p' "$BUILD/regs.log")
  regs_failed=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\2/p' "$BUILD/regs.log")
  if [ -z "$regs_passed" ]; then
    record 1 "regs finished"
  else
    passed=$((passed + regs_passed))
    failed=$((failed + regs_failed))
  fi
else
  record 1 "build regs"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
