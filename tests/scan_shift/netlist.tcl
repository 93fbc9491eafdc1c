# Netlist and scan chain trace for the shift simulation
read_db $::env(SCAN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set folder $::env(SCAN_FOLDER)

# netlist without physical-only cells
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(tap|fill|decap|diode)\w*$} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/netlist.v

proc is_flop {inst} {
  return [regexp {__s?e?df\w+$} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

# Buffers pass a link unchanged, inverters flip it.
proc link_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clk)?inv(lp)?_\d+$|__bufinv_\d+$} $master]} { return invert }
  if {[regexp {__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate\w+$|__dlymetal\w+$|__clkdlybuf\w+$} $master]} { return pass }
  return ""
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne ""} {
      return [expr {$inverted ? "~$port" : $port}]
    }
    set term [driver $net]
    if {$term eq "NULL"} break
    set gate [$term getInst]
    set kind [link_kind $gate]
    if {$kind eq "invert"} { set inverted [expr {!$inverted}] }
    if {$kind ne ""} {
      set net [[$gate findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp_\d+$} [[$gate getMaster] getName]]} {
      set net [[$gate findITerm CLK] getNet]
    } else {
      return "through [$gate getName]"
    }
  }
  return none
}

# flow's own chain lengths
set flow_lengths [dict create]
set stitch_log build/flow/logs/stitch.log
if {[file exists $stitch_log]} {
  set log [open $stitch_log]
  foreach line [split [read $log] \n] {
    if {[regexp {^stitch: chain\s+(\d+)\s+\S+\s+(\d+) flops} $line -> index count]} {
      dict set flow_lengths $index $count
    }
  }
  close $log
}

# Each chain is traced back from its scan output, since every net has one driver.
set failures 0
set on_chains [dict create]
set table [open $folder/chains.txt w]
for {set index 0} {$index < 16} {incr index} {
  set chain {}
  set inverted 0
  set problem ""
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  while {1} {
    set port [input_port $net]
    if {$port ne ""} {
      if {$port ne "scan_in\[$index\]"} { set problem "starts at $port" }
      break
    }
    set term [driver $net]
    if {$term eq "NULL"} {
      set problem "net [$net getName] has no driver"
      break
    }
    set inst [$term getInst]
    if {[is_flop $inst] && [$inst findITerm SCD] ne "NULL"} {
      if {[dict exists $on_chains $inst]} {
        set problem "meets [$inst getName] again (chain [dict get $on_chains $inst])"
        break
      }
      dict set on_chains $inst $index
      set chain [linsert $chain 0 $inst]
      if {[[$term getMTerm] getName] eq "Q_N"} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm SCD] getNet]
      if {$net eq "NULL"} {
        set problem "[$inst getName] has an open SCD"
        break
      }
      continue
    }
    set kind [link_kind $inst]
    if {$kind eq ""} {
      set problem "driven by [$inst getName] ([[$inst getMaster] getName]) after [llength $chain] flops from the end"
      break
    }
    if {$kind eq "invert"} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }

  set length [llength $chain]
  set flow_length [expr {[dict exists $flow_lengths $index] ? [dict get $flow_lengths $index] : "none"}]
  set clocks {}
  foreach inst $chain {
    set clock [clock_root $inst]
    if {$clock ni $clocks} { lappend clocks $clock }
  }
  set last [expr {$length ? [string map {\\ {}} [[lindex $chain end] getName]] : "none"}]

  # A broken chain is still shifted at the flow's length, so the simulation shows it too.
  set shift_length $length
  if {$problem ne ""} {
    if {$flow_length ne "none"} { set shift_length $flow_length }
  } elseif {$flow_length eq "none"} {
    set problem "no length from the flow to compare"
  } elseif {$flow_length != $length} {
    set problem "$length flops, $flow_length in the flow's stitch log"
  }
  set traced [expr {$problem eq ""}]
  if {!$traced} { incr failures }
  puts $table "$index $shift_length $inverted $traced"

  puts [format "trace: chain %2d %5d flops (flow %s) %s clock %s last %s" $index $length $flow_length \
    [expr {$inverted ? "inverting" : "not inverting"}] [join $clocks ,] $last]
  if {$problem ne ""} {
    puts "FAIL  chain $index trace: $problem"
  }
  if {[llength $clocks] != 1} {
    puts "note: chain $index mixes clocks [join $clocks ,]"
  }
  if {[string match *meta_q* $last]} {
    puts "note: chain $index ends on a synchronizer first stage"
  }
}
close $table

# every flop on a chain
set flops 0
set missing {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  incr flops
  if {![dict exists $on_chains $inst]} { lappend missing [string map {\\ {}} [$inst getName]] }
}
set chained [dict size $on_chains]
if {$chained == $flops && ![llength $missing]} {
  puts "PASS  flops: $chained on chains, $flops in the netlist"
} else {
  puts "FAIL  flops: $chained on chains, $flops in the netlist, [llength $missing] on none [lrange $missing 0 4]"
  incr failures
}

if {$failures} {
  puts "TRACE FAIL $failures problems"
} else {
  puts "TRACE PASS"
}
