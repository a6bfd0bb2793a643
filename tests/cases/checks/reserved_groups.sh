#!/usr/bin/env bash
# Bad reserved groups

set -o pipefail
good=${RULES_GROUPS_DB:-build/flow/results/asap7/prasiolite_uci/base/2_floorplan.odb}
bad=build/checks/bad
case_dir=$(cd "$(dirname "$0")" && pwd)

# Compare the good database, which must pass
if [ ! -f "$good" ]; then
  echo "bad groups: FAIL, no database $good (make floorplan first)"
  exit 1
fi
mkdir -p $bad
status=0
if make --no-print-directory rules-groups RULES_GROUPS_DB="$good" CHECKS_WORK=$bad/groups_good; then
  echo "bad groups: the comparison passes on $good"
else
  echo "bad groups: FAIL, the comparison fails on $good"
  status=1
fi

# Make each bad copy, whose comparison must fail and name the changed group
for case in "group_moved|reserved group moved: M6 group 11 at" "group_missing|reserved group missing: M7 group 21 at"; do
  name=${case%%|*}
  expected=${case#*|}
  log=$bad/groups_$name/rules-groups.log
  if ! SOURCE_DB="$good" BAD_DB=$bad/$name.odb openroad -no_splash -exit "$case_dir/$name.tcl"; then
    echo "bad groups: FAIL, $name.odb not written"
    status=1
    continue
  fi
  if make --no-print-directory rules-groups RULES_GROUPS_DB=$bad/$name.odb CHECKS_WORK=$bad/groups_$name; then
    echo "bad groups: FAIL, the comparison passed on $name.odb"
    status=1
  elif grep -q "^Rules report: $expected" $log && grep -q "^Rules report: FAIL 1 reserved groups differ" $log; then
    echo "bad groups: $name.odb fails, seen \"$expected\""
  else
    echo "bad groups: FAIL, \"$expected\" not seen in $log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "bad groups: PASS, the comparison passes on the good database and fails on both bad copies"
exit $status
