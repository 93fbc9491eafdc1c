#!/bin/bash
# Clock tree skew and insertion delay at every corner, or its failing case with "case"
set -u
cd "$(dirname "$0")/.."

work=build/clock_check
threads=${THREADS:-4}
mkdir -p $work

# The case adds delay cells ahead of one leaf of a built tree, and the check must fail on it.
if [ "${1:-}" = case ]; then
  case_name=clock_tree_late_leaf
  expected=$(sed -n 's/^# expect: //p' tests/cases/$case_name.tcl)
  if ! CASE_DB=$work/$case_name.odb openroad -no_init -threads $threads -exit tests/cases/$case_name.tcl \
    > $work/$case_name.log 2>&1; then
    tail -20 $work/$case_name.log
    echo "$case_name: the case could not be built"
    exit 1
  fi
  for corner in slow typical fast; do
    log=$work/${case_name}_$corner.log
    if CHECK_CORNER=$corner CHECK_DB=$work/$case_name.odb openroad -no_init -threads $threads -exit \
      scripts/check_clock_tree.tcl > $log 2>&1; then
      echo "$case_name: check passed a tree with a late leaf at the $corner corner"
      exit 1
    fi
    line=$(grep "^FAIL  $expected " $log)
    if [ -z "$line" ]; then
      echo "$case_name: no FAIL for $expected at the $corner corner"
      exit 1
    fi
    echo "$corner: $line"
  done
  exit 0
fi

# One corner per session, because several corners in one session mix their latencies.
database=${1:-build/flow/final.odb}
failed=0
for corner in slow typical fast; do
  CHECK_CORNER=$corner CHECK_DB=$database openroad -no_init -threads $threads -exit \
    scripts/check_clock_tree.tcl > $work/$corner.log 2>&1
  status=$?
  grep -v -e "^OpenROAD " -e "^Features " -e "^This program" -e "^Components " -e "^\[INFO ORD-0030\]" $work/$corner.log
  if [ $status -ne 0 ]; then
    failed=1
  fi
done
exit $failed
