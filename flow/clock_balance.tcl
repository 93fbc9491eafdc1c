# Clock balance on extracted parasitics at the slow corner, sourced by eco.tcl
# The routed core tree missed the specification's 0.6 ns skew and 3.5 ns insertion at ss: the taps'
# own arrivals were out of line. Late taps are taken out, so that the tree builder's root buffer hangs
# on the trunk, and early taps get a delay cell ahead of them. The goals keep a margin for the route
# that follows.
set insertion_target 3.5
set skew_target 0.6
set balance_insertion 3.35
set balance_skew 0.5
set tap_pattern {^(core_tap_|core_gates_|cfg_gates_|cfg_root$)}
set delay_masters {
  sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}

# The goals are nominal, so the derates are off while the tree is measured.
unset_timing_derate
set block [ord::get_db_block]

# register and SRAM clock pins behind a tap, through buffers and clock gates
proc clock_sinks {inst} {
  set sinks {}
  set queue [list [[$inst findITerm X] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match *diode* $master]} continue
      if {[string match *dlclkp* $master]} {
        lappend queue [[$load findITerm GCLK] getNet]
      } elseif {[regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+)_} $master]} {
        lappend queue [[$load findITerm X] getNet]
      } else {
        lappend sinks [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc window {sinks} {
  set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# clock leaves
# Sign-off bounds every clock pin's slew at 150 ps at tt, which the flow does not time; the leaves' ss
# slew is 1.55 to 1.67 times their tt slew (run record signoff-10). With clkbuf_8 leaves, 194 clock
# pins behind 15 leaves were over 150 ps at tt there. A leaf whose worst sink slew at ss is over the
# bound below gets a clkbuf_16. A leaf still over the bound is split in two along the longer side of
# its sinks' box, since its sinks spread far beyond the tree builder's cluster diameter (up to 217 by
# 35 um there), and each half gets a leaf buffer of the same cell at its centroid. Leaves are not
# resized for their arrival: after signoff-11's balance, 32 leaves whose latest sink was within 0.1 ns
# of the insertion target became clkbuf_16, and the insertion rose from 3.447 to 3.468 ns, since the
# larger input loads the net above.
set leaf_slew_bound 0.22
set leaf_master sky130_fd_sc_hd__clkbuf_16
source flow/clock_buffer.tcl

proc leaf_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads $iterm
  }
  return $loads
}

proc load_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# clock buffers that drive sinks and clock gates but no other clock buffer
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [leaf_loads $inst]
    if {![llength $loads]} continue
    set leaf 1
    foreach iterm $loads {
      if {[regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+)_} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc leaf_slew {inst} {
  set worst 0
  foreach iterm [leaf_loads $inst] {
    set pin [load_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# mean position of pins, in um
proc mean_position {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round(double([tcl::mathop::+ {*}$xs]) / $count)}]] \
    [ord::dbu_to_microns [expr {round(double([tcl::mathop::+ {*}$ys]) / $count)}]]]
}

# The far half of the sinks moves to a new leaf on the same parent net.
proc split_leaf {inst} {
  set loads {}
  set x0 Inf
  set x1 -Inf
  set y0 Inf
  set y1 -Inf
  foreach iterm [leaf_loads $inst] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set near [lmap load [lrange $loads 0 [expr {$half - 1}]] {lindex $load 0}]
  set far [lmap load [lrange $loads $half end] {lindex $load 0}]
  lassign [mean_position $far] x y
  clock_buffer [$inst getName]_split [[$inst getMaster] getName] $x $y [[$inst findITerm A] getNet] $far
  # SPEF cannot tell a net from a cell of the same name.
  [[ord::get_db_block] findNet [$inst getName]_split] rename [$inst getName]_split_net
  lassign [mean_position $near] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  return 1
}

# The new nets and moved cells get a placement estimate under the extraction.
proc leaf_estimate {} {
  global work
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $work/$corner.spef
  }
}

