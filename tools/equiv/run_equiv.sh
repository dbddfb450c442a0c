#!/usr/bin/env bash
set -euo pipefail
set -o noglob

# INPUTS
: "${EQUIV_NETLIST:?}" "${EQUIV_DIR:?}" "${EQUIV_TOP:?}" "${EQUIV_CLOCKS:?}" "${EQUIV_LIBS:?}"
: "${EQUIV_STAGES:=}" "${EQUIV_PARAMS:=}" "${EQUIV_REMOVED_PORTS:=}" "${EQUIV_CONSTANTS:=}"
: "${EQUIV_EMPTY_CELLS:=}" "${EQUIV_THREADS:=2}" "${EQUIV_BUDGET_S:=1800}" "${EQUIV_BUDGET_GB:=16}"
: "${EQUIV:=eqcheck --config}" "${EQUIV_REF:=gatesyn ref}" "${EQUIV_PNR:=laypnr -exit -no_init -no_splash}"
rtl_files=("$@")
tools_dir=$(cd "$(dirname "$0")" && pwd -P)

if [ ! -f "$EQUIV_NETLIST" ]; then
  echo "equiv: no netlist at $EQUIV_NETLIST" >&2
  exit 1
fi
if [ ${#rtl_files[@]} -eq 0 ]; then
  echo "equiv: no RTL files given" >&2
  exit 1
fi

# RUN FOLDER
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs
# in the resolved folder with every input one level below.
mkdir -p "$EQUIV_DIR"
run_dir=$(realpath "$EQUIV_DIR")
rm -rf "$run_dir/in" "$run_dir/job.yaml" "$run_dir/report.json" "$run_dir/eqcheck.log"
mkdir -p "$run_dir/in"

libs=()
for lib in $EQUIV_LIBS; do
  libs+=("$(realpath "$lib")")
done

# NETLIST
netlist=$EQUIV_NETLIST
if [[ $netlist == *.odb ]]; then
  EQUIV_DB=$netlist EQUIV_OUT=$run_dir/in/from_db.v $EQUIV_PNR "$tools_dir/write_netlist.tcl"
  netlist=$run_dir/in/from_db.v
fi

prepare_args=(--top "$EQUIV_TOP")
for port in $EQUIV_REMOVED_PORTS; do
  prepare_args+=(--remove-port "$port")
done
for pattern in $EQUIV_EMPTY_CELLS; do
  prepare_args+=(--drop-cells "$pattern")
done
python3 "$tools_dir/prepare_netlist.py" "${prepare_args[@]}" "$netlist" "$run_dir/in/net.v"
rm -f "$run_dir/in/from_db.v"

# REFERENCE
ref_args=(--top "$EQUIV_TOP" --all-boxes --threads "$EQUIV_THREADS")
for param in $EQUIV_PARAMS; do
  ref_args+=(-G "$param")
done
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for port in $EQUIV_REMOVED_PORTS; do
  ref_args+=(--remove-port "$port")
done
$EQUIV_REF "${ref_args[@]}" -o "$run_dir/in/ref.v" --findings "$run_dir/in/ref.findings" "${rtl_files[@]}"

# HINTS
hints=""
if [ -n "$EQUIV_STAGES" ] && [ -d "$EQUIV_STAGES" ]; then
  cp -r "$EQUIV_STAGES" "$run_dir/in/stages"
  hints="hints: ['in/stages']"
else
  echo "equiv: no synthesis stages at '$EQUIV_STAGES', the search runs without hints"
fi

# JOB
quote_list() {
  local out=""
  for item in "$@"; do
    out+="${out:+, }'$item'"
  done
  echo "[$out]"
}
constants=""
for name in $EQUIV_CONSTANTS; do
  constants+="${constants:+, }${name%%=*}: ${name#*=}"
done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quote_list "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "no_guess: true"
  echo "clock: $(quote_list $EQUIV_CLOCKS)"
  # Clocks that are asynchronous to each other fail the pulse rule at every crossing.
  echo "control_rule: off"
  [ -n "$constants" ] && echo "constants: {$constants}"
  [ -n "$hints" ] && echo "$hints"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
  echo "budget_rss_gb: $EQUIV_BUDGET_GB"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$run_dir/job.yaml"

# CHECK
# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference, so it fails too.
cd "$run_dir"
status=0
$EQUIV job.yaml || status=$?
case $status in
  0) echo "equiv: $EQUIV_NETLIST is equivalent to the RTL" ;;
  1) echo "equiv: $EQUIV_NETLIST differs from the RTL, see $run_dir/eqcheck.log" >&2 ;;
  2) echo "equiv: no answer for $EQUIV_NETLIST, which counts as a failure, see $run_dir/eqcheck.log" >&2 ;;
  *) echo "equiv: the check did not run (exit $status), see $run_dir/eqcheck.log" >&2 ;;
esac
exit $status
