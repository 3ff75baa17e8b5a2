#!/usr/bin/env bash
# Testbench runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_BUILD:-/var/cache/cre/bench}
period_ns=${PERIOD_NS:-1.0}
threads=${THREADS:-4}
seed=${SEED:-1}
cd "$root"

# List the runs
runs=()
if [ -f design.json ]; then
    mapfile -t runs < <(python3 -c 'import json; [print(p) for p in (json.load(open("design.json")).get("bench") or {}).get("plusargs", [])]')
fi
if [ ${#runs[@]} -eq 0 ]; then
    runs=(
        "+test=workload"
        "+test=backpressure +seed=1"
        "+test=framing +seed=2"
        "+test=numerics"
        "+test=numerics +case=rounding"
        "+test=config +seed=3"
        "+test=reset_core +seed=4"
        "+test=reset_reg"
        "+test=reset_both"
        "+test=halfrate"
    )
fi
if [ $# -gt 0 ]; then
    picked=()
    for run in "${runs[@]}"; do
        for name in "$@"; do
            case " $run " in *" +test=$name "*) picked+=("$run") ;; esac
        done
    done
    runs=("${picked[@]}")
fi

passed=0
failed=0
sources=(rtl/*.sv tb/models/*.sv tb/cre_tb.sv)

# Pass a run on its exit status and its log
verdict() {
    local status=$1 log=$2
    local last
    last=$(grep -v '^- ' "$log" | tail -n 1)
    [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -qE 'BENCH FAIL|%Error|%Fatal|ERROR|Assertion failed|readmem file not found' "$log"
}

# Print one line a run, with the first errors of a failed one
report() {
    local name=$1 result=$2 seconds=$3 log=$4
    printf '%-44s %s  %6.1f s  %s\n' "$name" "$result" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    if [ "$result" != pass ]; then
        grep -E 'ERROR|BENCH FAIL|%Error|Assertion|error:' "$log" | head -n 8 | sed 's/^/    /'
        echo "    log: $log"
    fi
}

seconds_since() {
    echo "$(date +%s.%N) - $1" | bc
}

# Build once in Verilator
mkdir -p "$build"
build=$(cd "$build" && pwd)
echo "building the testbench in $build/obj (${#sources[@]} files)"
start=$(date +%s.%N)
built=1
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cre_tb --timescale 1ns/1ps --x-initial unique --x-assign unique \
        -j "$threads" --build-jobs "$threads" -Mdir "$build/obj" "${sources[@]}" >"$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "build failed, log in $build/build.log"
    built=0
fi
printf 'built in %.1f s\n' "$(seconds_since "$start")"

# Run each entry in Verilator
total=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/$name.log"
    if [ $built -eq 0 ]; then
        echo "not built" >"$log"
        failed=$((failed + 1))
        report "$name" FAIL 0 "$log"
        continue
    fi
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/Vcre_tb" $run +period_ns=$period_ns >"$log" 2>&1
    status=$?
    seconds=$(seconds_since "$start")
    total=$(echo "$total + $seconds" | bc)
    if verdict $status "$log"; then
        passed=$((passed + 1))
        report "$name" pass "$seconds" "$log"
    else
        failed=$((failed + 1))
        report "$name" FAIL "$seconds" "$log"
    fi
done
printf 'Verilator runs took %.1f s together\n' "$total"

# Run each entry in the four-state simulator, which compiles on every call
four_state="$build/four_state"
mkdir -p "$four_state"
printf '%s\n' "${sources[@]/#/$root/}" >"$four_state/files.f"
echo "four-state runs, every register unknown at time zero, logs in $four_state"
total=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$four_state/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    bash tools/sim.sh "$four_state/files.f" cre_tb "$seed" $run +period_ns=$period_ns >"$log" 2>&1
    status=$?
    seconds=$(seconds_since "$start")
    total=$(echo "$total + $seconds" | bc)
    if verdict $status "$log"; then
        passed=$((passed + 1))
        report "four-state $name" pass "$seconds" "$log"
    else
        failed=$((failed + 1))
        report "four-state $name" FAIL "$seconds" "$log"
    fi
done
printf 'four-state runs took %.1f s together\n' "$total"

# Check that a four-state run fails on a wrong expected residual
# The testbench reads its cases from tests/cases below the working folder, so the run starts in a folder that holds
# a copy of the short case with residual beat 100 changed in its lowest bit.
bad="$four_state/bad"
rm -rf "$bad"
mkdir -p "$bad/tests/cases"
cp -r tests/cases/short "$bad/tests/cases/short"
python3 - "$bad/tests/cases/short/residuals.hex" <<'END'
import sys
lines = open(sys.argv[1]).read().splitlines()
lines[101] = format(int(lines[101], 16) ^ 1, "09x")
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
END
log="$bad/sim.log"
start=$(date +%s.%N)
if cmp -s tests/cases/short/residuals.hex "$bad/tests/cases/short/residuals.hex"; then
    echo "the bad case equals the good one" >"$log"
    status=0
else
    (cd "$bad" && bash "$root/tools/sim.sh" "$four_state/files.f" cre_tb "$seed" +test=reset_reg \
        +period_ns=$period_ns) >"$log" 2>&1
    status=$?
fi
seconds=$(seconds_since "$start")
if ! verdict $status "$log" && grep -q 'residual beat 100 (tile 0, beat 100): expected' "$log"; then
    passed=$((passed + 1))
    report "four-state bad residual is caught" pass "$seconds" "$log"
else
    failed=$((failed + 1))
    report "four-state bad residual is caught" FAIL "$seconds" "$log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