# The trunk's taps and the tree builder's upper buffers are clkbuf_16 already, and the balance below
# looks after them; only smaller leaves are resized and split.
set leaves [clock_leaves]
set resized {}
foreach inst $leaves {
  if {[[$inst getMaster] getName] eq $leaf_master} continue
  if {[leaf_slew $inst] > $leaf_slew_bound} {
    replace_cell [get_cells [$inst getName]] $leaf_master
    lappend resized $inst
  }
}
set split 0
foreach inst $resized {
  if {[leaf_slew $inst] > $leaf_slew_bound} {
    incr split [split_leaf $inst]
  }
}
if {$split} {
  leaf_estimate
}
set worst_leaf 0
set over 0
foreach inst [clock_leaves] {
  set slew [leaf_slew $inst]
  set worst_leaf [expr {max($worst_leaf, $slew)}]
  if {$slew > $leaf_slew_bound} {
    incr over
  }
}
puts [format "clock balance: %d leaves, %d given %s, %d split, %d still over %.2f ns of slew, worst %.3f ns" \
  [llength $leaves] [llength $resized] $leaf_master $split $over $leaf_slew_bound $worst_leaf]

# Each tap's sinks are found once, so that a tap taken out keeps its group.
foreach inst [$block getInsts] {
  if {[regexp $tap_pattern [$inst getName]]} {
    set sinks_of([$inst getName]) [clock_sinks $inst]
  }
}

proc tap_windows {} {
  global sinks_of
  set windows [dict create]
  foreach name [lsort [array names sinks_of]] {
    if {[llength $sinks_of($name)]} {
      dict set windows $name [window $sinks_of($name)]
    }
  }
  return $windows
}

proc report_windows {title windows} {
  set low Inf
  set high -Inf
  foreach name [lsort [dict keys $windows]] {
    lassign [dict get $windows $name] first last
    puts [format "clock balance: %-24s %.3f to %.3f ns" $name $first $last]
    set low [expr {min($low, $first)}]
    set high [expr {max($high, $last)}]
  }
  puts [format "clock balance: %s, insertion %.3f ns, skew %.3f ns" $title $high [expr {$high - $low}]]
  return [list $low $high]
}

proc loads_of {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A buffer taken out leaves the longer of its two nets: its driver moves onto the output net when that
# one is longer, and its loads onto the input net otherwise. The merged net loses its extracted
# parasitics, so it carries the two wires' capacitance as a load.
proc wire_capacitance {net} {
  # The report is captured in the global scope.
  set ::wire_net [$net getName]
  sta::with_output_to_variable ::wire_report { report_net -digits 4 $::wire_net }
  if {![regexp {Wire capacitance: ([0-9.e-]+?)(?:-([0-9.e-]+))?\n} $::wire_report -> low high]} {
    error "no wire capacitance for [$net getName]"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

proc pin_distance {first second} {
  lassign [$first getAvgXY] found x0 y0
  lassign [$second getAvgXY] found x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc take_out {inst} {
  global wire_loads
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set wire [expr {[wire_capacitance $input] + [wire_capacitance $output]}]
  set loads [loads_of $inst]
  set driver {}
  set input_loads 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr input_loads
    }
  }
  set input_length 0
  if {$driver ne ""} {
    set input_length [pin_distance $driver [$inst findITerm A]]
  }
  set output_length 0
  foreach iterm $loads {
    set output_length [expr {max($output_length, [pin_distance [$inst findITerm X] $iterm])}]
  }
  if {$driver ne "" && $input_loads == 1 && $output_length > $input_length} {
    $driver disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $input
    $driver connect $output
    set_load $wire [get_nets [$output getName]]
    lappend wire_loads [$output getName]
    return
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
  set_load $wire [get_nets [$input getName]]
  lappend wire_loads [$input getName]
}

# A delay cell ahead of a buffer, the fastest that brings the earliest of its sinks to the floor, or
# else the one that brings it nearest without moving the latest past the ceiling. None if none helps.
# A buffer that has one already keeps it, with its cell chosen again.
proc delay_ahead {name sinks floor ceiling} {
  global block delay_masters
  set delay [$block findInst ${name}_delay]
  set best ""
  if {$delay ne "NULL"} {
    set best [[$delay getMaster] getName]
  }
  set best_first [lindex [window $sinks] 0]
  if {$delay eq "NULL"} {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] ${name}_delay]
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_delay_net]
    $net setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$delay findITerm X] connect $net
    [$delay findITerm A] connect $input
  }
  foreach master $delay_masters {
    replace_cell [get_cells ${name}_delay] $master
    lassign [window $sinks] first last
    if {$last > $ceiling} continue
    if {$first > $best_first} {
      set best $master
      set best_first $first
    }
    if {$first >= $floor} break
  }
  if {$best eq ""} {
    take_out $delay
    return 0
  }
  replace_cell [get_cells ${name}_delay] $best
  return 1
}

