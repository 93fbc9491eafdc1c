# Clock trees, then setup and hold repair against the built tree
source flow/settings.tcl
read_db build/flow/detail_place.odb
source flow/timing.tcl
set_dont_use $dont_use
estimate_parasitics -placement

# trees
repair_clock_inverters
# The tree builder stops with CTS-0118 when it looks for its dummy load cell, so it adds none.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -balance_levels -repair_clock_nets -dont_use_dummy_load

# The configuration tree's root buffer sits among its sinks, 2.5 mm from the pin, and that wire
# broke the 0.75 ns slew limit at the first tree.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 600

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
source flow/tree_constraints.tcl

set report build/flow/reports/cts_timing.rpt
file delete -force $report
report_clock_latency -include_internal_latency > build/flow/reports/cts_latency.rpt
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only >> $report
  report_checks -path_delay min -scenes $corner -format slack_only >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_design_area

write_db build/flow/cts.odb
