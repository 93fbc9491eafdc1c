# Placed cells by origin, with their area, on one database

set database [expr {[info exists ::env(CELLS_DB)] ? $::env(CELLS_DB) : "build/flow/final.odb"}]
set netlist [expr {[info exists ::env(CELLS_NETLIST)] ? $::env(CELLS_NETLIST) : "build/flow/synth.v"}]
foreach file [list $database $netlist] {
  if {![file readable $file]} {
    puts "FAIL  inputs cannot read $file"
    exit 1
  }
}

# synthesized instance names
# Yosys writes hierarchical names as escaped identifiers, and the database escapes their brackets.
set synthesized {}
set stream [open $netlist]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s+(sky130_\S+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    dict set synthesized $name $master
  }
}
close $stream
if {![dict size $synthesized]} {
  puts "FAIL  inputs no cell instances found in $netlist"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Classes in report order, each with its test on the master and the instance name.
# An instance must pass exactly one test.
set buffer_masters {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$}
set classes [list \
  synthesized {!$block_master && ![string match sky130_fd_sc_hd__conb_* $master] && [dict exists $synthesized $name]} \
  macros {$block_master} \
  port_buffers {[regexp {^(input|output)\d+$} $name] && [regexp $buffer_masters $master]} \
  scan_input_buffers {[regexp {^scan_in_buffer_\d+$} $name] && [regexp $buffer_masters $master]} \
  scan_enable_tree {[regexp {^scan_enable_buffer_\d+$} $name] && [regexp $buffer_masters $master]} \
  channel_repeaters {[regexp {^channel_repeater_\d+$} $name] && [regexp $buffer_masters $master]} \
  repair_buffers {[regexp {^(place|wire|load_slew|rebuffer|split|max_length|max_cap)\d+$} $name] && [regexp $buffer_masters $master]} \
  eco_buffers {[regexp {^(sram_input_buffer|antenna_repeater|long_net_repeater)\d*$} $name] && [regexp $buffer_masters $master]} \
  hold_buffers {[regexp {^hold\d+$} $name] && [regexp $buffer_masters $master]} \
  clock_tree {[regexp {^(clkbuf_|delaybuf_|core_|cfg_|sram_clock_)|_delay$} $name] && [regexp $buffer_masters $master]} \
  tie_cells {[string match sky130_fd_sc_hd__conb_* $master]} \
  antenna_diodes {[string match sky130_fd_sc_hd__diode_* $master]} \
  taps {[string match sky130_fd_sc_hd__tapvpwrvgnd_* $master]} \
  fill {[regexp {^sky130_fd_sc_hd__(fill|decap)_\d+$} $master]} \
]
set standard_classes {synthesized port_buffers scan_input_buffers scan_enable_tree channel_repeaters repair_buffers eco_buffers
  hold_buffers clock_tree tie_cells antenna_diodes}
foreach {class test} $classes {
  set count($class) 0
  set area($class) 0.0
  set members($class) {}
}

# classification
set failures 0
set reported 0
set unclassified 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master_object [$inst getMaster]
  set master [$master_object getName]
  set block_master [$master_object isBlock]
  set matched {}
  foreach {class test} $classes {
    if $test {
      lappend matched $class
    }
  }
  if {[llength $matched] != 1} {
    incr failures
    incr unclassified
    if {[incr reported] <= 20} {
      set found [expr {[llength $matched] ? "in [join $matched {, }]" : "in no class"}]
      puts "FAIL  class [$inst getName] ($master) $found"
    }
    continue
  }
  set class [lindex $matched 0]
  incr count($class)
  set area($class) [expr {$area($class) + double([$master_object getWidth]) * [$master_object getHeight] / $micron / $micron}]
  lappend members($class) $inst
}

# A synthesized instance keeps its function through resizing and scan replacement, so another
# function under its name means that the netlist belongs to another run. The resizer may trade a
# buffer for a clock buffer or a delay cell, and an inverter likewise.
proc function {master} {
  regsub {_\d+$} $master {} base
  regsub {^sky130_fd_sc_hd__s(e?df)} $base {sky130_fd_sc_hd__\1} base
  if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)$} $base]} {
    return buffer
  }
  if {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)$} $base]} {
    return inverter
  }
  return $base
}
set foreign 0
foreach inst $members(synthesized) {
  set name [string map {\\ {}} [$inst getName]]
  if {[function [[$inst getMaster] getName]] ne [function [dict get $synthesized $name]]} {
    if {[incr foreign] <= 5} {
      puts "FAIL  netlist $name is [[$inst getMaster] getName] here and [dict get $synthesized $name] in $netlist"
    }
  }
}
if {$foreign} {
  puts "FAIL  netlist $foreign synthesized instances with another function in $netlist"
  incr failures
}

