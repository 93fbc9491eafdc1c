# ECO on the routed database: timing and electrical repair on extracted parasitics, the route again,
# antenna repair after detailed routing, and filler cells
# ECO_IN and ECO_OUT name other databases for a trial; the flow reads detail_route.odb and writes eco.odb.
source flow/settings.tcl
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "build/flow/detail_route.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/flow/eco.odb"}]
set work [file rootname $eco_out]_work
file mkdir $work build/flow/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Parasitics of the routed database, max rules for the slow corner and min for the fast one, each in
# a session of its own.
proc extract {db} {
  global work threads
  foreach {corner rules} {slow max fast min} {
    exec env EXTRACT_DB=$db EXTRACT_RULES=$rules EXTRACT_SPEF=$work/$corner.spef \
      openroad -no_init -threads $threads -exit flow/extract.tcl >& $work/extract_$corner.log
  }
}
read_db $eco_in
# The trunk's buffers and their output nets share names (cfg_center), which SPEF cannot tell apart, so
# such a net takes a suffix, as in the final stage. Names change, no wire does.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed"
write_db $work/renamed.odb
extract $work/renamed.odb

source flow/timing.tcl
source flow/tree_constraints.tcl
set_dont_use $dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $work/$corner.spef
}
source flow/stage_report.tcl
puts "eco: before, on extracted parasitics"
stage_report eco_before

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# as in the global route stage
foreach {layer adjustment} {met1 0.35 met2 0.35 met3 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# clock balance, then repair
source flow/clock_balance.tcl

# The repair reads a placement estimate with the extraction over it, so that nets which it adds or
# changes are estimated from their pins. Without it they had no wire at all: a first ECO run put
# clkbuf_1 repeaters on long nets, which after routing had 2.8 ns of slew and cost 2 ns of setup (run
# record eco-1). The estimate goes after the balance, whose changes to the tree it would otherwise
# find inconsistent (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $work/$corner.spef
}

# Nets that the repair adds have no extracted parasitics, so setup keeps a margin for their wires.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Cells that kept their master and place stay where they are; new and resized cells are legalized
# round them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells more"

# route again
# A detailed route of the changed nets alone, in a session that read the routed database, stopped
# with DRT-1231 (a pin without an access point) on unchanged nets, even with only one net's wires
# removed. Every signal wire is removed and the block is routed again as in the route stages.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The diodes served the old wires, so they go too, and the new route gets its own. They stayed through
# the repair, whose parasitics count them.
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
puts "eco: $diodes diodes taken out"
global_route -congestion_iterations 20 -allow_congestion -verbose
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
global_connect

# detailed route, then antenna repair on the routed wires, three rounds at most
# The route stage's 12 iterations left 7 violations. A trial of this route reached none in 17.
set route_args [list -output_drc build/flow/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  if {![repair_antennas sky130_fd_sc_hd__diode_2]} break
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file build/flow/reports/eco_antennas.rpt

# filler cells, as in the detailed route stage
# The tie cells' padding served legalization. A diode of the last antenna round placed beside one
# broke it, and the check stopped the stage before the database was written, so the check leaves the
# padding out and sign-off's DRC judges the spacing.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
report_design_area
write_db $eco_out

# timing on the new routing's parasitics
extract $eco_out
foreach corner {slow fast} {
  read_spef -corner $corner $work/$corner.spef
}
puts "eco: after, on extracted parasitics"
stage_report eco
