# Repair on a routed block's own extraction, with incremental routes of the changed nets, sourced by the
# detailed route and ECO stages after read_db and the constraints; $work is the stage's scratch folder
source flow/repeaters.tcl
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $work build/flow/reports

# Parasitics of the routed database, max rules for the slow corner and min for the fast one, each in
# a session of its own.
proc extract {db} {
  global work threads
  foreach {corner rules} {slow max fast min} {
    exec env EXTRACT_DB=$db EXTRACT_RULES=$rules EXTRACT_SPEF=$work/$corner.spef \
      openroad -no_init -threads $threads -exit flow/extract.tcl >& $work/extract_$corner.log
  }
}

# The trunk's buffers and their output nets share names (cfg_center), which SPEF cannot tell apart, so
# such a net takes a suffix. Names change, no wire does.
proc rename_clashes {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}

# The repair reads a placement estimate with the extraction over it, so that nets which it adds or
# changes are estimated from their pins. Without it they had no wire at all: a first ECO run put
# clkbuf_1 repeaters on long nets, which after routing had 2.8 ns of slew and cost 2 ns of setup (run
# record eco-1).
proc load_extraction {db} {
  global work
  write_db $db
  extract $db
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $work/$corner.spef
  }
}

# Cells that kept their master and place stay where they are; new, moved and resized cells are
# legalized round them. $state is from cell_state.
proc legalize {state} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $state $name]
        && [lrange [dict get $state $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc antenna_nets {report} {
  check_antennas -report_file $report
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $file
  return $nets
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc pin_counts {} {
  set counts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set counts [$net getName] [llength [$net getITerms]]
  }
  return $counts
}

# signal nets with a new, moved or resized cell on them, or a pin more or less
proc changed_nets {state counts} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state $name]} {
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {[dict get $state $name] eq $now} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $counts $name] || [dict get $counts $name] != [llength [$net getITerms]]} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}


proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { incr count }
  }
  return $count
}

# Each detailed route after a change runs the router's passes over much of the block again (26,249
# violations at its first iteration after 2,113 diodes, and 30 minutes), so every change of a pass
# goes in before one route.
proc route_block {tag} {
  detailed_route -output_drc build/flow/reports/${tag}_drc.rpt -droute_end_iter 20 -verbose 1
}

# The changed nets lose their wires and are routed again, global route first. Returns their number.
proc reroute {state counts tag} {
  set changed [changed_nets $state $counts]
  if {![llength $changed]} {
    global_route -end_incremental
    return 0
  }
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$tag: [llength $changed] nets routed again"
  global_route -end_incremental -congestion_iterations 20 -allow_congestion
  global_connect
  route_block $tag
  return [llength $changed]
}

# repair passes on the route's own parasitics
# Each pass extracts the routed block and counts slew, capacitance and antenna misses. Diodes go where a
# routed wire breaks the antenna rule, also on a net that still breaks it after earlier diodes.
# Long nets over a limit get repeaters along their path, and the repair takes the rest. The changed
# nets are then routed again in the same session: a detailed route of changed nets in a new session
# stopped with DRT-1231 on unchanged pins (run record eco-1). The first pass runs $first as well, and
# always runs. Violations that the last route left are routed again at the end.
proc repair_passes {tag passes first} {
  global work
  set diode_nets [dict create]
  set routed 0
  for {set pass 0} {1} {incr pass} {
    load_extraction $work/pass_$pass.odb
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses [expr {[sta::max_capacitance_violation_count] + [llength [sram_output_nets]]}]
    set antennas [antenna_nets $work/antennas_$pass.rpt]
    puts "$tag: pass $pass on the route's parasitics: $slew_misses slew, $cap_misses capacitance,\
      [llength $antennas] antenna nets, setup [format %.3f [worst_slack -max]],\
      hold [format %.3f [worst_slack -min]], [diode_count] diodes"
    set misses [expr {$slew_misses + $cap_misses + [llength $antennas]}]
    if {$pass == $passes || ($pass > 0 || $first eq "") && $misses == 0} break
    # A pass costs a route of much of the block, so the passes stop once a pass has left as many
    # misses as the one before it.
    if {$pass > 1 && $misses >= $last_misses} {
      puts "$tag: pass $pass leaves $misses misses, as many as or more than the pass before; the passes stop"
      break
    }
    set last_misses $misses

    set state [cell_state]
    set counts [pin_counts]
    set again 0
    foreach name $antennas {
      if {[dict exists $diode_nets $name]} { incr again } else { dict set diode_nets $name 1 }
    }
    # A net that breaks the rule again after its diodes gets more diodes, as a new one does. Pass 1 of
    # signoff-7's second run put a repeater halfway along each such net instead: 23 of pass 2's 52
    # antenna nets were those repeaters' nets (a repeater's input is a new small gate at the end of
    # half the wire), and pass 2's route stalled beside the SRAM where several of them stood (run
    # record signoff-8).
    if {[llength $antennas]} {
      puts "$tag: pass $pass, $again of [llength $antennas] antenna nets had diodes from an earlier pass"
      set before [diode_count]
      repair_antennas sky130_fd_sc_hd__diode_2 -allow_congestion
      global_connect
      puts "$tag: pass $pass, [expr {[diode_count] - $before}] diodes, [diode_count] in all"
      # The diodes leave the estimate inconsistent, and the next insert_buffer stopped with EST-0104 (run
      # record route-5), so the estimate and the extraction are read again.
      estimate_parasitics -placement
      foreach corner {slow fast} {
        read_spef -corner $corner $work/$corner.spef
      }
    }
    global_route -start_incremental
    if {$pass == 0 && $first ne ""} {
      uplevel #0 $first
    } else {
      long_net_repeaters [electrical_nets] $tag
      repair_design -slew_margin 20 -cap_margin 20
      # The timing repair of a later pass stopped a first run with GRT-0703 (run record signoff-7), so
      # an error there is logged and the pass goes on; the next pass's extraction judges the result.
      if {[worst_slack -max] < 0 && [catch {repair_timing -setup -setup_margin 0.05} message]} {
        puts "$tag: pass $pass, setup repair stopped: $message"
      }
      if {[worst_slack -min] < 0 && [catch {repair_timing -hold -hold_margin 0.02} message]} {
        puts "$tag: pass $pass, hold repair stopped: $message"
      }
    }
    legalize $state
    puts "$tag: pass $pass, [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $state]}] cells more"
    if {![reroute $state $counts $tag]} {
      puts "$tag: pass $pass changes nothing"
      break
    }
    set routed 1
  }
  if {$routed} {
    clean_route $tag
  }
}

# Violations that a route left, from its report: their number and the signal nets that they name.
proc route_violations {tag} {
  set block [ord::get_db_block]
  set count 0
  set nets [dict create]
  set file [open build/flow/reports/${tag}_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach source [regexp -all -inline {net:\S+} $line] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $file
  return [list $count [dict values $nets]]
}

# The passes end once the extraction finds no miss, but the route before that may have left
# violations: signoff-7's pass 1 route ended with one short after its 20 iterations. The nets that the
# violations name lose their wires and are routed again, twice at most.
proc clean_route {tag} {
  for {set round 0} {$round < 2} {incr round} {
    lassign [route_violations $tag] count nets
    if {$count == 0} {
      puts "$tag: the last route left no violation"
      return
    }
    puts "$tag: the last route left $count violations on [llength $nets] nets, which are routed again"
    global_route -start_incremental
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -congestion_iterations 20 -allow_congestion
    route_block $tag
  }
  puts "$tag: the last route left [lindex [route_violations $tag] 0] violations"
}
