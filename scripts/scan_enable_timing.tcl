# Worst scan_en arrival at ss on every scan enable and clock gate test enable pin

source scripts/signoff_session.tcl
set title scan_enable_timing
if {![load_session shift ss_100C_1v60 [setting SCAN_ENABLE_DB build/flow/final.odb] \
  [setting SCAN_ENABLE_SPEF_DIR build/signoff/screechowl_tdf/parasitics] [setting SCAN_ENABLE_EXTRA_SDC ""]]} {
  finish $title
}

# The scan enable leaves its case analysis and switches at time 0, driven as the sign-off run drives it.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk_core [get_ports scan_en]

# scan enable pins, found through the tree's buffers
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set depth 0
set pins {}
set depths [dict create]
set buffers 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *diode* [[$inst getMaster] getName]]} continue
      if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm X] getNet]
      } else {
        lappend pins [list [$iterm getName] [[$iterm getMTerm] getName] $depth]
        dict incr depths $depth
      }
    }
  }
  set nets $next
  incr depth
}
set enables {}
foreach pin $pins {
  if {[lindex $pin 1] eq "SCE"} { lappend enables $pin }
}
result loads [expr {[llength $enables] == [llength $pins] && [llength $pins] > 0}] \
  "[llength $pins] loads on the scan enable, [llength $enables] of them SCE pins, behind $buffers buffers"

# arrival at each pin, rise and fall
set worst 0.0
set worst_pin ""
set unknown 0
foreach pin $enables {
  set name [lindex $pin 0]
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property [get_pins $name] $property]
    if {![string is double -strict $value]} {
      incr unknown
      continue
    }
    lappend arrivals $value
  }
  if {![llength $arrivals]} continue
  set arrival [tcl::mathfunc::max {*}$arrivals]
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin $name
  }
}
result arrivals [expr {$unknown == 0}] "$unknown pin edges without an arrival"

# bound
# The tester changes scan_en half a shift period after a clock edge, as it does every scan input, so
# every enable pin must settle within 20 ns. The capture edge is then the first edge after the change;
# the clock's insertion delay at the registers covers the pins' setup time.
set shift_period 40.0
set bound [expr {$shift_period / 2}]
set levels [lsort -integer [dict keys $depths]]
result arrival_bound [expr {$worst <= $bound && $worst > 0}] \
  "worst arrival [format %.3f $worst] ns at $worst_pin, bound [format %.1f $bound] ns"
# With scan_en changed half a period after an edge, the first edge that may capture is the first one
# after the worst arrival.
set edge [expr {$worst <= $bound ? 1 : int(ceil(($worst - $bound) / $shift_period)) + 1}]
puts "scan_enable_timing: worst arrival [format %.3f $worst] ns at ss, [lindex $levels 0] to [lindex $levels end]\
  buffers from the port to a pin; the first shift-clock edge that may capture is edge $edge after scan_en\
  changes ([format %.0f [expr {$bound + ($edge - 1) * $shift_period}]] ns later)"
finish $title
