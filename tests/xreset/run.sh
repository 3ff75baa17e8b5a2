#!/usr/bin/env bash
# Reset check from an unknown state
set -u

# run under bash when started by sh
if [ -z "${BASH_VERSION:-}" ]; then
  exec bash "$0" "$@"
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${XRESET_BUILD:-/var/cache/cre/xreset}
seed=${SEED:-1}
cases="$root/tests/cases/short/"

mode=design
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *)
    echo "unknown option: $1 (use --bad for the run on a broken copy)"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac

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

# Simulate the bench on one RTL folder and leave the log in the run's folder
simulate() {
  local name=$1 rtl=$2
  local dir="$build/$name"
  mkdir -p "$dir"
  ls "$rtl"/*.sv "$root"/tb/models/*.sv "$here/cre_xreset_tb.sv" > "$dir/files.f"
  echo "simulating $name from $rtl"
  local start
  start=$(date +%s.%N)
  (cd "$dir" && bash "$root/tools/sim_xreset.sh" files.f cre_xreset_tb "$seed" "+cases=$cases") 2>&1 \
    | tee "$dir/sim.log" \
    | grep --line-buffered -E '^(time|cycle|loaded|control|residual|ERROR|XRESET|  [a-z])' | sed 's/^/  /'
  local status=${PIPESTATUS[0]}
  printf '  %s took %.1f s, exit %d\n' "$name" "$(echo "$(date +%s.%N) - $start" | bc)" "$status"
  return "$status"
}

# Check the design
if [ "$mode" = design ]; then
  simulate design "$root/rtl"
  status=$?
  log="$build/design/sim.log"
  if [ $status -eq 0 ] && grep -q '^XRESET PASS$' "$log" && ! grep -q 'XRESET FAIL' "$log"; then
    verdict=0
  else
    verdict=1
  fi
  record $verdict "no control output unknown after a minimum reset, first tile's residuals and record" "$log"
fi

# Check that a copy with one reset taken away fails, on the signal it breaks
if [ "$mode" = bad ]; then
  copy="$build/bad"
  rm -rf "$copy/rtl"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  log="$copy/sim.log"
  if ! patch -p1 -s -d "$copy" < "$here/bad_reset.patch"; then
    echo "bad_reset.patch does not apply" > "$log"
    record 1 "broken copy is caught" "$log"
  else
    echo "applied bad_reset.patch to $copy/rtl, the check must fail on res_tvalid"
    simulate bad "$copy/rtl"
    status=$?
    if [ $status -ne 0 ] && grep -q 'both resets released' "$log" && grep -q 'XRESET FAIL' "$log" \
        && grep -q 'res_tvalid is unknown after reset' "$log"; then
      verdict=0
    else
      verdict=1
    fi
    record $verdict "broken copy is caught (res_tvalid unknown after reset)" "$log"
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
