# Final database
source flow/settings.tcl
read_db build/flow/eco.odb

# A Verilog netlist cannot declare a cell and a wire of one name, and the ECO stage renamed such nets.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] nets share a cell's name: [lrange $clashes 0 4]"
}

write_db build/flow/final.odb
