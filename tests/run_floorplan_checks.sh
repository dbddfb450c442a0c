#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/checks}
cases=tests/cases
mkdir -p "$work"

passed=0
failed=0

# expect NAME STATUS PATTERN ARGUMENTS... runs the floorplan check. Its exit status must be
# STATUS and its output must hold PATTERN, so a bad case fails for its own rule.
expect() {
  local name=$1 status=$2 pattern=$3 log=$work/$1.log actual
  shift 3
  scripts/check_floorplan "$@" >"$log" 2>&1
  actual=$?
  if [[ $actual -eq $status ]] && grep -Eq "$pattern" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $actual, wanted $status and /$pattern/, see $log)"
    failed=$((failed + 1))
  fi
}

# FLOORPLAN TARGETS
rules=outline,pins,keepout
expect floorplan_clean 0 '0 failed' --rules $rules $cases/floorplan_clean.def
expect floorplan_moved_pin 1 '^FAIL pins: axr_araddr\[0\] is not on the west edge' --rules $rules $cases/floorplan_moved_pin.def
expect floorplan_pin_on_reserved_track 1 '^FAIL keepout: M7: 1 shapes too near' --rules $rules $cases/floorplan_pin_on_reserved_track.def
expect floorplan_wide_strap 1 '^FAIL keepout: M6: .*wider than minimum' --rules $rules $cases/floorplan_wide_strap.def
expect floorplan_missing 2 'No such file' --rules $rules $cases/no_such_floorplan.def
expect floorplan_moved_outline 1 '^FAIL utilization: die 356.864 x 222.976 um, frozen outline' --rules utilization \
  $cases/floorplan_moved_outline.def

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
