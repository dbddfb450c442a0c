#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
netlist=${GATESIM_NETLIST:-build/bowdene_dma/6_final.v}
work=${GATESIM_FAULTS:-build/gatesim/faults}
make=${MAKE:-make}
mkdir -p "$work"

if [ ! -f "$netlist" ]; then
  echo "FAIL no netlist $netlist"
  exit 1
fi

passed=0
failed=0

# expect NAME TARGET PATTERN... runs TARGET on $work/NAME.v, which must fail with every PATTERN in its log.
expect() {
  local name=$1 target=$2 log=$work/$1.log status missing=
  shift 2
  "$make" -f tools/gatesim.mk --no-print-directory "$target" GATESIM_NETLIST="$work/$name.v" \
    GATESIM_OUT="$work/$name" GATESIM_CHAINS="${chains:-}" > "$log" 2>&1
  status=$?
  for pattern in "$@"; do
    grep -Eq "$pattern" "$log" || missing="$missing /$pattern/"
  done
  if [ $status -ne 0 ] && [ -z "$missing" ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, missing$missing, see $log)"
    failed=$((failed + 1))
  fi
}

mutate() {
  python3 -B tests/gatesim/mutate_netlist.py "$netlist" "$work/$1.v" "${@:2}" || { echo "FAIL $1: no mutant"; exit 1; }
}

suites=("$@")
if [ ${#suites[@]} -eq 0 ]; then
  suites=(scan reset)
fi

for suite in "${suites[@]}"; do
  case $suite in
    scan)
      # The expected chains come from the intact netlist.
      python3 tests/gatesim/scan_netlist.py "$netlist" --out "$work/intact" > "$work/intact.log" 2>&1 \
        || { echo "FAIL the intact netlist does not trace, see $work/intact.log"; exit 1; }
      chains=$work/intact/chains.hex

      mutate tie_si --fault tie-si --chain 5 --position 100
      expect tie_si scan-sim 'scan chain 5 \(' 'SCAN FAIL: 1 of 32' 'TRACE FAIL chain 5:'

      mutate skip_flop --fault skip-flop --chain 31 --position 200
      expect skip_flop scan-sim 'scan chain 31 \(' 'SCAN FAIL: 1 of 32'
      chains=
      ;;
    reset)
      mutate unreset_irq --fault unreset --output reg_irq
      expect unreset_irq reset-sim 'reg_irq is unknown' 'RESET FAIL: 1 of 8'
      ;;
    *)
      echo "unknown suite $suite"
      exit 2
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
