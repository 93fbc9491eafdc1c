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
global_route -congestion_iterations 20 -allow_congestion
detailed_route -output_drc $::env(HELD_DRC) -droute_end_iter 20 -verbose 1
write_def $::env(HELD_OUT)
