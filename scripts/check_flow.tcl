# Flow checks on a placed database: constraints, macros and supplies
source flow/settings.tcl
read_db $::env(CHECK_DB)

# the slow corner, and a mode's constraints as sign-off reads them
read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $srams {
  read_liberty $views/$macro.lib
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

# Each check runs on its own, and one that cannot read what it needs fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "cannot check: $message"
  }
}

# constraints of the mode given
set mode $::env(CHECK_MODE)
read_sdc constraints/$mode.sdc
read_sdc constraints/screechowl_tdf.sdc
set block [ord::get_db_block]
# An extra constraint file, for the failing cases only.
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
result clocks_$mode [check_setup -multiple_clock -no_clock -loops -generated_clocks] "clocks and loops"

# Unconstrained endpoints. The functional mode false-paths the scan inputs, so the scan input pin that
# each scan_in port drives (through buffers only) is an endpoint with no path. Every other endpoint has
# a constraint.
check unconstrained_$mode {
  set from_scan_in {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} { lappend nets [$out getNet] }
          }
        } else {
          lappend from_scan_in [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  sta::with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
  set count 0
  set ends {}
  foreach line [split $listing "\n"] {
    if {$line eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} continue
    if {![regexp {^  (\S+)$} $line -> pin]} { error "unparsed line: $line" }
    lappend ends $pin
  }
  if {[llength $ends] != $count} { error "[llength $ends] endpoints listed, $count counted" }
  set others {}
  foreach pin $ends {
    if {$mode ne "func" || [lsearch -exact $from_scan_in $pin] < 0} { lappend others $pin }
  }
  result unconstrained_$mode [expr {![llength $others]}] \
    "[llength $ends] unconstrained endpoints, [expr {[llength $ends] - [llength $others]}] driven by scan_in [lrange $others 0 4]"
}

# AXI input to AXI output
# Every AXI output is registered, because the two 12.6 ns budgets add up to more than the 25.16 ns period.
check axi_feedthrough {
  set inputs [get_ports axi_* -filter "direction == input"]
  set outputs [get_ports axi_* -filter "direction == output"]
  if {![llength $inputs] || ![llength $outputs]} { error "no AXI ports" }
  set paths {}
  foreach end [find_timing_paths -from $inputs -to $outputs -unconstrained -group_path_count 100 -endpoint_path_count 1] {
    lappend paths "[get_full_name [lindex [[$end path] pins] end]] to [get_full_name [$end pin]]"
  }
  result axi_feedthrough [expr {![llength $paths]}] \
    "$mode mode, [llength $paths] paths from [llength $inputs] inputs to [llength $outputs] outputs [join [lrange $paths 0 4] {, }]"
}

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set misses {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend misses "[$inst getName] [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "[$inst getName] outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend misses "[$inst getName] off the grid" }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend misses "[$first getName] overlaps [$second getName]"
    }
  }
}
result macros [expr {[llength $macros] == 10 && ![llength $misses]}] "[llength $macros] macros [join [lrange $misses 0 4] {, }]"

# supplies
set misses {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {![llength $misses]}] "[llength $misses] unconnected [join [lrange $misses 0 4] {, }]"
foreach net {VDD VSS} {
  set passed [expr {![catch {check_power_grid -net $net} message]}]
  result grid_$net $passed [expr {$passed ? "" : $message}]
}

if {$failures} {
  puts "check_flow: $failures failed"
  exit 1
}
puts "check_flow: all passed"
