#!/bin/bash
# Build and run the top-level testbench

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${BENCH_WORK:-build/bench/run}
mkdir -p "$work"

# Take design files, runs and the core period from design.json
if [ -f design.json ]; then
  mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
  period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
else
  design_files=($(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$'))
  runs=("+test=workload" "+test=rm_sizes" "+test=polar_sizes" "+test=part2_rank" "+test=errors"
        "+test=backpressure" "+test=reset_core" "+test=reset_short" "+test=reset_apb" "+test=reset_iq"
        "+test=apb_regs +case=errors" "+test=standard_codes")
  period=1.25
fi

# Build once, with the macro and clock-gate models
echo "run_bench: building with Verilator"
start=$SECONDS
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module prasiolite_uci_tb --Mdir "$work/obj" -o bench \
    "${design_files[@]}" models/*.v tb/prasiolite_uci_tb.sv > "$work/build.log" 2>&1; then
  grep -m 5 '%Error' "$work/build.log"
  echo "run_bench: build failed, see $work/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "run_bench: built in $((SECONDS - start)) s"

# Run each entry from the project root
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$work/$name.log"
  started=$(date +%s.%N)
  "$work/obj/bench" $run +period_ns="$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $started" | bc)
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf "run_bench: %-32s pass  %6.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "run_bench: %-32s FAIL  %6.1f s  %s\n" "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/run_bench:   /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