set windows [tap_windows]
report_windows before $windows
set removed 0
set wire_loads {}

# configuration delay stage
# The configuration tree's root takes one stage more than the core's trunk, and its latest sinks
# came after the core's.
set config_latest 0
dict for {name span} $windows {
  if {[string match cfg_* $name]} {
    set config_latest [expr {max($config_latest, [lindex $span 1])}]
  }
}
if {$config_latest > $balance_insertion} {
  take_out [$block findInst cfg_delay]
  incr removed
  set windows [tap_windows]
  report_windows "configuration delay stage taken out" $windows
}

# late taps
# A tap that drives only the tree builder's root buffer can be taken out.
set candidates [dict create]
dict for {name span} $windows {
  if {[lindex $span 1] <= $balance_insertion} continue
  set inst [$block findInst $name]
  set loads [loads_of $inst]
  if {[llength $loads] != 1 || ![string match *clkbuf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    puts "clock balance: $name drives [llength $loads] pins, kept"
    continue
  }
  set root [lindex $loads 0]
  set root_pin [get_pins "[[$root getInst] getName]/[[$root getMTerm] getName]"]
  dict set candidates $name [expr {[get_property $root_pin arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}
# Every choice of taps to take out is tried. Taps that stay can be slowed later, so the earliest sink
# counts only among those taken out. The choice kept leaves the most margin to the specification's
# targets, the smaller of the two margins.
set names [dict keys $candidates]
set best_margin -Inf
set best_choice {}
for {set mask 0} {$mask < (1 << [llength $names])} {incr mask} {
  set chosen {}
  for {set bit 0} {$bit < [llength $names]} {incr bit} {
    if {$mask & (1 << $bit)} {
      lappend chosen [lindex $names $bit]
    }
  }
  set high 0
  set low Inf
  dict for {name span} $windows {
    if {$name in $chosen} {
      set saved [dict get $candidates $name]
      set high [expr {max($high, [lindex $span 1] - $saved)}]
      set low [expr {min($low, [lindex $span 0] - $saved)}]
    } else {
      set high [expr {max($high, [lindex $span 1])}]
    }
  }
  set skew [expr {max($balance_skew, $high - $low)}]
  set margin [expr {min($insertion_target - $high, $skew_target - $skew)}]
  if {$margin > $best_margin} {
    set best_margin $margin
    set best_choice $chosen
  }
}
puts [format "clock balance: taps to take out %s, margin %.3f ns" $best_choice $best_margin]
foreach name $best_choice {
  take_out [$block findInst $name]
  incr removed
}

# early taps
# A smaller cell ahead of one tap lightens the net that its neighbours share, and they come earlier,
# so the taps are gone through again, three times at most.
set windows [tap_windows]
lassign [report_windows "$removed stages taken out" $windows] low high
set floor [expr {$high - $balance_skew}]
for {set round 1} {$round <= 3} {incr round} {
  set slowed 0
  dict for {name span} $windows {
    if {[lindex $span 0] >= $floor} continue
    if {[$block findInst $name] eq "NULL"} {
      puts "clock balance: $name was taken out and starts early"
      continue
    }
    incr slowed [delay_ahead $name $sinks_of($name) $floor $high]
  }
  set windows [tap_windows]
  report_windows "round $round, $slowed taps slowed" $windows
  if {!$slowed} break
}

# The loads stay for the rest of the session. A net's load overrides its parasitics in the timer, and
# set_load 0 is a load too, so the balance that ended with it made every later pass time the joined
# nets with no wire: signoff-12's stage read setup +0.071 ns where a new session reads -0.291 ns on the
# same database and extraction. The timer has no command that takes a load away, a net deleted with its
# load left a stale value behind, and read_spef drops the placement estimate of every net that the
# SPEF does not hold. The stage's later passes therefore time these nets with their lumped wire
# capacitance and without its resistance; a new session, as in the ECO stage, reads their extraction.
source flow/tree_constraints.tcl
