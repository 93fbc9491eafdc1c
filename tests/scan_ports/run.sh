#!/bin/sh
# Scan ports of the RTL: scan_out is 0 until the chains are stitched, in functional mode, shift and capture.
# Verilator builds the RTL (RTL_FOLDER, default rtl) with tests/scan_ports/scan_ports_tb.sv into
# SCAN_PORTS_FOLDER (default build/scan_ports).
#
# A two-state simulator starts an output that nothing drives at the start value of its variable. From
# zeros that is the 0 asked for, so the runs start every variable at ones and at two random seeds, where
# an undriven scan_out shows at the ports.
#
# The check reads the RTL alone. Synthesis ties an output that nothing drives to 0, so the synthesized
# netlist has the same tie whether or not the RTL ties scan_out, and once the chains are stitched
# scan_out carries them. Its failing case is tests/cases/scan_ports_untied.sh.
set -eu
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

build_and_run() {
  rtl=$1
  folder=$2
  mkdir -p "$folder"
  rm -f "$folder"/run.*.log
  # the package first, then the rest of the RTL, the bench and the models of the SRAMs and kit cells
  sources="$rtl/tdf_pkg.sv $(ls "$rtl"/*.sv | grep -v "/tdf_pkg.sv$") tests/scan_ports/scan_ports_tb.sv"
  if ! verilator --binary --timing -j "${THREADS:-4}" --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
      --top-module scan_ports_tb --Mdir "$folder/obj" -o scan_ports \
      $sources tb/models/*.sv "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" > "$folder/build.log" 2>&1; then
    grep -m 5 '^%Error' "$folder/build.log" || tail -5 "$folder/build.log"
    echo "SCAN-PORTS FAIL build"
    return 1
  fi
  failed=0
  for start in "ones:+verilator+rand+reset+1 +verilator+seed+1 +seed=1" \
               "random_1:+verilator+rand+reset+2 +verilator+seed+11 +seed=2" \
               "random_2:+verilator+rand+reset+2 +verilator+seed+23 +seed=3"; do
    name=${start%%:*}
    arguments=${start#*:}
    # shellcheck disable=SC2086
    "$folder/obj/scan_ports" $arguments > "$folder/run.$name.log" 2>&1 || true
    verdict=$(grep -E '^SCAN-PORTS (PASS|FAIL)' "$folder/run.$name.log" | tail -n 1)
    grep '^ERROR' "$folder/run.$name.log" | head -n 2 || true
    echo "$name: ${verdict:-SCAN-PORTS FAIL no verdict}"
    case "$verdict" in
      "SCAN-PORTS PASS"*) ;;
      *) failed=1 ;;
    esac
  done
  return $failed
}

build_and_run "${RTL_FOLDER:-rtl}" "${SCAN_PORTS_FOLDER:-build/scan_ports}"
