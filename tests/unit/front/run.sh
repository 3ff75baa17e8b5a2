#!/usr/bin/env bash
# Front-end unit tests

set -u

# run under bash when started by sh
if [ -z "${BASH_VERSION:-}" ]; then
  exec bash "$0" "$@"
fi

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${FRONT_BUILD:-/var/cache/cre/front}"
mkdir -p "$build"
build="$(cd "$build" && pwd)"

rtl="$root/rtl"
models="$root/tb/models"
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2 (log in $3)"
    failed=$((failed + 1))
  fi
}

# fail every check whose tool is missing
for tool in verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    failed=$((failed + 1))
  fi
done

ingest_files=("$rtl/cre_ingest.sv")
gram_files=("$rtl/cre_gram.sv" "$rtl/cre_gram_lane.sv" "$rtl/cre_clock_gate.sv" "$models/ICGx1_ASAP7_75t_L.sv")
buffer_files=("$rtl/cre_tile_buffer.sv" "$rtl/cre_sram_256x64.sv" "$models/fakeram_256x64.sv")

# lint every unit at both lane counts
lint() {
  local name="$1" lanes="$2"
  shift 2
  local log="$build/lint_${name}_L$lanes.log"
  echo "lint $name LANES=$lanes"
  verilator --lint-only -Wall -GLANES="$lanes" --top-module "$name" "$@" > "$log" 2>&1
  record $? "lint $name LANES=$lanes" "$log"
}

for lanes in 1 2; do
  lint cre_ingest "$lanes" "${ingest_files[@]}"
  lint cre_gram "$lanes" "${gram_files[@]}"
done
for unit in cre_tile_buffer cre_sram_256x64 cre_clock_gate; do
  echo "lint $unit"
  verilator --lint-only -Wall --top-module "$unit" "${buffer_files[@]}" \
    "$rtl/cre_clock_gate.sv" "$models/ICGx1_ASAP7_75t_L.sv" > "$build/lint_$unit.log" 2>&1
  record $? "lint $unit" "$build/lint_$unit.log"
done

# build and run one testbench in two-state simulation
simulate() {
  local name="$1" top="$2" lanes="$3"
  shift 3
  local dir="$build/$name"
  local log="$build/$name.log"
  echo "build $name"
  local parameters=()
  if [ -n "$lanes" ]; then
    parameters=(-GLANES="$lanes")
  fi
  rm -rf "$dir"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
       --x-assign unique --x-initial unique "${parameters[@]}" \
       --top-module "$top" -Mdir "$dir" "$@" > "$log" 2>&1; then
    record 1 "$name" "$log"
    return
  fi
  echo "run $name"
  "$dir/V$top" +verilator+rand+reset+2 +verilator+seed+1 >> "$log" 2>&1
  grep -E "^  |ERROR" "$log" | head -40
  grep -q "^PASS $top" "$log" && ! grep -q "ERROR" "$log"
  record $? "$name" "$log"
}

for lanes in 1 2; do
  simulate "ingest_L$lanes" tb_ingest "$lanes" "${ingest_files[@]}" "$here/tb_ingest.sv"
  simulate "gram_L$lanes" tb_gram "$lanes" "${gram_files[@]}" "$here/tb_gram.sv"
done
simulate tile_buffer tb_tile_buffer "" "${buffer_files[@]}" "$here/tb_tile_buffer.sv"
for lanes in 1 2; do
  simulate "front_L$lanes" tb_front "$lanes" "${ingest_files[@]}" "${gram_files[@]}" "${buffer_files[@]}" \
    "$here/tb_front.sv"
done

# run one testbench in the four-state simulator, every register unknown at time zero
simulate_four_state() {
  local name="$1" top="$2" lanes="$3"
  shift 3
  local dir="$build/four_state"
  local log="$dir/$name.log"
  mkdir -p "$dir"
  printf '%s\n' "$@" > "$dir/$name.f"
  local parameters=()
  if [ -n "$lanes" ]; then
    parameters=(--param "LANES=$lanes")
  fi
  echo "four-state $name"
  (cd "$dir" && bash "$root/tools/sim.sh" "$name.f" "$top" 1 "${parameters[@]}") > "$log" 2>&1
  local status=$?
  grep -E "^  |ERROR" "$log" | head -"${shown:-40}"
  [ "$status" -eq 0 ] && grep -q "^PASS $top" "$log" && ! grep -q "ERROR" "$log"
}

for lanes in 1 2; do
  simulate_four_state "ingest_L$lanes" tb_ingest "$lanes" "${ingest_files[@]}" "$here/tb_ingest.sv"
  record $? "four-state ingest_L$lanes" "$build/four_state/ingest_L$lanes.log"
  simulate_four_state "gram_L$lanes" tb_gram "$lanes" "${gram_files[@]}" "$here/tb_gram.sv"
  record $? "four-state gram_L$lanes" "$build/four_state/gram_L$lanes.log"
done
simulate_four_state tile_buffer tb_tile_buffer "" "${buffer_files[@]}" "$here/tb_tile_buffer.sv"
record $? "four-state tile_buffer" "$build/four_state/tile_buffer.log"
for lanes in 1 2; do
  simulate_four_state "front_L$lanes" tb_front "$lanes" "${ingest_files[@]}" "${gram_files[@]}" "${buffer_files[@]}" \
    "$here/tb_front.sv"
  record $? "four-state front_L$lanes" "$build/four_state/front_L$lanes.log"
  simulate_four_state "reset_x_L$lanes" tb_reset_x "$lanes" "${ingest_files[@]}" "${gram_files[@]}" \
    "${buffer_files[@]}" "$here/tb_reset_x.sv"
  record $? "four-state reset_x_L$lanes" "$build/four_state/reset_x_L$lanes.log"
done

# check that a four-state run fails on a copy of the Gram lane with its delayed pixels inverted
bad="$build/four_state/bad"
rm -rf "$bad"
mkdir -p "$bad"
sed 's/pixels_delayed <= pixels;/pixels_delayed <= ~pixels;/' "$rtl/cre_gram_lane.sv" > "$bad/cre_gram_lane.sv"
bad_log="$build/four_state/gram_bad.log"
if cmp -s "$rtl/cre_gram_lane.sv" "$bad/cre_gram_lane.sv"; then
  echo "the broken copy of cre_gram_lane.sv equals the original" > "$bad_log"
  record 1 "four-state broken Gram lane is caught" "$bad_log"
else
  echo "four-state gram_L2 on $bad/cre_gram_lane.sv, which must fail"
  if shown=4 simulate_four_state gram_bad tb_gram 2 "$rtl/cre_gram.sv" "$bad/cre_gram_lane.sv" "$rtl/cre_clock_gate.sv" \
       "$models/ICGx1_ASAP7_75t_L.sv" "$here/tb_gram.sv"; then
    record 1 "four-state broken Gram lane is caught" "$bad_log"
  else
    grep -q "^FAIL tb_gram LANES=2" "$bad_log"
    record $? "four-state broken Gram lane is caught" "$bad_log"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
