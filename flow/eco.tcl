# Late changes on the routed database
# The stage extracts the detailed route stage's database and runs the same repair passes on it. A
# database that the route stage left clean passes through unchanged. A pass here routes its changed
# nets incrementally after a global route of the whole block in this session. In release 1.0's
# trials a route of changed nets in a new session stopped with DRT-1231 (run record eco-1); with the
# global route first, a trial on this flow's routed database rerouted 52 nets in a new session
# without that error, from 869 violations to 1 in 15 iterations (run record signoff-8).
# ECO_IN and ECO_OUT name other databases for a trial.
source flow/settings.tcl
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "build/flow/detail_route.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/flow/eco.odb"}]
read_db $eco_in
source flow/timing.tcl
source flow/tree_constraints.tcl
set_dont_use $dont_use
set work [file rootname $eco_out]_work
source flow/post_route.tcl
source flow/stage_report.tcl
source flow/clock_late.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} {met1 0.35 met2 0.35 met3 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The clock balance's split leaves drive nets of their own names, which SPEF cannot tell apart from
# the cells, and the detailed route stage renames such nets only after its first route.
puts "eco: [rename_clashes] nets renamed"
load_extraction $work/routed.odb
set slew_misses [sta::max_slew_violation_count]
set cap_misses [expr {[sta::max_capacitance_violation_count] + [llength [sram_output_nets]]}]
set antennas [llength [antenna_nets $work/antennas.rpt]]
set insertion [late_insertion]
puts "eco: $slew_misses slew, $cap_misses capacitance, $antennas antenna nets,\
  setup [format %.3f [worst_slack -max]], hold [format %.3f [worst_slack -min]],\
  core and configuration insertion [format %.3f $insertion] ns"
stage_report eco

# The first pass mends late clock branches, with the usual repair after it.
set first ""
if {$insertion > $late_insertion_target - $late_margin} {
  set first {
    late_clock_fix
    repair_design -slew_margin 20 -cap_margin 20
    if {[worst_slack -max] < 0 && [catch {repair_timing -setup -setup_margin 0.05} message]} {
      puts "eco: setup repair stopped: $message"
    }
    if {[worst_slack -min] < 0 && [catch {repair_timing -hold -hold_margin 0.02} message]} {
      puts "eco: hold repair stopped: $message"
    }
  }
}
if {$slew_misses + $cap_misses + $antennas > 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0 || $first ne ""} {
  remove_fillers
  global_route -congestion_iterations 20 -allow_congestion
  repair_passes eco 3 $first
  # The estimate of a change missed its routed arrival by up to 0.05 ns in the trials, so a tree still
  # within half the margin of the target is mended once more on the new extraction.
  set insertion [late_insertion]
  puts "eco: core and configuration insertion [format %.3f $insertion] ns after the passes"
  if {$first ne "" && $insertion > $late_insertion_target - $late_margin / 2} {
    repair_passes eco 3 $first
    puts "eco: core and configuration insertion [format %.3f [late_insertion]] ns after a second round"
  }
  # As in the detailed route stage: the tie cells' padding served legalization, and the check leaves it
  # out (signoff-12's ECO stage stopped with DPL-0033, a failed padding check on two flops).
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  check_placement -verbose
}
write_db $eco_out
