#!/bin/sh
# Build the Screechowl-TDF testbench with Verilator, then run the runs named (by test name), or all of them.
# RTL_FOLDER and BENCH_FOLDER move the RTL sources and the build from rtl/ and build/tb. THREADS sets
# Verilator's threads, and BENCH_PLUSARGS adds plusargs to every run (+verilator+rand+reset+1 starts
# every register at ones).
set -eu
cd "$(dirname "$0")/.."

folder=${BENCH_FOLDER:-build/tb}
rtl=${RTL_FOLDER:-rtl}
kit=$PDK_ROOT/sky130A/libs.ref
period=12.58

runs="workload:+test=workload +seed=1
clock_restart:+test=clock_restart +seed=2
port_reset:+test=port_reset +seed=3
core_reset:+test=core_reset +seed=4
rmc:+test=rmc +seed=5
sync:+test=sync +seed=6
turnaround:+test=turnaround +seed=7
strobe:+test=strobe +seed=8
vec_us_rules:+test=vec_us_rules +seed=9
axi:+test=axi +seed=10
clock_stop:+test=clock_stop +seed=11
zero_lead:+test=zero_lead +seed=12
read_end:+test=read_end +seed=13
feed_stop:+test=feed_stop +seed=14
feed_realign:+test=feed_realign +seed=15
feed_behind:+test=feed_behind +seed=16
write_one:+test=write_one +seed=17
framing_break:+test=framing_break +seed=18
feed_meet:+test=feed_meet +seed=19"

wanted=" ${*:-all} "

# the package first, then the rest of the RTL, the model, the bench and the kit models
sources="$rtl/tdf_pkg.sv $(ls "$rtl"/*.sv | grep -v "/tdf_pkg.sv$") model/*.sv tb/screechowl_tdf_tb.sv"
models="tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv
tb/models/sram_1rw1r_model.sv
$kit/sky130_fd_sc_hd/verilog/primitives.v
$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"

mkdir -p $folder
verilator --binary --timing -j ${THREADS:-4} --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
  --top-module screechowl_tdf_tb --Mdir $folder/obj -o bench \
  $sources $models > $folder/build.log 2>&1 || { grep -m 5 '^%Error' $folder/build.log; exit 1; }

failed=0
echo "$runs" | while IFS=: read -r name arguments; do
  case "$wanted" in
    *" all "* | *" $name "*) ;;
    *) continue ;;
  esac
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  $folder/obj/bench +verilator+seed+1 $arguments +period_ns=$period ${BENCH_PLUSARGS:-} > $folder/run.$name.log 2>&1 || true
  finish=$(date +%s.%N)
  verdict=$(grep -v -E '^(FIGURE |- )' $folder/run.$name.log | grep . | tail -n 1)
  printf '%-14s %6.2f s  %s\n' "$name" "$(echo "$finish - $start" | bc)" "$verdict"
  grep '^FIGURE ' $folder/run.$name.log || true
  if [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' $folder/run.$name.log; then
    echo "$name" >> $folder/failed.$$
  fi
done

if [ -s $folder/failed.$$ ]; then
  rm -f $folder/failed.$$
  exit 1
fi
rm -f $folder/failed.$$
