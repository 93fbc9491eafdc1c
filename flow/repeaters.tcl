# Repeaters on long nets, spaced along paths round the SRAMs, sourced by the route stages after read_db
set block [ord::get_db_block]

# signal nets with a pin over the slew or capacitance limit
proc electrical_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  foreach net [sram_output_nets] {
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# the driver's pin centre and that of its farthest load, in database units
proc net_ends {net} {
  set driver ""
  set far ""
  set farthest -1
  set sinks {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver $point
      set driver_iterm $iterm
    } else {
      lappend sinks $point
    }
  }
  if {$driver eq ""} {
    return {}
  }
  foreach sink $sinks {
    set distance [expr {abs([lindex $sink 0] - [lindex $driver 0]) + abs([lindex $sink 1] - [lindex $driver 1])}]
    if {$distance > $farthest} {
      set farthest $distance
      set far $sink
    }
  }
  return [list $driver $far $farthest [[[$driver_iterm getInst] getMaster] isBlock]]
}

# SRAM outputs near their load limit
# The SRAM models give every data output a max_capacitance of 27.56 fF. Sign-off judged one at 27.77 fF
# (run record signoff-5). On this stage's own extraction the net had the same 27.59 to 27.77 fF, yet
# the timer listed no violator and counted none; only its worst-pin report named the pin. The stage
# therefore measures each SRAM output net itself and takes one above 90% of the limit as a miss, which
# the long-net loop below cuts with a buffer at the pin.
set sram_output_cap_limit 27.56e-15
set sram_output_cap_share 0.9
proc sram_output_nets {} {
  global sram_output_cap_limit sram_output_cap_share
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set cap [[sta::find_net [$net getName]] capacitance [sta::cmd_scene] max]
      if {$cap > $sram_output_cap_share * $sram_output_cap_limit} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Repeater paths round the SRAMs
# Repeaters spaced on the straight line from driver to load landed inside an SRAM and were legalized to
# its edges, so one piece still spanned the macro: eco-6 ended on a 434 um piece across the SRAM of
# bank (1, odd) with 0.83 ns of slew at ss, after three passes had each added repeaters on the same
# line. The path now runs through the channels: where the line crosses an SRAM, it turns at the corner
# of that SRAM, 20 um out in the channel, that makes the path shortest, and the repeaters are spaced
# along that path.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core_box [$block getCoreArea]
set core_box [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set detour_margin [ord::microns_to_dbu 20.0]
# Pins sit on an SRAM's edge, so a line's first and last few microns inside an outline do not count.
set detour_edge [ord::microns_to_dbu 5.0]

proc inside_macro {x y edge} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 + $edge && $x < $x1 - $edge && $y > $y0 + $edge && $y < $y1 - $edge} {
      return $box
    }
  }
  return {}
}

# the first SRAM that the straight line from a to b runs through, sampled every 2 um
proc blocking_macro {a b} {
  global detour_edge
  lassign $a ax ay
  lassign $b bx by
  set steps [expr {max(1, int((abs($bx - $ax) + abs($by - $ay)) / [ord::microns_to_dbu 2.0]))}]
  for {set i 1} {$i < $steps} {incr i} {
    set x [expr {$ax + ($bx - $ax) * double($i) / $steps}]
    set y [expr {$ay + ($by - $ay) * double($i) / $steps}]
    set box [inside_macro $x $y $detour_edge]
    if {[llength $box]} {
      return $box
    }
  }
  return {}
}

# corner points from a to b that keep out of the SRAMs
proc detour {a b depth} {
  global detour_margin core_box
  set box [blocking_macro $a $b]
  if {![llength $box] || $depth == 0} {
    return [list $a $b]
  }
  lassign $box x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  set best {}
  set best_length 0
  foreach x [list [expr {$x0 - $detour_margin}] [expr {$x1 + $detour_margin}]] {
    foreach y [list [expr {$y0 - $detour_margin}] [expr {$y1 + $detour_margin}]] {
      set x [expr {min(max($x, $cx0), $cx1)}]
      set y [expr {min(max($y, $cy0), $cy1)}]
      if {[llength [inside_macro $x $y 0]] || [list $x $y] eq $a || [list $x $y] eq $b} continue
      set length [expr {hypot($x - [lindex $a 0], $y - [lindex $a 1]) + hypot([lindex $b 0] - $x, [lindex $b 1] - $y)}]
      if {$best eq "" || $length < $best_length} {
        set best [list $x $y]
        set best_length $length
      }
    }
  }
  if {$best eq ""} {
    return [list $a $b]
  }
  set first [detour $a $best [expr {$depth - 1}]]
  set second [detour $best $b [expr {$depth - 1}]]
  return [concat [lrange $first 0 end-1] $second]
}

