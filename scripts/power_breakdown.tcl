# Workload power of a sign-off run by cell origin, on the database that the run judged
# POWER_DB: the database; POWER_TABLE: the sign-off run's power/instances.tsv

source scripts/signoff_session.tcl
set title power_breakdown

set database $::env(POWER_DB)
set table $::env(POWER_TABLE)
foreach file [list $database $table] {
  if {![file readable $file]} {
    result inputs 0 "cannot read $file"
    finish $title
  }
}
read_db $database
set block [ord::get_db_block]

# origin of each cell, by the names that the flow's stages give
set buffer_masters {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$}
proc origin {name master} {
  global buffer_masters
  set buffer [regexp $buffer_masters $master]
  if {[string match sky130_sram_* $master]} { return macros }
  if {[regexp {__(s?df|s?dl|edf|sedf)\w*_\d+$} $master] && ![string match *dlclkp* $master] \
    && ![string match *dlygate* $master] && ![string match *dlymetal* $master]} { return registers }
  if {[string match *dlclkp* $master]} { return clock_gates }
  if {$buffer && [regexp {^(clkbuf_|delaybuf_|core_|cfg_|sram_clock_)|_delay$} $name]} { return clock_tree }
  if {$buffer && [regexp {^(input|output)\d+$} $name]} { return port_buffers }
  if {$buffer && [regexp {^scan_(in_buffer|enable_buffer)_\d+$} $name]} { return scan_buffers }
  if {$buffer && [regexp {^channel_repeater_\d+$} $name]} { return channel_repeaters }
  if {$buffer && [regexp {^(place|wire|load_slew|rebuffer|split|max_length|max_cap)\d+$} $name]} { return repair_buffers }
  if {$buffer && [regexp {^(sram_input_buffer|antenna_repeater|long_net_repeater)\d*$} $name]} { return sram_and_long_net_buffers }
  if {$buffer && [regexp {^hold\d+$} $name]} { return hold_buffers }
  if {[string match *diode* $master]} { return antenna_diodes }
  if {[string match *conb* $master]} { return tie_cells }
  if {[regexp {__(fill|decap|tapvpwrvgnd)_} $master]} { return fill_and_taps }
  return combinational
}

set stream [open $table]
gets $stream header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  result table_header 0 "unexpected header in $table: $header"
  finish $title
}
set power [dict create]
set cells [dict create]
set missing {}
set rows 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  incr rows
  # The table drops the database's escapes before brackets.
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set group [origin $name [[$inst getMaster] getName]]
  dict set power $group [expr {[dict exists $power $group] ? [dict get $power $group] + $total : $total}]
  dict incr cells $group
}
close $stream
result instances [expr {![llength $missing] && $rows > 0}] \
  "$rows rows, [llength $missing] not in the database [lrange $missing 0 4]"

set sum 0.0
dict for {group watts} $power { set sum [expr {$sum + $watts}] }
puts [format "%-26s %8s %10s %7s" origin cells "power mW" share]
foreach {group watts} [lsort -real -decreasing -stride 2 -index 1 $power] {
  puts [format "%-26s %8d %10.3f %6.1f%%" $group [dict get $cells $group] [expr {$watts * 1e3}] [expr {100 * $watts / $sum}]]
}
puts [format "%-26s %8s %10.3f" total "" [expr {$sum * 1e3}]]
set macros [expr {[dict exists $power macros] ? [dict get $power macros] : 0.0}]
puts [format "power_breakdown: standard cells %.3f mW, SRAM macros %.3f mW (Liberty only)" \
  [expr {($sum - $macros) * 1e3}] [expr {$macros * 1e3}]]
finish $title
