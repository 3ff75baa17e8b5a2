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
for tool in verilator iverilog vvp; do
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

# reset from an unknown state in four-state simulation
for lanes in 1 2; do
  name="reset_x_L$lanes"
  log="$build/$name.log"
  echo "build and run $name"
  if iverilog -g2012 -P "tb_reset_x.LANES=$lanes" -o "$build/$name.vvp" -s tb_reset_x \
       "${ingest_files[@]}" "${gram_files[@]}" "${buffer_files[@]}" "$here/tb_reset_x.sv" > "$log" 2>&1 \
     && vvp -n "$build/$name.vvp" >> "$log" 2>&1; then
    grep -q "^PASS tb_reset_x" "$log"
    record $? "$name" "$log"
  else
    record 1 "$name" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
