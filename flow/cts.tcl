# Clock trees, then setup and hold repair against the built tree
source flow/settings.tcl
read_db build/flow/detail_place.odb
source flow/timing.tcl
set_dont_use $dont_use
estimate_parasitics -placement

# trees
source flow/clock_trunk.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Parasitics are estimated after the constraints make the clocks propagated. Estimated before, the
# fast corner's hold read 0.16 ns better than it was.
source flow/tree_constraints.tcl
estimate_parasitics -placement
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
source flow/stage_report.tcl
stage_report cts

write_db build/flow/cts.odb
