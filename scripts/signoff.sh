#!/bin/bash
# builds the block to GDS, runs the sign-off command at the release bars and the project's
# own checks, keeps going after a failure, and ends with one summary line; extra arguments
# (such as --record) go to the sign-off command
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff_logs
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  local start=$SECONDS
  echo "signoff: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 30 "$log"
  fi
}

# only SIGNOFF PASS counts
release() {
  local out=build/signoff_logs/release.out
  local status=0
  signoff run signoff/benitoite_edt.toml --release "$@" >"$out" 2>&1 || status=$?
  cat "$out"
  [ "$status" -eq 0 ] && tail -n 1 "$out" | grep -q '^SIGNOFF PASS'
}

step flow make final gds
step release release "$@"
step scan_shift make scan-check
step reset_xcheck make xcheck
step floorplan make check-floorplan
step clock_targets make clock-targets
step ir_share make ir-share
step correlation make correlation

echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
