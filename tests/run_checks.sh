#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
timer=${TIMER:-openroad}
work=${WORK_DIR:-build/checks}
cases=tests/cases
mkdir -p "$work"

passed=0
failed=0

# expect NAME STATUS PATTERN [VARIABLE=VALUE ...] runs $script with those variables. Its exit
# status must be STATUS and its output must hold PATTERN, so a bad layout fails for its own rule.
expect() {
  local name=$1 status=$2 pattern=$3 log=$work/$1.log actual
  shift 3
  env "$@" "$timer" -exit -no_init "${script}" >"$log" 2>&1
  actual=$?
  if [[ $actual -eq $status ]] && grep -Eq "$pattern" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $actual, wanted $status and /$pattern/, see $log)"
    failed=$((failed + 1))
  fi
}

# MANUFACTURABILITY RULES
script=scripts/check_rules.tcl
rules() {
  expect "$1" "$2" "$3" LAYOUT=$cases/$1.def CLOCK_PORTS=clk_core
}
rules rules_clean 0 '^rules: pass'
rules clock_wire_on_m3 1 '^clock_layers [1-9]'
rules cell_abuts_flop 1 '^padding [1-9]'
rules strap_on_reserved_track 1 '^reserved_tracks [1-9]'
rules wide_strap_between_tracks 1 '^reserved_tracks [1-9]'
rules wire_on_reserved_m7 1 '^reserved_tracks [1-9]'
expect missing_layout 2 'FAIL' LAYOUT=$cases/no_such_layout.def CLOCK_PORTS=clk_core
rules unknown_cell 2 'could not be read'
expect missing_clock_port 2 'no clock port clk_reg' LAYOUT=$cases/rules_clean.def CLOCK_PORTS="clk_core clk_reg"

# CLOCK TREE
script=scripts/check_clock.tcl
clock() {
  expect "$1+$2" "$3" "$4" LAYOUT=$cases/$1.def CLOCK_PORTS=clk_core \
    CLOCK_MODES="func $cases/$2.sdc" REPORTS_DIR=$work/$1+$2
}
clock clock_clean clock 0 '^clock check: pass'
clock clock_far_sink clock 1 'insertion clk_core .*: FAIL'
clock clock_clean clock_slew_limit 1 'slew clk_core .*: FAIL'
expect missing_clock_layout 2 'FAIL' LAYOUT=$cases/no_such_layout.def CLOCK_PORTS=clk_core \
  CLOCK_MODES="func $cases/clock.sdc" REPORTS_DIR=$work/missing_clock_layout

# THRESHOLD VOLTAGES
# The fill in each case would turn its verdict if it were counted.
script=scripts/check_vt.tcl
expect vt_clean 0 '^vt: pass' LAYOUT=$cases/vt_clean.def
expect vt_over_limit 1 '^vt: FAIL \(SLVT 30\.0%' LAYOUT=$cases/vt_over_limit.def
expect missing_vt_layout 2 'FAIL' LAYOUT=$cases/no_such_layout.def

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
