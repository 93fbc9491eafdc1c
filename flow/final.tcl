# Final database, with net names that a Verilog netlist of it can hold
source flow/settings.tcl
read_db build/flow/detail_route.odb

# The trunk's buffers and their output nets share names (cfg_center), and Verilog cannot declare a
# cell and a wire of one name, so such a net takes a suffix. Names change, no wire does.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed"

write_db build/flow/final.odb
