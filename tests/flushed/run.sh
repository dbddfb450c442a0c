#!/usr/bin/env bash
# Core resets that fall 20 ns or more after a register reset ends, with descriptors queued,
# on the RTL in RTL_DIR (rtl by default).
set -u

cd "$(dirname "$0")/../.."
rtl=${RTL_DIR:-rtl}
out=${FLUSHED_BUILD:-build/flushed}
rm -rf "$out"
mkdir -p "$out"

sim_command=${SIM:-$(make -s -f tools/tools.mk SIM_THREADS=1 --eval 'print-sim: ; @echo $(SIM)' print-sim)}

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

# The design's file list, taken from RTL_DIR, with the bench's SRAM models
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  files+=("$rtl/${file#rtl/}")
done

log="$out/run.log"
# shellcheck disable=SC2086
timeout 300 $sim_command --timescale 1ns/1ps "${files[@]}" tb/models/*.v "$out/icg_model.v" \
  tests/flushed/flushed_tb.sv --top flushed_tb --seed 1 > "$log" 2>&1
status=$?
grep -e "^ERROR" "$log" | head -20
if [ $status -eq 0 ] && grep -q "^FLUSHED PASS" "$log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FLUSHED test failed (exit $status, $log)"
echo "0 passed, 1 failed"
exit 1
