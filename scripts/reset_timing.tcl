# Recovery and removal by reset domain, for one mode and corner

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc microns {dbu} {
  return [format %.1f [ord::dbu_to_microns $dbu]]
}

source scripts/signoff_session.tcl
set mode [setting RESET_MODE ""]
set corner [setting RESET_CORNER ""]
set database [setting RESET_DB build/flow/final.odb]
set parasitics [setting RESET_SPEF_DIR build/signoff/screechowl_tdf/parasitics]
set title "reset_timing $mode $corner"
if {![load_session $mode $corner $database $parasitics [setting RESET_EXTRA_SDC ""]]} {
  finish $title
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
puts "reset_timing: mode $mode, corner $corner, database $database, parasitics $parasitics/$corner.spef"

# reset pins
# A pin is a reset pin when its cell has recovery or removal arcs on it, and the clock pin of
# those arcs names its register's clock.
set async_ports {}
set named_resets {}
set reset_pins {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} continue
  set key [$cell name]
  if {![dict exists $async_ports $key]} {
    set found {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] in {recovery removal}} {
        dict set found [[$arc_set to] name] [[$arc_set from] name]
      }
    }
    dict set async_ports $key $found
  }
  dict for {port clock_port} [dict get $async_ports $key] {
    set pin [sta::find_pin "[get_full_name $instance]/$port"]
    dict set reset_pins $pin [sta::find_pin "[get_full_name $instance]/$clock_port"]
  }
  # A set or clear pin without recovery and removal arcs would never be timed.
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[regexp {^(SET|RESET|CLR|PRE)(_B|N)?$} [$port name]] && ![dict exists [dict get $async_ports $key] [$port name]]} {
      dict set named_resets "[get_full_name $instance]/[$port name]" $key
    }
  }
  $iterator finish
}
result reset_arcs [expr {![dict size $named_resets]}] \
  "[dict size $named_resets] set or clear pins on cells without recovery and removal arcs [lrange [dict keys $named_resets] 0 4]"

# domains by the register's clock
set domains {core {clk_core clk_cfg} port0 clk_p0 port1 clk_p1 port2 clk_p2 port3 clk_p3}
set synchronizers {core u_core_reset port0 g_port?0?.u_reset port1 g_port?1?.u_reset port2 g_port?2?.u_reset
  port3 g_port?3?.u_reset}
foreach domain [dict keys $domains] {
  set domain_pins($domain) {}
}
set stray {}
dict for {pin clock_pin} $reset_pins {
  set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {sta::get_full_name $clock}]]
  set owner ""
  dict for {domain names} $domains {
    if {[llength $clocks] && [llength [lmap clock $clocks {if {$clock ni $names} continue; set clock}]] == [llength $clocks]} {
      set owner $domain
    }
  }
  if {$owner eq ""} {
    lappend stray "[get_full_name $pin] ([join $clocks ,])"
    continue
  }
  lappend domain_pins($owner) $pin
}
result domains [expr {![llength $stray]}] "[llength $stray] reset pins on registers outside one domain's clocks [lrange $stray 0 4]"

# checks at each reset pin
set reset_ports {}
foreach port [get_ports {rst_n port_rst_n[*]}] {
  dict set reset_ports [get_full_name $port] 1
}
foreach side {max min} {
  set ends($side) {}
  foreach path_end [sta::find_timing_paths -path_delay $side -to [dict keys $reset_pins] -group_path_count 100000000 \
    -endpoint_path_count 1] {
    set pin [$path_end pin]
    set slack [$path_end slack]
    if {[dict exists $ends($side) $pin] && [lindex [dict get $ends($side) $pin] 0] <= $slack} continue
    set start [get_full_name [get_property $path_end startpoint]]
    dict set ends($side) $pin [list $slack $start]
  }
}

proc driver_pin {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  set iterator [$net pin_iterator]
  set driver ""
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver]} {
      set driver $other
      break
    }
  }
  $iterator finish
  if {$driver eq ""} {
    set port [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
    if {$port ne ""} {
      set driver [sta::get_port_pin_error pin $port]
    }
  }
  return $driver
}

# The root of a pin's reset tree is the first driver that is not a buffer or inverter.
proc tree_path {pin} {
  set buffers {}
  set driver [driver_pin $pin]
  while {$driver ne "" && ![$driver is_top_level_port]} {
    set cell [[$driver instance] liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} break
    lappend buffers [$driver instance]
    set input ""
    set iterator [[$driver instance] pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[sta::pin_direction $other] eq "input"} {
        set input $other
      }
    }
    $iterator finish
    if {$input eq ""} break
    set driver [driver_pin $input]
  }
  return [list $driver $buffers]
}

# sixths of the die, three across and two high
set die [[ord::get_db_block] getDieArea]
proc region {x y} {
  global die
  set across [expr {min(2, 3 * ($x - [$die xMin]) / [$die dx])}]
  set high [expr {min(1, 2 * ($y - [$die yMin]) / [$die dy])}]
  return "[lindex {south north} $high]-[lindex {west middle east} $across]"
}

proc location {instance} {
  lassign [[sta::sta_to_db_inst $instance] getLocation] x y
  return "([microns $x], [microns $y])"
}

