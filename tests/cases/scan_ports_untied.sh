#!/bin/sh
# Scan ports case: the RTL without the line that ties scan_out to 0, so that nothing drives it. Every run of
# the scan ports check must fail on it.
set -eu
cd "$(dirname "$0")/../.."

scratch=${CASE_FOLDER:-build/cases}/scan_ports_untied
rm -rf $scratch
mkdir -p $scratch
cp -r rtl $scratch/rtl
sed -i "/^  assign scan_out = '0;$/d" $scratch/rtl/screechowl_tdf.sv
if grep -q "assign scan_out" $scratch/rtl/screechowl_tdf.sv; then
  echo "scan_ports_untied: the change did not apply"
  exit 1
fi

# A build failure must not pass for a caught case, so every run must end with its own count of misses.
RTL_FOLDER=$scratch/rtl SCAN_PORTS_FOLDER=$scratch/sim tests/scan_ports/run.sh || true
for name in ones random_1 random_2; do
  if ! grep -q '^SCAN-PORTS FAIL [0-9]* misses' $scratch/sim/run.$name.log 2>/dev/null; then
    echo "scan_ports_untied: the $name run did not catch an undriven scan_out"
    exit 1
  fi
done
echo "scan_ports_untied: caught"
