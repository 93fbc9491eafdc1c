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

# Cells that kept their master and place stay where they are; new and resized cells are legalized
# round them.
proc legalize {masters} {
  set block [ord::get_db_block]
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

# signal nets with a new, moved or resized cell on them, or a pin more or less, and nets that the last
# route left in a DRC violation
proc changed_nets {state counts} {
  global drc_leftover
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $drc_leftover {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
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
set held_routes 0
set drc_leftover {}
proc route_block {tag} {
  detailed_route -output_drc build/flow/reports/${tag}_drc.rpt -droute_end_iter 20 -verbose 1
}

# The technology's routing layer widths and via layers, for flow/held_route.py
proc write_tech_table {path} {
  set file [open $path w]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $file "layer [$layer getName] [$layer getWidth]"
    }
  }
  foreach via [[ord::get_db_tech] getVias] {
    puts $file "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
  }
  close $file
}

# Nets that a DRC report names, from its 'srcs:' lines
proc drc_nets {report} {
  set nets [dict create]
  if {![file exists $report]} { return {} }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} { dict set nets $name 1 }
      }
    }
  }
  close $file
  return [dict keys $nets]
}

# The boxes of a DRC report's violations, in microns, one 'x1 y1 x2 y2' a line; returns their number
proc drc_boxes {report boxes} {
  set count 0
  set out [open $boxes a]
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        puts $out "$x1 $y1 $x2 $y2"
        incr count
      }
    }
    close $file
  }
  close $out
  return $count
}

# The changed nets lose their wires and are routed in a session of their own with every other net
# held (flow/held_route.tcl), for a pass in a session without the router's state (the ECO stage;
# an incremental detailed route in a new session stopped with DRT-1231 in run record eco-1). The
# nets over new and changed cells are let go from the first round, and where a round leaves DRC
# violations the next lets go every net within 5 um, then 15 um, of them. In trials (run record
# signoff-8) the held route stalled with hundreds of violations, so a pass that needs it is
# expected to show them in the stage's log. Returns the number of nets routed.
proc reroute {state counts tag held} {
  global work threads held_routes drc_leftover
  set changed [changed_nets $state $counts]
  if {!$held} {
    return [reroute_in_session $changed $tag]
  }
  if {![llength $changed]} {
    return 0
  }
  set block [ord::get_db_block]
  set file [open $work/changed.txt w]
  foreach net $changed {
    puts $file [$net getName]
    # The held route's session has no timer, so a clock net is marked as one in the DEF and keeps to
    # the clock layers.
    if {[$net getSigType] eq "SIGNAL" && [clock_net $net]} {
      $net setSigType CLOCK
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $file
  global_connect
  write_tech_table $work/tech.txt
  write_def $work/held_in.def
  # A held wire over a new or changed cell can block its pins, so the nets over those cells are let go
  # from the first round on.
  set file [open $work/held_boxes.txt w]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state $name] && [dict get $state $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    set box [$inst getBBox]
    puts $file "[expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]\
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
  }
  close $file
  incr held_routes
  set best {}
  foreach round {1 2 3} margin {0 5000 15000} {
    set log $work/held_route_${held_routes}_$round.log
    exec python3 flow/held_route.py hold $work/held_in.def $work/changed.txt $work/tech.txt \
      $work/held.def $work/routed_$round.txt $work/held_boxes.txt $margin >& $log.hold
    exec env HELD_DEF=$work/held.def HELD_OUT=$work/held_out_$round.def HELD_DRC=$work/held_drc_$round.rpt \
      openroad -no_init -threads $threads -exit flow/held_route.tcl >& $log
    set violations [drc_boxes $work/held_drc_$round.rpt $work/held_boxes.txt]
    puts "$tag: held route [string trim [exec cat $log.hold]] (round $round), $violations DRC violations"
    if {$best eq "" || $violations < [lindex $best 1]} {
      set best [list $round $violations]
    }
    if {!$violations} break
  }
  # The round with the fewest violations stands. Nets left in a violation are routed again in the
  # next pass, which counts them as misses.
  set round [lindex $best 0]
  set drc_leftover {}
  foreach name [drc_nets $work/held_drc_$round.rpt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend drc_leftover $name
    }
  }
  puts "$tag: round $round stands, [lindex $best 1] DRC violations on [llength $drc_leftover] nets"
  exec python3 flow/held_route.py take $work/held_out_$round.def $work/routed_$round.txt $work/held_nets.def
  set file [open $work/routed_$round.txt]
  set routed [split [string trim [read $file]] \n]
  close $file
  foreach name $routed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_def -incremental $work/held_nets.def
  return [llength $routed]
}

# The changed nets lose their wires and are routed again in this session, global route first: the
# router moves other nets' wires where it needs to.
proc reroute_in_session {changed tag} {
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

proc cell_masters {state} {
  set masters [dict create]
  dict for {name cell} $state {
    dict set masters $name [lindex $cell 0]
  }
  return $masters
}

# repair passes on the route's own parasitics
# Each pass extracts the routed block and counts slew, capacitance and antenna misses. Diodes go where a
# routed wire breaks the antenna rule, and a net that still breaks it after its diodes gets a repeater.
# Long nets over a limit get repeaters along their path, and the repair takes the rest. The changed
# nets are then routed again (reroute). The first pass runs $first as well, and always runs.
proc repair_passes {tag passes first} {
  global work
  set diode_nets [dict create]
  for {set pass 0} {1} {incr pass} {
    load_extraction $work/pass_$pass.odb
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses [expr {[sta::max_capacitance_violation_count] + [llength [sram_output_nets]]}]
    set antennas [antenna_nets $work/antennas_$pass.rpt]
    puts "$tag: pass $pass on the route's parasitics: $slew_misses slew, $cap_misses capacitance,\
      [llength $antennas] antenna nets, setup [format %.3f [worst_slack -max]],\
      hold [format %.3f [worst_slack -min]], [diode_count] diodes"
    global drc_leftover
    if {[llength $drc_leftover]} {
      puts "$tag: pass $pass, [llength $drc_leftover] nets left in DRC violations by the last route"
    }
    set misses [expr {$slew_misses + $cap_misses + [llength $antennas] + [llength $drc_leftover]}]
    if {$pass == $passes || ($pass > 0 || $first eq "") && $misses == 0} break
    # A pass costs a route of much of the block, so the passes stop once a pass has left as many
    # misses as the one before it.
    if {$pass > 1 && $misses >= $last_misses} {
      puts "$tag: pass $pass leaves $misses misses, as many as or more than the pass before; the passes stop"
      break
    }
    set last_misses $misses

    # In the detailed route stage every pass routes in the stage's own session, where the router may
    # move other wires. A held route stalled in trials of the first and second passes (run record
    # signoff-8: 1,229 violations left of the first pass's route, 553 and then about 400 of the
    # second's, against 1 in-session), so it serves only where no session holds the router's
    # state: the ECO stage.
    set held [expr {![info exists ::routed_in_session]}]
    set state [cell_state]
    set counts [pin_counts]
    set again {}
    foreach name $antennas {
      if {[dict exists $diode_nets $name]} { lappend again $name } else { dict set diode_nets $name 1 }
    }
    if {[llength $antennas] > [llength $again]} {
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
    if {!$held} {
      global_route -start_incremental
    }
    antenna_repeaters $again $tag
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
    legalize [cell_masters $state]
    puts "$tag: pass $pass, [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $state]}] cells more"
    if {![reroute $state $counts $tag $held]} {
      puts "$tag: pass $pass changes nothing"
      break
    }
  }
}
