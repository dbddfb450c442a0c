#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
timer=${TIMER:-openroad}
work=${WORK_DIR:-build/checks}
cases=tests/cases
mkdir -p "$work"

passed=0
failed=0

# expect NAME STATUS PATTERN COMMAND... runs the command. Its exit status must be STATUS and its
# output must hold PATTERN, so a bad view fails for its own rule.
expect() {
  local name=$1 status=$2 pattern=$3 log=$work/$1.log actual
  shift 3
  "$@" >"$log" 2>&1
  actual=$?
  if [[ $actual -eq $status ]] && grep -Eq "$pattern" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $actual, wanted $status and /$pattern/, see $log)"
    failed=$((failed + 1))
  fi
}

# LEF ABSTRACT
lef() {
  expect "lef_$1" "$2" "$3" python3 scripts/check_lef.py "$4" $cases/abstract.def
}
expect lef_writer 0 '^abstract: 4 signal pins, 2 supply pins' \
  python3 flow/handoff_lef.py $cases/abstract_shapes.txt $work/abstract_clean.lef
lef clean 0 '^lef check: pass' $work/abstract_clean.lef
lef blanket_m6 1 '^reserved_tracks: obstruction M6' $cases/abstract_blanket_m6.lef
lef narrow_keepout 1 '^reserved_tracks: obstruction M7' $cases/abstract_narrow_keepout.lef
lef pin_on_track 1 '^reserved_tracks: pin c_in' $cases/abstract_pin_on_track.lef
lef moved_pin 1 '^pins: a_in has' $cases/abstract_moved_pin.lef
lef open_m1_m3 1 '^coverage: M1' $cases/abstract_open_m1_m3.lef
lef wrong_size 1 '^size: SIZE' $cases/abstract_wrong_size.lef
lef missing_abstract 2 'could not be read' $cases/no_such_abstract.lef

# TIMING MODELS
# The block is timed without parasitics, at the corner that PROCESS names.
model() {
  expect "model_$1" "$2" "$3" env LAYOUT=$cases/model_block.def MODEL=$cases/$4 \
    SDC=$cases/model_block.sdc PROCESS=$5 ARCS=$work/model_$1_arcs.txt \
    "$timer" -exit -no_init scripts/check_timing_model.tcl
}
model clean_ss 0 '^timing model check: pass' model_block_ss.lib SS
model clean_ff 0 '^timing model check: pass' model_block_ff.lib FF
model slow_view_at_ff 1 '^late: 2 arcs compared, 2 off' model_block_ss.lib FF
model missing_arc 1 '^missing: a_in clk_core hold_rising' model_block_missing_arc.lib SS
expect model_missing_layout 2 'could not be read' env LAYOUT=$cases/no_such_layout.def \
  MODEL=$cases/model_block_ss.lib SDC=$cases/model_block.sdc PROCESS=SS \
  "$timer" -exit -no_init scripts/check_timing_model.tcl

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
