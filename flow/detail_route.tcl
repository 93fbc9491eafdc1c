# Detailed route, antenna repair and filler cells
source flow/settings.tcl
read_db build/flow/global_route.odb

# routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set drc_report build/flow/reports/route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas that the global route's repair missed get diodes, and the changed nets are routed again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file build/flow/reports/antennas.rpt

# filler cells
# Metal fill is left out, since the sign-off decks do not read it.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
report_design_area

write_db build/flow/detail_route.odb
