#!/usr/bin/env bash
# Builds the rate bench at each NUM_STREAMS given (default 12) and runs its cases.
set -u

cd "$(dirname "$0")/../.."
sizes=("$@")
[ ${#sizes[@]} -eq 0 ] && sizes=(12)
cases=(rows line_rows every_context small short_rows latency)
jobs=${STREAMS_JOBS:-6}
seed=${STREAMS_SEED:-1}
read_latency=${STREAMS_LATENCY:-900}
case_timeout=${STREAMS_TIMEOUT:-900}
out=build/streams
mkdir -p "$out"

if ! [[ "$read_latency" =~ ^[0-9]+$ ]] || [ "$read_latency" -eq 0 ]; then
  echo "streams: STREAMS_LATENCY must be a whole number of cycles, not '$read_latency'" >&2
  echo "STREAMS FAIL"
  exit 1
fi

# The bench's packages, fabric models and SRAM models, under a top of its own that sizes the block
period=$(jq -r '.clocks[0].period_ns' design.json)
mapfile -t sources < <(jq -r '.bench.files[] | select(. != "tb/bowdene_dma_tb.sv")' design.json; \
  echo tests/streams/streams_tb.sv; jq -r '.files[]' design.json)
if [ ${#sources[@]} -lt 3 ] || [ -z "$period" ]; then
  echo "streams: design.json gave no period or sources" >&2
  echo "STREAMS FAIL"
  exit 1
fi

# The kit has no simulation view of its clock gate, so this stand-in is written to the build folder.
cat > "$out/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

failed=0
summary=()

for size in "${sizes[@]}"; do
  dir=$out/ns$size
  mkdir -p "$dir/logs"

  # BUILD
  start=$(date +%s)
  if [ ! -x "$dir/obj/bench" ] || [ -n "$(find "${sources[@]}" tests/streams/run.sh -newer "$dir/obj/bench" 2>/dev/null)" ]; then
    if ! verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique -j 4 --top-module streams_tb -GNUM_STREAMS="$size" \
        --Mdir "$dir/obj" -o bench "${sources[@]}" "$out/icg_model.v" > "$dir/build.log" 2>&1; then
      echo "streams: NUM_STREAMS $size: build failed, see $dir/build.log"
      failed=$((failed + 1))
      summary+=("$(printf '%-3s %-13s build failed' "$size" all)")
      continue
    fi
  fi
  build_seconds=$(( $(date +%s) - start ))

  # RUNS
  start=$(date +%s)
  running=0
  for name in "${cases[@]}"; do
    (
      timeout "$case_timeout" "$dir/obj/bench" +test="$name" +seed="$seed" +latency="$read_latency" \
        +verilator+rand+reset+2 +verilator+seed+"$seed" +period_ns="$period" > "$dir/logs/$name.log" 2>&1
      echo $? > "$dir/logs/$name.status"
    ) &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
  run_seconds=$(( $(date +%s) - start ))
  echo "streams: NUM_STREAMS $size: build ${build_seconds} s, runs ${run_seconds} s"

  # VERDICTS
  # A case passes when it exits with 0, ends with BENCH PASS, printed no BENCH FAIL and printed
  # its RATE line.
  for name in "${cases[@]}"; do
    log=$dir/logs/$name.log
    status=$(cat "$dir/logs/$name.status" 2>/dev/null || echo missing)
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    rate=$(grep -m1 '^RATE ' "$log")
    verdict=PASS
    if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log" || [ -z "$rate" ]; then
      verdict=FAIL
      failed=$((failed + 1))
    fi
    if [ -n "$rate" ]; then
      read -r _ _ _ ns _ latency _ cycles _ r _ r_idle _ r_bound _ w _ w_idle _ w_bound _ starts _ judged <<< "$rate"
      if [ "$ns" != "$size" ] && [ "$verdict" = PASS ]; then
        echo "  $size $name: the bench ran at NUM_STREAMS $ns"
        verdict=FAIL
        failed=$((failed + 1))
      fi
      if [ "$name" = latency ] && [ "$latency" != "$read_latency" ] && [ "$verdict" = PASS ]; then
        echo "  $size $name: the bench ran at read latency $latency, not $read_latency"
        verdict=FAIL
        failed=$((failed + 1))
      fi
      [ "$judged" = 1 ] && w_text="$w ($w_idle idle, bound $w_bound, $starts piece starts)" || w_text="$w ($w_idle idle, not judged)"
      summary+=("$(printf '%-3s %-13s %-4s L %-4s span %-6s R %s (%s idle, bound %s)  W %s' "$size" "$name" "$verdict" \
        "$latency" "$cycles" "$r" "$r_idle" "$r_bound" "$w_text")")
    else
      summary+=("$(printf '%-3s %-13s %-4s exit %s, no RATE line: %s' "$size" "$name" "$verdict" "$status" \
        "$(grep -m1 'BENCH FAIL\|rror' "$log")")")
    fi
    if [ "$verdict" = FAIL ]; then
      grep -m3 'BENCH FAIL' "$log" | sed "s/^/  $size $name: /"
    fi
  done
done

printf '%s\n' "${summary[@]}"
if [ "$failed" -eq 0 ]; then
  echo "STREAMS PASS"
else
  echo "STREAMS FAIL: $failed of $(( ${#sizes[@]} * ${#cases[@]} )) cases"
  exit 1
fi
