#!/bin/bash
# Worst setup path at ss and hold path at ff of every clock and port group in both modes, or its
# failing case with "case"
set -u
cd "$(dirname "$0")/.."

work=${REPORTS_WORK:-build/reports}/worst_paths
threads=${THREADS:-2}
mkdir -p $work

run() {
  local mode=$1 corner=$2 log=$3
  shift 3
  env PATHS_MODE=$mode PATHS_CORNER=$corner "$@" openroad -no_init -no_splash -threads $threads -exit \
    scripts/worst_paths.tcl > $log 2>&1
}

# The case takes every path of port 2's downstream inputs away, and the report must fail on it.
if [ "${1:-}" = case ]; then
  case_name=paths_false_port2
  expected=$(sed -n 's/^# expect: //p' tests/cases/$case_name.sdc)
  log=$work/$case_name.log
  if run func ss_100C_1v60 $log PATHS_EXTRA_SDC=tests/cases/$case_name.sdc PATHS_DB=${2:-build/flow/final.odb}; then
    echo "$case_name: report passed a port group without a path"
    exit 1
  fi
  line=$(grep "^FAIL  $expected " $log)
  if [ -z "$line" ]; then
    tail -5 $log
    echo "$case_name: no FAIL for $expected"
    exit 1
  fi
  echo "$line"
  exit 0
fi

database=${1:-build/flow/final.odb}
failed=0
for mode in func shift; do
  for corner in ss_100C_1v60 ff_n40C_1v95; do
    log=$work/${mode}_$corner.log
    run $mode $corner $log PATHS_DB=$database || failed=1
    if ! grep -q "^worst_paths $mode $corner: " $log; then
      tail -5 $log
      echo "worst_paths $mode $corner: the session ended early"
      failed=1
    fi
    grep -e "^FAIL " -e "^worst_paths " $log
  done
done

# table of every group's worst path, then the paths themselves
{
  printf "%-6s %-13s %-22s %9s  %s -> %s\n" mode corner group "slack ns" start end
  for mode in func shift; do
    for corner in ss_100C_1v60 ff_n40C_1v95; do
      sed -n 's/^row //p' $work/${mode}_$corner.log | while IFS='|' read -r head start end slack; do
        read -r m c group <<< "$head"
        printf "%-6s %-13s %-22s %9s  %s -> %s\n" "$m" "$c" "$group" $slack $start $end
      done
    done
  done
} > $work/summary.txt
cat $work/summary.txt
for mode in func shift; do
  for corner in ss_100C_1v60 ff_n40C_1v95; do
    sed -n '/^path detail /,$p' $work/${mode}_$corner.log | grep -v -e "^worst_paths " -e "^PASS "
  done
done > $work/paths.rpt
exit $failed
