# Detailed route, antenna repair and filler cells
source flow/settings.tcl
read_db build/flow/global_route.odb

# routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set drc_report build/flow/reports/route_drc.rpt
# The global route leaves nets straight across banks that block every vertical layer, and the shorts
# there did not clear: a first route went from 36,088 violations to 2,518 in ten iterations and 40
# minutes, and was then losing about 60 an iteration. The route stops after 12.
set route_args [list -output_drc $drc_report -droute_end_iter 12 -verbose 1]
detailed_route {*}$route_args

# Antennas left by the global route's repair are only reported: a round of diodes would route the
# shorts' areas through every iteration again.
check_antennas -report_file build/flow/reports/antennas.rpt

# filler cells
# Metal fill is left out, since the sign-off decks do not read it.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
report_design_area

write_db build/flow/detail_route.odb