# figures per domain
set removal_pins {}
foreach domain [dict keys $domains] {
  set pins $domain_pins($domain)
  set constant 0
  set recovery {}
  set removal {}
  set untimed {}
  set bound_only 0
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr constant
      continue
    }
    if {![dict exists $ends(max) $pin]} {
      lappend untimed "[get_full_name $pin] (no recovery check)"
      continue
    }
    lassign [dict get $ends(max) $pin] slack start
    lappend recovery [list $slack "[get_full_name $pin] from $start" $start]
    if {[dict exists $ends(min) $pin]} {
      lassign [dict get $ends(min) $pin] removal_slack removal_start
      lappend removal [list $removal_slack "[get_full_name $pin] from $removal_start"]
      dict set removal_pins "[get_full_name $pin] from $removal_start" $pin
    } elseif {[dict exists $reset_ports $start]} {
      # The SDC bounds the raw reset ports and sets no hold check from them.
      incr bound_only
    } else {
      lappend untimed "[get_full_name $pin] (no removal check, recovery from $start)"
    }
  }
  set recovery [lsort -real -index 0 $recovery]
  set removal [lsort -real -index 0 $removal]
  set clocked [lmap entry $recovery {if {[dict exists $reset_ports [lindex $entry 2]]} continue; set entry}]
  set bounded [lmap entry $recovery {if {![dict exists $reset_ports [lindex $entry 2]]} continue; set entry}]
  puts "domain $domain: [llength $pins] reset pins, [llength $recovery] with recovery, [llength $removal] with removal,\
    $bound_only from the reset ports with the bound alone, $constant held constant"
  set figures {}
  foreach {label entries} [list "recovery from the clock" $clocked "recovery from the reset ports" $bounded removal $removal] {
    if {[llength $entries]} {
      puts "domain $domain: worst $label [ns [lindex $entries 0 0]] ns at [lindex $entries 0 1]"
      lappend figures [ns [lindex $entries 0 0]]
    } else {
      puts "domain $domain: worst $label none"
      lappend figures -
    }
  }
  puts "figures $domain [llength $pins] [llength $recovery] [llength $removal] $bound_only $constant [join $figures]"
  result pins_$domain [expr {[llength $pins] > 0}] "[llength $pins] reset pins"
  result timed_$domain [expr {![llength $untimed]}] "[llength $untimed] reset pins untimed [lrange $untimed 0 4]"
  set worst_removal_pin($domain) [expr {[llength $removal] ? [dict get $removal_pins [lindex $removal 0 1]] : ""}]
}

# reset trees
# Pins are grouped by their tree's root driver, and the buffers between root and pin are counted.
set tree_nets {}
foreach domain [dict keys $domains] {
  set roots {}
  foreach pin $domain_pins($domain) {
    lassign [tree_path $pin] driver buffers
    set root [expr {$driver eq "" ? "undriven" : [get_full_name $driver]}]
    set root_driver($root) $driver
    dict lappend roots $root [list $pin $buffers]
  }
  set synchronized 0
  dict for {root entries} $roots {
    set buffers {}
    set levels 0
    foreach entry $entries {
      lassign $entry pin path
      set levels [expr {max($levels, [llength $path])}]
      foreach buffer $path {
        dict set buffers $buffer 1
        set net [[lindex [get_pins -of_objects $buffer -filter "direction == output"] 0] net]
        dict set tree_nets [get_full_name $net] $net
      }
      dict set tree_nets [get_full_name [$pin net]] [$pin net]
    }
    set where ""
    if {[dict size $buffers]} {
      set xs {}
      set ys {}
      set sides {}
      foreach buffer [dict keys $buffers] {
        lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
        lappend xs $x
        lappend ys $y
        dict incr sides [region $x $y]
      }
      set where ", buffers from ([microns [tcl::mathfunc::min {*}$xs]], [microns [tcl::mathfunc::min {*}$ys]]) to\
        ([microns [tcl::mathfunc::max {*}$xs]], [microns [tcl::mathfunc::max {*}$ys]]) um,\
        [join [lmap {side count} [lsort -stride 2 -index 1 -integer -decreasing $sides] {set side "$count $side"}] {, }]"
    }
    set source $root
    set root_pin $root_driver($root)
    if {$root_pin ne "" && ![$root_pin is_top_level_port]} {
      set instance [$root_pin instance]
      set net [get_full_name [$root_pin net]]
      set source "$root ([[$instance liberty_cell] name] at [location $instance] um, net $net)"
      # the synchronizer's last stage ahead of the root, through buffers
      set iterator [$instance pin_iterator]
      while {[$iterator has_next]} {
        set input [$iterator next]
        if {[sta::pin_direction $input] ne "input"} continue
        set from [lindex [tree_path $input] 0]
        if {$from ne "" && ![$from is_top_level_port] && [string match "[dict get $synchronizers $domain].sync_q*" \
          [string map {\\ {}} [get_full_name [$from instance]]]]} {
          set synchronized 1
          set source "$source, fed by [get_full_name $from]"
        }
      }
      $iterator finish
    }
    puts "tree $domain: [llength $entries] pins from $source, [dict size $buffers] buffers in $levels levels$where"
  }
  result synchronizer_$domain $synchronized "reset tree from [string map {? {}} [dict get $synchronizers $domain]].sync_q"
}

# parasitics on the reset trees
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  result parasitics 0 "cannot read report_parasitic_annotation"
} else {
  set tree_pins {}
  dict for {name net} $tree_nets {
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      dict set tree_pins [string map {\\ {}} [get_full_name [$iterator next]]] $name
    }
    $iterator finish
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {[dict exists $tree_pins $name]} {
      dict set unannotated [dict get $tree_pins $name] 1
    }
  }
  result parasitics [expr {![dict size $unannotated]}] "[dict size $unannotated] of [dict size $tree_nets] reset tree nets\
    without parasitics [lrange [dict keys $unannotated] 0 4]"
}

# worst removal path of each domain
foreach domain [dict keys $domains] {
  puts "removal path $domain:"
  if {$worst_removal_pin($domain) eq ""} {
    puts "  no removal check"
    continue
  }
  report_checks -path_delay min -to $worst_removal_pin($domain) -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
}

finish $title
