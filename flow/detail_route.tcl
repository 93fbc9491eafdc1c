# Detailed route, repair on the route's own extraction with incremental routes, and filler cells
source flow/settings.tcl
read_db build/flow/global_route.odb
source flow/timing.tcl
source flow/tree_constraints.tcl
set_dont_use $dont_use
set work build/flow/detail_route_work
source flow/post_route.tcl
source flow/stage_report.tcl

# layers, as in the global route stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} {met1 0.35 met2 0.35 met3 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The global route is run again in this session. The incremental routes after the detailed route need
# the router's own state: in a new session the detailed router stopped with DRT-1231 (run record eco-1).
global_route -congestion_iterations 20 -allow_congestion -verbose

# antennas before the route
# Jumpers to a higher layer cost no cell, so they go first. Diodes then go where the estimate still
# breaks the rule, with no ratio margin (release 1.0 used 30% and put 7,012 diodes there). Without
# those diodes the first route left 713 antenna nets, the passes fell 713, 160, 52 and the third
# pass's route stalled (signoff-7); with them, in a trial on 7 threads, 364, 120, 37, 9, 2 and 1, and
# the five passes took 27, 25, 10, 9 and 6 minutes (run record signoff-10).
puts "detail_route: [check_antennas] antenna nets on the global route"
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -allow_congestion
puts "detail_route: [check_antennas] antenna nets after jumpers"
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_antennas sky130_fd_sc_hd__diode_2 -allow_congestion
global_connect
puts "detail_route: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] diodes on the estimate,\
  [check_antennas] antenna nets after them"

route_block route
puts "detail_route: [rename_clashes] nets renamed"

# clock balance and repair on the route's extraction, in the first pass
# The balance is sourced at the top level, since its procedures share its variables.
set balance_and_repair {
  source flow/clock_balance.tcl
  # The balance's changes to the tree need a new estimate under the extraction (EST-0104 otherwise).
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $work/$corner.spef
  }
  # Nets that the repair adds have no extracted parasitics, so setup keeps a margin for their wires.
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.2 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
}

# Eight passes at most. A late pass changes few nets and its route is short: signoff-10's trial had one
# antenna net left after five passes, the last three of 107, 23 and 8 changed nets.
repair_passes route 8 $balance_and_repair
check_antennas -report_file build/flow/reports/antennas.rpt

# filler cells
# Metal fill is left out, since the sign-off decks do not read it. The tie cells' padding served
# legalization; a diode placed beside one broke it, so the check leaves the padding out and sign-off's
# DRC judges the spacing.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
report_design_area
write_db build/flow/detail_route.odb

# timing on the final route's parasitics
extract build/flow/detail_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner $work/$corner.spef
}
puts "detail_route: after, on extracted parasitics"
stage_report detail_route
