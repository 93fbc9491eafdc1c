# Timing-driven global placement
source flow/settings.tcl
read_db build/flow/scan.odb
source flow/timing.tcl
set_dont_use $dont_use

# A buffer at every port that switches, for the port budgets and the electrical check.
buffer_ports

# The scan flops' enable pins are held aside during placement, on a net with no driver. Left on the
# scan enable (10,212 pins), the net is estimated and timed again for every scan flop that the
# placer's timing-driven repair resizes, which took about 20 minutes of the stage (run record gpl-1).
# Scan enable is a constant in each sign-off mode, so its net does not steer the placement.
set block [ord::get_db_block]
proc port_buffer_output {block port} {
  set loads {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { error "$port: [llength $loads] loads after buffer_ports, expected its buffer" }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "$port: port buffer has no output net"
}
set scan_enable [port_buffer_output $block scan_en]
set held_net [odb::dbNet_create $block scan_enable_held]
set held_pins {}
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCE" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
    lappend held_pins $iterm
  }
}
foreach iterm $held_pins {
  $iterm disconnect
  $iterm connect $held_net
}
set held_flops {}
foreach iterm $held_pins { lappend held_flops [[$iterm getInst] getName] }
# The placer's repair may resize, remove or add buffers on the scan enable, so its net is found again
# after placement through a load that was not held aside (a clock gate's test enable).
set anchor {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] eq "NULL"} {
    set anchor [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    break
  }
}
if {$anchor eq {}} { error "scan enable: no load besides the scan flops" }
puts "global_place: [llength $held_pins] scan enable pins held aside, found again through [join $anchor /]"

global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# The pins go back on the scan enable, and only that net is repaired: every other net is marked
# do-not-touch for the repair and released after it. Flops are looked up by name, since the placer's
# repair may have resized them.
set scan_enable [[[$block findInst [lindex $anchor 0]] findITerm [lindex $anchor 1]] getNet]
foreach name $held_flops {
  set iterm [[$block findInst $name] findITerm SCE]
  $iterm disconnect
  $iterm connect $scan_enable
}
odb::dbNet_destroy $held_net
set back 0
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCE"} { incr back }
}
if {$back < [llength $held_flops]} { error "scan enable: $back of [llength $held_flops] pins back on [$scan_enable getName]" }
set touched {}
foreach net [$block getNets] {
  if {$net ne $scan_enable && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend touched $net
  }
}
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach net $touched { $net setDoNotTouch 0 }
puts "global_place: scan enable net repaired with [expr {[llength [$block getInsts]] - $before}] buffers"
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db build/flow/global_place.odb
