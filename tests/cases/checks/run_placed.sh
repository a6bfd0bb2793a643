#!/usr/bin/env bash
# Bad placed databases

set -o pipefail
placed=build/flow/results/asap7/prasiolite_uci/base/3_4_place_resized.odb
bad=build/checks/bad
case_dir=$(cd "$(dirname "$0")" && pwd)
status=0

if [ ! -f $placed ]; then
  echo "bad placed: FAIL, no placed database $placed (make place first)"
  exit 1
fi
mkdir -p $bad

# Make one bad copy and run its check on it, which must fail and print every expected line
# $1 case, $2 check target, $3 database variable, then the expected lines as patterns
expect_failure() {
  local case=$1 target=$2 variable=$3
  shift 3
  local log=$bad/$case.log
  echo "bad placed: making $case.odb"
  rm -f $bad/$case.odb
  if ! openroad -no_splash -exit "$case_dir/$case.tcl" 2>&1 | grep -E '^(written|bypassed|Error)' || \
    [ ! -f $bad/$case.odb ]; then
    echo "bad placed: FAIL, $case.odb not written"
    status=1
    return
  fi
  echo "bad placed: running $target on $case.odb"
  if make --no-print-directory $target $variable=$bad/$case.odb CHECKS_WORK=$bad/$case 2>&1 | tee $log; then
    echo "bad placed: FAIL, $target passed on $case.odb"
    status=1
    return
  fi
  for expected in "$@"; do
    if grep -q -- "$expected" $log; then
      echo "bad placed: seen \"$expected\""
    else
      echo "bad placed: FAIL, \"$expected\" not seen"
      status=1
    fi
  done
}

expect_failure chain_shortened check-scan SCAN_DB \
  'Scan check: FAIL 1 flops are on no chain' 'Scan check: FAIL chains are not balanced'
expect_failure flop_unswapped check-scan SCAN_DB \
  'Scan check: FAIL .* (DFFHQNx[1-3]_ASAP7_75t_[A-Z]*) is not a scan flop' 'Scan check: FAIL chain [0-9]* is broken at'
expect_failure supply_cut check-supply SUPPLY_DB \
  'Supply check: unconnected scan_buffer_scan_in0/VDD' 'Supply check: unconnected u_polar.u_llr_mem_2.u_macro/VSS' \
  'Supply check: unconnected supply_cut_buffer/VSS' 'Supply check: FAIL (4 problems)'

if [ $status -ne 0 ]; then
  echo "bad placed: FAIL"
  exit 1
fi
echo "bad placed: every check failed on its bad copy"