# Manhattan length of a path, in database units
proc path_length {path} {
  set length 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# the point at a fraction of a path's Manhattan length, in microns
proc path_point {path fraction} {
  set target [expr {$fraction * [path_length $path]}]
  set walked 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $step >= $target || $i == [llength $path] - 1} {
      set t [expr {$step > 0 ? min(1.0, max(0.0, ($target - $walked) / double($step))) : 0.0}]
      return [list [ord::dbu_to_microns [expr {round($x0 + $t * ($x1 - $x0))}]] \
        [ord::dbu_to_microns [expr {round($y0 + $t * ($y1 - $y0))}]]]
    }
    set walked [expr {$walked + $step}]
  }
  lassign [lindex $path end] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set repeater_master sky130_fd_sc_hd__buf_4
set long_net_master sky130_fd_sc_hd__buf_8
set long_net_segment 250.0
# extracted wire capacitance that one buf_8 drives well within the limit at ss: 250 um of the routed
# block's wire at about 0.36 fF/um
set long_net_piece_cap 0.09e-12

# a net whose driver the timer counts in a clock network
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
        return 1
      }
    }
  }
  return 0
}

# Repeaters along the long nets that miss the slew or capacitance limit. On the routed block the
# repair left such nets alone, since its Steiner estimate of them met the limit: inv_16, clkbuf_16
# and buf_12 drivers on 600 to 900 um of routed wire had 1.0 to 2.9 ns of slew at ss (trial of this
# stage on route-1). Each net is cut into pieces of 250 um at most, and a net that an SRAM output
# drives gets a buffer at the pin first.
# The pieces are counted from the routed wire too: a net that detours round the SRAMs carries more
# wire than the distance to its farthest load (eco-5, pass 1: an a32o_4 with 270 um to its load had
# 0.37 pF of extracted wire and 2.2 ns of slew). A net that a logic gate drives gets its first
# repeater beside the gate, so that the gate drives a stub only.
proc long_net_repeaters {nets tag} {
  global long_net_master long_net_segment long_net_piece_cap
  set count 0
  foreach net $nets {
    set ends [net_ends $net]
    if {![llength $ends]} continue
    lassign $ends driver far distance from_macro
    set name [$net getName]
    set path [detour $driver $far 6]
    set length [ord::dbu_to_microns [path_length $path]]
    set wire_cap [[sta::find_net $name] wire_capacitance [sta::cmd_scene] max]
    set pieces [expr {max(int(ceil($length / $long_net_segment)), int(ceil($wire_cap / $long_net_piece_cap)))}]
    # A clock net stays to the clock balance: no repeater goes into a tree.
    set from_gate 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set from_gate [expr {![regexp {__(buf|clkbuf|inv|clkinv)_} [[[$iterm getInst] getMaster] getName]]}]
      } elseif {[regexp -nocase {^(clk|gate)} [[$iterm getMTerm] getName]]} {
        set clock 1
      }
    }
    if {$clock || [clock_net $net]} continue
    set start [expr {$from_macro || $from_gate ? 0 : 1}]
    if {$pieces < 2 && $start} continue
    # Each repeater takes only the loads beyond its own point, so that loads near the driver stay
    # on the first piece. Driving every load from the chain's end put loads next to the driver
    # behind 500 um of wire (bank_odd_data[58] in a first run of this step).
    set current $net
    for {set piece $start} {$piece < max($pieces, 1)} {incr piece} {
      set fraction [expr {double($piece) / max($pieces, 1)}]
      set point [path_point $path $fraction]
      set beyond {}
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) >= $fraction * $distance} {
          lappend beyond [sta::find_pin [$iterm getName]]
        }
      }
      if {![llength $beyond]} break
      insert_buffer -buffer_cell $long_net_master -load_pins $beyond -location $point \
        -buffer_name long_net_repeater -net_name long_net_repeater_net
      set current [[sta::sta_to_db_pin [lindex $beyond 0]] getNet]
      incr count
    }
    puts "$tag: [expr {max($pieces, 1) - $start}] repeaters on $name, [format %.0f $length] um\
      ([expr {[llength $path] - 2}] turns round SRAMs), [format %.3f [expr {$wire_cap * 1e12}]] pF of wire"
  }
  return $count
}
