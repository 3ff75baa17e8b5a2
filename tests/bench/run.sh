#!/usr/bin/env bash
# Testbench runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_BUILD:-/var/cache/cre/bench}
period_ns=${PERIOD_NS:-1.0}
threads=${THREADS:-4}
seed=${SEED:-1}
cd "$root"

mode=design
if [ "${1:-}" = --random-bad ]; then
    mode=random_bad
    shift
fi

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

# Random power-up starts: test, first seed, number of seeds
starts=(
    "workload 1 60"
    "reset_reg 61 150"
    "reset_both 211 40"
    "reset_core 251 40"
)
if [ $# -gt 0 ]; then
    picked=()
    for run in "${runs[@]}"; do
        for name in "$@"; do
            case " $run " in *" +test=$name "*) picked+=("$run") ;; esac
        done
    done
    runs=("${picked[@]}")
    picked=()
    for group in "${starts[@]}"; do
        for name in "$@"; do
            [ "${group%% *}" = "$name" ] && picked+=("$group")
        done
    done
    starts=("${picked[@]}")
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

# Build the testbench in Verilator into one folder
build_bench() {
    local objects=$1 log=$2
    shift 2
    echo "building the testbench in $objects ($# files)"
    local start
    start=$(date +%s.%N)
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cre_tb --timescale 1ns/1ps \
            --x-initial unique --x-assign unique -j "$threads" --build-jobs "$threads" -Mdir "$objects" "$@" \
            >"$log" 2>&1; then
        tail -n 30 "$log"
        echo "build failed, log in $log"
        printf 'build failed after %.1f s\n' "$(seconds_since "$start")"
        return 1
    fi
    printf 'built in %.1f s\n' "$(seconds_since "$start")"
}

# Pass a run from a random start on its exit status and its log
# The run must reach the testbench's mark of edge E + 3 of the first core reset and report no error at all,
# before that mark or after it.
start_verdict() {
    local status=$1 log=$2
    [ "$status" -eq 0 ] || return 1
    awk '
        /the core holds its reset values/ { marked = 1 }
        /BENCH FAIL|%Error|%Fatal|ERROR|Assertion failed|readmem file not found/ { bad = 1 }
        !/^- / { last = $0 }
        END { exit !(marked && !bad && last == "BENCH PASS") }
    ' "$log"
}

# Run each group of random starts on one build. In the design every run must pass, and on the
# broken copy at least one run must fail a testbench check.
run_starts() {
    local objects=$1 logs=$2 expect=$3
    local group test first count start seconds log status caught failures
    mkdir -p "$logs"
    for group in "${starts[@]}"; do
        read -r test first count <<<"$group"
        echo "random starts: test=$test, seeds $first to $((first + count - 1)), logs in $logs"
        start=$(date +%s.%N)
        caught=()
        failures=()
        for start_seed in $(seq "$first" $((first + count - 1))); do
            log="$logs/test=$test,start=$start_seed.log"
            "$objects/Vcre_tb" +test="$test" +verilator+rand+reset+2 +verilator+seed+"$start_seed" \
                +verilator+error+limit+100 +period_ns="$period_ns" >"$log" 2>&1
            status=$?
            if start_verdict $status "$log"; then
                :
            elif grep -q 'BENCH FAIL' "$log"; then
                caught+=("$start_seed")
            else
                failures+=("$start_seed")
            fi
        done
        seconds=$(seconds_since "$start")
        total=$(echo "$total + $seconds" | bc)
        if [ "$expect" = pass ]; then
            if [ ${#caught[@]} -eq 0 ] && [ ${#failures[@]} -eq 0 ]; then
                passed=$((passed + 1))
                printf '%-44s pass  %6.1f s  %d runs\n' "random starts test=$test" "$seconds" "$count"
            else
                failed=$((failed + 1))
                printf '%-44s FAIL  %6.1f s  failed at seeds %s\n' "random starts test=$test" "$seconds" \
                    "${caught[*]} ${failures[*]}"
                for start_seed in "${caught[@]}" "${failures[@]}"; do
                    grep -E 'ERROR|BENCH FAIL|%Error|Assertion|error:' "$logs/test=$test,start=$start_seed.log" \
                        | head -n 3 | sed "s/^/    seed $start_seed: /"
                done | head -n 24
            fi
        else
            printf '%-44s %3d of %d runs caught it  %6.1f s  seeds %s\n' "random starts test=$test" \
                "${#caught[@]}" "$count" "$seconds" "${caught[*]:-none}"
            if [ ${#failures[@]} -gt 0 ]; then
                printf '    %d runs ended without a testbench verdict, seeds %s\n' "${#failures[@]}" "${failures[*]}"
            fi
            caught_total=$((caught_total + ${#caught[@]}))
            broken_total=$((broken_total + ${#failures[@]}))
        fi
    done
}

mkdir -p "$build"
build=$(cd "$build" && pwd)

# Show once that the random starts catch a solver clock gate that misses the reset
if [ "$mode" = random_bad ]; then
    copy="$build/random_bad"
    patch_file=tests/cases/solver_gate_reset.patch
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    caught_total=0
    broken_total=0
    total=0
    if ! patch -p1 -s -d "$copy" <"$patch_file"; then
        echo "$patch_file does not apply"
        failed=$((failed + 1))
    elif [ ${#starts[@]} -eq 0 ]; then
        echo "no random starts picked"
        failed=$((failed + 1))
    else
        echo "applied $patch_file to $copy/rtl"
        if build_bench "$copy/obj" "$copy/build.log" "$copy"/rtl/*.sv tb/models/*.sv tb/cre_tb.sv; then
            run_starts "$copy/obj" "$copy/logs" caught
            printf 'random starts took %.1f s together\n' "$total"
            if [ $caught_total -gt 0 ] && [ $broken_total -eq 0 ]; then
                passed=$((passed + 1))
                echo "broken copy is caught by $caught_total runs"
            else
                failed=$((failed + 1))
                echo "broken copy is not caught cleanly: $caught_total runs caught it, $broken_total ended early"
            fi
        else
            failed=$((failed + 1))
        fi
    fi
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
fi

# Build once in Verilator
built=1
build_bench "$build/obj" "$build/build.log" "${sources[@]}" || built=0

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

# Run from random power-up states in Verilator
if [ ${#starts[@]} -gt 0 ]; then
    total=0
    if [ $built -eq 1 ]; then
        run_starts "$build/obj" "$build/random_starts" pass
    else
        failed=$((failed + ${#starts[@]}))
        echo "random starts not run: the testbench was not built"
    fi
    printf 'random starts took %.1f s together\n' "$total"
fi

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
