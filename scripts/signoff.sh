#!/bin/bash
# builds the revision 1.1 layout, its metal-only change to revision 1.2 and, unless
# SIGNOFF_PART is 125, the 150 MHz grade to GDS, runs the sign-off command at the release
# bars on the grade (on revision 1.2 with SIGNOFF_PART=125) and the project's own checks on its layout, keeps going
# after a failure, and ends with one summary line; extra arguments (such as --record) go
# to the sign-off command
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

# Both parts need the 125 MHz layouts: the grade keeps revision 1.2's pins and outline.
step flow make final gds
step metal_fix make metal-fix metal-fix-gds
step masks make masks

if [ "${SIGNOFF_PART:-150}" = 125 ]; then
  # The correlation of estimates with extraction and the stage margins belong to the stages
  # of the revision 1.1 layout, which the metal-only change does not run again.
  config=signoff/benitoite_edt_rev12.toml
  fix=build/eco
  step release release "$@"
  step scan_shift make scan-check SCAN_NETLIST=$fix/final.v SCAN_REPORT=$fix/reports/scan_chains.txt CHECK_DIR=$fix/checks
  step reset_xcheck make xcheck XCHECK_FILES="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" \
    CHECK_DIR=$fix/checks
  step floorplan make check-floorplan-fix
  step clock_targets make clock-targets-fix
  step ir_share make ir-share SIGNOFF_DIR=build/signoff/benitoite_edt-rev12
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
