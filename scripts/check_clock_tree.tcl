# Clock tree skew and insertion delay at one corner
source flow/settings.tcl

# targets from the specification's clock section, in ns
set insertion_targets {clk_core 3.5 clk_cfg 3.5 clk_p0 3.0 clk_p1 3.0 clk_p2 3.0 clk_p3 3.0}
set skew_targets {
  core_cfg {{clk_core clk_cfg} 0.6}
  clk_p0 {clk_p0 0.5}
  clk_p1 {clk_p1 0.5}
  clk_p2 {clk_p2 0.5}
  clk_p3 {clk_p3 0.5}
}
set corner_libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast sky130_fd_sc_hd__ff_n40C_1v95
}

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name $detail"
  } else {
    puts "FAIL  $name $detail"
    incr failures
  }
}

proc finish {} {
  global failures corner
  if {$failures} {
    puts "[string trim "check_clock_tree $corner"]: $failures failed"
    exit 1
  }
  puts "check_clock_tree $corner: all passed"
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# inputs
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {![dict exists $corner_libraries $corner]} {
  result corner 0 "CHECK_CORNER is '$corner', not one of [dict keys $corner_libraries]"
  finish
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file readable $database]} {
  result database 0 "cannot read CHECK_DB '$database'"
  finish
}
read_db $database
set library [dict get $corner_libraries $corner]
read_liberty $kit_lib/$library.lib
# The SRAMs have a typical view only, so the same view serves every corner.
foreach macro $srams {
  read_liberty $views/$macro.lib
}

# functional constraints, as sign-off reads them
read_sdc constraints/func.sdc
read_sdc constraints/screechowl_tdf.sdc
# The targets describe the tree itself, so it is measured at the corner's nominal delays.
# The SDC's OCV derates belong to the setup and hold checks.
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics
source $platform/setRC.tcl
set work build/clock_check
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  # Each corner is extracted as the flow and sign-off extract it: the kit's max rules at ss, nom at tt
  # and min at ff, by the flow's own extraction script in a session of its own.
  file mkdir $work
  set rules [dict get {slow max typical nom fast min} $corner]
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  file delete $work/$corner.spef
  if {[catch {exec env EXTRACT_DB=$database EXTRACT_RULES=$rules EXTRACT_SPEF=$work/$corner.spef \
    openroad -no_init -threads $threads -exit flow/extract.tcl >& $work/extract_$corner.log} message]
    || ![file exists $work/$corner.spef]} {
    result extraction 0 "the $rules extraction of $database failed, see $work/extract_$corner.log"
    finish
  }
  read_spef $work/$corner.spef
  set parasitics "extracted from the routed wires of $routed nets with the kit's $rules rules"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, the database has no routed wires"
}
puts "check_clock_tree: corner $corner ($library), database $database"
puts "check_clock_tree: parasitics $parasitics"

# arrivals
sta::find_timing_cmd 1

# Each sink is timed on the edge that it samples on, which is the edge of its setup checks.
# The SRAMs launch their read data on the falling edge but sample on the rising one.
proc sampling_edge {pin} {
  global sampling_edges
  set port [$pin liberty_port]
  set cell [[$port cell] liberty_cell]
  set key "[$cell name]/[$port name]"
  if {![info exists sampling_edges($key)]} {
    set sampling_edges($key) ""
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "setup" && [[$arc_set from] name] eq [$port name]} {
        set sampling_edges($key) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $sampling_edges($key)
}

# latest arrival from the clock's own port, and the buffers and inverters on the way
proc sink_latency {pin source} {
  set edge [sampling_edge $pin]
  if {$edge eq ""} {
    return {}
  }
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    set start [$path start_path]
    if {[$start pin] ne $source} continue
    set latency [expr {[$path arrival] - [$start arrival]}]
    if {[llength $found] && $latency <= [lindex $found 0]} continue
    set buffers 0
    foreach stage [$path pins] {
      if {![$stage is_driver] || [$stage is_top_level_port]} continue
      set cell [[[$stage liberty_port] cell] liberty_cell]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        incr buffers
      }
    }
    set found [list $latency $buffers]
  }
  $paths finish
  return $found
}

# sinks: register and SRAM clock pins, which leave out the clock gates
set clocked {}
foreach clock [dict keys $insertion_targets] {
  set source [lindex [[get_clocks $clock] sources] 0]
  set latencies($clock) {}
  set untimed($clock) 0
  set bare($clock) 0
  set depths($clock) {}
  set memories($clock) 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set clocked $pin 1
    if {[get_property [$pin instance] ref_name] in $srams} {
      incr memories($clock)
    }
    set found [sink_latency $pin $source]
    if {![llength $found]} {
      incr untimed($clock)
      continue
    }
    lassign $found latency depth
    lappend latencies($clock) [list $latency [get_full_name $pin]]
    lappend depths($clock) $depth
    if {!$depth} {
      incr bare($clock)
    }
  }
  set latencies($clock) [lsort -real -index 0 $latencies($clock)]
}

# figures per clock
foreach clock [dict keys $insertion_targets] {
  set count [llength $latencies($clock)]
  if {!$count} {
    puts "$clock: no sinks"
    continue
  }
  lassign [lindex $latencies($clock) 0] earliest earliest_pin
  lassign [lindex $latencies($clock) end] latest latest_pin
  set total [tcl::mathop::+ {*}[lmap entry $latencies($clock) {lindex $entry 0}]]
  puts "$clock: $count sinks ($memories($clock) on SRAMs), latency min [ns $earliest] max [ns $latest] mean [ns [expr {$total / $count}]] ns,\
    skew [ns [expr {$latest - $earliest}]] ns"
  puts "$clock: latest $latest_pin, earliest $earliest_pin"
}

# sinks and tree
set built {}
foreach clock [dict keys $insertion_targets] {
  set count [llength $latencies($clock)]
  result sinks_$clock [expr {$count && !$untimed($clock)}] "$count timed, $untimed($clock) without an arrival from $clock"
  if {!$count} continue
  if {$bare($clock)} {
    result tree_$clock 0 "no clock tree: $bare($clock) sinks have no buffer between $clock and their pin"
  } else {
    result tree_$clock 1 "every sink behind [tcl::mathfunc::min {*}$depths($clock)] to [tcl::mathfunc::max {*}$depths($clock)] buffers"
    lappend built $clock
  }
}
set registers [all_registers -clock_pins]
set unclocked 0
foreach pin $registers {
  if {![dict exists $clocked $pin]} {
    incr unclocked
  }
}
result clocked [expr {!$unclocked}] "$unclocked of [llength $registers] register and SRAM clock pins reached by none of the clocks"

# insertion delay
foreach {clock target} $insertion_targets {
  if {$clock ni $built} continue
  set latest [lindex $latencies($clock) end 0]
  result insertion_$clock [expr {$latest <= $target * 1e-9}] "[ns $latest] ns, target $target"
}

# skew
foreach {name group} $skew_targets {
  lassign $group clocks target
  set measured 1
  foreach clock $clocks {
    if {$clock ni $built} {
      set measured 0
    }
  }
  if {!$measured} continue
  set sinks [lsort -real -index 0 [concat {*}[lmap clock $clocks {set latencies($clock)}]]]
  lassign [lindex $sinks 0] earliest earliest_pin
  lassign [lindex $sinks end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  result skew_$name [expr {$skew <= $target * 1e-9}] "[ns $skew] ns, target $target, from $earliest_pin to $latest_pin"
}

finish
