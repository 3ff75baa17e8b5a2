#!/usr/bin/env bash
# Read side, register port and status unit tests
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit/back}
THREADS=${THREADS:-4}
SEED=${SEED:-1}
only_bad=0
if [ "${1:-}" = --bad ]; then
  only_bad=1
elif [ $# -gt 0 ]; then
  echo "usage: run.sh [--bad]"
  exit 2
fi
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
    --Mdir "$BUILD/obj_$name" -o "V$name" "$@" >"$BUILD/build_$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    tail -20 "$BUILD/build_$name.log"
  fi
  return $status
}

# Run one harness in the four-state simulator, every register unknown at time zero, with the log in LOG.
# Arguments: LOG TOP LANES-OR-DEPTH-PARAMETER FILES... -- PLUSARGS...
FOUR_STATE=$BUILD/four_state
mkdir -p "$FOUR_STATE"
simulate_four_state() {
  local log=$1 top=$2 parameter=$3
  shift 3
  local list="${log%.log}.f"
  : >"$list"
  while [ $# -gt 0 ] && [ "$1" != -- ]; do
    echo "$ROOT/$1" >>"$list"
    shift
  done
  [ $# -gt 0 ] && shift
  local parameters=()
  if [ -n "$parameter" ]; then
    parameters=(--param "$parameter")
  fi
  (cd "$FOUR_STATE" && bash "$ROOT/tools/sim.sh" "$list" "$top" "$SEED" "${parameters[@]}" "$@") >"$log" 2>&1
}

# Check one read-side log on its own PASS line
check_synth() {
  local log=$1 status=$2
  grep -E '^(FAIL|RATE|first residual)' "$log" | head -12
  [ "$status" -eq 0 ] && grep -q '^PASS tb_synth' "$log"
}

GATE="rtl/cre_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv"
SYNTH="rtl/cre_synth.sv rtl/cre_synth_lane.sv rtl/cre_stream_fifo.sv $GATE"

# Generate the expected streams from the model
echo "generating vectors"
vectors_ok=0
python3 tests/unit/back/gen_synth_vectors.py --lanes 2 --tiles 12 --seed 11 --out "$BUILD/vectors_2" || vectors_ok=1
python3 tests/unit/back/gen_synth_vectors.py --lanes 1 --tiles 6 --seed 12 --out "$BUILD/vectors_1" || vectors_ok=1
python3 tests/unit/back/gen_synth_vectors.py --edges --lanes 2 --seed 13 --out "$BUILD/edges_2" || vectors_ok=1
python3 tests/unit/back/gen_synth_vectors.py --edges --lanes 1 --seed 14 --out "$BUILD/edges_1" || vectors_ok=1
record $vectors_ok "vectors from the model"
edge_tiles=0
if [ -f "$BUILD/edges_2/weights.hex" ]; then
  edge_tiles=$(wc -l <"$BUILD/edges_2/weights.hex")
fi

# Read-side runs at two lanes and at one, each a name, its vector set and its plusargs
synth_runs_2=(
  "full rate|vectors|+tiles=12"
  "back-pressure and slot gaps, seed 1|vectors|+tiles=12 +stall=1 +gaps=1 +seed=1"
  "back-pressure and slot gaps, seed 2|vectors|+tiles=12 +stall=1 +gaps=1 +seed=2"
  "back-pressure and slot gaps, seed 3|vectors|+tiles=12 +stall=1 +gaps=1 +seed=3"
  "back-pressure only|vectors|+tiles=12 +stall=1 +seed=7"
  "reset at cycle 900 under back-pressure|vectors|+tiles=12 +stall=1 +seed=900 +reset_cycle=900"
  "reset at cycle 2600 under back-pressure|vectors|+tiles=12 +stall=1 +seed=2600 +reset_cycle=2600"
  "reset at cycle 4321 under back-pressure|vectors|+tiles=12 +stall=1 +seed=4321 +reset_cycle=4321"
  "clip edges, full rate|edges|+tiles=$edge_tiles"
  "clip edges, back-pressure and slot gaps|edges|+tiles=$edge_tiles +stall=1 +gaps=1 +seed=13"
)
synth_runs_1=(
  "full rate|vectors|+tiles=6"
  "back-pressure and slot gaps|vectors|+tiles=6 +stall=1 +gaps=1 +seed=5"
  "reset at cycle 1500|vectors|+tiles=6 +reset_cycle=1500"
  "clip edges, full rate|edges|+tiles=$edge_tiles"
)
lane_names=([1]="1 lane" [2]="2 lanes")

# Show that the clip-edge vectors catch a saturation bound off by one
# Each case patches a copy of the lane and names the first failure that the testbench must report for it.
bad_cases=(
  "synth_clip_high.patch|FAIL cycle [0-9]+: record beat 0: "
  "synth_clip_low.patch|FAIL cycle [0-9]+: residual beat [0-9]+: "
)

check_bad_copies() {
  local entry patch_file expected name copy log status
  for entry in "${bad_cases[@]}"; do
    patch_file=tests/cases/${entry%%|*}
    expected=${entry#*|}
    name=bad_$(basename "$patch_file" .patch)
    copy="$BUILD/$name"
    log="$copy/run.log"
    echo "clip edges at 2 lanes on a copy with $patch_file"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    if ! patch -p1 -s -d "$copy" <"$patch_file"; then
      record 1 "clip edges catch $patch_file (patch does not apply)"
      continue
    fi
    if ! build "$name" --top-module tb_synth -GLANES=2 tests/unit/back/tb_synth.sv "$copy/rtl/cre_synth.sv" \
         "$copy/rtl/cre_synth_lane.sv" "$copy/rtl/cre_stream_fifo.sv" "$copy/rtl/cre_clock_gate.sv" \
         tb/models/ICGx1_ASAP7_75t_L.sv; then
      record 1 "clip edges catch $patch_file (build failed)"
      continue
    fi
    "$BUILD/obj_$name/V$name" +dir="$BUILD/edges_2" +tiles="$edge_tiles" >"$log" 2>&1
    status=$?
    grep -E '^FAIL' "$log" | head -3 | sed 's/^/    /'
    if check_synth "$log" $status >/dev/null; then
      record 1 "clip edges catch $patch_file (the run passed)"
    else
      grep -m 1 '^FAIL cycle' "$log" | grep -qE "^$expected"
      record $? "clip edges catch $patch_file"
    fi
  done
}

if [ $only_bad -eq 1 ]; then
  check_bad_copies
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# Read side in Verilator
for lanes in 2 1; do
  declare -n runs="synth_runs_$lanes"
  if build "synth_$lanes" --top-module tb_synth -GLANES=$lanes tests/unit/back/tb_synth.sv $SYNTH; then
    for entry in "${runs[@]}"; do
      IFS='|' read -r label set arguments <<<"$entry"
      name="synth ${lane_names[$lanes]}, $label"
      echo "running $name"
      log="$BUILD/${name//[ ,]/_}.log"
      # shellcheck disable=SC2086
      "$BUILD/obj_synth_$lanes/Vsynth_$lanes" +dir="$BUILD/${set}_$lanes" $arguments >"$log" 2>&1
      check_synth "$log" $?
      record $? "$name"
    done
  else
    record 1 "build synth ${lane_names[$lanes]}"
  fi
  unset -n runs
done

check_bad_copies

# Stream FIFO alone, at the record and residual depths and two odd ones
fifo_depths="8 32 1 5"
for depth in $fifo_depths; do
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

# Count the register tests from the harness's own summary line
count_regs() {
  local log=$1 prefix=$2
  grep -E '^(PASS|FAIL|  )' "$log" | sed "s/^\(PASS\|FAIL\) /\1 $prefix/"
  local regs_passed regs_failed
  regs_passed=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1/p' "$log")
  regs_failed=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\2/p' "$log")
  if [ -z "$regs_passed" ]; then
    record 1 "${prefix}regs finished"
  else
    passed=$((passed + regs_passed))
    failed=$((failed + regs_failed))
  fi
}

# Register port and status
if build regs --top-module tb_regs tests/unit/back/tb_regs.sv rtl/cre_regs.sv rtl/cre_status.sv; then
  echo "running regs"
  "$BUILD/obj_regs/Vregs" >"$BUILD/regs.log" 2>&1
  count_regs "$BUILD/regs.log" ""
else
  record 1 "build regs"
fi

# Read side in the four-state simulator
for lanes in 2 1; do
  declare -n runs="synth_runs_$lanes"
  for entry in "${runs[@]}"; do
    IFS='|' read -r label set arguments <<<"$entry"
    name="synth ${lane_names[$lanes]}, $label"
    echo "four-state $name"
    log="$FOUR_STATE/${name//[ ,]/_}.log"
    # shellcheck disable=SC2086
    simulate_four_state "$log" tb_synth "LANES=$lanes" tests/unit/back/tb_synth.sv $SYNTH -- \
      +dir="$BUILD/${set}_$lanes" $arguments
    check_synth "$log" $?
    record $? "four-state $name"
  done
  unset -n runs
done

# Stream FIFO in the four-state simulator
for depth in $fifo_depths; do
  echo "four-state fifo depth $depth"
  log="$FOUR_STATE/fifo_$depth.log"
  simulate_four_state "$log" tb_fifo "DEPTH=$depth" tests/unit/back/tb_fifo.sv rtl/cre_stream_fifo.sv -- +seed=$depth
  status=$?
  grep -E '^(FAIL|[0-9]+ beats)' "$log"
  [ $status -eq 0 ] && grep -q '^PASS tb_fifo' "$log"
  record $? "four-state fifo depth $depth, random fill and drain"
done

# Register port and status in the four-state simulator
echo "four-state regs"
log="$FOUR_STATE/regs.log"
simulate_four_state "$log" tb_regs "" tests/unit/back/tb_regs.sv rtl/cre_regs.sv rtl/cre_status.sv
if [ $? -ne 0 ]; then
  tail -5 "$log"
  record 1 "four-state regs exit status"
fi
count_regs "$log" "four-state "

# Check that a four-state run fails on a wrong expected residual, the last digit of beat 100 at two lanes
echo "four-state synth 2 lanes, full rate, against vectors with one residual changed"
bad="$FOUR_STATE/bad_vectors"
rm -rf "$bad"
cp -r "$BUILD/vectors_2" "$bad"
awk 'NR == 101 { $0 = substr($0, 1, length($0) - 1) (substr($0, length($0)) == "0" ? "1" : "0") } { print }' \
  "$BUILD/vectors_2/residuals.hex" >"$bad/residuals.hex"
log="$FOUR_STATE/synth_bad.log"
if cmp -s "$BUILD/vectors_2/residuals.hex" "$bad/residuals.hex"; then
  echo "the changed vectors equal the model's" >"$log"
  record 1 "four-state wrong residual is caught"
else
  # shellcheck disable=SC2086
  simulate_four_state "$log" tb_synth "LANES=2" tests/unit/back/tb_synth.sv $SYNTH -- +dir="$bad" +tiles=12
  if check_synth "$log" $? | head -3; [ "${PIPESTATUS[0]}" -eq 0 ]; then
    record 1 "four-state wrong residual is caught"
  else
    grep -q '^FAIL tb_synth' "$log"
    record $? "four-state wrong residual is caught"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
