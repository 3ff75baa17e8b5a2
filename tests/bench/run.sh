#!/usr/bin/env bash
# Testbench runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_BUILD:-/var/cache/cre/bench}
period_ns=${PERIOD_NS:-1.0}
threads=${THREADS:-4}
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

# Build once
mkdir -p "$build"
sources=(rtl/*.sv tb/models/*.sv tb/cre_tb.sv)
echo "building the testbench in $build/obj (${#sources[@]} files)"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cre_tb --timescale 1ns/1ps --x-initial unique --x-assign unique \
        -j "$threads" --build-jobs "$threads" -Mdir "$build/obj" "${sources[@]}" >"$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "build failed, log in $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi
printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each entry
passed=0
failed=0
total=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/Vcre_tb" $run +period_ns=$period_ns >"$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed|readmem file not found' "$log"; then
        passed=$((passed + 1))
        verdict=pass
    else
        failed=$((failed + 1))
        verdict=FAIL
    fi
    printf '%-32s %s  %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    if [ $verdict = FAIL ]; then
        grep -E 'ERROR|BENCH FAIL|%Error|Assertion' "$log" | head -n 8 | sed 's/^/    /'
        echo "    log: $log"
    fi
done
printf 'runs took %.1f s together\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
