# Route of a repair pass's changed nets with every other net held: a session of its own reads the DEF
# that flow/held_route.py wrote, in which every routed net but the changed ones is a special net with
# its wires as special wiring. The routers treat those wires as fixed metal, so the route moves no
# wire of an unchanged net.
source flow/settings.tcl
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $srams {
  read_lef $views/$macro.lef
}
read_def $::env(HELD_DEF)

# layers, as in the detailed route stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} {met1 0.35 met2 0.35 met3 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The global router counts no special net's wires against its capacity, so the held wires stand in it
# as routing obstructions while it runs: without them it sent the nets through gcells that the held
# wires fill, and the detailed route of a pass's nets stopped at over 1,000 violations (run record
# signoff-8). The detailed router sees the held wires themselves.
set block [ord::get_db_block]
set obstructions {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
puts "held_route: [llength $obstructions] held wires as obstructions for the global route"
global_route -congestion_iterations 20 -allow_congestion -verbose
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
detailed_route -output_drc $::env(HELD_DRC) -droute_end_iter 20 -verbose 1
write_def $::env(HELD_OUT)
