# Late clock branches on the routed tree, sourced by eco.tcl
# On signoff-12's routed tree, on the kit's max extraction, the core and configuration sinks ended
# 0.04 ns over the specification's 3.5 ns insertion delay at ss, where the detailed route stage's
# balance had estimated 3.447 ns. The late sinks sat behind heavy branches and weak clock gates, so
# each change on the way from a late sink to its port is tried and kept only where it lowers the late
# sinks' total excess without moving the latest sink later, the skew over its bound or the worst sink
# slew over the leaves' bound. A gate takes the strongest cell of its kind, a buffer alone on its
# input net is taken out, and a buffer with many loads is split.
#
# A sink's arrival is judged as its arrival on the extraction plus the change of its arrival on a
# placement estimate of every net. A split net mixed with the extraction kept the parasitics of its
# former tree, and the placement estimate alone put the latest sinks elsewhere (run record signoff-13).
set late_insertion_target 3.5
set late_margin 0.08
set late_split_fanout 8
set late_skew_bound 0.55
set late_slew_bound 0.22
source flow/clock_buffer.tcl

proc late_clock_pins {} {
  set pins {}
  foreach clock {clk_core clk_cfg} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_values {pins property} {
  return [lmap pin $pins {
    set value [get_property $pin $property]
    expr {$value eq "" ? "NaN" : $value}
  }]
}

proc arrivals {pins} {
  return [pin_values $pins arrival_max_rise]
}

proc slews {pins} {
  return [pin_values $pins slew_max_rise]
}

# total excess over the limit, latest and earliest arrival, and worst slew, in ns, from the values on
# the extraction and the change of the placement estimate since the start
proc late_measure {pins limit extracted estimated} {
  lassign $extracted extracted_arrivals extracted_slews
  lassign $estimated estimated_arrivals estimated_slews
  set excess 0.0
  set latest -Inf
  set earliest Inf
  set worst_slew 0.0
  foreach arrival $extracted_arrivals before $estimated_arrivals now [arrivals $pins] \
    slew $extracted_slews slew_before $estimated_slews slew_now [slews $pins] {
    if {"NaN" in [list $arrival $before $now $slew $slew_before $slew_now]} continue
    set arrival [expr {$arrival + $now - $before}]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    set worst_slew [expr {max($worst_slew, $slew + $slew_now - $slew_before)}]
    if {$arrival > $limit} {
      set excess [expr {$excess + $arrival - $limit}]
    }
  }
  return [list $excess $latest $earliest $worst_slew]
}

# The goal is nominal, so the derates are off while the tree is measured.
proc late_insertion {} {
  unset_timing_derate
  set latest [tcl::mathfunc::max {*}[lsearch -all -inline -not [arrivals [late_clock_pins]] NaN]]
  uplevel #0 {source flow/tree_constraints.tcl}
  return $latest
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# a clock cell's input or output pin, under the names of buffers and gates
proc clock_pin {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  return [clock_pin $inst {A CLK}]
}

proc clock_output {inst} {
  return [clock_pin $inst {X GCLK}]
}

proc branch_loads {inst} {
  set loads {}
  foreach iterm [[[clock_output $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads $iterm
  }
  return $loads
}

proc pin_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc centroid_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_position $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# The loads are halved along the longer side of their box. The far half gets a buffer of the same
# cell at its centroid on the branch's input net, and the branch moves to the near half's centroid.
# Returns what undo_split needs.
proc split_branch {inst} {
  set loads {}
  foreach iterm [branch_loads $inst] {
    lappend loads [list $iterm {*}[pin_position $iterm]]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  set near [lmap load [lrange $loads 0 [expr {$half - 1}]] {lindex $load 0}]
  set far [lmap load [lrange $loads $half end] {lindex $load 0}]

  set name [$inst getName]_late
  set location [$inst getLocation]
  lassign [centroid_of $far] x y
  clock_buffer $name [[$inst getMaster] getName] $x $y [[clock_input $inst] getNet] $far
  # SPEF cannot tell a net from a cell of the same name.
  [[ord::get_db_block] findNet $name] rename ${name}_net
  lassign [centroid_of $near] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  return [list $inst $location $name $far]
}

proc undo_split {undo} {
  lassign $undo inst location name far
  set block [ord::get_db_block]
  set net [[clock_output $inst] getNet]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  set extra [$block findInst $name]
  set extra_net [$block findNet ${name}_net]
  foreach iterm [$extra getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $extra
  odb::dbNet_destroy $extra_net
  $inst setLocation {*}$location
}

# A buffer alone on its input net is taken out, and its loads join that net. Returns what
# undo_take_out needs.
proc take_out_branch {inst} {
  set input [[clock_input $inst] getNet]
  set output [[clock_output $inst] getNet]
  set moved {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend moved $iterm
    }
  }
  set undo [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$output getName] $input $moved]
  foreach iterm $moved {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $moved {
    $iterm connect $input
  }
  return $undo
}

proc undo_take_out {undo} {
  lassign $undo name master location net_name input moved
  lassign $location x y
  clock_buffer $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $input $moved
  if {$net_name ne $name} {
    [[ord::get_db_block] findNet $name] rename $net_name
  }
}

proc alone_on_input {inst} {
  set loads 0
  foreach iterm [[[clock_input $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
    incr loads
  }
  return [expr {$loads == 1 && [driver_of [clock_input $inst]] ne ""}]
}

# candidates on the way from each late sink to its port, with the number of late sinks behind each:
# clock gates below the strongest cell of their kind, buffers alone on their input net, and buffers
# with many loads above the leaf (in a trial on signoff-12's tree, no split of a leaf lowered the
# excess)
proc late_candidates {pins limit arrivals} {
  global late_split_fanout
  set behind [dict create]
  foreach pin $pins arrival $arrivals {
    if {$arrival eq "NaN" || $arrival <= $limit} continue
    set inst [driver_of [sta::sta_to_db_pin $pin]]
    set leaf $inst
    while {$inst ne ""} {
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[regexp {^sky130_fd_sc_hd__s?dlclkp_[12]$} $master]} {
        dict incr behind "$name gate"
      } elseif {[regexp {__(clkbuf|buf)_} $master]} {
        if {[alone_on_input $inst]} {
          dict incr behind "$name take_out"
        }
        if {$inst ne $leaf && [llength [branch_loads $inst]] >= $late_split_fanout} {
          dict incr behind "$name split"
        }
      }
      set input [clock_input $inst]
      if {$input eq ""} break
      set inst [driver_of $input]
    }
  }
  return [lsort -integer -decreasing -stride 2 -index 1 $behind]
}

proc late_clock_fix {} {
  global late_insertion_target late_margin late_skew_bound late_slew_bound work
  set block [ord::get_db_block]
  set limit [expr {$late_insertion_target - $late_margin}]
  set pins [late_clock_pins]
  unset_timing_derate
  set extracted [list [arrivals $pins] [slews $pins]]
  estimate_parasitics -placement
  set estimated [list [arrivals $pins] [slews $pins]]
  lassign [late_measure $pins $limit $extracted $estimated] excess latest earliest worst_slew
  puts [format "late clock: limit %.3f ns, on the extraction excess %.3f ns, insertion %.3f ns, skew %.3f ns,\
    worst sink slew %.3f ns" $limit $excess $latest [expr {$latest - $earliest}] $worst_slew]

  # A change can help only after another one (a gate taken out before its own gate is resized), so the
  # candidates are gone through twice, the second time on the arrivals that the first round leaves.
  set kept 0
  set tried 0
  set arrivals [lindex $extracted 0]
  for {set round 1} {$round <= 2} {incr round} {
    set kept_before $kept
    foreach {candidate count} [late_candidates $pins $limit $arrivals] {
      lassign $candidate name action
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {$action eq "take_out" && ![alone_on_input $inst]} continue
      incr tried
      switch $action {
        gate {
          regexp {^(sky130_fd_sc_hd__s?dlclkp)_[12]$} $master -> kind
          replace_cell [get_cells $name] ${kind}_4
          set undo [list replace_cell [get_cells $name] $master]
          set change "$master to ${kind}_4"
        }
        take_out {
          set undo [list undo_take_out [take_out_branch $inst]]
          set change "taken out"
        }
        split {
          set undo [list undo_split [split_branch $inst]]
          set change "split"
        }
      }
      estimate_parasitics -placement
      lassign [late_measure $pins $limit $extracted $estimated] new_excess new_latest new_earliest new_slew
      set verdict undone
      if {$new_excess < $excess - 0.001 && $new_latest <= $latest + 0.001
          && $new_latest - $new_earliest <= max($late_skew_bound, $latest - $earliest)
          && $new_slew <= max($late_slew_bound, $worst_slew)} {
        set verdict kept
      }
      puts [format "late clock: %s %s (%d late sinks): excess %.3f ns, insertion %.3f ns, worst slew %.3f ns, %s" \
        $name $change $count $new_excess $new_latest $new_slew $verdict]
      if {$verdict eq "kept"} {
        set excess $new_excess
        set latest $new_latest
        set earliest $new_earliest
        set worst_slew $new_slew
        incr kept
      } else {
        {*}$undo
        estimate_parasitics -placement
      }
    }
    if {$kept == $kept_before} break
    set arrivals [lmap arrival [lindex $extracted 0] before [lindex $estimated 0] now [arrivals $pins] {
      expr {"NaN" in [list $arrival $before $now] ? "NaN" : $arrival + $now - $before}
    }]
  }
  puts [format "late clock: %d of %d changes kept, excess %.3f ns, insertion %.3f ns" \
    $kept $tried $excess $latest]

  # The repair after this reads the extraction again, with the placement estimate under it.
  foreach corner {slow fast} {
    read_spef -corner $corner $work/$corner.spef
  }
  uplevel #0 {source flow/tree_constraints.tcl}
}
