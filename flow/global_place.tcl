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

# The pins go back on the scan enable. Flops are looked up by name, since the placer's repair may have
# resized them.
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

# scan enable tree
# The loads are cut in four by two median cuts, again and again, until a group has at most
# $scan_leaf_loads loads within a box of $scan_leaf_span um half-perimeter. Each group below the root
# gets a buffer at the centre of its loads, so that the depth follows from the number of loads and
# not from a buffering heuristic (release 1.0's repair built 46 levels).
set scan_leaf_loads 64
set scan_leaf_span 500.0
set scan_leaf_master sky130_fd_sc_hd__buf_6
set scan_node_master sky130_fd_sc_hd__buf_8
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
proc half_perimeter {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}
proc median_cut {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
# Builds one node's buffer, driven from the parent's net, and the groups below it. The cells and
# nets are made in the database directly: insert_buffer estimated the 10,000-pin net again at each call.
proc scan_tree {points parent master} {
  global scan_leaf_loads scan_leaf_span scan_leaf_master scan_node_master scan_buffers
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set name scan_enable_buffer_$scan_buffers
  incr scan_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_enable_net_[string range $name 19 end]]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  if {[llength $points] <= $scan_leaf_loads && [half_perimeter $points] <= $scan_leaf_span} {
    foreach point $points {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  foreach half [median_cut $points] {
    foreach quarter [median_cut $half] {
      if {![llength $quarter]} continue
      set leaf [expr {[llength $quarter] <= $scan_leaf_loads && [half_perimeter $quarter] <= $scan_leaf_span}]
      scan_tree $quarter $net [expr {$leaf ? $scan_leaf_master : $scan_node_master}]
    }
  }
}
# The placer's repair buffered the share of the scan enable that stayed on its net (the clock gates'
# test enables). Those buffers go, and the tree starts from the pins behind them.
set removed 0
while {1} {
  set buffers {}
  foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {![llength $buffers]} break
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $scan_enable
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} { lappend loads [pin_point $iterm] }
}
puts "global_place: $removed buffers taken off the scan enable"
set scan_buffers 0
foreach half [median_cut $loads] {
  foreach quarter [median_cut $half] {
    scan_tree $quarter $scan_enable $scan_node_master
  }
}

# Only the tree's nets are repaired, where a long wire between levels needs a repeater: every other
# net is marked do-not-touch for the repair and released after it.
set touched {}
foreach net [$block getNets] {
  if {$net eq $scan_enable || [string match scan_enable_net_* [$net getName]]} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend touched $net
  }
}
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach net $touched { $net setDoNotTouch 0 }
puts "global_place: scan enable tree of $scan_buffers buffers for [llength $loads] loads,\
  [expr {[llength [$block getInsts]] - $before}] repeaters added by repair"

# depth of the tree, in buffers after the port buffer
set level 0
set nets [list $scan_enable]
set depths {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
        dict incr depths $level
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set nets $next
  incr level
}
puts "global_place: scan enable loads by depth [lsort -integer -stride 2 $depths]"
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db build/flow/global_place.odb
