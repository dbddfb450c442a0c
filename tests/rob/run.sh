#!/usr/bin/env bash
# Runs the reorder-buffer unit cases in the project simulator, or in Verilator with "verilator".
set -u

cd "$(dirname "$0")/../.."
simulator="${1:-sim}"
out=build/rob
mkdir -p "$out"

# The project simulator's command comes from the tool settings.
sim_command=${SIM:-$(make -s -f tools/tools.mk --eval 'print-sim: ; @echo $(SIM)' print-sim)}

# The kit clock gate has no simulation view, so the cases use a plain
# latch-based stand-in that is written here and never kept in the tree.
cat > "$out/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg enable_latch;
  always @(*) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

cases=(
  "aligned_2ctx      +scenario=0 +order=0 +contexts=2 +rows=200 +latency=200 +full_rate=1"
  "aligned_8ctx      +scenario=0 +order=0 +contexts=8 +rows=60 +latency=200 +full_rate=1"
  "shifted_2ctx      +scenario=1 +order=0 +contexts=2 +rows=100 +latency=200 +full_rate=1"
  "shifted_8ctx      +scenario=1 +order=0 +contexts=8 +rows=40 +latency=200 +full_rate=1"
  "short_rows        +scenario=2 +order=2 +contexts=8 +rows=300"
  "short_rows_errors +scenario=2 +order=1 +contexts=8 +rows=300 +errors=5"
  "single_halfwords  +scenario=6 +order=2 +contexts=4 +rows=400 +errors=2"
  "mixed_seed1       +scenario=3 +order=2 +contexts=8 +rows=60 +errors=3 +seed=1"
  "mixed_seed2       +scenario=3 +order=2 +contexts=8 +rows=60 +errors=3 +seed=2"
  "mixed_seed3       +scenario=3 +order=1 +contexts=5 +rows=60 +errors=3 +seed=3"
  "mixed_low_latency +scenario=3 +order=2 +contexts=3 +rows=100 +latency=5"
  "mixed_seed4       +scenario=3 +order=1 +contexts=8 +rows=80 +errors=2 +seed=4 +latency=30"
  "mixed_even_first  +scenario=3 +order=3 +contexts=6 +rows=60 +seed=5"
  "short_rows_fast   +scenario=2 +order=2 +contexts=8 +rows=400 +latency=5 +seed=7"
  "halfwords_fast    +scenario=6 +order=1 +contexts=8 +rows=300 +latency=3 +errors=4 +seed=9"
  "shifted_2ctx_any  +scenario=1 +order=2 +contexts=2 +rows=60 +latency=200"
  "one_ram_lockstep  +scenario=4 +order=1 +contexts=8 +rows=20"
  "one_ram_shift4    +scenario=5 +order=4 +contexts=8 +rows=3 +latency=10 +hold=400"
  "reset_in_traffic  +scenario=3 +order=2 +contexts=8 +rows=40 +errors=3 +reset_at=400"
  "reset_when_full   +scenario=5 +order=4 +contexts=8 +rows=3 +latency=10 +hold=300 +reset_at=330"
  "shift4_four_ids   +scenario=7 +order=5 +contexts=4 +rows=40 +latency=30"
)

# Directed cases of a grant behind a held close, in a bench of their own
close_cases=(
  "close_behind_even +y_row=20"
  "close_behind_odd  +y_row=21"
)

total=$((${#cases[@]} + ${#close_cases[@]}))

if [ "$simulator" = verilator ]; then
  for top in rob_tb rob_close_tb; do
    mkdir -p "$out/verilator/$top"
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
         --top-module $top -f tests/rob/files.f --Mdir "$out/verilator/$top" -o sim \
         > "$out/verilator/$top/build.log" 2>&1; then
      echo "verilator build failed, see $out/verilator/$top/build.log"
      echo "0 passed, $total failed"
      exit 1
    fi
  done
fi

passed=0
failed=0

run_case() {
  local top=$1
  local name=$2
  local args=$3
  local log="$out/$name.$simulator.log"
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$out/verilator/$top/sim" $args > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    $sim_command -f tests/rob/files.f --top $top --seed 1 $args > "$log" 2>&1
  fi
  local status=$?
  if [ $status -eq 0 ] && grep -q "RESULT PASS" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name $(grep -o -e 'read_beats_per_cycle.*' -e 'grant_cycles.*' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status, $log)"
  fi
}

for entry in "${cases[@]}"; do
  read -r name args <<< "$entry"
  run_case rob_tb "$name" "$args"
done
for entry in "${close_cases[@]}"; do
  read -r name args <<< "$entry"
  run_case rob_close_tb "$name" "$args"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
