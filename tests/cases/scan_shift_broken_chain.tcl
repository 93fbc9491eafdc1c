# expect: chain 5
# The flop halfway along chain 5 takes its scan data from a tie low instead of the flop before it.
read_db $::env(SCAN_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# chain 5 from its scan output back to its scan input
set net [[$block findBTerm "scan_out\[5\]"] getNet]
set flops {}
while {1} {
  set source 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source 1 }
  }
  if {$source} break
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {[[$driver getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $driver
    set net [[$driver findITerm SCD] getNet]
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]

set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm LO] connect $low
[$victim findITerm SCD] disconnect
[$victim findITerm SCD] connect $low
set name [string map {\\ {}} [$victim getName]]
puts "case: $name, halfway along the [llength $flops] flops of chain 5, takes its scan data from a tie low"

write_db $::env(CASE_DB)
