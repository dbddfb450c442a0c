#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
passed=0
failed=0

expect() {
  local want=$1 case=$2
  python3 scripts/flow_gate.py "tests/cases/$case" --pending tests/cases/empty_pending > /dev/null
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    passed=$((passed + 1))
  else
    echo "flow gate on $case: expected $want, exit $got"
    failed=$((failed + 1))
  fi
}

expect pass flow_gate_clean
expect fail flow_gate_negative
expect fail flow_gate_missing
expect fail flow_gate_unrouted
expect fail flow_gate_eco_markers
expect fail flow_gate_refused

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