# table
puts "cell_breakdown: database $database, netlist $netlist ([dict size $synthesized] instances)"
puts [format "%-20s %8s %14s" class cells "area um2"]
set standard 0
set standard_area 0.0
foreach {class test} $classes {
  puts [format "%-20s %8d %14.1f" $class $count($class) $area($class)]
  if {$class in $standard_classes} {
    incr standard $count($class)
    set standard_area [expr {$standard_area + $area($class)}]
  }
}
puts [format "%-20s %8d %14.1f" "standard cells" $standard $standard_area]
puts "standard cells are every class but macros, taps and fill"
set missing 0
dict for {name _} $synthesized {
  if {[$block findInst $name] eq "NULL" && [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} {
    incr missing
  }
}
puts "synthesized instances no longer in the database: $missing"

# clock gates among the synthesized cells
set gates 0
foreach inst $members(synthesized) {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    incr gates
  }
}
puts "clock gates among the synthesized cells: $gates"

# repair buffer trees
# Each tree is walked up through port, repair and hold buffers to the first other driver, whose net
# is the one that was repaired.
set added {}
foreach class {port_buffers scan_enable_tree repair_buffers eco_buffers hold_buffers} {
  foreach inst $members($class) {
    dict set added $inst $class
  }
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# loads behind a net's buffer tree, top-level ports included
proc tree_loads {net} {
  global added
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![dict exists $added $inst]} {
      incr loads
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr loads [tree_loads [$output getNet]]
      }
    }
  }
  return $loads
}

# repair buffers by the move that added them, which the repair writes into the name
set moves {}
foreach inst $members(repair_buffers) {
  regexp {^([a-z_]+)\d+$} [$inst getName] -> move
  dict incr moves $move
}
foreach {move buffers} [lsort -integer -stride 2 -index 1 -decreasing $moves] {
  puts "repair buffers from $move: $buffers"
}

set roots {}
set levels {}
foreach inst $members(repair_buffers) {
  set depth 1
  set net [input_net $inst]
  set seen [list $inst]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![dict exists $added $driver] || $driver in $seen} break
    lappend seen $driver
    incr depth
    set net [input_net $driver]
  }
  set root [expr {$net eq "NULL" ? "" : [$net getName]}]
  dict incr roots $root
  if {![dict exists $levels $root] || [dict get $levels $root] < $depth} {
    dict set levels $root $depth
  }
}
if {[dict size $roots]} {
  puts [format "repair buffers: %d on %d repaired nets, %.2f per net" \
    $count(repair_buffers) [dict size $roots] [expr {double($count(repair_buffers)) / [dict size $roots]}]]
  set spread {}
  dict for {root buffers} $roots {
    set bucket [expr {$buffers == 1 ? "1" : $buffers <= 3 ? "2-3" : $buffers <= 10 ? "4-10" : $buffers <= 50 ? "11-50" : "over 50"}]
    dict incr spread $bucket
  }
  foreach bucket {1 2-3 4-10 11-50 "over 50"} {
    if {[dict exists $spread $bucket]} {
      puts "repaired nets with $bucket buffers: [dict get $spread $bucket]"
    }
  }
  foreach {root buffers} [lrange [lsort -integer -stride 2 -index 1 -decreasing $roots] 0 9] {
    set net [$block findNet $root]
    set loads [expr {$net eq "NULL" ? "?" : [tree_loads $net]}]
    puts "repaired net $root: $buffers repair buffers in [dict get $levels $root] levels, $loads loads"
  }
}

# local repair buffers
# A buffer whose input and output nets both stay within 50 um, with at most four loads, shortens
# no wire.
set local 0
foreach inst $members(repair_buffers) {
  set xs {}
  set ys {}
  set loads 0
  set port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[llength [$net getBTerms]]} {
      set port 1
    }
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        incr loads
      }
    }
  }
  if {$port || ![llength $xs]} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < 50 * $micron && $loads <= 4} {
    incr local
  }
}
puts "repair buffers with both nets within 50 um and at most four loads: $local"

if {$unclassified} {
  puts "cell_breakdown: $unclassified instances not in exactly one class"
}
if {$failures} {
  puts "cell_breakdown: $failures failed"
  exit 1
}
puts "cell_breakdown: every instance in exactly one class, every synthesized instance as in the netlist"
