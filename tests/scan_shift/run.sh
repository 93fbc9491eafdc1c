#!/bin/sh
# Scan shift simulation in Icarus through every chain of a database's netlist (default: the final one).
#   tests/scan_shift/run.sh [DATABASE]
#   tests/scan_shift/run.sh case [DATABASE]   a copy with one chain broken must fail on that chain
set -u
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
openroad="openroad -no_init -threads 4 -exit"

shift_check() {
  database=$1
  folder=$2
  mkdir -p "$folder"
  rm -f "$folder/netlist.v" "$folder/chains.txt" "$folder/sim.vvp" "$folder/trace.log" "$folder/run.log"
  if [ ! -f "$database" ]; then
    echo "SCAN-SHIFT FAIL no database $database"
    return 1
  fi
  start=$(date +%s)

  # netlist and chain trace
  if ! SCAN_DB=$database SCAN_FOLDER=$folder timeout 600 $openroad tests/scan_shift/netlist.tcl \
      > "$folder/trace.log" 2>&1; then
    tail -5 "$folder/trace.log"
    echo "SCAN-SHIFT FAIL netlist and trace (openroad)"
    return 1
  fi
  grep -E "^(trace:|note:|PASS|FAIL)" "$folder/trace.log"
  traced=$(date +%s)

  # simulation
  if ! timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$folder/sim.vvp" \
      tests/scan_shift/scan_shift_tb.v "$folder/netlist.v" tb/models/*.sv "$kit/primitives.v" \
      "$kit/sky130_fd_sc_hd.v" > "$folder/build.log" 2>&1; then
    tail -5 "$folder/build.log"
    echo "SCAN-SHIFT FAIL build (iverilog)"
    return 1
  fi
  built=$(date +%s)
  timeout 1200 vvp -n "$folder/sim.vvp" +chains="$folder/chains.txt" > "$folder/run.log" 2>&1
  status=$?
  finished=$(date +%s)
  grep -E "^(PASS|FAIL|SHIFT)" "$folder/run.log"
  times="netlist $((traced - start)) s, build $((built - traced)) s, simulation $((finished - built)) s"

  if [ $status -ne 0 ]; then
    echo "SCAN-SHIFT FAIL simulation stopped with status $status ($times)"
    return 1
  fi
  if grep -q "^TRACE PASS" "$folder/trace.log" && grep -q "^SHIFT PASS" "$folder/run.log"; then
    echo "SCAN-SHIFT PASS $(sed -n 's/^SHIFT PASS //p' "$folder/run.log") ($times)"
    return 0
  fi
  trace=$(sed -n 's/^TRACE //p' "$folder/trace.log")
  shift_result=$(sed -n 's/^SHIFT //p' "$folder/run.log")
  echo "SCAN-SHIFT FAIL trace ${trace:-without result}, shift ${shift_result:-without result} ($times)"
  return 1
}

if [ "${1:-}" != "case" ]; then
  shift_check "${1:-build/flow/final.odb}" build/scan_shift
  exit $?
fi

# the bad input: one chain cut halfway
database=${2:-build/flow/final.odb}
folder=build/scan_shift/case
case_file=tests/cases/scan_shift_broken_chain.tcl
expected=$(sed -n 's/^# expect: chain //p' $case_file)
mkdir -p $folder
rm -f $folder/broken_chain.odb
if [ ! -f "$database" ]; then
  echo "SCAN-SHIFT FAIL no database $database"
  exit 1
fi
if ! SCAN_DB=$database CASE_DB=$folder/broken_chain.odb timeout 600 $openroad $case_file > $folder/case.log 2>&1; then
  tail -5 $folder/case.log
  echo "SCAN-SHIFT FAIL the case did not build"
  exit 1
fi
grep "^case:" $folder/case.log

if shift_check $folder/broken_chain.odb $folder > $folder/check.log 2>&1; then
  cat $folder/check.log
  echo "SCAN-SHIFT FAIL the check passed a broken chain"
  exit 1
fi
label=$(printf "%2d" "$expected")
if ! grep -q "^FAIL  chain $label: .* bits wrong" $folder/check.log; then
  cat $folder/check.log
  echo "SCAN-SHIFT FAIL no shift failure on chain $expected"
  exit 1
fi
if [ "$(grep -c "^PASS  chain" $folder/check.log)" -ne 15 ]; then
  cat $folder/check.log
  echo "SCAN-SHIFT FAIL chains other than $expected failed"
  exit 1
fi
grep -E "^FAIL|^SCAN-SHIFT" $folder/check.log
echo "case broken_chain failed on chain $expected as it must"
