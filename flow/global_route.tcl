# Global route, and repair on its parasitics
source flow/settings.tcl
read_db build/flow/cts.odb
source flow/timing.tcl
source flow/tree_constraints.tcl
set_dont_use $dont_use

# layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# With the settings' met1 0.45 and met3 0.1, the row channel over columns 1 and 2 was a few percent
# short of horizontal tracks, and the router took nets straight across bank (1, odd), where every
# vertical layer is blocked. With less taken from met1 and met3 the first route has no overflow.
set layer_adjustments {met1 0.35 met2 0.35 met3 0.0}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The tree's root nets carry a double-spacing rule. Where the route overflowed, the router dropped
# it a few nets at a time, each time with another round of ten iterations, so it is dropped up front.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The route keeps any overflow left after its iterations, so that the report shows where it is.
# The router writes no report when nothing overflows, so an old one is removed first.
set congestion_report build/flow/reports/congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 20 -allow_congestion -verbose -congestion_report_file $congestion_report

estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# overflow by bank channel
# Each congested gcell in the report is counted in the channel that holds its centre.
set block [ord::get_db_block]
set core [$block getCoreArea]
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  error "no macro matches $pattern"
}

set regions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend regions "over macros" [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
for {set channel 0} {$channel < 5} {incr channel} {
  set west [expr {$channel == 0 ? [lindex [macro_box *g_port?0?.u_bank_even*] 0] - $column_channel \
    : [lindex [macro_box *g_port?[expr {$channel - 1}]?.u_bank_even*] 2]}]
  set east [expr {$channel == 4 ? $core_x1 : [lindex [macro_box *g_port?${channel}?.u_bank_even*] 0]}]
  set south [lindex [macro_box *g_port?0?.u_bank_odd*] 1]
  set north [lindex [macro_box *g_port?0?.u_bank_even*] 3]
  lappend regions "column channel $channel" [list $west $south $east $north]
}
lassign [macro_box *g_port?0?.u_bank_even*] x0 upper_y0
lassign [macro_box *g_port?3?.u_bank_odd*] x0 y0 x1 lower_y1
set bank_west [expr {[lindex [macro_box *g_port?0?.u_bank_even*] 0] - $column_channel}]
lappend regions "row channel" [list $bank_west $lower_y1 $core_x1 $upper_y0]
lappend regions "north band" [list $bank_west [lindex [macro_box *g_port?0?.u_bank_even*] 3] $core_x1 $core_y1]

# The report gives each gcell's overflow ahead of its box.
set overflow [dict create]
set cells [dict create]
set total_overflow 0
set amount 0
# An empty file stands for the report that the router leaves out when nothing overflows.
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}
set report [open $congestion_report]
while {[gets $report line] >= 0} {
  regexp {overflow: *(\d+)} $line -> amount
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> bx0 by0 bx1 by1]} continue
  set x [expr {($bx0 + $bx1) / 2.0}]
  set y [expr {($by0 + $by1) / 2.0}]
  incr total_overflow $amount
  set where elsewhere
  foreach {name box} $regions {
    lassign $box rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} { set where $name; break }
  }
  dict incr overflow $where $amount
  dict incr cells $where
}
close $report

foreach name [concat [lsort -unique [dict keys $regions]] elsewhere] {
  set amount [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}]
  set count [expr {[dict exists $cells $name] ? [dict get $cells $name] : 0}]
  puts [format "overflow: %-18s %6d in %5d gcells" $name $amount $count]
}
puts "overflow: total $total_overflow"

# repair on the route's parasitics
# The incremental route must allow the remaining overflow, or it stops repair with GRT-0232.
global_route -start_incremental -allow_congestion
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# long nets round the SRAMs
# Release 1.0's routes left long nets over the slew limit that the repair had passed on its estimate,
# most of them round an SRAM. With the route's path known, a net whose pin reaches 80% of the limit,
# whose route carries more than one repeater's piece of wire and whose path turns round an SRAM is cut
# along that path. Other long nets stay with the repair.
source flow/repeaters.tcl
estimate_parasitics -global_routing
set_max_transition 0.6 [current_design]
set long_nets {}
foreach net [electrical_nets] {
  if {[[sta::find_net [$net getName]] wire_capacitance [sta::cmd_scene] max] <= $long_net_piece_cap} continue
  set ends [net_ends $net]
  if {[llength $ends] && [llength [detour [lindex $ends 0] [lindex $ends 1] 6]] > 2} {
    lappend long_nets $net
  }
}
set_max_transition 0.75 [current_design]
puts "global_route: [long_net_repeaters $long_nets global_route] repeaters on [llength $long_nets] long nets"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -allow_congestion
global_connect

# The nets that the repair changed were routed again round the overflow, and some came out far
# longer: after one round, channel repeater inputs had up to 2.75 ns of slew at ss and a setup path
# missed by 0.17 ns. A second round repairs on the new route.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
global_route -end_incremental -allow_congestion
global_connect
check_antennas

estimate_parasitics -global_routing
puts "after repair"
source flow/stage_report.tcl
stage_report global_route

write_db build/flow/global_route.odb
