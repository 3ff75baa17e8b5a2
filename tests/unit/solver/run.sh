#!/usr/bin/env bash
# Solver unit tests
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit/solver}
THREADS=${THREADS:-4}
SEED=${SEED:-1}
TILES=${TILES:-300}
mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)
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
    --Mdir "$BUILD/obj_$name" -o "V$name" --top-module "$name" "$@" >"$BUILD/build_$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    tail -20 "$BUILD/build_$name.log"
  fi
  return $status
}

# Run one harness and pass it only on its own PASS line
run() {
  local name=$1
  shift
  echo "running $name $*"
  "$BUILD/obj_$name/V$name" "$@" >"$BUILD/$name.log" 2>&1
  grep -E '^(FAIL|PASS|CYCLES)|checked|cycles' "$BUILD/$name.log" | tail -6
  grep -q "^PASS $name" "$BUILD/$name.log"
}

FP="rtl/cre_fp_fma.sv rtl/cre_fp_rsqrt.sv rtl/cre_rsqrt_table.sv rtl/cre_fp_from_int.sv rtl/cre_fp_to_fixed.sv"
SOLVER="rtl/cre_solver.sv $FP rtl/cre_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv"
HERE=tests/unit/solver

# Check that the committed table matches its generator
echo "checking the seed table"
python3 model/gen_rsqrt_table.py --output "$BUILD/cre_rsqrt_table.sv" >/dev/null \
  && cmp -s "$BUILD/cre_rsqrt_table.sv" rtl/cre_rsqrt_table.sv
record $? "seed table matches its generator"

# Lint every solver file
echo "linting"
verilator --lint-only -Wall --top-module cre_solver $SOLVER >"$BUILD/lint.log" 2>&1
status=$?
grep -E '^%' "$BUILD/lint.log" | head -10
record $status "lint"

# Generate the vectors from the model
echo "generating vectors (seed $SEED)"
python3 $HERE/gen_vectors.py --out "$BUILD/vectors" --seed "$SEED" --tiles "$TILES"
record $? "vectors from the model"

# Arithmetic units
build tb_fma $HERE/tb_fma.sv rtl/cre_fp_fma.sv \
  && run tb_fma +vectors="$BUILD/vectors/fma.hex"
record $? "multiply-add"

build tb_rsqrt $HERE/tb_rsqrt.sv rtl/cre_fp_rsqrt.sv rtl/cre_rsqrt_table.sv \
  && run tb_rsqrt +vectors="$BUILD/vectors/rsqrt.hex"
record $? "reciprocal square root"

build tb_convert $HERE/tb_convert.sv rtl/cre_fp_from_int.sv rtl/cre_fp_to_fixed.sv \
  && run tb_convert +vectors="$BUILD/vectors"
record $? "conversions"

# Whole solver, from a zero start state and from random ones
build tb_solver --x-assign unique --x-initial unique $HERE/tb_solver.sv $SOLVER
status=$?
if [ $status -eq 0 ]; then
  run tb_solver +vectors="$BUILD/vectors/solver.hex"
  status=$?
fi
record $status "solver"

for start in 1 2 3; do
  status=1
  if [ -x "$BUILD/obj_tb_solver/Vtb_solver" ]; then
    run tb_solver +vectors="$BUILD/vectors/solver.hex" +verilator+rand+reset+2 +verilator+seed+$start +reset_mid_solve
    status=$?
  fi
  record $status "solver from random start $start, reset in mid-solve"
done

# Run one harness in the four-state simulator, every register unknown at time zero.
# Arguments: LOG TOP FILES... -- PLUSARGS...
FOUR_STATE=$BUILD/four_state
mkdir -p "$FOUR_STATE"
run_four_state() {
  local log=$FOUR_STATE/$1.log list=$FOUR_STATE/$1.f top=$2
  shift 2
  : >"$list"
  while [ $# -gt 0 ] && [ "$1" != -- ]; do
    echo "$ROOT/$1" >>"$list"
    shift
  done
  [ $# -gt 0 ] && shift
  echo "four-state $top $*"
  (cd "$FOUR_STATE" && bash "$ROOT/tools/sim.sh" "$list" "$top" "$SEED" "$@") >"$log" 2>&1
  local status=$?
  grep -E '^(FAIL|PASS|CYCLES)|checked|cycles|error' "$log" | tail -6
  [ $status -eq 0 ] && grep -q "^PASS $top" "$log"
}

# Arithmetic units and the whole solver in the four-state simulator
run_four_state fma tb_fma $HERE/tb_fma.sv rtl/cre_fp_fma.sv -- +vectors="$BUILD/vectors/fma.hex"
record $? "four-state multiply-add"

run_four_state rsqrt tb_rsqrt $HERE/tb_rsqrt.sv rtl/cre_fp_rsqrt.sv rtl/cre_rsqrt_table.sv -- \
  +vectors="$BUILD/vectors/rsqrt.hex"
record $? "four-state reciprocal square root"

run_four_state convert tb_convert $HERE/tb_convert.sv rtl/cre_fp_from_int.sv rtl/cre_fp_to_fixed.sv -- \
  +vectors="$BUILD/vectors"
record $? "four-state conversions"

# shellcheck disable=SC2086
run_four_state solver tb_solver $HERE/tb_solver.sv $SOLVER -- +vectors="$BUILD/vectors/solver.hex"
record $? "four-state solver"

# An unknown start is the same for every seed, so the three random starts above take one run here
# shellcheck disable=SC2086
run_four_state solver_reset tb_solver $HERE/tb_solver.sv $SOLVER -- +vectors="$BUILD/vectors/solver.hex" \
  +reset_mid_solve
record $? "four-state solver from an unknown start, reset in mid-solve"

# Check that a four-state run fails on a wrong expected result, the last digit of the first multiply-add's
bad="$FOUR_STATE/bad_vectors"
mkdir -p "$bad"
awk 'NR == 1 { $4 = substr($4, 1, 7) (substr($4, 8) == "0" ? "1" : "0") } { print }' "$BUILD/vectors/fma.hex" \
  >"$bad/fma.hex"
if cmp -s "$BUILD/vectors/fma.hex" "$bad/fma.hex"; then
  echo "the changed vectors equal the model's"
  record 1 "four-state wrong multiply-add result is caught"
elif run_four_state fma_bad tb_fma $HERE/tb_fma.sv rtl/cre_fp_fma.sv -- +vectors="$bad/fma.hex"; then
  record 1 "four-state wrong multiply-add result is caught"
else
  grep -q '^FAIL tb_fma 1 errors' "$FOUR_STATE/fma_bad.log"
  record $? "four-state wrong multiply-add result is caught"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
