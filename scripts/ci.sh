#!/bin/bash
# runs every landing check in turn, keeps going after a failure, and ends with
# one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 30 "$log"
  fi
}

# a sign-off run passes with an OPEN or PARTIAL verdict only when its last line says so
signoff_run() {
  signoff run "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
  return 0
}

verdict() {
  tail -n 1 "$1" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_step() {
  local name=$1
  shift
  local before=$failed
  step "$name" signoff_run "$@"
  if [ "$failed" -eq "$before" ] && ! verdict "build/ci/$name.log"; then
    passed=$((passed - 1))
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name has no passing verdict"
    tail -n 5 "build/ci/$name.log"
  fi
}

cores=$(nproc)
signoff_step function signoff/benitoite_edt.toml --only lock,design,bench,coverage,mutants -j "$cores" \
  --out build/ci/signoff_function
step grade_source make grade-source
signoff_step function_150 signoff/benitoite_edt_150.toml --only lock,design,bench,coverage,mutants -j "$cores" \
  --out build/ci/signoff_function_150
step flow make final
step equivalence make equivalence
signoff_step early signoff/benitoite_edt.toml --early build/flow/6_place.def --out build/ci/signoff_early
step floorplan make check-floorplan
step placed_slack python3 scripts/check_slack.py build/flow/reports/place_slack.txt --stage placed --no-hold
step routed_slack python3 scripts/check_slack.py build/flow/reports/final_slack.txt --stage routed
step routed_drc python3 scripts/check_route.py --log build/flow/logs/detail_route.log --log build/flow/logs/eco.log \
  --def build/flow/final.def
step flow_150 make PART=150 final gds
step equivalence_150 make PART=150 equivalence
step routed_drc_150 python3 scripts/check_route.py --log build/flow150/logs/detail_route.log \
  --log build/flow150/logs/eco.log --def build/flow150/final.def

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
