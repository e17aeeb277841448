#!/bin/bash
# builds the 125 MHz part and, unless SIGNOFF_PART is 125, the 150 MHz grade to GDS, runs
# the sign-off command at the release bars on the grade (on the 125 MHz part with
# SIGNOFF_PART=125) and the project's own checks on its layout, keeps going after a
# failure, and ends with one summary line; extra arguments (such as --record) go to the
# sign-off command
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
  signoff run "$config" --release "$@" >"$out" 2>&1 || status=$?
  cat "$out"
  [ "$status" -eq 0 ] && tail -n 1 "$out" | grep -q '^SIGNOFF PASS'
}

# The grade keeps the 125 MHz part's pins and outline, so both need its layout.
step flow make final gds

if [ "${SIGNOFF_PART:-150}" = 125 ]; then
  config=signoff/benitoite_edt.toml
  step release release "$@"
  step scan_shift make scan-check CHECK_DIR=build/flow/checks
  step reset_xcheck make xcheck CHECK_DIR=build/flow/checks
  step floorplan make check-floorplan
  step clock_targets make clock-targets
  step ir_share make ir-share
  step correlation make correlation
  step margins make margins
else
  config=signoff/benitoite_edt_150.toml
  grade=build/flow150
  step grade_flow make PART=150 final gds
  step release release "$@"
  step scan_shift make PART=150 scan-check CHECK_DIR=$grade/checks
  step reset_xcheck make PART=150 xcheck CHECK_DIR=$grade/checks
  step floorplan make PART=150 check-floorplan
  step clock_targets make PART=150 clock-targets
  step ir_share make PART=150 ir-share
  step correlation make PART=150 correlation
  step margins make PART=150 margins
fi

echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
