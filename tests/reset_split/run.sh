#!/usr/bin/env bash
# Runs each bench once for every endpoint that sees its reset level late, and once for every
# endpoint that sees it early, on the RTL in RTL_DIR (rtl by default). Any broken check fails.
set -u

cd "$(dirname "$0")/../.."
rtl=${RTL_DIR:-rtl}
out=${SPLIT_BUILD:-build/reset_split}
rm -rf "$out"
mkdir -p "$out"

sim_command=${SIM:-$(make -s -f tools/tools.mk SIM_THREADS=1 --eval 'print-sim: ; @echo $(SIM)' print-sim)}

# The kit clock gate has no simulation view, so the benches use this stand-in.
cat > "$out/icg_model.v" <<'MODEL'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# BENCHES
# name, module, bench and the module's raw reset levels
benches=(
  "wr_port axi_wr_port wr_port_tb core_reset"
  "rd_port axi_rd_port rd_port_tb core_reset"
  "handshake cdc_handshake handshake_tb dst_clear"
  "reg_port reg_port reg_port_tb core_in_reset_reg,reg_in_reset_core"
)
if [ $# -gt 0 ]; then
  chosen=()
  for entry in "${benches[@]}"; do
    for name in "$@"; do
      [ "${entry%% *}" = "$name" ] && chosen+=("$entry")
    done
  done
  benches=("${chosen[@]}")
fi

passed=0
failed=0

run_bench() {
  local name=$1 module=$2 bench=$3 levels=$4
  local dir="$out/$name"
  local level_args=()
  mkdir -p "$dir"
  for level in ${levels//,/ }; do
    level_args+=(--level "$level")
  done
  if ! python3 tests/reset_split/split_copy.py --top "$module" "${level_args[@]}" --out "$dir" \
       "$rtl"/*.v > "$dir/copy.log" 2>&1; then
    echo "FAIL $name: no split copy, see $dir/copy.log"
    failed=$((failed + 1))
    return
  fi
  local width
  width=$(wc -l < "$dir/endpoints.txt")

  # The unsplit references come first: a bench that fails them proves nothing.
  local runs=("none -1 early" "all -1 late")
  while read -r index label; do
    runs+=("late:$label $index late" "early:$label $index early")
  done < "$dir/endpoints.txt"

  for entry in "${runs[@]}"; do
    read -r label index mode <<< "$entry"
    local log="$dir/run_${mode}_${index}.log"
    # shellcheck disable=SC2086
    timeout 120 $sim_command -D SPLIT_WIDTH="$width" "$dir/${module}_split.v" "$rtl/reset_sync.v" "$out/icg_model.v" \
      "tests/reset_split/$bench.sv" --top "$bench" --seed 1 +split="$index" +mode="$mode" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "^SPLIT PASS" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL $name $label (exit $status, $log)"
      # A bench that did not build or start leaves no ERROR line, so show its last lines.
      grep -m 3 -e "^ERROR" -e "^SPLIT FAIL" "$log" | sed 's/^/    /' | grep . || tail -n 2 "$log" | sed 's/^/    /'
    fi
  done
  echo "$name: ${#runs[@]} runs over $width endpoints of ${levels//,/ and }"
}

for entry in "${benches[@]}"; do
  read -r name module bench levels <<< "$entry"
  run_bench "$name" "$module" "$bench" "$levels"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
